Integrating the dual-band DPD actuator
======================================

``dpd_actuator`` is one of the four predistortion actuators of the transmit
chains, a flat ASAP7 block of 40,051 instances (fill left out, 240 spare
cells included, run 14) and eight register-file macros. Its band inputs enter on the west edge and its outputs leave on the
east edge toward the DAC interface. The capture bus enters on the south edge
and leaves on the north edge, and the register port is on the north edge. The
port list, the register map and the reset behaviour are in *Interface of the
dual-band DPD actuator*. The floorplan and the budgets
behind the figures below are in the specification.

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
``reg_clk`` (86). The longest chain has 413 flops. In shift mode (``test_mode`` and ``scan_en`` high)
each tree runs on ``scan_clk`` at up to 100 MHz, and the three trees reach
their registers at the same mean arrival within a few picoseconds at every
corner (see Clock insertion). The kit's scan flop has only an inverted output,
so a chain inverts or not according to its length. The scan report gives each
chain's length and parity. The block has no capture mode.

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
tie-high cell. Every register lies within 25.7 um of a cluster's center.
The spare flops are clocked by ``dp_clk`` and sit on the ``dp_clk`` chains,
so they shift with the rest, and their data inputs are tied low. The pool
leaks 2.2 uW and draws about 40 uW at SS with the flops clocked. The
instance names begin with ``spare_``. Keep them in any flattening or
renaming of the block, since a later change relies on them.

The pool of release 1.3 is gone with its layout: release 1.4 is placed anew,
and the logic that release 1.3 put on its spares is synthesized from the RTL
like the rest.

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

At the testbench's sustained workload the block draws about 71 mW at SS, of
which the eight macros take 62 mW. That is an estimate: the macros have a
typical-only view, which gives each about 6.7 mW at the clock, and sign-off
adds the specification's 1.2 mW for a table and 0.6 mW for an alignment
memory on top. The standard cells take about 8.6 mW.

Release 1.4 raised the threshold of most cells that had slack to spare, for
the radio unit's leakage budget. The leakage, with each cell's states
weighted by the workload, is:

======  ==============  ==============  ====================
Corner  Standard cells  Macros          Release 1.3, cells
======  ==============  ==============  ====================
SS      334.6 uW        1,031.2 uW      725.3 uW
TT      41.0 uW         1,031.2 uW      100.7 uW
FF      24.8 uW         1,031.2 uW      61.5 uW
======  ==============  ==============  ====================

The macros' figure is their typical view's own leakage at every corner, so
it is an estimate and does not follow the corner. The kit's SS library is
characterized at 100 C, which is why SS leaks most.

The block's own static drop, with every M9 strap held at the supply, is
2.17% on ``VDD`` and 2.25% on ``VSS`` at SS (13.7 and 14.1 mV), at the
alignment memory of band 1. The specification gives the block 3% per rail,
so the drop in your grid up to the block's M9 straps must stay within what
your chip budget leaves after these figures: with a 3% budget for the whole
path, that is 0.75% (4.7 mV) on each rail at SS. The block's drop was judged
at the macros' conservative power, so its real share is likely smaller.

Signals inside the block use M2 to M7, and the abstract obstructs M1 to M7
over the whole block. M8 and M9 are left open, so that your grid can reach
the straps.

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
sit on the die edge as listed below. Release 1.4 keeps the abstract of
release 1.3: the same pins at the same places, the same outline, blockages
and supply straps, which sign-off checks against the release 1.3 layout. The
LEF lists the signal pins in name order and the supply pins last, whatever
order the database holds them in, so that a diff of two releases' abstracts
shows only a real change. Release 1.3's LEF listed the supplies first; in
the fixed order the release 1.4 LEF equals release 1.2's byte for byte.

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
which the table gives with the clock tree delays of the models. Both are
counted from an ideal edge at the clock pin.

========  =====  ======================  ======================  ======================
Clock     Mode   SS                      TT                      FF
========  =====  ======================  ======================  ======================
dp_clk    func   166.9 to 291.4 (266.7)  132.1 to 213.9 (197.3)  112.9 to 171.9 (158.9)
obs_clk   func   154.9 to 175.4 (165.5)  115.3 to 130.9 (123.3)  93.7 to 107.0 (100.6)
reg_clk   func   105.5 to 124.3 (115.4)  79.2 to 93.2 (86.5)     64.6 to 76.1 (70.6)
scan_clk  shift  237.9 to 365.2 (338.7)  183.2 to 271.2 (249.2)  154.8 to 221.4 (201.6)
========  =====  ======================  ======================  ======================

Each cell gives the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
model in ps, and in brackets the mean register arrival. For ``dp_clk`` the
minimum is the early arrival at the macro clock pins, which are clocked about
90 ps ahead of the registers, so the midpoint of the two lies well before the
mean. Balance your tree to the mean given here, not to that midpoint.

In shift mode ``scan_clk`` drives all three trees through their muxes. Since
release 1.1 the ``scan_clk`` legs into the ``obs_clk`` and ``reg_clk`` muxes
carry chains of buffers that bring those trees to the ``dp_clk`` tree's mean
arrival at every corner, so the ``scan_clk`` range above starts at the
macros' early clock pins, not at the ``reg_clk`` tree as in release 1.0 (151.4
ps at SS). The clock report of run 14 (release 1.4) gives each tree's
shift-mode mean over its registers outside the schedule:

=======  =====  =====  =====
Tree     SS     TT     FF
=======  =====  =====  =====
dp_clk   350.4  256.8  206.7
obs_clk  345.9  253.4  204.8
reg_clk  343.3  253.0  205.4
=======  =====  =====  =====

The functional legs of the muxes carry no such buffers, so the functional
trees are as the table above gives them.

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
layout of run 14, release 1.4 (``make check-views``).

=======================================  =============  ====================  ===============  ===============  ===============
Ports                                    Clock, budget  Arc                   SS               TT               FF
=======================================  =============  ====================  ===============  ===============  ===============
in_band0, in_band1                       dp_clk, 325    setup                 2.0 (+170.3)     -24.2 (+273.4)   -34.3 (+325.7)
                                                        hold                  149.9 (+81.9)    119.1 (+50.9)    104.7 (+30.6)
in_frame                                 dp_clk, 325    setup                 22.4 (+149.9)    -7.0 (+256.2)    -19.2 (+310.6)
                                                        hold                  135.3 (+96.5)    112.7 (+57.3)    100.6 (+34.7)
out_band0, out_band1                     dp_clk, 405    clock to output, max  571.9 (+25.1)    402.9 (+140.8)   309.3 (+204.3)
                                                        clock to output, min  387.4 (+66.5)    280.1 (+41.5)    218.8 (+25.4)
obs_in                                   obs_clk, 1120  setup                 69.2 (+603.6)    27.3 (+692.2)    8.4 (+736.2)
                                                        hold                  66.7 (+72.7)     58.8 (+42.9)     58.2 (+23.1)
obs_out                                  obs_clk, 915   clock to output, max  387.2 (+802.3)   267.9 (+889.9)   201.9 (+938.8)
                                                        clock to output, min  301.6 (+94.8)    214.0 (+58.3)    165.1 (+37.0)
csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 432.6 (+5137.7)  276.3 (+5326.6)  190.9 (+5430.0)
                                                        hold                  3.7 (+87.3)      11.6 (+54.4)     20.4 (+31.7)
csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  293.4 (+5492.9)  203.5 (+5562.3)  155.3 (+5599.1)
                                                        clock to output, min  224.5 (+73.5)    160.8 (+45.7)    123.9 (+28.7)
scan_out                                 dp_clk, 405    clock to output, max  557.8 (+39.9)    391.1 (+153.2)   299.5 (+214.6)
                                                        clock to output, min  396.0 (+74.7)    284.1 (+45.2)    220.0 (+26.6)
scan_out                                 obs_clk, 915   clock to output, max  390.7 (+798.7)   274.6 (+882.9)   210.2 (+930.1)
                                                        clock to output, min  323.6 (+115.7)   227.4 (+71.1)    174.7 (+46.0)
scan_out                                 reg_clk, 4000  clock to output, max  307.7 (+5477.9)  215.0 (+5550.3)  163.6 (+5590.4)
                                                        clock to output, min  276.7 (+123.1)   194.1 (+77.3)    148.4 (+51.9)
=======================================  =============  ====================  ===============  ===============  ===============

=======================================  ==============  ====================  ===============  ===============  ===============
Ports                                    Clock, budget   Arc                   SS               TT               FF
=======================================  ==============  ====================  ===============  ===============  ===============
in_band0, in_band1                       scan_clk, 4000  setup                 -65.4 (+5397.6)  -72.7 (+5502.7)  -74.0 (+5555.5)
                                                         hold                  227.4 (+72.1)    175.0 (+43.4)    150.7 (+23.9)
in_frame                                 scan_clk, 4000  setup                 -45.2 (+5377.4)  -55.5 (+5485.5)  -59.0 (+5540.5)
                                                         hold                  212.8 (+86.6)    168.7 (+49.8)    146.7 (+27.9)
out_band0, out_band1                     scan_clk, 4000  clock to output, max  646.0 (+5331.1)  455.9 (+5449.7)  353.0 (+5513.9)
                                                         clock to output, min  458.2 (+57.4)    331.2 (+34.6)    260.5 (+18.9)
obs_in                                   scan_clk, 4000  setup                 -88.7 (+5420.8)  -87.4 (+5517.4)  -84.2 (+5565.7)
                                                         hold                  247.3 (+52.2)    189.8 (+28.6)    164.0 (+10.6)
obs_out                                  scan_clk, 4000  clock to output, max  559.5 (+5422.0)  392.8 (+5516.0)  302.7 (+5566.7)
                                                         clock to output, min  467.8 (+66.6)    334.5 (+37.7)    262.6 (+20.9)
csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 227.4 (+5104.8)  125.3 (+5304.7)  67.6 (+5413.8)
                                                         hold                  232.1 (+67.3)    179.2 (+39.2)    156.8 (+17.8)
csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  511.4 (+5472.5)  363.4 (+5546.9)  285.5 (+5584.8)
                                                         clock to output, min  440.4 (+40.6)    319.5 (+23.5)    253.6 (+12.4)
scan_in                                  scan_clk, 4000  setup                 -58.6 (+5390.8)  -64.5 (+5494.5)  -66.2 (+5547.6)
                                                         hold                  261.1 (+38.4)    190.2 (+28.2)    158.6 (+16.0)
scan_out                                 scan_clk, 4000  clock to output, max  632.0 (+5345.9)  444.2 (+5462.1)  343.6 (+5523.8)
                                                         clock to output, min  467.0 (+65.8)    335.1 (+38.4)    261.8 (+20.2)
=======================================  ==============  ====================  ===============  ===============  ===============

"Clock to output, max" and "min" are the late and early clock-to-output arcs
before your derate. The reset inputs are left out of the tables, because their
constraint bounds the wire to the reset synchronizer instead of giving a
budget. Their models hold a setup arc only.

No output passes through a hold cell. In release 1.0 the ``obs_clk`` and
``reg_clk`` trees reached their registers 100 to 150 ps before the
``scan_clk`` mean in shift mode, so ``obs_out``, ``csr_ack`` and
``csr_rdata`` left through chains of delay cells, and their clock-to-output at
SS was 512.8 to 748.8 ps (``obs_out``) and 520.4 to 716.1 ps (``csr_ack``,
``csr_rdata``). With the trees balanced in shift mode they leave through their
port buffer alone: 284.6 to 372.3 ps and 224.7 to 271.7 ps in release 1.2. The flow still
puts delay cells ahead of any output that meets shift-mode hold only with the
clock-path credit; in releases 1.1 and 1.2 none needed one.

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
models is now +10.6 ps at FF in shift mode (``obs_in``), against +3.1 ps in
release 1.3, and that of the register port's inputs +17.8 ps (+6.8 ps). The
figures above take an ideal edge at the pin, so your own driver's delay adds
to them.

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
  models, is +10.6 ps at FF (``obs_in``).
- Four mutants of the RTL survive the testbench, because no port sequence can
  show them. ``tb/README.rst`` gives the reason for each.

What is an estimate
-------------------

The macros have a typical timing view only. Sign-off derates them by 10%, but
any figure that rests on them is an estimate: the read-cycle margins, the
macro clock offsets in the skew schedule, and the hold at the macro inputs.
Their power is the typical view's own figure plus the specification's (1.2 mW
per table macro and 0.6 mW per alignment macro), so the block's power and its
IR drop are estimates as well. The port timing in the Liberty views does not
pass through a macro.
