Integrating the dual-band DPD actuator
======================================

``dpd_actuator`` is one of the four predistortion actuators of the transmit
chains, a flat ASAP7 block with eight register-file macros. It holds 40,232
instances at the 1228.8 MHz grade and 43,186 at the 1474.56 MHz grade, with
the 240 spare cells and without fill (run 17). Its band inputs enter on the
west edge and its outputs leave on the east edge toward the DAC interface.
The capture bus enters on the south edge and leaves on the north edge, and
the register port is on the north edge. The port list, the register map and
the reset behaviour are in *Interface of the dual-band DPD actuator*. The
floorplan and the budgets behind the figures below are in the specification.
The four-kernel derivative ``dpd_actuator_k4`` has the same ports on the same
edges, with ten macros and 48,945 instances, its 288 spare cells included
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
figures are from run 17, release 1.7, at commit ``ed2e943``, and their
sources are named in the later sections.

================================  ==========================  ==========================
Item                              ``dpd_actuator``,           ``dpd_actuator_k4``
                                  1228.8 MHz grade
================================  ==========================  ==========================
kernels per band                  3                           4
macros                            6 tables, 2 alignment       8 tables, 2 alignment
outline                           167.40 x 83.70 um           185.76 x 92.88 um
instances, spares included        40,232                      48,945
spare cells                       240 in 15 clusters          288 in 18 clusters
flops of a ``dp_clk`` chain       412 or 413                  507 or 508
M8 straps, ``VDD`` and ``VSS``    7 and 8                     8 and 8
M9 straps, ``VDD`` and ``VSS``    15 and 15                   17 and 17
``dp_clk`` insertion, skew, SS    296.5 ps, 16.5 ps           326.9 ps, 41.5 ps
``dp_clk`` mean arrival, SS       272.1 ps (model)            286.6 ps (model)
power at the workload             70.65 mW                    87.81 mW
static drop, ``VDD`` and ``VSS``  2.19%, 2.26%                1.94%, 2.25%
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
``reg_rst_n``  reg_clk    the register port: its pin side and its handshake
                          on the ``dp_clk`` side, through a second
                          synchronizer on ``dp_clk``
=============  =========  ===================================================

Both resets are active low, asserted asynchronously and released through two
flops of the clock that they serve, so the clock must run for a release to
take effect. You may stop a clock while its reset is held, once two of its
rising edges have passed in reset. A request raised while ``dp_clk`` is
stopped in reset waits for the release. Either reset may be asserted alone at
any time. What each does alone, and when the first sample and the first
register access are accepted after it, is given in the Resets section of the
interface specification. In ``test_mode`` every internal reset is held
inactive.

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
pulse and the bound after it that the interface specification gives.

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
within 4.1 ps of each other at the 1228.8 MHz grade, within 6.9 ps at the
1474.56 MHz grade and within 15.7 ps in the derivative, at every corner (see
Clock insertion). The kit's scan flop has only an inverted output, so a chain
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
a tie-high cell. Every register lies within 28.6 um (both grades) or 23.2 um
(derivative) of a cluster's center. The spare flops are clocked by ``dp_clk``
and sit on the ``dp_clk`` chains, so they shift with the rest, and their data
inputs are tied low. At SS with the
flops clocked, the pool leaks 2.2 uW and draws 41.5 uW at the 1228.8 MHz grade
and 49.1 uW at the 1474.56 MHz grade, and in the derivative it leaks 2.6 uW
and draws 48.4 uW (run 17, ``make reports``). The instance names begin with
``spare_``. Keep them in any flattening or renaming of the block, since a
later change relies on them.

The pool of release 1.3 is gone with its layout. Release 1.4 and every
later release place the block anew, and the logic that release 1.3 put on
its spares is synthesized from the RTL like the rest. Release 1.7 places all
three designs anew, with the kernel regions of release 1.5 at both grades
and those of release 1.6 in the derivative, and its flow times every routed
stage on parasitics extracted as sign-off extracts them.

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

The figures below come from sign-off in run 17, release 1.7, at commit
``ed2e943``, at SS with the activity of the testbench's sustained workload
at each grade's ``dp_clk``. The drop is static, with every M9 strap held at
the supply. It is worst at the alignment memory of band 1 at both grades,
and in the derivative at that of band 0 on ``VDD`` and band 1 on ``VSS``.

===================================  ================  =================  ===================
Figure                               1228.8 MHz grade  1474.56 MHz grade  ``dpd_actuator_k4``
===================================  ================  =================  ===================
power at the workload                70.65 mW          82.70 mW           87.81 mW
leakage part                         1.35 mW           1.49 mW            1.73 mW
macros (eight, or ten)               62.3 mW           72.9 mW            78.2 mW
standard cells                       8.3 mW            9.8 mW             9.6 mW
static drop, ``VDD``                 2.19% (13.8 mV)   2.58% (16.3 mV)    1.94% (12.2 mV)
static drop, ``VSS``                 2.26% (14.2 mV)   2.66% (16.8 mV)    2.25% (14.2 mV)
===================================  ================  =================  ===================

The macro figures are estimates. Each macro has a typical-only view, which
gives 6.74 mW at the workload at 1228.8 MHz, in both cells, and 8.06 mW at
1474.56 MHz, and sign-off adds the specification's 1.2 mW for a table and
0.6 mW for an alignment memory on top. The block's power and drop rest on
these figures, so they are estimates as well.

A macro's power grows with its clock, and the specification states its
figures at 1228.8 MHz, so they understate the macros of the fast grade. For
that grade the drop was also estimated in run 17 with those figures scaled
by 1474.56/1228.8, to 1.44 mW a table and 0.72 mW an alignment memory. The
estimate comes from the project's own analysis of the same grid
(``make ir-map``), whose solver reads differently from sign-off's. It gave
2.29% on ``VDD`` and 2.77% on ``VSS`` with the stated figures, and 2.32% and
2.81% with the scaled ones, so the scaling added 0.03 and 0.04 points, as it
did in run 15.

The specification gives the block 3% per rail, so the drop in your grid up
to the block's M9 straps must stay within what your chip budget leaves after
these figures. With a 3% budget for the whole path, that is 0.74% (4.7 mV)
on each rail at SS at the 1228.8 MHz grade, 0.75% (4.7 mV) in the
derivative and 0.34% (2.1 mV) at the 1474.56 MHz grade, a little less with
the scaled macro power. The drop counts each macro at its view's power and the
specification's together, several times the specification's figure even
when scaled, so the block's real share is likely smaller.

Release 1.4 raised the threshold of most cells that had slack to spare, for
the radio unit's leakage budget, and releases 1.5 to 1.7 do the same at both
grades and in the derivative. The leakage, with each cell's states weighted
by the workload, is:

======  =============  ==============  ===================  ==========  ===================  ==================
Corner  Cells, 1228.8  Cells, 1474.56  Cells,               Macros      Macros,              Release 1.3, cells
        MHz grade      MHz grade       ``dpd_actuator_k4``              ``dpd_actuator_k4``
======  =============  ==============  ===================  ==========  ===================  ==================
SS      316.1 uW       461.8 uW        438.0 uW             1,031.2 uW  1,289.0 uW           725.3 uW
TT      38.0 uW        57.1 uW         53.8 uW              1,031.2 uW  1,289.0 uW           100.7 uW
FF      22.9 uW        34.1 uW         32.3 uW              1,031.2 uW  1,289.0 uW           61.5 uW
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
Releases 1.4 to 1.7 keep the abstract of ``dpd_actuator`` from release 1.3:
the same pins at the same places, the same outline, blockages and supply
straps, which sign-off checks against the release 1.3 layout. The LEF lists
the signal pins in name order and the supply pins last, whatever order the
database holds them in, so that a diff of two releases' abstracts shows only
a real change. Release 1.3's LEF listed the supplies first. In the fixed
order the release 1.4 LEF equals release 1.2's byte for byte, and the LEF of
each grade of releases 1.5 to 1.7 equals release 1.4's (run 17 for
release 1.7).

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
of run 17, release 1.7, at commit ``ed2e943`` (``make check-views``).

.. table:: Clock tree delays of the models in ps, 1228.8 MHz grade

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   178.9 to 292.9 (272.1)  138.4 to 217.3 (202.0)  116.3 to 175.2 (163.1)
   obs_clk   func   161.4 to 174.9 (168.1)  119.5 to 130.4 (125.1)  96.6 to 105.8 (101.4)
   reg_clk   func   108.9 to 122.7 (112.9)  79.0 to 90.0 (84.8)     64.6 to 73.5 (69.3)
   scan_clk  shift  262.0 to 381.8 (359.6)  202.3 to 285.0 (262.9)  169.7 to 232.1 (211.6)
   ========  =====  ======================  ======================  ======================

.. table:: Clock tree delays of the models in ps, 1474.56 MHz grade

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   175.0 to 292.8 (270.3)  134.5 to 216.6 (201.3)  112.4 to 176.9 (162.9)
   obs_clk   func   164.3 to 178.2 (171.7)  121.9 to 132.6 (127.6)  98.6 to 107.4 (103.3)
   reg_clk   func   109.8 to 123.2 (113.6)  79.2 to 89.9 (84.7)     64.3 to 72.9 (68.8)
   scan_clk  shift  262.0 to 384.6 (357.3)  201.1 to 286.8 (262.9)  167.6 to 235.5 (212.5)
   ========  =====  ======================  ======================  ======================

.. table:: Clock tree delays of the models in ps, ``dpd_actuator_k4``

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   185.1 to 322.7 (286.6)  138.9 to 238.8 (212.5)  114.7 to 192.3 (171.9)
   obs_clk   func   164.1 to 184.6 (174.2)  120.9 to 137.6 (130.1)  97.6 to 111.7 (105.5)
   reg_clk   func   110.0 to 123.7 (113.9)  79.5 to 90.3 (85.0)     64.5 to 73.5 (69.1)
   scan_clk  shift  260.0 to 403.5 (364.2)  200.4 to 304.9 (270.3)  167.5 to 250.3 (220.5)
   ========  =====  ======================  ======================  ======================

Each cell gives the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
model, and in brackets the mean register arrival. For ``dp_clk`` the minimum
is the early arrival at the macro clock pins, which are clocked 93 to 102 ps
ahead of the registers at SS, so the midpoint of the two lies well before the
mean.
Balance your tree to the mean given here, not to that midpoint.

In shift mode ``scan_clk`` drives all three trees through their muxes. Since
release 1.1 the ``scan_clk`` legs into the ``obs_clk`` and ``reg_clk`` muxes
carry chains of buffers that bring those trees to the ``dp_clk`` tree's mean
arrival at every corner, so the ``scan_clk`` range above starts at the
macros' early clock pins, not at the ``reg_clk`` tree as in release 1.0 (151.4
ps at SS). The clock report of run 17 gives each tree's shift-mode mean
over its registers outside the schedule, in ps:

=======  =====  =====  =====  =====
Tree     Grade  SS     TT     FF
=======  =====  =====  =====  =====
dp_clk   1228   369.2  269.3  215.9
obs_clk  1228   366.3  266.1  213.7
reg_clk  1228   365.1  267.1  216.0
dp_clk   1474   365.3  268.3  216.3
obs_clk  1474   360.8  263.2  211.5
reg_clk  1474   358.4  262.2  211.5
dp_clk   k4     374.2  276.8  225.1
obs_clk  k4     385.5  283.5  228.8
reg_clk  k4     369.8  274.3  224.2
=======  =====  =====  =====  =====

In the derivative the ``obs_clk`` tree reaches its registers up to 11.3 ps
after the ``dp_clk`` tree in shift mode, while in ``dpd_actuator`` neither
of the other trees reaches its registers more than 0.1 ps after it. The
shift-mode tables under Port timing include this.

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
views of each grade and of the derivative in run 17, release 1.7, at commit
``ed2e943`` (``make check-views``). The derivative's ports have the budgets of
``dpd_actuator``.

.. table:: Functional mode, 1228.8 MHz grade, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 -21.4 (+188.0)   -41.9 (+286.2)   -47.3 (+335.5)
                                                           hold                  151.2 (+85.8)    123.0 (+51.6)    109.9 (+30.6)
   in_frame                                 dp_clk, 325    setup                 26.1 (+140.5)    -6.7 (+251.1)    -20.5 (+308.7)
                                                           hold                  147.4 (+89.6)    120.9 (+53.6)    110.2 (+30.3)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  476.0 (+130.9)   334.1 (+217.5)   255.0 (+266.6)
                                                           clock to output, min  401.2 (+74.0)    286.5 (+42.7)    222.1 (+25.3)
   obs_in                                   obs_clk, 1120  setup                 117.4 (+555.0)   58.7 (+660.4)    30.3 (+714.8)
                                                           hold                  70.7 (+73.3)     60.7 (+44.1)     58.6 (+24.7)
   obs_out                                  obs_clk, 915   clock to output, max  438.9 (+752.7)   301.0 (+858.3)   223.7 (+917.9)
                                                           clock to output, min  294.9 (+88.0)    211.4 (+55.5)    164.5 (+36.8)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 446.7 (+5127.9)  283.8 (+5322.2)  193.7 (+5429.7)
                                                           hold                  -0.7 (+91.2)     8.3 (+57.3)      17.7 (+34.1)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  294.0 (+5491.9)  203.0 (+5562.5)  152.8 (+5601.5)
                                                           clock to output, min  243.8 (+96.2)    171.6 (+59.1)    130.8 (+37.7)
   scan_out                                 dp_clk, 405    clock to output, max  480.8 (+125.9)   338.0 (+213.4)   258.4 (+263.1)
                                                           clock to output, min  382.7 (+56.4)    276.2 (+33.0)    216.8 (+20.3)
   scan_out                                 obs_clk, 915   clock to output, max  330.0 (+867.0)   232.4 (+930.3)   178.0 (+965.9)
                                                           clock to output, min  309.5 (+101.9)   218.6 (+62.3)    167.3 (+39.5)
   scan_out                                 reg_clk, 4000  clock to output, max  268.4 (+5518.6)  191.4 (+5574.7)  148.5 (+5606.0)
                                                           clock to output, min  242.7 (+95.2)    173.9 (+61.2)    136.0 (+42.6)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, 1228.8 MHz grade, worst figure (least margin) in ps

   =======================================  ==============  ====================  ================  ===============  ===============
   Ports                                    Clock, budget   Arc                   SS                TT               FF
   =======================================  ==============  ====================  ================  ===============  ===============
   in_band0, in_band1                       scan_clk, 4000  setup                 -103.7 (+5416.8)  -99.1 (+5516.6)  -92.8 (+5564.1)
                                                            hold                  244.6 (+77.7)     188.1 (+45.2)    161.8 (+22.7)
   in_frame                                 scan_clk, 4000  setup                 -56.2 (+5369.3)   -64.0 (+5481.5)  -66.0 (+5537.3)
                                                            hold                  240.8 (+81.5)     186.1 (+47.3)    162.2 (+22.4)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  565.2 (+5438.8)   396.3 (+5527.2)  304.6 (+5574.7)
                                                            clock to output, min  487.6 (+66.3)     346.6 (+36.8)    269.8 (+17.7)
   obs_in                                   scan_clk, 4000  setup                 -59.5 (+5372.6)   -67.6 (+5485.1)  -71.0 (+5542.4)
                                                            hold                  271.8 (+50.5)     204.3 (+29.0)    173.8 (+10.8)
   obs_out                                  scan_clk, 4000  clock to output, max  630.4 (+5370.4)   437.7 (+5483.7)  333.3 (+5544.6)
                                                            clock to output, min  481.1 (+60.1)     344.3 (+34.6)    271.2 (+19.0)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 216.9 (+5096.1)   117.0 (+5300.5)  58.4 (+5413.0)
                                                            hold                  255.5 (+66.8)     194.0 (+39.3)    167.7 (+16.8)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  538.3 (+5467.0)   380.0 (+5544.3)  295.8 (+5584.0)
                                                            clock to output, min  485.3 (+64.1)     347.1 (+37.2)    273.1 (+20.8)
   scan_in                                  scan_clk, 4000  setup                 -52.5 (+5365.6)   -61.2 (+5478.7)  -68.7 (+5540.1)
                                                            hold                  258.1 (+64.2)     195.3 (+38.0)    165.0 (+19.6)
   scan_out                                 scan_clk, 4000  clock to output, max  569.9 (+5433.9)   400.2 (+5523.1)  308.0 (+5571.2)
                                                            clock to output, min  469.3 (+48.9)     336.5 (+27.2)    264.5 (+12.6)
   =======================================  ==============  ====================  ================  ===============  ===============

.. table:: Functional mode, 1474.56 MHz grade, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 -7.1 (+40.3)     -33.3 (+144.2)   -41.9 (+194.7)
                                                           hold                  150.4 (+85.3)    123.2 (+52.1)    110.3 (+30.1)
   in_frame                                 dp_clk, 325    setup                 2.4 (+30.9)      -19.3 (+130.2)   -26.9 (+179.7)
                                                           hold                  149.7 (+86.0)    121.4 (+53.9)    107.3 (+33.1)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  447.7 (+23.7)    317.2 (+100.4)   243.9 (+142.4)
                                                           clock to output, min  374.9 (+51.2)    272.9 (+32.0)    214.6 (+18.4)
   obs_in                                   obs_clk, 1120  setup                 98.2 (+570.7)    44.7 (+671.9)    18.0 (+725.1)
                                                           hold                  73.8 (+73.9)     64.3 (+43.2)     61.0 (+24.3)
   obs_out                                  obs_clk, 915   clock to output, max  507.5 (+684.4)   343.3 (+816.5)   250.3 (+892.0)
                                                           clock to output, min  301.6 (+90.9)    215.7 (+57.1)    167.6 (+37.9)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 379.8 (+5194.1)  240.9 (+5365.2)  168.0 (+5455.9)
                                                           hold                  3.5 (+87.7)      13.2 (+52.4)     22.9 (+28.6)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  296.9 (+5489.4)  203.9 (+5561.5)  152.4 (+5601.4)
                                                           clock to output, min  245.9 (+97.5)    171.9 (+59.4)    130.3 (+37.7)
   scan_out                                 dp_clk, 405    clock to output, max  439.9 (+31.9)    311.6 (+106.3)   240.9 (+145.6)
                                                           clock to output, min  382.0 (+57.9)    276.7 (+35.7)    217.4 (+21.1)
   scan_out                                 obs_clk, 915   clock to output, max  388.9 (+809.0)   270.7 (+892.8)   204.6 (+940.0)
                                                           clock to output, min  302.6 (+91.8)    214.8 (+56.2)    165.3 (+35.7)
   scan_out                                 reg_clk, 4000  clock to output, max  270.7 (+5516.9)  192.2 (+5573.8)  148.3 (+5605.7)
                                                           clock to output, min  244.4 (+96.1)    174.3 (+61.7)    135.7 (+42.8)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, 1474.56 MHz grade, worst figure (least margin) in ps

   =======================================  ==============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget   Arc                   SS               TT               FF
   =======================================  ==============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       scan_clk, 4000  setup                 -89.0 (+5404.2)  -91.4 (+5508.7)  -88.7 (+5560.6)
                                                            hold                  243.3 (+76.5)    189.3 (+43.7)    163.7 (+23.3)
   in_frame                                 scan_clk, 4000  setup                 -80.0 (+5395.3)  -77.6 (+5494.8)  -74.0 (+5545.9)
                                                            hold                  242.6 (+77.2)    187.5 (+45.5)    160.7 (+26.2)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  536.2 (+5466.8)  380.4 (+5543.6)  294.8 (+5587.4)
                                                            clock to output, min  460.8 (+43.0)    334.0 (+24.6)    263.7 (+12.4)
   obs_in                                   scan_clk, 4000  setup                 -70.5 (+5385.7)  -77.2 (+5494.5)  -79.1 (+5551.0)
                                                            hold                  267.5 (+52.3)    203.6 (+29.3)    172.8 (+14.1)
   obs_out                                  scan_clk, 4000  clock to output, max  692.0 (+5303.2)  476.4 (+5442.8)  356.8 (+5522.3)
                                                            clock to output, min  480.3 (+61.5)    344.3 (+34.3)    270.7 (+19.1)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 155.3 (+5159.9)  77.3 (+5340.0)   35.6 (+5436.3)
                                                            hold                  253.8 (+66.0)    195.0 (+38.0)    169.7 (+17.3)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  535.3 (+5467.7)  377.4 (+5546.7)  292.2 (+5590.2)
                                                            clock to output, min  481.7 (+62.9)    343.8 (+33.8)    269.3 (+17.8)
   scan_in                                  scan_clk, 4000  setup                 -86.1 (+5401.3)  -75.1 (+5492.4)  -70.1 (+5542.0)
                                                            hold                  256.6 (+63.2)    193.9 (+39.1)    164.7 (+22.2)
   scan_out                                 scan_clk, 4000  clock to output, max  573.2 (+5427.9)  403.6 (+5519.2)  311.0 (+5570.4)
                                                            clock to output, min  468.2 (+50.0)    337.8 (+28.2)    266.4 (+15.1)
   =======================================  ==============  ====================  ===============  ===============  ===============

.. table:: Functional mode, ``dpd_actuator_k4``, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 -9.5 (+163.4)    -33.8 (+268.4)   -42.3 (+320.5)
                                                           hold                  160.2 (+93.2)    128.6 (+57.2)    109.9 (+38.3)
   in_frame                                 dp_clk, 325    setup                 30.2 (+123.7)    -6.0 (+240.6)    -23.1 (+301.3)
                                                           hold                  143.6 (+109.8)   119.5 (+66.4)    108.6 (+39.6)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  515.7 (+105.7)   358.6 (+203.1)   272.2 (+256.2)
                                                           clock to output, min  414.4 (+73.7)    298.1 (+44.0)    233.1 (+25.8)
   obs_in                                   obs_clk, 1120  setup                 66.3 (+596.7)    24.4 (+687.2)    7.3 (+731.5)
                                                           hold                  64.5 (+82.3)     59.4 (+48.0)     58.4 (+26.9)
   obs_out                                  obs_clk, 915   clock to output, max  417.6 (+777.9)   289.0 (+873.4)   217.0 (+926.9)
                                                           clock to output, min  296.3 (+79.9)    212.6 (+49.0)    165.3 (+31.3)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 361.8 (+5211.9)  231.7 (+5374.2)  162.2 (+5461.4)
                                                           hold                  -7.3 (+98.8)     4.3 (+61.7)      13.6 (+38.2)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  316.1 (+5469.6)  216.5 (+5548.6)  161.7 (+5592.0)
                                                           clock to output, min  228.6 (+80.8)    163.2 (+51.0)    125.5 (+32.8)
   scan_out                                 dp_clk, 405    clock to output, max  488.1 (+134.7)   344.2 (+218.2)   264.3 (+264.5)
                                                           clock to output, min  395.9 (+56.2)    286.1 (+32.6)    225.4 (+18.5)
   scan_out                                 obs_clk, 915   clock to output, max  319.8 (+880.5)   229.4 (+936.0)   178.1 (+967.8)
                                                           clock to output, min  292.5 (+76.3)    209.8 (+46.4)    163.4 (+29.5)
   scan_out                                 reg_clk, 4000  clock to output, max  287.6 (+5499.6)  201.7 (+5564.2)  154.1 (+5600.0)
                                                           clock to output, min  263.9 (+114.4)   185.0 (+71.7)    142.0 (+48.5)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, ``dpd_actuator_k4``, worst figure (least margin) in ps

   =======================================  ==============  ====================  ================  ================  ================
   Ports                                    Clock, budget   Arc                   SS                TT                FF
   =======================================  ==============  ====================  ================  ================  ================
   in_band0, in_band1                       scan_clk, 4000  setup                 -81.2 (+5388.7)   -87.2 (+5495.3)   -87.3 (+5550.2)
                                                            hold                  242.1 (+83.8)     189.9 (+48.8)     161.7 (+32.3)
   in_frame                                 scan_clk, 4000  setup                 -41.5 (+5349.0)   -59.4 (+5467.5)   -68.0 (+5531.0)
                                                            hold                  225.5 (+100.4)    180.7 (+58.0)     160.4 (+33.7)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  594.1 (+5412.1)   416.7 (+5511.1)   321.8 (+5566.2)
                                                            clock to output, min  489.6 (+62.6)     354.3 (+34.7)     280.3 (+19.3)
   obs_in                                   scan_clk, 4000  setup                 -123.9 (+5431.4)  -114.6 (+5522.7)  -105.3 (+5568.3)
                                                            hold                  275.5 (+50.3)     213.2 (+25.5)     182.8 (+11.3)
   obs_out                                  scan_clk, 4000  clock to output, max  618.8 (+5386.1)   435.5 (+5491.4)   335.6 (+5551.7)
                                                            clock to output, min  496.4 (+69.0)     358.9 (+39.1)     283.9 (+22.6)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 129.9 (+5177.5)   59.1 (+5349.0)    19.6 (+5443.3)
                                                            hold                  251.5 (+74.3)     196.6 (+42.0)     171.8 (+22.2)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  563.1 (+5444.6)   399.8 (+5528.9)   312.8 (+5575.7)
                                                            clock to output, min  472.1 (+45.9)     344.5 (+25.4)     275.3 (+14.5)
   scan_in                                  scan_clk, 4000  setup                 -69.5 (+5377.0)   -74.4 (+5482.5)   -77.5 (+5540.5)
                                                            hold                  272.5 (+53.4)     206.2 (+32.5)     175.8 (+18.3)
   scan_out                                 scan_clk, 4000  clock to output, max  566.3 (+5441.2)   402.6 (+5525.9)   313.9 (+5574.5)
                                                            clock to output, min  471.5 (+45.4)     342.3 (+23.3)     272.5 (+11.9)
   =======================================  ==============  ====================  ================  ================  ================

"Clock to output, max" and "min" are the late and early clock-to-output arcs
before your derate. The reset inputs are left out of the tables, because their
constraint bounds the wire to the reset synchronizer instead of giving a
budget. Their models hold a setup arc only.

The budgets are the same in ns at both grades, so the ``dp_clk`` ports have
less margin at the fast grade. At SS in functional mode the least setup
margin of an input is +140.5 ps at the 1228.8 MHz grade, +30.9 ps at the
1474.56 MHz grade and +123.7 ps in the derivative, each at ``in_frame``, and
``out_band0`` and ``out_band1`` leave +130.9 ps, +23.7 ps and +105.7 ps. The
``out_band`` registers lie within 19.7 um of their pins at the 1228.8 MHz
grade, 19.2 um at the 1474.56 MHz grade and 34.5 um in the derivative, and
the ``dp_clk`` scan chains end within 7.1, 9.9 and 7.2 um of their scan
outputs (``make output-distance``).

In release 1.0 the ``obs_clk`` and ``reg_clk`` trees reached their registers
100 to 150 ps before the ``scan_clk`` mean in shift mode, so ``obs_out``,
``csr_ack`` and ``csr_rdata`` left through chains of delay cells, and their
clock-to-output at SS was 512.8 to 748.8 ps (``obs_out``) and 520.4 to 716.1
ps (``csr_ack``, ``csr_rdata``). With the trees balanced in shift mode they
leave through their port buffer alone: 284.6 to 372.3 ps and 224.7 to 271.7 ps
in release 1.2. The flow still puts a delay cell ahead of any output that
meets shift-mode hold only with the clock-path credit, either a hold cell or a
port buffer that hold repair sized into a delay cell. In the netlists of run
17, six outputs pass through one at the 1228.8 MHz grade, all of them bits
of ``scan_out`` on ``dp_clk`` chains. At the 1474.56 MHz grade one does
(``scan_out[14]``, an ``obs_clk`` chain), and in the derivative 19 do (eight
bits of ``obs_out``, six of ``csr_rdata`` and five bits of ``scan_out``, all
on ``dp_clk`` chains). The figures above include these cells.

The inputs that a flop captures straight from the pin, ``obs_in``,
``in_band0``, ``in_band1`` and ``in_frame``, pass through one or two hold
delay cells, which functional mode needs with the minimum budget of 0: the
10 ps uncertainty, the flop's hold time and the 5% derates exceed the delay
of the pin and its buffer. Their setup figures include these cells.

The models read input hold lower than the block's own timing, because they
leave the driving cell to you. The block's constraints drive each input
through a ``BUFx2``, whose delay into the pin's load counts as hold slack in
the block's timing. In run 17 (``make port-credit``) this credit reaches
8.1 ps at ``obs_in`` at the 1228.8 MHz grade, 7.3 ps at the 1474.56 MHz
grade and 9.4 ps in the derivative, and 3.1 ps or less at the other inputs,
each at FF in shift mode. From release 1.4 the block repairs every input to
16 ps of hold in its own timing, 8 ps more than inside, so that the models
keep the 8 ps of the inside. Where the credit exceeds 8 ps (one bit of
``obs_in`` at the 1228.8 MHz grade and 33 in the derivative), an input
repaired to exactly 16 ps would keep less than that in the models. In
run 17 those bits have at least 18.9 ps in the block's own timing, so the
least hold margin of an input as your timer reads the models is +10.8 ps
at the 1228.8 MHz grade, +14.1 ps at the 1474.56 MHz grade and +11.3 ps in
the derivative, each at FF in shift mode (``obs_in``), against +3.1 ps in
release 1.3. That of the register port's inputs is +16.8, +17.3 and
+22.2 ps, also at FF in shift mode (+6.8 ps in release 1.3). The figures
above take an ideal edge at the pin, so your own driver's delay adds to
them.

Known limitations
-----------------

- The eight macros (ten in the derivative) are the kit's register-file
  models. They have a typical timing view only and no layout, so the GDS
  holds them as empty cells and every figure that rests on them is an
  estimate (see below).
- The register port's access timing holds for a ``dp_clk`` period shorter
  than the ``reg_clk`` period. In test mode every tree runs on ``scan_clk``,
  so an access takes 13 ``scan_clk`` cycles there, as Access timing in the
  interface specification gives.
- The inputs that a flop captures straight from the pin carry hold delay
  cells that the minimum input budget of 0 needs (see Port timing). In shift
  mode the least hold margin at such an input, as your timer reads the
  models, is +10.8 ps (1228.8 MHz grade), +14.1 ps (1474.56 MHz grade) and
  +11.3 ps (derivative) at FF (``obs_in``), in run 17.
- Two mutants of the RTL survive sign-off's draw at each grade, and three in
  the derivative, because no port sequence can show them. *Testbench* gives
  the reason for each, under Surviving mutants.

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
