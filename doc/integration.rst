Integrating the dual-band DPD actuator
======================================

``dpd_actuator`` is one of the four predistortion actuators of the transmit
chains, a flat ASAP7 block with eight register-file macros. It holds 40,124
instances at the 1228.8 MHz grade and 43,481 at the 1474.56 MHz grade, with
the 240 spare cells and without fill (run 16). Its band inputs enter on the
west edge and its outputs leave on the east edge toward the DAC interface.
The capture bus enters on the south edge and leaves on the north edge, and
the register port is on the north edge. The port list, the register map and
the reset behaviour are in *Interface of the dual-band DPD actuator*. The
floorplan and the budgets behind the figures below are in the specification.
The four-kernel derivative ``dpd_actuator_k4`` has the same ports on the same
edges, with ten macros and 48,724 instances, its 288 spare cells included
(see Four-kernel derivative).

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

The kept views of a grade are its LEF abstract and its Liberty models, one for
each mode and corner. The GDS, the netlist, the SPEF and the SDC of each mode
differ between the grades and are built into the grade's build folder by
``make views GRADE=1474`` (or ``GRADE=1228``, the default). The block's own
constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc`` for
both grades. They take the ``dp_clk`` period from ``constraints/grade.tcl``
and stop with an error unless ``GRADE`` is set to 1228, 1474 or k4 (the
derivative below), either in the environment or as the Tcl variable ``GRADE``
before they are read. The SDC in the build's views folder has the period of
its grade written in.

Four-kernel derivative
----------------------

``dpd_actuator_k4`` is the block built with ``KERNELS = 4``, for transmit
chains whose amplifiers need a second memory tap. Each band has a fourth
kernel, which weights the aligned sample ``2 tau`` samples back by a table
indexed by the magnitude of that same sample. The derivative runs at the
1228.8 MHz grade only and holds eight table macros and two alignment
macros. It is a cell of its own with its own abstract, so your floorplan
must give it its own place and cannot drop it into that of
``dpd_actuator``.

Build and check its views with ``GRADE=k4`` (for example
``make views GRADE=k4`` and ``make check-views GRADE=k4``). The kept views are
in ``views/k4/``: the LEF abstract ``dpd_actuator_k4.lef`` and one Liberty
model for each mode and corner, ``dpd_actuator_k4_MODE_CORNER.lib``. The
GDS, the netlist ``dpd_actuator_k4.v``, the SPEF and the SDC of each mode
(``dpd_actuator_k4_func.sdc`` and ``dpd_actuator_k4_shift.sdc``) are built
into ``build/k4/views/``. The instance names inside the cell are those of
``dpd_actuator``.

The following are the same as for ``dpd_actuator`` at the 1228.8 MHz grade,
so your constraints, drivers and capture setting carry over:

- the ports, their widths and directions, and the edge and layer of every
  pin, with the pins in the same order along each edge
- the clocks, the modes and the constraints of each mode, which are
  ``constraints/func.sdc`` and ``constraints/shift.sdc`` read with ``GRADE``
  set to ``k4`` (813.8 ps)
- the port budgets in ns (see Port timing)
- the latency of ``19 + ALIGN`` cycles, so 19 cycles at ALIGN 0
- the 16 scan chains and their clocks, the supply pins on the M8 and M9
  straps, and signal routing on M2 to M7 under a blockage of M1 to M7

The register map is that of the interface specification at
``KERNELS = 4``. ``ID`` reads 0x44504404, and the kernel enables are
``BANDn_CTRL`` bits [7:4]. Kernel 3's table space holds the shadow bank of
the fourth table (0x1600 to 0x17FC for band 0, 0x1E00 to 0x1FFC for
band 1), a swap exchanges the banks of all four tables, and a kernel 3 write
while its band's swap is pending is dropped and sets WRITE_ERROR, as for the
other kernels.

What differs is the abstract, the size and what follows from them. The
figures are from run 16, the sign-off run of release 1.6 at commit
``9546c12``, and their sources are named in the later sections.

================================  ==========================  ==========================
Item                              ``dpd_actuator``,           ``dpd_actuator_k4``
                                  1228.8 MHz grade
================================  ==========================  ==========================
kernels per band                  3                           4
macros                            6 tables, 2 alignment       8 tables, 2 alignment
outline                           167.40 x 83.70 um           185.76 x 92.88 um
instances, spares included        40,124                      48,724
spare cells                       240 in 15 clusters          288 in 18 clusters
flops of a ``dp_clk`` chain       412 or 413                  507 or 508
M8 straps, ``VDD`` and ``VSS``    7 and 8                     8 and 8
M9 straps, ``VDD`` and ``VSS``    15 and 15                   17 and 17
``dp_clk`` insertion, skew, SS    322.2 ps, 41.8 ps           311.2 ps, 23.6 ps
``dp_clk`` mean arrival, SS       271.4 ps (model)            285.6 ps (model)
power at the workload             70.65 mW                    87.84 mW
static drop, ``VDD`` and ``VSS``  2.19%, 2.26%                1.95%, 2.26%
``ID``                            0x44504403                  0x44504404
================================  ==========================  ==========================

The pins keep their edges, layers and order, but not their positions. The
west and east pins keep their distance from the horizontal centerline, so
they sit about 4.6 um higher than on ``dpd_actuator``. Every pin on the south
edge lies 17.952 um further east, and the north pins lie 5.376 to
20.544 um further east, so the capture bus stays over the wider table
columns. Route to the pins of the derivative's own LEF.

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
WRITE_ERROR. Writes to read-only fields stay silent, and reads never set
it. In ``dpd_actuator`` table writes to kernel 3, which is not built, stay
silent as well, even while their band's swap is pending. The swap exchanges
only the banks of the built tables, so there is nothing for it to protect,
and only writes to a built kernel's table are refused then. In the
derivative kernel 3 is built and its writes are treated like the others.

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
12 are on the ``dp_clk`` tree, chains 13 and 14 on ``obs_clk`` (256 each) and
chain 15 on ``reg_clk`` (86). A ``dp_clk`` chain holds 412 or 413 flops in
``dpd_actuator`` and 507 or 508 in ``dpd_actuator_k4``, the spare flops (30 or
36) among them, so the longest chain has 413 or 508 flops. In shift mode
(``test_mode`` and ``scan_en`` high) each tree runs on ``scan_clk`` at up to
100 MHz, and the mean arrivals of the three trees at their registers lie
within 4 ps of each other at the 1228.8 MHz grade, within 7 ps at the 1474.56
MHz grade and within 14 ps in the derivative, at every corner (see Clock
insertion). The kit's scan flop has only an inverted output, so a chain
inverts or not according to its length. The scan report gives each chain's
length and parity. The block has no capture mode.

The chains are ordered by the clock net of their flops once the trees are
built, so each chain follows the clock tree rather than the floorplan, and
the order changes from one layout to the next. The chain report of a layout
is ``build/GRADE/schedule/chains.txt``: chain, clock, length, first and last
flop.

Spare cells
-----------

The layout holds 240 spare cells in 15 clusters for later changes in metal
alone: twelve on a 4 x 3 grid over the core, one at the register bank and one
beside each band's output register. The derivative's larger core holds 288 in
18 clusters, fifteen of them on a 5 x 3 grid. A cluster holds two scan flops,
two each of NAND2, NOR2, INV, AOI22 and OAI22, an XOR2, a BUFx2, a tie-low and
a tie-high cell. Every register lies within 28.1 um (1228.8 MHz grade), 28.6
um (1474.56 MHz grade) or 23.2 um (derivative) of a cluster's center. The
spare flops are clocked by ``dp_clk`` and sit on the ``dp_clk`` chains, so
they shift with the rest, and their data inputs are tied low. At SS with the
flops clocked, the pool leaks 2.2 uW and draws 39.6 uW at the 1228.8 MHz grade
and 48.7 uW at the 1474.56 MHz grade, and in the derivative it leaks 2.6 uW
and draws 48.6 uW (run 16, ``make reports``). The instance names begin with
``spare_``. Keep them in any flattening or renaming of the block, since a
later change relies on them.

The pool of release 1.3 is gone with its layout. Release 1.4, both grades
of releases 1.5 and 1.6 and the derivative are placed anew, and the logic
that release 1.3 put on its spares is synthesized from the RTL like the
rest.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are the straps of its
top grid, 1.6 um wide at a 10.8 um pitch: 15 M9 straps of each net, running
north to south over the whole block, and 7 M8 straps of ``VDD`` and 8 of
``VSS`` under them. The derivative's larger die carries 17 M9 straps and 8 M8
straps of each net at the same width and pitch. Connect your grid to every M9
strap of both nets.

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

The figures below come from sign-off in run 16, release 1.6, at commit
``9546c12``, at SS with the activity of the testbench's sustained workload
at each grade's ``dp_clk``. The drop is static, with every M9 strap held at
the supply. It is worst at the alignment memory of band 1 at both grades,
and in the derivative at that of band 0 on ``VDD`` and band 1 on ``VSS``.

===================================  ================  =================  ===================
Figure                               1228.8 MHz grade  1474.56 MHz grade  ``dpd_actuator_k4``
===================================  ================  =================  ===================
power at the workload                70.65 mW          82.75 mW           87.84 mW
leakage part                         1.37 mW           1.51 mW            1.75 mW
macros (eight, or ten)               62.3 mW           72.9 mW            78.2 mW
standard cells                       8.3 mW            9.8 mW             9.7 mW
static drop, ``VDD``                 2.19% (13.8 mV)   2.58% (16.3 mV)    1.95% (12.3 mV)
static drop, ``VSS``                 2.26% (14.2 mV)   2.67% (16.8 mV)    2.26% (14.2 mV)
===================================  ================  =================  ===================

The macro figures are estimates. Each macro has a typical-only view, which
gives 6.74 mW at the workload at 1228.8 MHz, in both cells, and 8.06 mW at
1474.56 MHz, and sign-off adds the specification's 1.2 mW for a table and
0.6 mW for an alignment memory on top. The block's power and drop rest on
these figures, so they are estimates as well.

A macro's power grows with its clock, and the specification states its
figures at 1228.8 MHz, so they understate the macros of the fast grade. For
that grade the drop was also estimated in run 15 (release 1.5) with those
figures scaled by 1474.56/1228.8, to 1.44 mW a table and 0.72 mW an
alignment memory. The estimate comes from the project's own analysis of the
same grid (``make ir-map``), whose solver reads differently from
sign-off's. It gave 2.29% on ``VDD`` and 2.77% on ``VSS`` with the stated
figures, and 2.32% and 2.81% with the scaled ones, so the scaling added 0.03
and 0.04 points. Run 16 did not repeat that analysis.

The specification gives the block 3% per rail, so the drop in your grid up
to the block's M9 straps must stay within what your chip budget leaves after
these figures. With a 3% budget for the whole path, that is 0.74% (4.7 mV)
on each rail at SS at the 1228.8 MHz grade and in the derivative, and 0.33%
(2.1 mV) at the 1474.56 MHz grade, a little less with the scaled macro
power. The drop counts each macro at its view's power and the
specification's together, several times the specification's figure even
when scaled, so the block's real share is likely smaller.

Release 1.4 raised the threshold of most cells that had slack to spare, for
the radio unit's leakage budget, and releases 1.5 and 1.6 do the same at both
grades and in the derivative. The leakage, with each cell's states weighted
by the workload, is:

======  =============  ==============  ===================  ==========  ===================  ==================
Corner  Cells, 1228.8  Cells, 1474.56  Cells,               Macros      Macros,              Release 1.3, cells
        MHz grade      MHz grade       ``dpd_actuator_k4``              ``dpd_actuator_k4``
======  =============  ==============  ===================  ==========  ===================  ==================
SS      340.3 uW       479.7 uW        462.1 uW             1,031.2 uW  1,289.0 uW           725.3 uW
TT      41.8 uW        59.9 uW         57.5 uW              1,031.2 uW  1,289.0 uW           100.7 uW
FF      25.2 uW        35.8 uW         34.6 uW              1,031.2 uW  1,289.0 uW           61.5 uW
======  =============  ==============  ===================  ==========  ===================  ==================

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

The abstract is a ``CLASS BLOCK`` macro of 167.40 x 83.70 um
(``dpd_actuator``) or 185.76 x 92.88 um (``dpd_actuator_k4``). Its signal
pins sit on the die edge as listed below, in the same numbers on both cells.
Releases 1.4 to 1.6 keep the abstract of ``dpd_actuator`` from release 1.3:
the same pins at the same places, the same outline, blockages and supply
straps, which sign-off checks against the release 1.3 layout. The LEF lists
the signal pins in name order and the supply pins last, whatever order the
database holds them in, so that a diff of two releases' abstracts shows only
a real change. Release 1.3's LEF listed the supplies first. In the fixed
order the release 1.4 LEF equals release 1.2's byte for byte, and the LEF of
each grade of releases 1.5 and 1.6 equals release 1.4's (run 16 for
release 1.6).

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
M8 and 15 M9 straps, ``VSS`` on eight and 15, and each on eight and 17 in the
derivative). M1 to M7 are blocked over the whole block, which covers the
macros. M8 and M9 carry no blockage, so your grid can cross the block on those
layers and join the straps.

There is one Liberty model for each mode and corner, named
``dpd_actuator_MODE_CORNER.lib`` (for example ``dpd_actuator_func_ss.lib``),
or ``dpd_actuator_k4_MODE_CORNER.lib`` for the derivative, with times in ps
and loads in fF. The modes time different clocks and ports, so each needs its
own set.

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
of run 16, release 1.6, at commit ``9546c12`` (``make check-views``).

.. table:: Clock tree delays of the models in ps, 1228.8 MHz grade

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   174.0 to 316.9 (271.4)  137.3 to 232.7 (201.1)  116.1 to 185.3 (162.1)
   obs_clk   func   164.3 to 183.7 (174.5)  121.0 to 136.4 (129.2)  97.0 to 110.5 (104.3)
   reg_clk   func   107.3 to 125.4 (116.8)  80.1 to 93.3 (87.0)     64.9 to 75.6 (70.5)
   scan_clk  shift  260.1 to 406.1 (359.4)  196.4 to 298.1 (261.5)  162.6 to 239.2 (209.7)
   ========  =====  ======================  ======================  ======================

.. table:: Clock tree delays of the models in ps, 1474.56 MHz grade

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   171.4 to 301.9 (279.0)  133.4 to 223.5 (205.1)  112.1 to 180.9 (164.1)
   obs_clk   func   153.5 to 185.4 (172.2)  113.0 to 138.3 (128.2)  90.7 to 113.0 (104.6)
   reg_clk   func   106.3 to 125.0 (116.2)  79.4 to 93.0 (86.6)     64.4 to 75.5 (70.2)
   scan_clk  shift  250.4 to 385.4 (358.9)  188.7 to 284.8 (261.3)  156.1 to 232.0 (209.2)
   ========  =====  ======================  ======================  ======================

.. table:: Clock tree delays of the models in ps, ``dpd_actuator_k4``

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   182.5 to 308.6 (285.6)  139.8 to 229.9 (212.0)  116.0 to 186.7 (171.6)
   obs_clk   func   161.9 to 188.3 (176.1)  120.6 to 140.4 (131.3)  97.2 to 113.8 (106.3)
   reg_clk   func   106.5 to 125.5 (116.4)  80.0 to 94.1 (87.3)     65.3 to 76.8 (71.2)
   scan_clk  shift  257.7 to 398.7 (363.3)  195.8 to 295.7 (269.9)  163.2 to 244.0 (220.4)
   ========  =====  ======================  ======================  ======================

Each cell gives the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
model, and in brackets the mean register arrival. For ``dp_clk`` the minimum
is the early arrival at the macro clock pins, which are clocked 97 to 108 ps
ahead of the registers at SS, so the midpoint of the two lies well before the
mean.
Balance your tree to the mean given here, not to that midpoint.

In shift mode ``scan_clk`` drives all three trees through their muxes. Since
release 1.1 the ``scan_clk`` legs into the ``obs_clk`` and ``reg_clk`` muxes
carry chains of buffers that bring those trees to the ``dp_clk`` tree's mean
arrival at every corner, so the ``scan_clk`` range above starts at the
macros' early clock pins, not at the ``reg_clk`` tree as in release 1.0 (151.4
ps at SS). The clock report of run 16 gives each tree's shift-mode mean
over its registers outside the schedule, in ps:

=======  =====  =====  =====  =====
Tree     Grade  SS     TT     FF
=======  =====  =====  =====  =====
dp_clk   1228   369.2  268.1  214.2
obs_clk  1228   371.7  268.4  213.7
reg_clk  1228   370.8  270.1  217.4
dp_clk   1474   367.1  266.5  212.5
obs_clk  1474   362.1  265.0  214.2
reg_clk  1474   360.7  264.6  213.8
dp_clk   k4     373.3  276.3  224.8
obs_clk  k4     386.8  286.1  232.5
reg_clk  k4     374.5  278.6  228.2
=======  =====  =====  =====  =====

In the derivative the ``obs_clk`` and ``reg_clk`` trees reach their registers
up to 13.5 ps after the ``dp_clk`` tree in shift mode, against 3.2 ps or less
in ``dpd_actuator``. The shift-mode tables under Port timing include this.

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
views of each grade and of the derivative in run 16, release 1.6, at commit
``9546c12`` (``make check-views``). The derivative's ports have the budgets of
``dpd_actuator``.

.. table:: Functional mode, 1228.8 MHz grade, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 1.6 (+165.8)     -26.3 (+271.9)   -36.1 (+323.3)
                                                           hold                  136.1 (+100.4)   111.7 (+62.3)    98.8 (+38.8)
   in_frame                                 dp_clk, 325    setup                 39.8 (+127.7)    1.3 (+244.3)     -14.7 (+301.9)
                                                           hold                  137.0 (+99.5)    113.9 (+60.1)    103.9 (+33.7)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  503.1 (+102.0)   351.6 (+198.7)   267.2 (+250.8)
                                                           clock to output, min  394.0 (+68.0)    285.2 (+42.8)    222.4 (+24.7)
   obs_in                                   obs_clk, 1120  setup                 66.2 (+597.3)    26.6 (+686.7)    9.1 (+731.9)
                                                           hold                  66.8 (+81.2)     56.6 (+50.6)     56.5 (+28.5)
   obs_out                                  obs_clk, 915   clock to output, max  472.7 (+721.2)   320.9 (+839.8)   236.4 (+906.3)
                                                           clock to output, min  311.4 (+94.9)    220.2 (+58.1)    169.1 (+37.1)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 561.7 (+5007.1)  364.1 (+5238.3)  254.9 (+5366.1)
                                                           hold                  -19.9 (+112.3)   -3.9 (+70.3)     7.4 (+44.6)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  313.1 (+5473.6)  215.1 (+5550.6)  160.0 (+5594.0)
                                                           clock to output, min  228.0 (+75.3)    162.3 (+46.6)    124.6 (+29.4)
   scan_out                                 dp_clk, 405    clock to output, max  483.0 (+123.2)   339.4 (+211.4)   259.4 (+259.0)
                                                           clock to output, min  382.1 (+56.7)    275.8 (+33.8)    216.1 (+18.7)
   scan_out                                 obs_clk, 915   clock to output, max  366.4 (+832.8)   257.2 (+906.7)   195.9 (+948.7)
                                                           clock to output, min  341.2 (+123.1)   239.0 (+75.9)    182.6 (+49.9)
   scan_out                                 reg_clk, 4000  clock to output, max  297.6 (+5489.9)  207.4 (+5558.7)  157.0 (+5597.2)
                                                           clock to output, min  269.0 (+114.3)   187.5 (+70.6)    142.4 (+46.3)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, 1228.8 MHz grade, worst figure (least margin) in ps

   =======================================  ==============  ====================  ================  ===============  ===============
   Ports                                    Clock, budget   Arc                   SS                TT               FF
   =======================================  ==============  ====================  ================  ===============  ===============
   in_band0, in_band1                       scan_clk, 4000  setup                 -80.1 (+5392.8)   -82.5 (+5498.3)  -80.3 (+5553.8)
                                                            hold                  229.8 (+91.6)     176.2 (+52.6)    149.7 (+33.1)
   in_frame                                 scan_clk, 4000  setup                 -42.1 (+5354.7)   -54.9 (+5470.7)  -58.9 (+5532.4)
                                                            hold                  230.7 (+90.7)     178.5 (+50.3)    154.8 (+28.0)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  592.7 (+5409.1)   412.9 (+5505.3)  316.0 (+5561.0)
                                                            clock to output, min  479.9 (+58.5)     344.4 (+32.9)    268.8 (+18.8)
   obs_in                                   scan_clk, 4000  setup                 -109.1 (+5421.7)  -97.6 (+5513.4)  -89.3 (+5562.8)
                                                            hold                  266.0 (+55.4)     197.7 (+31.1)    168.1 (+14.8)
   obs_out                                  scan_clk, 4000  clock to output, max  662.6 (+5335.7)   455.4 (+5460.6)  342.9 (+5532.8)
                                                            clock to output, min  495.6 (+73.5)     350.8 (+39.0)    272.5 (+22.4)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 330.9 (+4981.7)   197.1 (+5218.7)  119.7 (+5353.8)
                                                            hold                  237.4 (+84.0)     182.1 (+46.7)    157.3 (+25.6)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  558.5 (+5445.0)   392.4 (+5526.8)  302.9 (+5574.7)
                                                            clock to output, min  470.5 (+49.6)     338.0 (+26.9)    266.7 (+16.9)
   scan_in                                  scan_clk, 4000  setup                 -15.3 (+5327.9)   -35.5 (+5451.3)  -51.3 (+5524.8)
                                                            hold                  249.1 (+72.3)     183.9 (+44.9)    157.2 (+25.7)
   scan_out                                 scan_clk, 4000  clock to output, max  572.4 (+5430.4)   401.0 (+5517.7)  308.1 (+5569.3)
                                                            clock to output, min  468.2 (+47.5)     334.9 (+23.9)    262.4 (+12.8)
   =======================================  ==============  ====================  ================  ===============  ===============

.. table:: Functional mode, 1474.56 MHz grade, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 -19.6 (+41.6)    -36.6 (+142.6)   -40.2 (+191.1)
                                                           hold                  165.5 (+76.4)    128.3 (+49.7)    110.8 (+30.2)
   in_frame                                 dp_clk, 325    setup                 -21.4 (+43.4)    -29.6 (+135.6)   -29.8 (+180.7)
                                                           hold                  161.6 (+80.3)    126.2 (+51.9)    108.7 (+32.3)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  461.0 (+16.0)    327.1 (+92.8)    252.2 (+134.4)
                                                           clock to output, min  381.8 (+46.6)    277.5 (+31.5)    217.3 (+19.2)
   obs_in                                   obs_clk, 1120  setup                 91.5 (+570.9)    44.4 (+667.6)    20.0 (+718.6)
                                                           hold                  67.0 (+75.5)     57.2 (+46.7)     56.2 (+27.0)
   obs_out                                  obs_clk, 915   clock to output, max  453.3 (+736.0)   310.0 (+847.9)   230.8 (+910.4)
                                                           clock to output, min  314.8 (+97.0)    222.7 (+59.0)    171.2 (+36.7)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 382.2 (+5187.2)  240.9 (+5361.9)  165.7 (+5455.5)
                                                           hold                  -10.1 (+101.9)   4.2 (+61.8)      13.5 (+38.2)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  294.9 (+5492.1)  202.8 (+5563.0)  152.2 (+5602.0)
                                                           clock to output, min  231.9 (+79.8)    165.4 (+50.0)    127.1 (+32.0)
   scan_out                                 dp_clk, 405    clock to output, max  451.8 (+25.7)    318.1 (+102.2)   245.4 (+141.5)
                                                           clock to output, min  389.6 (+53.9)    280.8 (+34.6)    219.9 (+21.7)
   scan_out                                 obs_clk, 915   clock to output, max  382.4 (+810.4)   267.7 (+892.3)   204.4 (+938.2)
                                                           clock to output, min  340.7 (+121.7)   240.1 (+75.5)    184.0 (+49.0)
   scan_out                                 reg_clk, 4000  clock to output, max  299.0 (+5487.8)  208.3 (+5557.3)  157.8 (+5596.0)
                                                           clock to output, min  269.8 (+115.7)   188.2 (+71.6)    143.1 (+47.2)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, 1474.56 MHz grade, worst figure (least margin) in ps

   =======================================  ==============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget   Arc                   SS               TT               FF
   =======================================  ==============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       scan_clk, 4000  setup                 -94.6 (+5406.7)  -89.1 (+5505.1)  -82.0 (+5555.3)
                                                            hold                  251.2 (+68.6)    188.5 (+40.1)    158.9 (+22.9)
   in_frame                                 scan_clk, 4000  setup                 -97.2 (+5409.3)  -82.3 (+5498.3)  -71.7 (+5545.0)
                                                            hold                  247.3 (+72.6)    186.3 (+42.3)    156.8 (+25.0)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  542.6 (+5460.2)  384.7 (+5534.7)  298.0 (+5578.9)
                                                            clock to output, min  460.7 (+39.7)    332.8 (+22.2)    261.2 (+11.4)
   obs_in                                   scan_clk, 4000  setup                 -82.3 (+5394.4)  -81.4 (+5497.4)  -81.4 (+5554.7)
                                                            hold                  257.8 (+62.1)    195.2 (+33.4)    167.4 (+14.3)
   obs_out                                  scan_clk, 4000  clock to output, max  634.7 (+5363.4)  441.5 (+5475.1)  336.5 (+5538.4)
                                                            clock to output, min  497.4 (+74.6)    355.0 (+43.2)    277.9 (+27.3)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 157.8 (+5154.3)  76.9 (+5339.1)   32.4 (+5440.9)
                                                            hold                  239.6 (+80.3)    186.3 (+42.3)    160.9 (+20.9)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  532.7 (+5470.5)  376.6 (+5543.2)  292.4 (+5584.7)
                                                            clock to output, min  467.6 (+46.3)    337.9 (+27.0)    267.2 (+17.1)
   scan_in                                  scan_clk, 4000  setup                 -31.6 (+5343.7)  -45.6 (+5461.6)  -56.4 (+5529.7)
                                                            hold                  260.2 (+59.7)    195.3 (+33.4)    164.7 (+17.0)
   scan_out                                 scan_clk, 4000  clock to output, max  564.0 (+5437.7)  399.3 (+5519.3)  310.2 (+5566.0)
                                                            clock to output, min  468.4 (+47.1)    336.0 (+25.2)    263.8 (+13.9)
   =======================================  ==============  ====================  ===============  ===============  ===============

.. table:: Functional mode, ``dpd_actuator_k4``, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 17.0 (+134.5)    -18.1 (+251.8)   -32.3 (+310.4)
                                                           hold                  151.8 (+97.1)    121.7 (+62.3)    106.7 (+40.8)
   in_frame                                 dp_clk, 325    setup                 21.2 (+130.4)    -9.5 (+243.2)    -23.7 (+301.8)
                                                           hold                  158.6 (+90.4)    129.0 (+55.0)    115.8 (+31.7)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  583.7 (+29.9)    407.2 (+150.2)   308.1 (+217.8)
                                                           clock to output, min  402.8 (+60.4)    293.4 (+38.7)    231.8 (+24.6)
   obs_in                                   obs_clk, 1120  setup                 82.1 (+577.1)    36.8 (+672.4)    16.1 (+720.8)
                                                           hold                  56.5 (+90.4)     51.9 (+55.3)     54.6 (+30.3)
   obs_out                                  obs_clk, 915   clock to output, max  427.6 (+767.5)   294.4 (+867.6)   220.5 (+922.9)
                                                           clock to output, min  309.6 (+88.8)    222.0 (+55.5)    172.2 (+36.0)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 385.9 (+5183.0)  246.1 (+5355.9)  172.1 (+5448.0)
                                                           hold                  -37.4 (+129.2)   -15.7 (+82.3)    3.5 (+49.1)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  298.0 (+5488.9)  205.8 (+5560.5)  154.7 (+5600.1)
                                                           clock to output, min  227.4 (+74.9)    163.1 (+46.9)    125.8 (+29.6)
   scan_out                                 dp_clk, 405    clock to output, max  512.3 (+104.8)   359.5 (+200.3)   274.4 (+253.2)
                                                           clock to output, min  397.8 (+55.6)    287.4 (+32.9)    225.9 (+18.9)
   scan_out                                 obs_clk, 915   clock to output, max  348.2 (+850.9)   245.8 (+918.7)   188.7 (+956.4)
                                                           clock to output, min  319.1 (+97.9)    226.1 (+59.4)    173.1 (+36.9)
   scan_out                                 reg_clk, 4000  clock to output, max  296.0 (+5491.0)  207.9 (+5558.3)  159.2 (+5595.4)
                                                           clock to output, min  267.6 (+113.2)   188.1 (+70.6)    144.4 (+47.3)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, ``dpd_actuator_k4``, worst figure (least margin) in ps

   =======================================  ==============  ====================  ================  ================  ===============
   Ports                                    Clock, budget   Arc                   SS                TT                FF
   =======================================  ==============  ====================  ================  ================  ===============
   in_band0, in_band1                       scan_clk, 4000  setup                 -54.5 (+5360.6)   -71.3 (+5479.6)   -77.1 (+5539.1)
                                                            hold                  233.8 (+89.0)     182.8 (+55.3)     158.3 (+34.5)
   in_frame                                 scan_clk, 4000  setup                 -50.3 (+5356.5)   -62.6 (+5470.9)   -68.5 (+5530.5)
                                                            hold                  240.5 (+82.2)     190.1 (+48.0)     167.4 (+25.4)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  662.2 (+5337.4)   465.2 (+5459.6)   357.2 (+5527.8)
                                                            clock to output, min  477.9 (+50.1)     349.4 (+30.2)     279.0 (+17.0)
   obs_in                                   scan_clk, 4000  setup                 -107.7 (+5413.8)  -103.8 (+5512.1)  -99.4 (+5561.3)
                                                            hold                  266.3 (+56.5)     206.9 (+31.2)     181.8 (+11.1)
   obs_out                                  scan_clk, 4000  clock to output, max  627.4 (+5374.0)   441.8 (+5484.2)   341.9 (+5543.8)
                                                            clock to output, min  509.3 (+80.0)     369.9 (+49.7)     293.7 (+31.0)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 151.8 (+5154.4)   71.4 (+5336.9)    27.6 (+5434.3)
                                                            hold                  223.1 (+99.7)     178.3 (+59.8)     163.4 (+29.5)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  546.5 (+5458.9)   390.7 (+5537.8)   307.2 (+5580.3)
                                                            clock to output, min  473.3 (+45.8)     346.6 (+27.5)     277.7 (+15.7)
   scan_in                                  scan_clk, 4000  setup                 -17.8 (+5324.0)   -42.5 (+5450.8)   -44.4 (+5506.4)
                                                            hold                  254.5 (+68.2)     193.7 (+44.4)     166.4 (+26.5)
   scan_out                                 scan_clk, 4000  clock to output, max  590.7 (+5412.5)   417.8 (+5509.4)   323.8 (+5562.8)
                                                            clock to output, min  473.0 (+45.6)     343.1 (+24.3)     272.9 (+11.2)
   =======================================  ==============  ====================  ================  ================  ===============

"Clock to output, max" and "min" are the late and early clock-to-output arcs
before your derate. The reset inputs are left out of the tables, because their
constraint bounds the wire to the reset synchronizer instead of giving a
budget. Their models hold a setup arc only.

The budgets are the same in ns at both grades, so the ``dp_clk`` ports have
less margin at the fast grade. At SS in functional mode the least setup
margin of an input is +127.7 ps at the 1228.8 MHz grade, +41.6 ps at the
1474.56 MHz grade and +130.4 ps in the derivative, and ``out_band0`` and
``out_band1`` leave +102.0 ps, +16.0 ps and +29.9 ps. The ``out_band``
registers lie within 30.3 um of their pins at the 1228.8 MHz grade, 33.5 um
at the 1474.56 MHz grade and 34.2 um in the derivative, and the ``dp_clk``
scan chains end within 7.1, 10.5 and 7.6 um of their scan outputs
(``make output-distance``).

In release 1.0 the ``obs_clk`` and ``reg_clk`` trees reached their registers
100 to 150 ps before the ``scan_clk`` mean in shift mode, so ``obs_out``,
``csr_ack`` and ``csr_rdata`` left through chains of delay cells, and their
clock-to-output at SS was 512.8 to 748.8 ps (``obs_out``) and 520.4 to 716.1
ps (``csr_ack``, ``csr_rdata``). With the trees balanced in shift mode they
leave through their port buffer alone: 284.6 to 372.3 ps and 224.7 to 271.7 ps
in release 1.2. The flow still puts a delay cell ahead of any output that
meets shift-mode hold only with the clock-path credit, either a hold cell or a
port buffer that hold repair sized into a delay cell. In the netlists of run
16, 12 outputs pass through one at the 1228.8 MHz grade: eight bits of
``scan_out`` (six ``dp_clk`` chains and both ``obs_clk`` chains) and four of
``obs_out``. At the 1474.56 MHz grade 37 do (12 bits of ``out_band0``, 18
of ``out_band1``, five of ``obs_out`` and two bits of ``scan_out``, both
``obs_clk`` chains), and in the derivative 14 do (12 bits of ``scan_out``,
all on ``dp_clk`` chains, and two of ``obs_out``). The figures above include
these cells.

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
its own timing, 8 ps more than inside, so that the models keep the 8 ps of the
inside. The least hold margin of an input as your timer reads the models is
+14.8 ps at the 1228.8 MHz grade, +14.3 ps at the 1474.56 MHz grade and +11.1
ps in the derivative, each at FF in shift mode (``obs_in``), against +3.1 ps
in release 1.3. That of the register port's inputs is +25.6, +20.9 and +29.5
ps, also at FF in shift mode (+6.8 ps in release 1.3). The figures above take
an ideal edge at the pin, so your own driver's delay adds to them.

Known limitations
-----------------

- The eight macros (ten in the derivative) are the kit's register-file
  models. They have a typical timing view only and no layout, so the GDS
  holds them as empty cells and every figure that rests on them is an
  estimate (see below).
- At the 1474.56 MHz grade the two clock pins of band 1's kernel 0 table
  see 79.6 ps of slew at TT, over the 60 ps that the project holds its
  clock pins to. Sign-off's own clock checks pass, and the Liberty views
  carry the table's clock arrival as built. The other designs' clock pins
  stay under 56 ps.
- The register port's access timing holds for a ``dp_clk`` period shorter
  than the ``reg_clk`` period. In test mode every tree runs on ``scan_clk``,
  so an access takes more ``scan_clk`` cycles there.
- The inputs that a flop captures straight from the pin carry hold delay
  cells that the minimum input budget of 0 needs (see Port timing). In shift
  mode the least hold margin at such an input, as your timer reads the
  models, is +14.8 ps (1228.8 MHz grade), +14.3 ps (1474.56 MHz grade) and
  +11.1 ps (derivative) at FF (``obs_in``), in run 16.
- Four mutants of the RTL survive the testbench, because no port sequence can
  show them. The derivative has a fifth, which drops the reset of a flag
  that only a ``reg_rst_n`` reset inside a ``dp_clk`` reset could leave set.
  The testbench applies each reset alone, and the four-state reset run
  catches it. *Testbench* gives the reason for each, under Surviving mutants
  and Runs of the four-kernel derivative.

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
