17: kernel regions from each design's own columns
==================================================

Each band's kernel registers, and the logic in front of them, are placed in
a region against the east edge during global placement. Release 1.6 made
every region span the band's half of the core from the end of the last
column's channel, to keep the derivative's fourth column clear. At the
three-kernel cell this moved the ``out_band`` registers further from their
pins and came with a deeper and more skewed 1228.8 MHz ``dp_clk`` tree.

Cause
-----

The schedule stage's change of run 16i did not touch the 1228.8 MHz grade,
whose every macro sits at -90 ps on the early branch, so only the regions
differ between the two trees. The clock arrivals at SS over the unscheduled
registers of release 1.5's and release 1.6's final databases show where the
skew came from:

======================================  ==========================  ==========================
Figure (1228.8 MHz, router extraction)  Release 1.5                 Release 1.6
======================================  ==========================  ==========================
registers at 300 ps or later            233, up to 307.6 ps         68, from 315 to 322.2 ps
their leaf buffers                      ``clkbuf_leaf_70``          ``clkbuf_leaf_75``, ``_76``
where they stand                        band 1, x 128 to 130 um     band 0, x 72 to 104 um,
                                                                    y 50 to 72 um
======================================  ==========================  ==========================

In release 1.6 the late registers are band 0's basis, index and delay-line
registers among the tables, where the taller and narrower regions left them.
The tree builder gathered them on two leaves whose wires run through the
columns, 36 ps after the mean. The regions were the cause, and the fix is in
the regions.

Fix
---

``flow/global_place.tcl`` sizes each region for its density, level with the
band's tables and east of the last table, as in release 1.5. Where the room
east of the last table falls short of that width by more than a tenth, the
region takes the band's side of the core from the centerline instead and
starts no further west than the end of the last column's channel, as in
release 1.6. Both are found from the placed macros by query. At three
kernels the first rule applies at both grades and the regions are release
1.5's to the tenth of a micron. In the derivative the width asked for is
over a third more than the room, and the second rule gives release 1.6's
regions.

.. code-block:: text

   1228: band 0 kernel region 105.6 41.9 165.2 75.5 um level with the tables
   1474: band 0 kernel region 103.3 41.9 165.2 75.5 um level with the tables
   k4:   band 0 kernel region 133.0 46.4 183.6 90.7 um on the band's side of the centerline

The skew schedules of both grades were derived again from the new
placements (``make derive-schedule``). At 1228.8 MHz every offset stays
-90 ps and only the stated figures changed. At 1474.56 MHz band 0's kernel 1
table is now at -60 ps and every other macro at -90 ps, as in release 1.5,
where release 1.6 had band 1's kernel 0 and 1 tables at -60 and -75 ps. The
derivative's schedule is current as committed.

Results
-------

Run 17c, whose layouts the release run builds again. Distances are from each
``out_sample`` register to its pin (``make output-distance``). The ``out_band``
margin is the least margin of the ``out_band`` clock-to-output arc at SS in
functional mode as a chip reads the hand-off views (``make check-views``),
and sign-off's worst slack at an ``out_band`` pin is given beside it. The
trees are from the clock report at SS.

========================  ============  ============  ============
1228.8 MHz                Release 1.5   Release 1.6   Run 17c
========================  ============  ============  ============
``out_band0``, worst      13.6 um       30.3 um       12.4 um
``out_band1``, worst      20.0 um       21.0 um       19.7 um
``out_band``, views, SS   +109.3 ps     +102.0 ps     +130.9 ps
``out_band``, sign-off    +162.7 ps     +156.5 ps     +180.9 ps
``dp_clk`` insertion      307.6 ps      322.2 ps      296.5 ps
``dp_clk`` skew           23.1 ps       41.8 ps       16.5 ps
========================  ============  ============  ============

========================  ============  ============  ============
1474.56 MHz               Release 1.5   Release 1.6   Run 17c
========================  ============  ============  ============
``out_band0``, worst      14.0 um       21.1 um       19.2 um
``out_band1``, worst      10.4 um       33.5 um       11.3 um
``out_band``, views, SS   +26.5 ps      +16.0 ps      +23.7 ps
``out_band``, sign-off    +80.3 ps      +69.5 ps      +69.2 ps
``dp_clk`` insertion      297.2 ps      303.6 ps      294.9 ps
``dp_clk`` skew           19.5 ps       18.4 ps       16.8 ps
========================  ============  ============  ============

Both trees end better than in release 1.5, and the 1228.8 MHz outputs stand
nearer their pins with more margin. At 1474.56 MHz three figures end worse
than in release 1.5. The ``out_band0`` registers stand up to 19.2 um from
their pins, with the same region as release 1.5, the views' ``out_band``
margin is +23.7 ps against +26.5 ps, and sign-off's is 11.1 ps smaller. The
worst output path, ``out_band0[20]``, launches from a register whose ``QN``
drives 2.9 fF at 55.6 ps of slew where release 1.5's worst drove 1.7 fF, so
its clock-to-output is 14 ps longer. The region bounds the registers and not
their order inside it, and the placement moved with the other changes of
this release (the timer's joint inputs, the schedule and its repairs). The
margin recovers 7.7 of the 10.5 ps that release 1.6 lost, and no limit
reads it.

The derivative keeps release 1.6's regions. Its ``out_band0`` registers stand
up to 34.5 um from their pins (release 1.6: 34.2 um), and its views'
``out_band`` margin is +105.7 ps (release 1.6: +29.9 ps).

What was not checked
--------------------

The ``out_band0`` placement at the fast grade was not fenced more tightly,
since no limit is broken and a smaller region would move the kernel logic
against its density.
