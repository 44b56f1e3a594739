Integrating the dual-band DPD actuator
======================================

``dpd_actuator`` is one of the four predistortion actuators of the transmit
chains, a flat ASAP7 block with eight register-file macros. It holds 40,362
instances at the 1228.8 MHz grade and 43,832 at the 1474.56 MHz grade, with
the 240 spare cells and without fill (run 15). Its band inputs enter on the
west edge and its outputs leave on the east edge toward the DAC interface.
The capture bus enters on the south edge and leaves on the north edge, and
the register port is on the north edge. The port list, the register map and
the reset behaviour are in *Interface of the dual-band DPD actuator*. The
floorplan and the budgets behind the figures below are in the
specification.

Speed grades
------------

The block comes in two speed grades, built from the same RTL. They differ
only in the ``dp_clk`` frequency, which is the sample rate of each band. Load
the views of the grade that your radio unit uses, and take every view of the
block from that one grade.

=========  ===========  ==============  ===============  ======================
``GRADE``  ``dp_clk``   Period          Kept views       Built views
=========  ===========  ==============  ===============  ======================
1228       1228.8 MHz   813.8 ps        ``views/1228/``  ``build/1228/views/``
1474       1474.56 MHz  678.17 ps       ``views/1474/``  ``build/1474/views/``
=========  ===========  ==============  ===============  ======================

Both grades keep the ports, pins, pin order and outline of release 1.4, and
the latency of 19 cycles at ALIGN 0, so the abstract is common, and a chip
floorplan made with one grade holds the other. Sign-off checks each grade's
layout against the same released pins and outline. The port budgets are the
same in ns at both grades, so the external delays of your band sources and
DAC interface need not change.

The kept views of a grade are its LEF abstract and its Liberty models, one
for each mode and corner. The GDS, the netlist, the SPEF and the SDC of each
mode differ between the grades and are built into the grade's build folder
by ``make views GRADE=1474`` (or ``GRADE=1228``, the default). The block's
own constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``
for both grades. They take the ``dp_clk`` period from
``constraints/grade.tcl`` and stop with an error unless ``GRADE`` is set to
1228 or 1474, either in the environment or as the Tcl variable ``GRADE``
before they are read. The SDC in the build's views folder has the period of
its grade written in.

Clocks
------

============  =============  =======================================  =====  ==============
Clock         Frequency      Source                                   Edge   Insertion
                                                                             delay
============  =============  =======================================  =====  ==============
``dp_clk``    1228.8 MHz or  transmit PLL                             west   at most 350 ps
              1474.56 MHz
``obs_clk``   491.52 MHz     capture clock of the observation         south  at most 350 ps
                             receiver
``reg_clk``   100 MHz        control fabric                           north  not limited
``scan_clk``  100 MHz        tester, shift only                       north  not limited
============  =============  =======================================  =====  ==============

The ``dp_clk`` frequency is that of the grade (see Speed grades). Every other
clock, and every uncertainty, is the same at both grades.

The three functional clocks are asynchronous to each other, and the block
synchronizes what crosses between them. The Liberty views give the insertion
delay of each clock inside the block, and their port arcs include it. The
block's port budgets are counted from the mean clock arrival at its
registers.

Inside the block the macro clock pins and the envelope loop registers are
clocked apart from the mean on purpose. These offsets are internal. They are
listed in the skew schedule, and you do not need to balance against them.

Outside test, hold ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` low.
The functional constraints assume that ``scan_clk`` and the scan inputs do not
toggle.

Resets
------

=============  =========  ===================================================
Reset          Domain     Effect
=============  =========  ===================================================
``dp_rst_n``   dp_clk     data path, settings, status and bank state (tables
                          are kept but treated as invalid)
``reg_rst_n``  reg_clk    pin side of the register port only
=============  =========  ===================================================

Both resets are active low, asserted asynchronously and released through two
flops in their own domain, so the clock must run for a release to take effect.
Either reset may be asserted alone at any time. What each does alone, and when
the first sample and the first register access are accepted after it, is given
in the Resets section of the interface specification. In ``test_mode`` both
internal resets are held inactive.

At power-up, hold both resets low until the clocks run, then release them in
either order. Then bring the block into service in this order:

1. Read ``STATUS``, then clear RESET_SEEN. The clear takes effect only after
   a ``STATUS`` read (release 1.3).
2. Write ALIGN, TAU and DECAY for each band.
3. Load the shadow bank of each table that you will enable.
4. Write ``SWAP`` for both bands and wait until LOADED is set for both. The
   swap happens at a frame strobe, so samples and ``in_frame`` must be
   running.
5. Set the kernel enables and clear BYPASS.

The output is zero until the first accepted sample reaches it. Until step 5
the block is in bypass, and the output is the aligned input sample. After a
``dp_clk`` reset alone the block returns to bypass with LOADED cleared, so
repeat steps 1 to 5. A register request that is raised while
the ``dp_clk`` side is in reset is not acknowledged until that reset ends, so
any time-out in the control fabric must allow for the longest ``dp_rst_n``
pulse.

Latency and throughput
----------------------

Each band takes one sample per ``dp_clk`` cycle and returns one per cycle. A
sample appears at the output ``19 + ALIGN`` cycles after it was taken, where
ALIGN is that band's setting. At minimum alignment that is 19 cycles,
against the specification's limit of 22. The adaptation engine must capture on
this delay for each band separately, because the two bands can have different
ALIGN.

Register port
-------------

=================================  =====  ==============================================
Pins                               Dir    Timing at the block's pins
=================================  =====  ==============================================
``csr_req``, ``csr_write``,        in     valid up to 4.0 ns after the ``reg_clk`` edge
``csr_addr``, ``csr_wdata``
``csr_ack``, ``csr_rdata``         out    valid at most 5.7 ns after the ``reg_clk``
                                          edge, which leaves you 4.0 ns before the next
=================================  =====  ==============================================

The pins are synchronous to ``reg_clk``, and the times are counted from the
mean clock arrival. You raise ``csr_req`` with the other request pins and hold
them until ``csr_ack`` is high for one cycle. An access crosses to ``dp_clk``
and back through synchronizers, so its length depends on both clocks: six
``reg_clk`` cycles at either grade, and up to 11 at the slowest ``dp_clk``
that the port allows, a period just under that of ``reg_clk``. *Access
timing* in the interface specification gives the bounds. You may raise the
next request in the cycle after ``csr_ack``.
The outcome of requests that meet on one register, table or bank is given in
the Register port and Bank swap sections of the interface specification.

From release 1.2, ``STATUS`` bits 2 and 3 are the SAT flags of band 0 and
band 1. A flag is set when the band's output clips at its 16-bit rails and
stays set until you write ``STATUS`` with the bit at 1. A clip in the cycle
of that write keeps the flag set. The adaptation engine can poll them to learn
that an output clipped without waiting for the capture bus, and clear both
with the other W1C bits in one write.

From release 1.3, a ``STATUS`` write clears RESET_SEEN only if a ``STATUS``
read has been performed since the last ``dp_clk`` reset. A clear that was
waiting when a ``dp_clk`` reset started, and is performed after it, therefore
leaves RESET_SEEN set, so you see every reset however the clear and the reset
meet. Read ``STATUS`` before you clear it, as the power-up sequence above
does. A write to an address that the register map does not name (0x000C,
0x0030 to 0x0FFC, 0x2000 and up) is still ignored, and now also sets
WRITE_ERROR. Writes to read-only fields and table writes to kernel 3, which
is not built, stay silent, and reads never set it. A table write to kernel 3
stays silent even while its band's swap is pending: the swap exchanges only
the banks of the built tables, so there is nothing for it to protect, and
only writes to a built kernel's table are refused then.

Capture bus
-----------

``obs_out`` is ``obs_in`` delayed by two rising edges of ``obs_clk``. The bus has
no reset and no logic. The inputs may arrive up to 1,120 ps after the
``obs_clk`` edge, and the outputs leave you 915 ps before the next one. The
pins sit within the x range of the table columns, ``obs_in`` on the south edge
and ``obs_out`` on the north edge, so route your bus to and from that range.

The capture flops form two scan chains. In shift mode they are clocked by
``scan_clk`` and ``obs_out`` toggles, so the adaptation engine must ignore the
bus while ``test_mode`` is high.

Test
----

There are 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to
12 are on the ``dp_clk`` tree (412 or 413 flops each, the 30 spare flops
among them), chains 13 and 14 on ``obs_clk`` (256 each) and chain 15 on
``reg_clk`` (86). The longest chain has 413 flops. In shift mode
(``test_mode`` and ``scan_en`` high) each tree runs on ``scan_clk`` at up to
100 MHz, and the mean arrivals of the three trees at their registers lie
within 6 ps of each other at the 1228.8 MHz grade and within 11 ps at the
1474.56 MHz grade, at every corner (see Clock insertion). The kit's scan
flop has only an inverted output, so a chain inverts or not according to its
length. The scan report gives each chain's length and parity. The block has
no capture mode.

The chains are ordered by the clock net of their flops once the trees are
built, so each chain follows the clock tree rather than the floorplan, and
the order changes from one layout to the next. The chain report of a layout
is ``build/GRADE/schedule/chains.txt``: chain, clock, length, first and last
flop.

Spare cells
-----------

The layout holds 240 spare cells in 15 clusters for later changes in metal
alone: twelve on a 4 x 3 grid over the core, one at the register bank and
one beside each band's output register. A cluster holds two scan flops, two
each of NAND2, NOR2, INV, AOI22 and OAI22, an XOR2, a BUFx2, a tie-low and a
tie-high cell. Every register lies within 28.2 um (1228.8 MHz grade) or
28.5 um (1474.56 MHz grade) of a cluster's center.
The spare flops are clocked by ``dp_clk`` and sit on the ``dp_clk`` chains,
so they shift with the rest, and their data inputs are tied low. The pool
leaks 2.2 uW and draws 40.5 uW (1228.8 MHz) or 47.6 uW (1474.56 MHz) at SS
with the flops clocked. The instance names begin with ``spare_``. Keep them
in any flattening or renaming of the block, since a later change relies on
them.

The pool of release 1.3 is gone with its layout. Release 1.4 and both
grades of release 1.5 are placed anew, and the logic that release 1.3 put on
its spares is synthesized from the RTL like the rest.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are the straps of its
top grid, 1.6 um wide at a 10.8 um pitch: 15 M9 straps of each net, running
north to south over the whole block, and 7 M8 straps of ``VDD`` and 8 of
``VSS`` under them. Connect your grid to every M9 strap of both nets.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

Signals inside the block use M2 to M7, and the abstract obstructs M1 to M7
over the whole block. M8 and M9 are left open, so that your grid can reach
the straps.

Power and IR drop
~~~~~~~~~~~~~~~~~

The figures below come from sign-off in run 15, release 1.5, at commit
``53c6045``, at SS with the activity of the testbench's sustained workload
at each grade's ``dp_clk``. The drop is static, with every M9 strap held at
the supply, and is worst at the alignment memory of band 1 at both grades.

===================================  ================  =================
Figure                               1228.8 MHz grade  1474.56 MHz grade
===================================  ================  =================
power at the workload                70.72 mW          83.07 mW
leakage part                         1.38 mW           1.52 mW
eight macros                         62.3 mW           72.9 mW
standard cells                       8.4 mW            10.2 mW
static drop, ``VDD``                 2.18% (13.8 mV)   2.58% (16.2 mV)
static drop, ``VSS``                 2.26% (14.2 mV)   2.66% (16.8 mV)
===================================  ================  =================

The macro figures are estimates. Each macro has a typical-only view, which
gives 6.74 mW at the workload at 1228.8 MHz and 8.07 mW at 1474.56 MHz, and
sign-off adds the specification's 1.2 mW for a table and 0.6 mW for an
alignment memory on top. The block's power and drop rest on these figures,
so they are estimates as well.

A macro's power grows with its clock, and the specification states its
figures at 1228.8 MHz, so they understate the macros of the fast grade. For
that grade the drop was also estimated with those figures scaled by
1474.56/1228.8, to 1.44 mW a table and 0.72 mW an alignment memory. The
estimate comes from the project's own analysis of the same grid
(``make ir-map``), whose solver reads differently from sign-off's. It gives
2.29% on ``VDD`` and 2.77% on ``VSS`` with the stated figures, and 2.32% and
2.81% with the scaled ones, so the scaling adds 0.03 and 0.04 points.

The specification gives the block 3% per rail, so the drop in your grid up
to the block's M9 straps must stay within what your chip budget leaves after
these figures. With a 3% budget for the whole path, that is 0.74% (4.7 mV)
on each rail at SS at the 1228.8 MHz grade and 0.34% (2.1 mV) at the
1474.56 MHz grade, a little less with the scaled macro power. At both
grades the drop counts each macro at its view's power and the
specification's together, several times the specification's figure even
when scaled, so the block's real share is likely smaller.

Release 1.4 raised the threshold of most cells that had slack to spare, for
the radio unit's leakage budget, and release 1.5 does the same at both
grades. The leakage, with each cell's states weighted by the workload, is:

======  ================  =================  ==========  ==================
Corner  Cells, 1228.8     Cells, 1474.56     Macros      Release 1.3, cells
        MHz grade         MHz grade
======  ================  =================  ==========  ==================
SS      348.0 uW          490.7 uW           1,031.2 uW  725.3 uW
TT      43.0 uW           61.4 uW            1,031.2 uW  100.7 uW
FF      26.0 uW           36.7 uW            1,031.2 uW  61.5 uW
======  ================  =================  ==========  ==================

The macros' figure is their typical view's own leakage at every corner, so
it is an estimate and does not follow the corner. The kit's SS library is
characterized at 100 C, which is why SS leaks most.

Hand-off views
--------------

``make views`` builds these views of a grade from its routed database under
``build/GRADE/views/``. The LEF abstract and the Liberty models are kept in
``views/GRADE/`` (``make handoff`` copies them there), and sign-off checks
that a rebuild reproduces them. The GDS, the netlist and the SPEF are built,
not kept.

====================  ============================  ====================================
View                  Corners or modes              Contents
====================  ============================  ====================================
GDS                   one                           the layout, macros as empty cells
LEF abstract          one                           outline, pins, obstructions, supply
                                                    straps
Liberty               ``func`` and ``shift`` at     port timing, clock tree delays
                      SS, TT and FF
netlist               one                           the routed Verilog netlist with scan
SPEF                  one                           parasitics (ASAP7 has one RC set)
SDC                   ``func``, ``shift``           the block's constraints per mode
skew schedule         SS                            *Skew schedule as built*: intended
                                                    and achieved latency of every
                                                    scheduled clock pin
hold buffers          FF                            *Hold buffers as built*: count and
                                                    area against the budget
====================  ============================  ====================================

The kit's register-file macros have no layout, so the GDS holds them as empty
cells, and you must merge the final macro layouts at the chip level.

Timing models and abstract
--------------------------

``make views`` writes the abstract and the timing models from the routed
database, and ``make handoff`` copies them to ``views/GRADE/``, where they
are kept under version control. Sign-off compares the kept copies with the
ones that ``make views`` has just built. ``make check-views`` reads them back
as this section describes (``scripts/read_views.py``).

The abstract is a ``CLASS BLOCK`` macro of 167.40 x 83.70 um. Its signal pins
sit on the die edge as listed below. Releases 1.4 and 1.5 keep the abstract
of release 1.3: the same pins at the same places, the same outline, blockages
and supply straps, which sign-off checks against the release 1.3 layout. The
LEF lists the signal pins in name order and the supply pins last, whatever
order the database holds them in, so that a diff of two releases' abstracts
shows only a real change. Release 1.3's LEF listed the supplies first; in
the fixed order the release 1.4 LEF equals release 1.2's byte for byte, and
the LEF of each grade of release 1.5 equals release 1.4's.

=====  =====  ========================================================  =====
Edge   Layer  Pins                                                      Count
=====  =====  ========================================================  =====
west   M4     ``in_band0``, ``in_band1``, ``in_frame``, ``dp_clk``,       67
              ``dp_rst_n``
east   M4     ``out_band0``, ``out_band1``                                64
south  M5     ``obs_in``, ``obs_clk``                                     257
north  M5     ``obs_out``, ``csr_*``, ``reg_clk``, ``reg_rst_n``, and     376
              the scan ports
=====  =====  ========================================================  =====

``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps (``VDD`` on seven
M8 and 15 M9 straps, ``VSS`` on eight and 15). M1 to M7 are blocked over
the whole block, which covers the macros. M8 and M9 carry no blockage, so your
grid can cross the block on those layers and join the straps.

There is one Liberty model for each mode and corner, named
``dpd_actuator_MODE_CORNER.lib`` (for example ``dpd_actuator_func_ss.lib``),
with times in ps and loads in fF. The modes time different clocks and ports,
so each needs its own set.

=====  ===============================  ===============================================
Mode   Clock pins                       Pins without arcs
=====  ===============================  ===============================================
func   ``dp_clk``, ``obs_clk``,         ``scan_clk``, ``scan_en``, ``test_mode``,
       ``reg_clk``                      ``scan_in``, ``csr_addr[1:0]``
shift  ``scan_clk``                     ``dp_clk``, ``obs_clk``, ``reg_clk``,
                                        ``scan_en``, ``test_mode``, ``csr_addr[1:0]``
=====  ===============================  ===============================================

``csr_addr[1:0]`` are not read. In ``shift`` all the remaining ports are timed
against ``scan_clk`` with the 4.0 ns budget of the test interface.

Read the models with these points in mind:

- Each model was written in a session of its own, from the constraints without
  their driving cells, so every arc starts at an ideal edge on the clock pin.
  Your clock driver adds its own delay.
- The setup and hold checks at the inputs include the block's 5% derate. The
  clock-to-output arcs carry none, so your own derate applies to them.
- Each output has a late and an early clock-to-output group. The early group
  is the one with an ``sdf_cond``, so a timer that takes the longer arc for
  setup and the shorter for hold reads both correctly.
- The capacitance of an output pin (about 0.5 fF) counts into the load of its
  tables.

Clock insertion
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
which the tables give with the clock tree delays of the models. Both are
counted from an ideal edge at the clock pin. The figures come from the views
of run 15, release 1.5, at commit ``53c6045`` (``make check-views``).

.. table:: Clock tree delays of the models in ps, 1228.8 MHz grade

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   176.9 to 305.7 (276.2)  138.5 to 225.3 (206.1)  117.0 to 182.8 (167.2)
   obs_clk   func   162.8 to 180.3 (172.2)  120.8 to 133.9 (127.9)  97.2 to 108.5 (103.3)
   reg_clk   func   105.6 to 124.7 (115.7)  79.5 to 93.5 (86.9)     65.0 to 76.3 (70.9)
   scan_clk  shift  254.5 to 388.5 (355.1)  196.6 to 293.3 (265.1)  166.2 to 242.2 (217.2)
   ========  =====  ======================  ======================  ======================

.. table:: Clock tree delays of the models in ps, 1474.56 MHz grade

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   175.3 to 295.0 (270.9)  138.2 to 219.8 (200.8)  118.4 to 178.2 (161.8)
   obs_clk   func   162.1 to 188.9 (176.4)  120.1 to 140.8 (130.9)  96.7 to 114.3 (106.0)
   reg_clk   func   105.9 to 124.6 (115.9)  79.5 to 93.2 (86.8)     64.8 to 75.9 (70.7)
   scan_clk  shift  259.6 to 389.8 (357.2)  197.8 to 286.1 (261.3)  166.2 to 233.1 (210.1)
   ========  =====  ======================  ======================  ======================

Each cell gives the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
model, and in brackets the mean register arrival. For ``dp_clk`` the
minimum is the early arrival at the macro clock pins, which are clocked about
90 ps ahead of the registers, so the midpoint of the two lies well before the
mean. Balance your tree to the mean given here, not to that midpoint.

In shift mode ``scan_clk`` drives all three trees through their muxes. Since
release 1.1 the ``scan_clk`` legs into the ``obs_clk`` and ``reg_clk`` muxes
carry chains of buffers that bring those trees to the ``dp_clk`` tree's mean
arrival at every corner, so the ``scan_clk`` range above starts at the
macros' early clock pins, not at the ``reg_clk`` tree as in release 1.0 (151.4
ps at SS). The clock report of run 15 gives each tree's shift-mode mean
over its registers outside the schedule, in ps:

=======  =====  =====  =====  =====
Tree     Grade  SS     TT     FF
=======  =====  =====  =====  =====
dp_clk   1228   366.5  272.6  222.4
obs_clk  1228   364.9  270.0  219.9
reg_clk  1228   360.5  268.4  220.2
dp_clk   1474   364.8  266.1  213.2
obs_clk  1474   375.5  274.0  220.2
reg_clk  1474   369.5  270.7  218.0
=======  =====  =====  =====  =====

The functional legs of the muxes carry no such buffers, so the functional
trees are as the tables above give them.

The scheduled offsets do not reach the ports, because no port path starts or
ends at a macro or a loop flop: the scan order keeps loop flops off both ends
of every chain.

Port timing
~~~~~~~~~~~

The next tables give, for each port group and mode, the worst figure of the
models and in brackets the least margin against the group's budget. The
margin is read as your timer would read it, with the hand-off constraints, the
clock uncertainty and a 5% derate on the clock-to-output arcs, at a 0 ps
transition on the data and clock pins and the 4 fF load of the constraints.
Your timer cannot give the credit for the clock path that an output register
shares with the reference register of its budget, so an output margin here is
smaller than the block's own slack by that credit. The figures come from the
views of each grade in run 15, release 1.5, at commit ``53c6045``
(``make check-views``).

.. table:: Functional mode, 1228.8 MHz grade, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 4.6 (+158.2)     -25.4 (+264.3)   -36.7 (+319.2)
                                                           hold                  144.8 (+96.7)    120.8 (+56.6)    109.2 (+33.9)
   in_frame                                 dp_clk, 325    setup                 29.7 (+133.1)    -4.2 (+243.1)    -20.2 (+302.6)
                                                           hold                  143.7 (+97.8)    123.1 (+54.2)    111.0 (+32.1)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  501.0 (+109.3)   352.8 (+200.6)   270.4 (+252.9)
                                                           clock to output, min  401.6 (+70.5)    289.5 (+40.1)    226.2 (+23.6)
   obs_in                                   obs_clk, 1120  setup                 82.1 (+584.3)    36.9 (+678.2)    15.6 (+726.3)
                                                           hold                  68.5 (+77.8)     60.9 (+45.3)     58.5 (+25.6)
   obs_out                                  obs_clk, 915   clock to output, max  464.6 (+728.0)   315.8 (+844.1)   234.2 (+907.7)
                                                           clock to output, min  314.6 (+100.8)   221.8 (+61.2)    169.7 (+38.6)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 492.5 (+5077.5)  316.3 (+5286.2)  218.6 (+5401.9)
                                                           hold                  3.3 (+88.0)      11.8 (+54.4)     21.0 (+31.4)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  301.6 (+5484.7)  208.3 (+5557.5)  157.9 (+5596.6)
                                                           clock to output, min  227.3 (+75.9)    162.7 (+47.0)    125.5 (+29.7)
   scan_out                                 dp_clk, 405    clock to output, max  497.3 (+113.1)   349.4 (+204.2)   266.7 (+256.9)
                                                           clock to output, min  386.6 (+56.3)    278.6 (+29.8)    218.4 (+16.1)
   scan_out                                 obs_clk, 915   clock to output, max  400.1 (+795.6)   277.5 (+884.3)   209.5 (+933.6)
                                                           clock to output, min  348.6 (+133.1)   243.3 (+81.7)    184.8 (+53.0)
   scan_out                                 reg_clk, 4000  clock to output, max  306.0 (+5480.0)  213.8 (+5551.7)  162.5 (+5591.8)
                                                           clock to output, min  275.2 (+121.4)   192.9 (+75.7)    147.3 (+50.5)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, 1228.8 MHz grade, worst figure (least margin) in ps

   =======================================  ==============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget   Arc                   SS               TT               FF
   =======================================  ==============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       scan_clk, 4000  setup                 -69.2 (+5383.4)  -80.7 (+5492.8)  -83.4 (+5548.6)
                                                            hold                  229.3 (+85.2)    184.1 (+48.2)    163.0 (+26.6)
   in_frame                                 scan_clk, 4000  setup                 -44.2 (+5358.4)  -59.5 (+5471.6)  -66.9 (+5532.1)
                                                            hold                  228.2 (+86.3)    186.5 (+45.8)    164.8 (+24.8)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  581.7 (+5413.7)  413.0 (+5508.7)  321.8 (+5561.7)
                                                            clock to output, min  479.0 (+59.3)    347.5 (+32.2)    275.3 (+16.7)
   obs_in                                   scan_clk, 4000  setup                 -87.9 (+5402.2)  -89.4 (+5501.5)  -89.0 (+5554.1)
                                                            hold                  261.8 (+52.7)    204.5 (+27.8)    177.2 (+12.5)
   obs_out                                  scan_clk, 4000  clock to output, max  648.8 (+5343.3)  452.5 (+5467.2)  347.5 (+5534.7)
                                                            clock to output, min  493.3 (+72.8)    354.5 (+38.9)    279.6 (+20.8)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 271.3 (+5042.9)  151.2 (+5260.9)  81.6 (+5383.6)
                                                            hold                  249.7 (+64.8)    195.4 (+36.9)    172.7 (+16.9)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  536.6 (+5461.0)  383.3 (+5539.9)  302.7 (+5581.8)
                                                            clock to output, min  460.0 (+41.3)    336.3 (+21.6)    269.5 (+11.2)
   scan_in                                  scan_clk, 4000  setup                 -56.8 (+5371.0)  -63.6 (+5475.7)  -66.7 (+5531.9)
                                                            hold                  249.5 (+65.0)    192.5 (+39.9)    167.0 (+22.6)
   scan_out                                 scan_clk, 4000  clock to output, max  584.5 (+5410.7)  414.4 (+5507.3)  322.7 (+5560.7)
                                                            clock to output, min  464.3 (+45.3)    336.8 (+22.0)    267.4 (+9.2)
   =======================================  ==============  ====================  ===============  ===============  ===============

.. table:: Functional mode, 1474.56 MHz grade, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 -2.0 (+33.1)     -28.3 (+138.5)   -36.8 (+189.7)
                                                           hold                  141.8 (+93.0)    114.6 (+59.0)    101.8 (+36.6)
   in_frame                                 dp_clk, 325    setup                 -3.1 (+34.2)     -19.8 (+130.0)   -26.1 (+179.1)
                                                           hold                  147.5 (+87.3)    119.5 (+54.2)    105.3 (+33.2)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  444.3 (+26.5)    317.3 (+98.6)    248.8 (+135.4)
                                                           clock to output, min  380.7 (+54.6)    277.3 (+35.5)    218.5 (+22.4)
   obs_in                                   obs_clk, 1120  setup                 122.9 (+536.1)   61.4 (+648.1)    32.0 (+705.3)
                                                           hold                  62.5 (+84.8)     55.0 (+51.9)     56.1 (+28.8)
   obs_out                                  obs_clk, 915   clock to output, max  490.4 (+701.9)   336.6 (+823.0)   249.0 (+893.0)
                                                           clock to output, min  307.1 (+86.3)    219.8 (+53.8)    169.4 (+33.7)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 420.0 (+5149.9)  266.1 (+5336.5)  183.8 (+5436.9)
                                                           hold                  -10.7 (+102.3)   3.0 (+63.3)      15.2 (+37.0)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  300.7 (+5485.9)  207.5 (+5558.4)  155.9 (+5598.5)
                                                           clock to output, min  225.8 (+74.4)    161.6 (+46.1)    124.3 (+28.8)
   scan_out                                 dp_clk, 405    clock to output, max  444.0 (+26.8)    317.3 (+98.6)    245.9 (+138.4)
                                                           clock to output, min  373.9 (+48.1)    270.4 (+28.9)    212.2 (+16.3)
   scan_out                                 obs_clk, 915   clock to output, max  347.6 (+851.8)   245.7 (+918.4)   189.2 (+955.8)
                                                           clock to output, min  311.6 (+90.5)    221.1 (+55.1)    170.3 (+34.6)
   scan_out                                 reg_clk, 4000  clock to output, max  295.2 (+5491.7)  207.4 (+5558.5)  158.4 (+5595.8)
                                                           clock to output, min  267.2 (+113.7)   187.8 (+71.0)    143.9 (+47.4)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, 1474.56 MHz grade, worst figure (least margin) in ps

   =======================================  ==============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget   Arc                   SS               TT               FF
   =======================================  ==============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       scan_clk, 4000  setup                 -82.0 (+5393.9)  -84.4 (+5502.1)  -81.3 (+5553.9)
                                                            hold                  232.2 (+84.0)    178.0 (+52.2)    152.5 (+30.3)
   in_frame                                 scan_clk, 4000  setup                 -83.4 (+5395.3)  -76.0 (+5493.6)  -70.8 (+5543.4)
                                                            hold                  237.9 (+78.3)    182.8 (+47.4)    155.9 (+26.9)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  530.4 (+5469.3)  377.9 (+5543.4)  297.0 (+5580.9)
                                                            clock to output, min  464.7 (+43.3)    336.3 (+27.2)    265.4 (+14.7)
   obs_in                                   scan_clk, 4000  setup                 -58.4 (+5370.3)  -69.6 (+5487.3)  -73.4 (+5545.9)
                                                            hold                  262.3 (+53.9)    199.1 (+31.2)    171.6 (+11.2)
   obs_out                                  scan_clk, 4000  clock to output, max  680.6 (+5311.6)  473.8 (+5442.7)  358.9 (+5516.0)
                                                            clock to output, min  497.9 (+74.9)    357.7 (+47.4)    280.2 (+28.8)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 188.2 (+5123.7)  97.3 (+5320.4)   47.5 (+5425.1)
                                                            hold                  247.6 (+68.6)    190.8 (+39.4)    166.1 (+16.7)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  546.8 (+5452.1)  386.7 (+5534.2)  299.6 (+5578.3)
                                                            clock to output, min  469.4 (+47.9)    339.2 (+29.9)    267.5 (+16.7)
   scan_in                                  scan_clk, 4000  setup                 -39.4 (+5351.3)  -49.3 (+5466.9)  -58.5 (+5531.1)
                                                            hold                  260.3 (+55.9)    193.9 (+36.3)    163.0 (+19.8)
   scan_out                                 scan_clk, 4000  clock to output, max  541.3 (+5457.9)  386.5 (+5534.4)  302.2 (+5575.5)
                                                            clock to output, min  458.1 (+37.1)    329.4 (+20.6)    258.9 (+8.5)
   =======================================  ==============  ====================  ===============  ===============  ===============

"Clock to output, max" and "min" are the late and early clock-to-output arcs
before your derate. The reset inputs are left out of the tables, because their
constraint bounds the wire to the reset synchronizer instead of giving a
budget. Their models hold a setup arc only.

The budgets are the same in ns at both grades, so the ``dp_clk`` ports have
less margin at the fast grade. At SS in functional mode the least setup
margin of an input is +133.1 ps at the 1228.8 MHz grade and +33.1 ps at the
1474.56 MHz grade, and ``out_band0`` and ``out_band1`` leave +109.3 ps and
+26.5 ps. Every ``out_band`` register is placed within 20 um of its pin, and
every ``dp_clk`` scan chain ends within 10 um of its scan output.

In release 1.0 the ``obs_clk`` and ``reg_clk`` trees reached their
registers 100 to 150 ps before the ``scan_clk`` mean in shift mode, so
``obs_out``, ``csr_ack`` and ``csr_rdata`` left through chains of delay
cells, and their clock-to-output at SS was 512.8 to 748.8 ps (``obs_out``)
and 520.4 to 716.1 ps (``csr_ack``, ``csr_rdata``). With the trees balanced
in shift mode they leave through their port buffer alone: 284.6 to 372.3 ps
and 224.7 to 271.7 ps in release 1.2. The flow still puts delay cells ahead of any output that meets shift-mode hold
only with the clock-path credit. At the 1474.56 MHz grade no output passes
through one. At the 1228.8 MHz grade 16 outputs do, through a hold cell or a
port buffer that hold repair sized into a delay cell: nine bits of
``scan_out`` (seven ``dp_clk`` chains and both ``obs_clk`` chains), five of
``obs_out`` and two of ``csr_rdata``. The figures above include these cells.

The inputs that a flop captures straight from the pin, ``obs_in``,
``in_band0``, ``in_band1`` and ``in_frame``, pass through one or two hold
delay cells, which functional mode needs with the minimum budget of 0: the
10 ps uncertainty, the flop's hold time and the 5% derates exceed the delay
of the pin and its buffer. Their setup figures include these cells.

The models read input hold lower than the block's own timing, because they
leave the driving cell to you: the block's constraints drive each input
through a ``BUFx2``, whose delay into the pin's load counts as hold slack in
the block's timing (up to 7.9 ps at ``obs_in``, 2.2 ps or less at the other
inputs). From release 1.4 the block repairs every input to 16 ps of hold in
its own timing, 8 ps more than inside, so that the models keep the 8 ps of
the inside. The least hold margin of an input as your timer reads the
models is +12.5 ps at the 1228.8 MHz grade and +11.2 ps at the 1474.56 MHz
grade, both at FF in shift mode (``obs_in``), against +3.1 ps in release
1.3. That of the register port's inputs is +16.9 and +16.7 ps (+6.8 ps in
release 1.3). The figures above take an ideal edge at the pin, so your own
driver's delay adds to them.

Known limitations
-----------------

- The eight macros are the kit's register-file models. They have a typical
  timing view only and no layout, so the GDS holds them as empty cells and
  every figure that rests on them is an estimate (see below).
- The register port's access timing holds for a ``dp_clk`` period shorter
  than the ``reg_clk`` period. In test mode every tree runs on ``scan_clk``,
  so an access takes more ``scan_clk`` cycles there.
- The inputs that a flop captures straight from the pin carry hold delay
  cells that the minimum input budget of 0 needs (see Port timing). In shift
  mode the least hold margin at such an input, as your timer reads the
  models, is +12.5 ps (1228.8 MHz grade) and +11.2 ps (1474.56 MHz grade)
  at FF (``obs_in``).
- Four mutants of the RTL survive the testbench, because no port sequence can
  show them. ``tb/README.rst`` gives the reason for each.

What is an estimate
-------------------

The macros have a typical timing view only. Sign-off derates them by 10%, but
any figure that rests on them is an estimate: the read-cycle margins, the
macro clock offsets in the skew schedule, and the hold at the macro inputs.
Their power is the typical view's own figure plus the specification's (1.2 mW
per table macro and 0.6 mW per alignment macro, stated at 1228.8 MHz and not
scaled for the fast grade), so the block's power and its IR drop are
estimates as well. The port timing in the Liberty views does not pass
through a macro.
