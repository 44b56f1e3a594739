16: the four-kernel derivative, from synthesis to the rehearsal
===============================================================

Release 1.6 adds ``dpd_actuator_k4``, the block at ``KERNELS = 4`` with eight
table macros and two alignment macros, in its own outline at 1228.8 MHz. The
released cell's two grades are laid out again with the same scripts. The
attempts below decided the outline, the column pitch, the kernel regions and
the schedules. Every layout from 16e on was built with five threads, the
count that ``make signoff`` pins so that three layouts fit the 15 cores side
by side. 16d ran its first stages with six.

16a, first synthesis and the outline
------------------------------------

Synthesis of the derivative at 813.8 ps gave 40,227 cells (7,161 of them
registers) with 5,798.1 um2 of cells, 1.20 times the released cell's 33,717
cells and 4,828.4 um2 at the same period. With 2,451.5 um2 of macros and
107.8 um2 of taps, a 2:1 die and 52% utilization give a core of 181.44 x
88.56 um and a die of 185.76 x 92.88 um (52.01%, see the specification,
*Four-kernel derivative*). The outline was fixed then and its die area
(17,253.4 um2) went into the configuration as a goal.

At four columns the released pitch (a third of the core over the columns,
15.12 um) leaves 3.52 um of channel beside each table for an interpolation
that the floorplan measures at 110.5 um2 at most, a fill of 0.93. The pitch
now comes from the channel (17.604 um, 6.00 um of channel at 0.55 fill), and
the released cell keeps its 18.144 um, since its third leaves 6.54 um.

16d, first layout
-----------------

The first layout kept the released kernel regions, which span the tables'
y range and may start at the last table's pin keep-out. At four columns the
regions of both bands were capped there (126.0 um), over the whole channel
of the fourth column, and the placer moved kernel 3's interpolation out of
it. Detailed placement met +40.8 ps, but global routing missed by 22.9 ps
on kernel 3's interpolation of band 1:

.. code-block:: text

   global_route: WNS -22.9 ps, TNS -31.8 ps
   u_band1.g_kernel[3].u_gain_table.g_part[1].lower[19]/D   -22.9 (VIOLATED)
   u_band1.g_kernel[3].u_gain_table.g_part[1].lower[18]/D    -5.3 (VIOLATED)
   u_band1.g_kernel[1].u_gain_table.g_part[0].part_gain[7]/D -3.6 (VIOLATED)

The routing repair closed it (detailed routing +13.0 ps, 0 router markers),
and the final database met +10.0 ps and +8.4 ps of hold in the flow with
5.0% SLVT. Sign-off's timing, clock, electrical, placement, macro, grid and
routing checks passed on it (setup +12.8 ps, hold +7.4 ps at FF, ``dp_clk``
skew 28.5 ps). The layout was kept as the first reference only.

16e, kernel regions east of the last column
-------------------------------------------

Each region now starts no further west than the end of the last column's
channel and reaches from the centerline to the band's edge of the core, so
that its density stays near 0.45 over the taller span. The same change at
both released grades moves their regions 8 to 9 um east. At global routing:

=====================  =========  =========  ============
Design                 16d, 15    16e        Change
=====================  =========  =========  ============
``dpd_actuator_k4``    -22.9 ps   -3.6 ps    +19.3 ps
1474.56 MHz            -9.8 ps    +19.1 ps   +28.9 ps
1228.8 MHz             +26.7 ps   +23.5 ps   -3.2 ps
=====================  =========  =========  ============

The released columns are those of run 15. The derivative's global routing had
no overflow after its last round, with 18.1% of the tracks used (17.6% in
release 1.5) and its tightest spot over the second table of band 0, at 122%
of what detailed routing can fill. 9.9% of the die lay above 100%, against
4.0% at 1228.8 MHz, all of it over the table columns, where the capture bus
and the interpolation share M5 to M7. The final database met +10.0 ps and
+8.4 ps of hold in the flow.

A whole sign-off run of this layout passed every check but two: ``rebuilt``,
because no view of the derivative was committed yet, and ``record``, because
``runs/signoff.csv`` had no row for it. Setup at SS was +12.3 ps, hold at FF
+8.2 ps, the ``dp_clk`` tree's mean arrival 301.5 ps at SS with 28.8 ps of
skew, static drop 1.94% (``VDD``) and 2.26% (``VSS``), and power at the
workload 87.83 mW.

16f, schedules derived again
----------------------------

The schedules of all three designs came from placements without the new
regions, so each was derived again from its own placement with them. At
the derivative the derivation stopped on its first table: setup into the
write ports left 94.5 ps at placement, 14.5 ps above the 80 ps reserve,
while hold into the read ports at FF needed the macro 50.6 ps early.

.. code-block:: text

   macro                          read_ss write_ss out_ss  read_ff  floor ceiling
   u_band0.g_kernel[0]...u_macro    575.2     94.5   43.6     -7.8   50.6    14.5
   u_band1.g_kernel[3]...u_macro    497.1     81.0   41.2     13.7    7.7     1.0

The write ports' controls (``access_addr[2]`` selects the half of every
table's write mask, 64 pins a table) reach eight tables from the register
bank in the northwest through the placer's buffer tree, up to 13 stages deep.
The derivation now puts hold first where setup at placement allows less than
the floor, rounds the floor up to 5 ps, and says in the reason that repair
after the tree must restore the write setup. Four of the derivative's tables
took 10 to 55 ps instead of 90 ps. At 1228.8 MHz the envelope loops moved
from +10 to 0 ps, and three tables of the 1474.56 MHz grade moved by 15 to
30 ps.

All three designs were then laid out to the final database. The derivative
reached global routing at -12.4 ps on kernel 3's second interpolation step
of band 0, whose ``lower`` registers stood west of their macro and
``part_gain`` registers east of it, and detailed routing at +26.4 ps. Each
design ended at +10.0 ps in the flow, with hold of +8.5 ps (1228.8 MHz),
+8.1 ps (1474.56 MHz) and +8.4 ps (derivative).

16g, the hold repair of 16c at all three designs
------------------------------------------------

With the hold stages repairing once more on sign-off's extraction (run
16c), all three designs were laid out again from synthesis, since the flow's
common setup had changed. Every stage up to detailed routing gave the same
figures as 16f. On sign-off's extraction the shift-hold stage read the worst
hold at +6.9 ps (1228.8 MHz), +7.2 ps (1474.56 MHz) and +5.8 ps
(derivative) and added 11, 26 and 10 buffers, after which the ECO stage read
+8.2, +8.1 and +8.2 ps and added none. Sign-off's ``slack`` check passed on
the 1228.8 MHz layout. The views of all three were handed off from these
layouts (``make handoff``), and both grades' LEF equals release 1.4's. The
three layouts took 18.1, 27.2 and 24.3 minutes side by side, from synthesis
to the views.

What failed or was not checked
------------------------------

16d's schedule was derived from its own placement, which 16e changed, and
16e's layout used it. 16f's layouts were not signed off, since the hold
repair of 16c came in next. Of 16g only the 1228.8 MHz layout's ``slack``
was judged by sign-off before the release run. The congestion of 16d's global routing was not
recorded. Sign-off does not report congestion, and the figures above are
the router's own.
