Integrating the dual-band DPD actuator
======================================

``dpd_actuator`` is one of the four predistortion actuators of the transmit
chains, a flat ASAP7 block with eight register-file macros. It holds 40,338
instances at the 1228.8 MHz grade and 44,405 at the 1474.56 MHz grade, with
the 240 spare cells and without fill (run 18). Its band inputs enter on the
west edge and its outputs leave on the east edge toward the DAC interface.
The capture bus enters on the south edge and leaves on the north edge, and
the register port is on the north edge. The port list, the register map and
the reset behaviour are in *Interface of the dual-band DPD actuator*. The
floorplan and the budgets behind the figures below are in the specification.
The four-kernel derivative ``dpd_actuator_k4`` has the same ports on the same
edges, with ten macros and 49,787 instances, its 288 spare cells included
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
figures are from run 18, release 1.8, at commit ``96c5604``, and
their sources are named in the later sections.

================================  ==========================  ==========================
Item                              ``dpd_actuator``,           ``dpd_actuator_k4``
                                  1228.8 MHz grade
================================  ==========================  ==========================
kernels per band                  3                           4
macros                            6 tables, 2 alignment       8 tables, 2 alignment
outline                           167.40 x 83.70 um           185.76 x 92.88 um
instances, spares included        40,338                      49,787
spare cells                       240 in 15 clusters          288 in 18 clusters
flops of a ``dp_clk`` chain       413 or 414                  508 or 509
M8 straps, ``VDD`` and ``VSS``    7 and 8                     8 and 8
M9 straps, ``VDD`` and ``VSS``    15 and 15                   17 and 17
``dp_clk`` insertion, skew, SS    304.5 ps, 17.1 ps           319.9 ps, 29.0 ps
``dp_clk`` mean arrival, SS       279.7 ps (model)            289.7 ps (model)
power at the workload             70.69 mW                    88.06 mW
static drop, ``VDD`` and ``VSS``  2.18%, 2.25%                1.94%, 2.25%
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
chain 15 on ``reg_clk`` (88). A ``dp_clk`` chain holds 413 or 414 flops in
``dpd_actuator`` and 508 or 509 in ``dpd_actuator_k4``, the spare flops (30 or
36) among them, so the longest chain has 414 or 509 flops. In shift mode
(``test_mode`` and ``scan_en`` high) each tree runs on ``scan_clk`` at up to
100 MHz, and the mean arrivals of the three trees at their registers lie
within 7.9 ps of each other at the 1228.8 MHz grade, within 9.1 ps at the
1474.56 MHz grade and within 15.4 ps in the derivative, at every corner (see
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
a tie-high cell. Every register lies within 28.1 um (1228.8 MHz grade),
28.4 um (1474.56 MHz grade) or 23.1 um (derivative) of a cluster's center.
The spare flops are clocked by ``dp_clk`` and sit on the ``dp_clk`` chains,
so they shift with the rest, and their data inputs are tied low. At SS with
the flops clocked, the pool leaks 2.2 uW and draws 39.4 uW at the 1228.8 MHz
grade and 48.1 uW at the 1474.56 MHz grade, and in the derivative it leaks
2.6 uW and draws 48.4 uW (run 18, ``make reports``). The instance names
begin with ``spare_``. Keep them in any flattening or renaming of the
block, since a later change relies on them.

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

The figures below come from sign-off in run 18, release 1.8, at commit
``96c5604``, at SS with the activity of the testbench's sustained
workload at each grade's ``dp_clk``. The drop is static, with every M9
strap held at the supply. It is worst at the alignment memory of band 1 at
both grades, and in the derivative at that of band 0 on ``VDD`` and band 1
on ``VSS``.

===================================  ================  =================  ===================
Figure                               1228.8 MHz grade  1474.56 MHz grade  ``dpd_actuator_k4``
===================================  ================  =================  ===================
power at the workload                70.69 mW          82.86 mW           88.06 mW
leakage part                         1.36 mW           1.51 mW            1.73 mW
macros (eight, or ten)               62.3 mW           72.9 mW            78.2 mW
standard cells                       8.4 mW            9.9 mW             9.9 mW
static drop, ``VDD``                 2.18% (13.7 mV)   2.58% (16.3 mV)    1.94% (12.2 mV)
static drop, ``VSS``                 2.25% (14.2 mV)   2.67% (16.8 mV)    2.25% (14.2 mV)
===================================  ================  =================  ===================

The macro figures are estimates. Each macro has a typical-only view, which
gives 6.74 mW at the workload at 1228.8 MHz, in both cells, and 8.06 mW at
1474.56 MHz, and sign-off adds the specification's 1.2 mW for a table and
0.6 mW for an alignment memory on top. The block's power and drop rest on
these figures, so they are estimates as well.

A macro's power grows with its clock, and the specification states its
figures at 1228.8 MHz, so they understate the macros of the fast grade. For
that grade the drop was also estimated in run 18 with those figures scaled
by 1474.56/1228.8, to 1.44 mW a table and 0.72 mW an alignment memory. The
estimate comes from the project's own analysis of the same grid
(``make ir-map``), whose solver reads differently from sign-off's. It gave
2.29% on ``VDD`` and 2.77% on ``VSS`` with the stated figures, and 2.32% and
2.81% with the scaled ones, so the scaling added 0.03 and 0.04 points, as it
did in run 15.

The specification gives the block 3% per rail, so the drop in your grid up
to the block's M9 straps must stay within what your chip budget leaves after
these figures. With a 3% budget for the whole path, that is 0.75% (4.7 mV)
on each rail at SS at the 1228.8 MHz grade and in the derivative, and 0.33%
(2.1 mV) at the 1474.56 MHz grade, a little less with the scaled macro
power. The drop counts each macro at its view's power and the
specification's together, several times the specification's figure even
when scaled, so the block's real share is likely smaller.

Release 1.4 raised the threshold of most cells that had slack to spare, for
the radio unit's leakage budget, and releases 1.5 to 1.8 do the same at both
grades and in the derivative. The leakage, with each cell's states weighted
by the workload, is:

======  =============  ==============  ===================  ==========  ===================  ==================
Corner  Cells, 1228.8  Cells, 1474.56  Cells,               Macros      Macros,              Release 1.3, cells
        MHz grade      MHz grade       ``dpd_actuator_k4``              ``dpd_actuator_k4``
======  =============  ==============  ===================  ==========  ===================  ==================
SS      327.0 uW       480.4 uW        445.9 uW             1,031.2 uW  1,289.0 uW           725.3 uW
TT      39.8 uW        60.4 uW         55.0 uW              1,031.2 uW  1,289.0 uW           100.7 uW
FF      24.1 uW        36.2 uW         33.1 uW              1,031.2 uW  1,289.0 uW           61.5 uW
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
Releases 1.4 to 1.8 keep the abstract of ``dpd_actuator`` from release 1.3:
the same pins at the same places, the same outline, blockages and supply
straps, which sign-off checks against the release 1.3 layout. The LEF lists
the signal pins in name order and the supply pins last, whatever order the
database holds them in, so that a diff of two releases' abstracts shows only
a real change. Release 1.3's LEF listed the supplies first. In the fixed
order the release 1.4 LEF equals release 1.2's byte for byte, and the LEF of
each grade of releases 1.5 to 1.8 equals release 1.4's (run 18 for
release 1.8).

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
of run 18, release 1.8, at commit ``96c5604`` (``make check-views``).

.. table:: Clock tree delays of the models in ps, 1228.8 MHz grade

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   178.7 to 302.1 (279.7)  138.0 to 224.5 (208.5)  115.7 to 181.8 (168.9)
   obs_clk   func   157.8 to 176.2 (167.8)  116.7 to 131.7 (125.1)  94.2 to 107.7 (102.1)
   reg_clk   func   111.2 to 125.8 (116.1)  80.4 to 92.0 (86.4)     65.2 to 74.5 (70.1)
   scan_clk  shift  273.1 to 401.4 (374.0)  210.2 to 300.6 (275.5)  175.9 to 245.5 (223.2)
   ========  =====  ======================  ======================  ======================

.. table:: Clock tree delays of the models in ps, 1474.56 MHz grade

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   183.2 to 301.6 (271.5)  142.1 to 222.9 (202.1)  120.5 to 179.5 (163.5)
   obs_clk   func   161.7 to 175.5 (168.9)  119.9 to 130.6 (125.6)  96.8 to 105.9 (101.8)
   reg_clk   func   110.5 to 123.9 (114.5)  79.9 to 90.4 (85.4)     64.8 to 73.3 (69.3)
   scan_clk  shift  260.5 to 382.0 (350.3)  204.7 to 288.4 (260.3)  175.1 to 236.8 (212.3)
   ========  =====  ======================  ======================  ======================

.. table:: Clock tree delays of the models in ps, ``dpd_actuator_k4``

   ========  =====  ======================  ======================  ======================
   Clock     Mode   SS                      TT                      FF
   ========  =====  ======================  ======================  ======================
   dp_clk    func   186.7 to 319.8 (289.7)  140.1 to 240.5 (217.2)  115.5 to 195.8 (177.0)
   obs_clk   func   160.4 to 180.5 (169.7)  118.4 to 134.7 (126.7)  95.7 to 109.2 (102.8)
   reg_clk   func   110.6 to 124.9 (114.9)  80.3 to 91.7 (86.3)     65.6 to 74.9 (70.5)
   scan_clk  shift  255.6 to 396.0 (353.0)  200.6 to 303.6 (270.3)  169.8 to 253.7 (225.1)
   ========  =====  ======================  ======================  ======================

Each cell gives the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
model, and in brackets the mean register arrival. For ``dp_clk`` the minimum
is the early arrival at the macro clock pins, which are clocked 88 to 103 ps
ahead of the registers at SS, so the midpoint of the two lies well before the
mean.
Balance your tree to the mean given here, not to that midpoint.

In shift mode ``scan_clk`` drives all three trees through their muxes. Since
release 1.1 the ``scan_clk`` legs into the ``obs_clk`` and ``reg_clk`` muxes
carry chains of buffers that bring those trees to the ``dp_clk`` tree's mean
arrival at every corner, so the ``scan_clk`` range above starts at the
macros' early clock pins, not at the ``reg_clk`` tree as in release 1.0 (151.4
ps at SS). The clock report of run 18 gives each tree's shift-mode mean
over its registers outside the schedule, in ps:

=======  =====  =====  =====  =====
Tree     Grade  SS     TT     FF
=======  =====  =====  =====  =====
dp_clk   1228   381.8  280.7  226.6
obs_clk  1228   380.5  279.5  226.7
reg_clk  1228   373.9  274.4  222.5
dp_clk   1474   361.2  267.2  217.0
obs_clk  1474   370.3  273.2  221.9
reg_clk  1474   361.9  267.7  218.4
dp_clk   k4     368.2  280.5  232.2
obs_clk  k4     379.0  286.9  236.5
reg_clk  k4     363.6  276.5  229.4
=======  =====  =====  =====  =====

In shift mode the ``obs_clk`` tree reaches its registers up to 10.8 ps after
the ``dp_clk`` tree in the derivative and up to 9.1 ps after it at the
1474.56 MHz grade, while at the 1228.8 MHz grade neither of the other trees
reaches its registers more than 0.1 ps after it. The shift-mode tables under
Port timing include this.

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
views of each grade and of the derivative in run 18, release 1.8, at commit
``96c5604`` (``make check-views``). The derivative's ports have the
budgets of ``dpd_actuator``.

.. table:: Functional mode, 1228.8 MHz grade, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 -9.2 (+167.6)    -35.1 (+274.0)   -43.9 (+325.8)
                                                           hold                  160.3 (+83.8)    131.1 (+50.9)    116.9 (+29.0)
   in_frame                                 dp_clk, 325    setup                 5.4 (+153.0)     -19.3 (+258.1)   -30.2 (+312.1)
                                                           hold                  161.3 (+82.9)    133.4 (+48.7)    117.5 (+28.4)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  488.3 (+125.2)   345.0 (+213.6)   264.8 (+261.7)
                                                           clock to output, min  385.6 (+51.0)    281.1 (+32.1)    221.4 (+18.5)
   obs_in                                   obs_clk, 1120  setup                 87.1 (+585.2)    40.7 (+678.3)    17.6 (+726.5)
                                                           hold                  60.7 (+82.7)     56.5 (+48.1)     54.8 (+28.9)
   obs_out                                  obs_clk, 915   clock to output, max  485.5 (+703.1)   331.3 (+826.2)   246.6 (+894.3)
                                                           clock to output, min  306.8 (+99.3)    217.8 (+61.4)    168.4 (+39.5)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 388.3 (+5182.7)  248.5 (+5355.6)  172.4 (+5450.0)
                                                           hold                  1.5 (+91.7)      9.8 (+57.2)      18.8 (+33.8)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  321.7 (+5465.4)  220.5 (+5545.5)  164.1 (+5590.3)
                                                           clock to output, min  225.2 (+74.9)    160.5 (+46.5)    123.4 (+29.6)
   scan_out                                 dp_clk, 405    clock to output, max  452.6 (+162.7)   322.1 (+237.7)   249.3 (+277.9)
                                                           clock to output, min  382.2 (+47.7)    278.0 (+29.2)    220.0 (+17.1)
   scan_out                                 obs_clk, 915   clock to output, max  333.5 (+862.7)   235.3 (+927.0)   181.4 (+962.7)
                                                           clock to output, min  311.0 (+103.2)   220.8 (+64.2)    170.7 (+41.7)
   scan_out                                 reg_clk, 4000  clock to output, max  288.2 (+5500.6)  202.2 (+5564.7)  154.3 (+5600.5)
                                                           clock to output, min  264.4 (+112.1)   185.4 (+70.2)    141.9 (+47.3)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, 1228.8 MHz grade, worst figure (least margin) in ps

   =======================================  ==============  ====================  ================  ===============  ===============
   Ports                                    Clock, budget   Arc                   SS                TT               FF
   =======================================  ==============  ====================  ================  ===============  ===============
   in_band0, in_band1                       scan_clk, 4000  setup                 -97.8 (+5395.7)   -98.0 (+5502.1)  -94.6 (+5555.1)
                                                            hold                  260.6 (+75.3)     202.6 (+42.4)    174.8 (+22.0)
   in_frame                                 scan_clk, 4000  setup                 -83.3 (+5381.2)   -82.2 (+5486.2)  -81.0 (+5541.5)
                                                            hold                  261.6 (+74.3)     204.9 (+40.2)    175.4 (+21.5)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  583.8 (+5432.9)   413.4 (+5521.0)  319.9 (+5570.9)
                                                            clock to output, min  478.6 (+42.6)     347.3 (+24.0)    274.8 (+11.5)
   obs_in                                   scan_clk, 4000  setup                 -105.0 (+5402.9)  -99.4 (+5503.4)  -96.1 (+5556.6)
                                                            hold                  279.1 (+56.8)     215.6 (+29.4)    183.8 (+13.1)
   obs_out                                  scan_clk, 4000  clock to output, max  693.1 (+5318.1)   482.9 (+5448.0)  369.5 (+5518.8)
                                                            clock to output, min  508.6 (+71.1)     365.2 (+40.9)    287.9 (+24.0)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 151.4 (+5146.5)   75.1 (+5328.9)   30.9 (+5429.6)
                                                            hold                  265.3 (+70.6)     202.6 (+42.5)    175.6 (+21.2)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  573.3 (+5444.0)   404.6 (+5530.3)  313.6 (+5577.6)
                                                            clock to output, min  474.2 (+38.4)     342.9 (+19.8)    272.1 (+9.0)
   scan_in                                  scan_clk, 4000  setup                 -63.5 (+5361.4)   -69.1 (+5473.1)  -76.4 (+5536.9)
                                                            hold                  285.9 (+50.0)     213.1 (+32.0)    176.8 (+20.0)
   scan_out                                 scan_clk, 4000  clock to output, max  548.3 (+5470.2)   390.4 (+5545.1)  304.4 (+5587.2)
                                                            clock to output, min  475.5 (+39.6)     344.3 (+21.0)    273.2 (+10.1)
   =======================================  ==============  ====================  ================  ===============  ===============

.. table:: Functional mode, 1474.56 MHz grade, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 -0.1 (+35.0)     -28.5 (+137.2)   -38.5 (+189.8)
                                                           hold                  148.1 (+91.5)    121.7 (+53.0)    108.7 (+31.3)
   in_frame                                 dp_clk, 325    setup                 1.7 (+33.2)      -16.9 (+125.6)   -24.8 (+176.0)
                                                           hold                  139.7 (+100.0)   115.7 (+59.0)    101.6 (+38.4)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  453.3 (+21.8)    323.1 (+93.7)    250.2 (+135.5)
                                                           clock to output, min  385.4 (+62.9)    281.2 (+37.7)    222.2 (+24.2)
   obs_in                                   obs_clk, 1120  setup                 88.6 (+583.3)    39.8 (+679.1)    16.9 (+727.9)
                                                           hold                  51.1 (+94.0)     49.4 (+56.2)     49.2 (+34.7)
   obs_out                                  obs_clk, 915   clock to output, max  482.0 (+708.5)   326.9 (+831.9)   240.2 (+901.2)
                                                           clock to output, min  293.4 (+86.1)    210.7 (+54.5)    164.1 (+36.2)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 377.3 (+5195.8)  238.9 (+5366.5)  163.9 (+5459.5)
                                                           hold                  -3.9 (+95.9)     6.3 (+59.9)      15.9 (+36.0)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  297.4 (+5489.7)  204.4 (+5561.6)  152.8 (+5601.5)
                                                           clock to output, min  246.2 (+97.0)    172.3 (+59.1)    130.7 (+37.6)
   scan_out                                 dp_clk, 405    clock to output, max  436.8 (+39.2)    313.2 (+104.0)   244.4 (+141.5)
                                                           clock to output, min  373.8 (+51.8)    270.7 (+27.8)    213.1 (+15.6)
   scan_out                                 obs_clk, 915   clock to output, max  326.7 (+871.6)   229.8 (+933.9)   176.5 (+968.1)
                                                           clock to output, min  306.9 (+99.0)    217.8 (+61.2)    167.3 (+39.2)
   scan_out                                 reg_clk, 4000  clock to output, max  271.3 (+5517.1)  192.4 (+5574.1)  148.4 (+5606.1)
                                                           clock to output, min  244.9 (+95.8)    174.6 (+61.3)    135.8 (+42.4)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, 1474.56 MHz grade, worst figure (least margin) in ps

   =======================================  ==============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget   Arc                   SS               TT               FF
   =======================================  ==============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       scan_clk, 4000  setup                 -73.8 (+5394.8)  -82.8 (+5503.1)  -83.9 (+5556.2)
                                                            hold                  230.6 (+81.1)    182.7 (+48.2)    160.0 (+26.8)
   in_frame                                 scan_clk, 4000  setup                 -72.4 (+5393.4)  -71.3 (+5491.6)  -70.3 (+5542.5)
                                                            hold                  222.2 (+89.6)    176.7 (+54.2)    152.9 (+33.8)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  532.2 (+5462.9)  381.3 (+5540.5)  299.3 (+5582.5)
                                                            clock to output, min  462.8 (+50.7)    338.4 (+31.8)    269.9 (+18.7)
   obs_in                                   scan_clk, 4000  setup                 -88.7 (+5409.7)  -91.1 (+5511.4)  -90.6 (+5562.8)
                                                            hold                  253.7 (+58.0)    198.9 (+32.0)    171.7 (+15.1)
   obs_out                                  scan_clk, 4000  clock to output, max  675.4 (+5312.6)  469.3 (+5448.1)  357.1 (+5521.9)
                                                            clock to output, min  480.0 (+67.0)    348.5 (+41.4)    277.2 (+25.6)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 154.3 (+5166.7)  73.3 (+5347.0)   27.4 (+5444.9)
                                                            hold                  245.0 (+66.7)    190.7 (+40.2)    167.5 (+19.3)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  535.0 (+5460.0)  380.1 (+5541.8)  297.3 (+5584.6)
                                                            clock to output, min  480.6 (+67.6)    346.3 (+39.3)    274.2 (+22.8)
   scan_in                                  scan_clk, 4000  setup                 -54.7 (+5375.7)  -61.2 (+5481.5)  -68.6 (+5540.9)
                                                            hold                  255.3 (+56.4)    193.8 (+37.1)    165.8 (+21.0)
   scan_out                                 scan_clk, 4000  clock to output, max  519.8 (+5475.9)  372.1 (+5550.1)  293.6 (+5588.5)
                                                            clock to output, min  451.4 (+39.8)    327.9 (+21.8)    260.8 (+10.0)
   =======================================  ==============  ====================  ===============  ===============  ===============

.. table:: Functional mode, ``dpd_actuator_k4``, worst figure (least margin) in ps

   =======================================  =============  ====================  ===============  ===============  ===============
   Ports                                    Clock, budget  Arc                   SS               TT               FF
   =======================================  =============  ====================  ===============  ===============  ===============
   in_band0, in_band1                       dp_clk, 325    setup                 -17.4 (+168.3)   -43.2 (+272.9)   -53.0 (+326.4)
                                                           hold                  169.2 (+87.4)    138.4 (+51.9)    124.0 (+29.6)
   in_frame                                 dp_clk, 325    setup                 69.2 (+81.7)     16.2 (+213.5)    -8.0 (+281.4)
                                                           hold                  152.8 (+103.7)   131.9 (+58.4)    120.7 (+33.0)
   out_band0, out_band1                     dp_clk, 405    clock to output, max  504.2 (+120.9)   354.9 (+211.5)   271.0 (+262.9)
                                                           clock to output, min  412.9 (+69.3)    299.6 (+40.5)    236.2 (+24.0)
   obs_in                                   obs_clk, 1120  setup                 81.0 (+586.7)    36.1 (+678.9)    15.5 (+726.0)
                                                           hold                  58.0 (+84.8)     53.7 (+50.3)     55.0 (+27.6)
   obs_out                                  obs_clk, 915   clock to output, max  421.7 (+769.4)   289.7 (+869.4)   216.6 (+924.7)
                                                           clock to output, min  310.6 (+98.3)    219.3 (+58.9)    168.0 (+36.6)
   csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 477.8 (+5094.6)  310.2 (+5294.1)  216.0 (+5406.0)
                                                           hold                  -23.3 (+115.5)   -4.2 (+71.1)     7.5 (+45.5)
   csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  317.5 (+5468.9)  218.0 (+5548.0)  163.1 (+5591.7)
                                                           clock to output, min  249.2 (+99.1)    174.8 (+60.4)    133.3 (+38.7)
   scan_out                                 dp_clk, 405    clock to output, max  500.8 (+124.5)   355.3 (+211.0)   272.9 (+260.9)
                                                           clock to output, min  402.0 (+59.0)    292.4 (+33.6)    230.9 (+19.0)
   scan_out                                 obs_clk, 915   clock to output, max  363.9 (+830.1)   255.3 (+905.5)   194.4 (+948.0)
                                                           clock to output, min  318.6 (+105.9)   225.2 (+64.5)    172.0 (+40.4)
   scan_out                                 reg_clk, 4000  clock to output, max  265.6 (+5523.3)  190.0 (+5577.4)  148.0 (+5607.6)
                                                           clock to output, min  240.6 (+91.0)    172.7 (+58.4)    135.6 (+40.8)
   =======================================  =============  ====================  ===============  ===============  ===============

.. table:: Shift mode, ``dpd_actuator_k4``, worst figure (least margin) in ps

   =======================================  ==============  ====================  ================  ================  ================
   Ports                                    Clock, budget   Arc                   SS                TT                FF
   =======================================  ==============  ====================  ================  ================  ================
   in_band0, in_band1                       scan_clk, 4000  setup                 -76.4 (+5396.3)   -92.8 (+5502.6)   -98.0 (+5556.4)
                                                            hold                  235.3 (+80.5)     194.1 (+46.3)     174.7 (+23.9)
   in_frame                                 scan_clk, 4000  setup                 10.3 (+5309.6)    -33.4 (+5443.2)   -53.0 (+5511.4)
                                                            hold                  218.9 (+96.9)     187.6 (+52.8)     171.4 (+27.3)
   out_band0, out_band1                     scan_clk, 4000  clock to output, max  567.4 (+5430.0)   407.8 (+5522.2)   319.5 (+5573.2)
                                                            clock to output, min  474.7 (+60.8)     351.8 (+34.0)     283.5 (+17.8)
   obs_in                                   scan_clk, 4000  setup                 -102.1 (+5422.0)  -104.8 (+5514.6)  -103.5 (+5561.9)
                                                            hold                  261.1 (+54.7)     210.7 (+29.6)     187.4 (+11.2)
   obs_out                                  scan_clk, 4000  clock to output, max  615.2 (+5379.8)   439.2 (+5489.2)   342.7 (+5548.8)
                                                            clock to output, min  504.0 (+88.7)     369.0 (+50.4)     294.5 (+28.2)
   csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 257.6 (+5062.3)   140.2 (+5269.6)   72.2 (+5386.2)
                                                            hold                  222.3 (+93.5)     185.1 (+55.2)     167.0 (+31.7)
   csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  551.6 (+5446.6)   398.6 (+5531.9)   315.3 (+5577.6)
                                                            clock to output, min  480.5 (+66.3)     353.6 (+35.7)     284.5 (+18.7)
   scan_in                                  scan_clk, 4000  setup                 0.8 (+5319.1)     -38.9 (+5448.7)   -62.6 (+5521.0)
                                                            hold                  244.4 (+71.4)     194.5 (+45.8)     174.1 (+24.5)
   scan_out                                 scan_clk, 4000  clock to output, max  563.8 (+5433.8)   408.5 (+5521.4)   321.4 (+5571.2)
                                                            clock to output, min  464.0 (+50.7)     344.6 (+27.2)     278.1 (+12.7)
   =======================================  ==============  ====================  ================  ================  ================

"Clock to output, max" and "min" are the late and early clock-to-output arcs
before your derate. The reset inputs are left out of the tables, because their
constraints bound the wires to the reset synchronizers instead of giving a
budget (``reg_rst_n`` reaches one on ``reg_clk`` and one on ``dp_clk``). Their
models hold a setup arc only.

The budgets are the same in ns at both grades, so the ``dp_clk`` ports have
less margin at the fast grade. At SS in functional mode the least setup
margin of an input is +153.0 ps at the 1228.8 MHz grade, +33.2 ps at the
1474.56 MHz grade and +81.7 ps in the derivative, each at ``in_frame``, and
``out_band0`` and ``out_band1`` leave +125.2 ps, +21.8 ps and +120.9 ps. The
``out_band`` registers lie within 31.5 um of their pins at the 1228.8 MHz
grade, 15.9 um at the 1474.56 MHz grade and 36.1 um in the derivative, and
the ``dp_clk`` scan chains end within 6.7, 7.8 and 6.3 um of their scan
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
18, six outputs pass through one at the 1228.8 MHz grade, all of them bits
of ``csr_rdata``. At the 1474.56 MHz grade none does, and in the derivative
16 do (seven bits of ``csr_rdata`` and nine bits of ``scan_out``, all on
``dp_clk`` chains). The figures above include these cells.

The inputs that a flop captures straight from the pin, ``obs_in``,
``in_band0``, ``in_band1`` and ``in_frame``, pass through one to three hold
delay cells, which functional mode needs with the minimum budget of 0: the
10 ps uncertainty, the flop's hold time and the 5% derates exceed the delay
of the pin and its buffer. Their setup figures include these cells.

The models read input hold lower than the block's own timing, because they
leave the driving cell to you. The block's constraints drive each input
through a ``BUFx2``, whose delay into the pin's load counts as hold slack in
the block's timing. In run 18 (``make port-credit``) this credit reaches
7.8 ps at ``obs_in`` at the 1228.8 MHz grade and 6.7 ps at the 1474.56 MHz
grade, both at FF in shift mode, and 8.9 ps in the derivative, at FF in
functional mode. At the other inputs it is 2.5 ps or less. From release 1.4
the block repairs every input to 16 ps of hold in its own timing, 8 ps more
than inside, so that the models keep the 8 ps of the inside. Where the
credit exceeds 8 ps (eight bits of ``obs_in`` in the derivative, none at
either grade), an input repaired to exactly 16 ps would keep less than that
in the models. In run 18 those bits have at least 26.7 ps in the block's own
timing, so the least hold margin of an input as your timer reads the models
is +13.1 ps at the 1228.8 MHz grade, +15.1 ps at the 1474.56 MHz grade and
+11.2 ps in the derivative, each at FF in shift mode (``obs_in``), against
+3.1 ps in release 1.3. That of the register port's inputs is +21.2, +19.3
and +31.7 ps, also at FF in shift mode (+6.8 ps in release 1.3). The figures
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
  models, is +13.1 ps (1228.8 MHz grade), +15.1 ps (1474.56 MHz grade) and
  +11.2 ps (derivative) at FF (``obs_in``), in run 18.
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
