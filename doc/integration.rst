Integrating the dual-band DPD actuator
======================================

``dpd_actuator`` is one of the four predistortion actuators of the transmit
chains, a flat ASAP7 block of about 50,000 instances and eight register-file
macros. Its band inputs enter on the west edge and its outputs leave on the
east edge toward the DAC interface. The capture bus enters on the south edge
and leaves on the north edge, and the register port is on the north edge. The
port list, the register map and the reset behaviour are in *Interface of the
dual-band DPD actuator*. The floorplan and the budgets
behind the figures below are in the specification.

Clocks
------

============  ==========  =======================================  =====  ==============
Clock         Frequency   Source                                   Edge   Insertion
                                                                          delay
============  ==========  =======================================  =====  ==============
``dp_clk``    1228.8 MHz  transmit PLL                             west   at most 350 ps
``obs_clk``   491.52 MHz  capture clock of the observation         south  at most 350 ps
                          receiver
``reg_clk``   100 MHz     control fabric                           north  not limited
``scan_clk``  100 MHz     tester, shift only                       north  not limited
============  ==========  =======================================  =====  ==============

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

1. Read ``STATUS`` and clear RESET_SEEN.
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
them until ``csr_ack`` is high for one cycle. An access takes about six
``reg_clk`` cycles, because it crosses to ``dp_clk`` and back through
synchronizers. You may raise the next request in the cycle after ``csr_ack``.
The outcome of requests that meet on one register, table or bank is given in
the Register port and Bank swap sections of the interface specification.

Capture bus
-----------

``obs_out`` is ``obs_in`` delayed by two rising edges of ``obs_clk``. The bus has
no reset and no logic. The inputs may arrive up to 1,120 ps after the
``obs_clk`` edge, and the outputs leave you 915 ps before the next one. The
pins sit within the x range of the table columns, ``obs_in`` on the south edge
and ``obs_out`` on the north edge, so route your bus to and from that range.

The capture flops form one scan chain. In shift mode they are clocked by
``scan_clk`` and ``obs_out`` toggles, so the adaptation engine must ignore the
bus while ``test_mode`` is high.

Test
----

There are 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to
13 are on the ``dp_clk`` tree, chain 14 on ``obs_clk`` and chain 15 on
``reg_clk``. In shift mode (``test_mode`` and ``scan_en`` high) each tree
runs on ``scan_clk`` at up to 100 MHz. The kit's scan flop has only an inverted
output, so a chain inverts or not according to its length. The scan report
gives each chain's length and parity. The block has no capture mode.

The chains are ordered by the clock net of their flops once the trees are
built, so each chain follows the clock tree rather than the floorplan, and
the order changes from one layout to the next. The chain report of a layout
is ``build/schedule/chains.txt``: chain, clock, length, first and last flop.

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

At the testbench's sustained workload the block draws about 72 mW at SS, of
which the eight macros take 62 mW. That is an estimate: the macros have a
typical-only view, which gives each about 6.7 mW at the clock, and sign-off
adds the specification's 1.2 mW for a table and 0.6 mW for an alignment
memory on top. The standard cells take about 9 mW.

The block's own static drop, with every M9 strap held at the supply, is
2.19% on ``VDD`` and 2.26% on ``VSS`` at SS (13.8 and 14.2 mV), at the two
alignment memories. Every standard cell is within 1.6%. The specification
gives the block 3% per rail, so the drop in your grid up to the block's M9
straps must stay within what your chip budget leaves after these figures:
with a 3% budget for the whole path, that is 0.74% (4.7 mV) on each rail at
SS. The block's drop was judged at the macros' conservative power, so its
real share is likely smaller.

Signals inside the block use M2 to M7, and the abstract obstructs M1 to M7
over the whole block. M8 and M9 are left open, so that your grid can reach
the straps.

Hand-off views
--------------

``make views`` builds these views from the routed database under
``build/views/``. The LEF abstract and the Liberty models are kept in
``views/`` (``make handoff`` copies them there), and sign-off checks that a
rebuild reproduces them. The GDS, the netlist and the SPEF are built, not
kept.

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
database, and ``make handoff`` copies them to ``views/``, where they are kept
under version control. Sign-off compares the kept copies with the ones that
``make views`` has just built. ``make check-views`` reads them back as this section describes
(``scripts/read_views.py``).

The abstract is a ``CLASS BLOCK`` macro of 167.40 x 83.70 um. Its signal pins
sit on the die edge as listed below.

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
dp_clk    func   172.0 to 288.9 (268.3)  136.2 to 212.8 (198.7)  116.5 to 171.8 (160.2)
obs_clk   func   156.5 to 176.4 (167.0)  116.5 to 131.1 (124.4)  94.6 to 106.8 (101.4)
reg_clk   func   106.1 to 125.1 (116.2)  79.8 to 93.8 (87.3)     65.2 to 76.7 (71.3)
scan_clk  shift  151.4 to 368.6 (324.3)  111.2 to 274.1 (240.0)  90.4 to 225.7 (196.0)
========  =====  ======================  ======================  ======================

Each cell gives the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
model in ps, and in brackets the mean register arrival. For ``dp_clk`` the
minimum is the early arrival at the macro clock pins, which are clocked about
90 ps ahead of the registers, so the midpoint of the two lies well before the
mean. Balance your tree to the mean given here, not to that midpoint.

The scheduled offsets do not reach the ports, because no port path starts or
ends at a macro or a loop flop.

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
release layout (``make check-views``).

=======================================  =============  ====================  ===============  ===============  ===============
Ports                                    Clock, budget  Arc                   SS               TT               FF
=======================================  =============  ====================  ===============  ===============  ===============
in_band0, in_band1                       dp_clk, 325    setup                 74.1 (+95.3)     24.1 (+223.9)    -0.9 (+290.4)
                                                        hold                  96.0 (+136.2)    84.2 (+87.5)     77.7 (+58.4)
in_frame                                 dp_clk, 325    setup                 84.3 (+85.1)     33.6 (+214.5)    8.1 (+281.5)
                                                        hold                  77.4 (+154.7)    75.5 (+96.2)     73.2 (+62.9)
out_band0, out_band1                     dp_clk, 405    clock to output, max  546.6 (+52.1)    391.5 (+154.4)   303.9 (+210.7)
                                                        clock to output, min  389.0 (+65.1)    281.8 (+41.9)    221.1 (+25.8)
obs_in                                   obs_clk, 1120  setup                 13.8 (+657.6)    -6.4 (+725.0)    -15.5 (+759.5)
                                                        hold                  86.2 (+54.8)     70.5 (+32.3)     64.3 (+18.0)
obs_out                                  obs_clk, 915   clock to output, max  748.8 (+424.2)   506.7 (+640.3)   372.1 (+761.1)
                                                        clock to output, min  512.8 (+294.1)   355.2 (+191.5)   267.9 (+134.0)
csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 319.3 (+5250.1)  204.7 (+5397.5)  143.0 (+5477.2)
                                                        hold                  23.8 (+67.9)     29.1 (+37.6)     34.5 (+18.3)
csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  716.1 (+5049.8)  478.7 (+5274.0)  347.9 (+5397.4)
                                                        clock to output, min  520.4 (+353.8)   356.8 (+231.1)   265.6 (+162.4)
scan_out                                 dp_clk, 405    clock to output, max  511.9 (+88.5)    368.7 (+178.4)   289.2 (+226.2)
                                                        clock to output, min  398.9 (+74.5)    287.3 (+47.2)    224.6 (+29.1)
scan_out                                 obs_clk, 915   clock to output, max  626.5 (+552.7)   430.5 (+720.3)   321.3 (+814.4)
                                                        clock to output, min  568.3 (+346.8)   391.2 (+225.7)   293.4 (+158.2)
scan_out                                 reg_clk, 4000  clock to output, max  673.7 (+5094.4)  449.3 (+5305.0)  325.5 (+5421.0)
                                                        clock to output, min  578.4 (+408.9)   395.5 (+267.8)   291.0 (+186.6)
=======================================  =============  ====================  ===============  ===============  ===============

=======================================  ==============  ====================  ===============  ===============  ===============
Ports                                    Clock, budget   Arc                   SS               TT               FF
=======================================  ==============  ====================  ===============  ===============  ===============
in_band0, in_band1                       scan_clk, 4000  setup                 25.0 (+5302.8)   -11.1 (+5434.2)  -29.9 (+5504.4)
                                                         hold                  182.1 (+96.3)    148.8 (+53.2)    134.3 (+26.3)
in_frame                                 scan_clk, 4000  setup                 34.8 (+5293.0)   -1.8 (+5425.0)   -21.0 (+5495.5)
                                                         hold                  163.5 (+114.9)   140.1 (+61.9)    129.7 (+30.8)
out_band0, out_band1                     scan_clk, 4000  clock to output, max  628.9 (+5328.0)  452.9 (+5436.5)  358.2 (+5494.5)
                                                         clock to output, min  440.7 (+36.4)    318.8 (+16.1)    251.6 (+3.6)
obs_in                                   scan_clk, 4000  setup                 -30.8 (+5358.6)  -37.4 (+5460.6)  -40.5 (+5515.0)
                                                         hold                  165.3 (+113.0)   128.6 (+73.4)    114.6 (+45.9)
obs_out                                  scan_clk, 4000  clock to output, max  824.5 (+5122.6)  561.8 (+5322.1)  419.9 (+5429.7)
                                                         clock to output, min  559.7 (+149.5)   387.8 (+81.6)    294.2 (+44.1)
csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 276.1 (+5051.7)  174.7 (+5248.5)  118.8 (+5355.7)
                                                         hold                  95.8 (+182.6)    81.3 (+120.8)    79.6 (+80.9)
csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  784.9 (+5164.1)  528.3 (+5357.4)  390.9 (+5460.2)
                                                         clock to output, min  565.6 (+155.1)   388.1 (+81.9)    290.9 (+40.9)
scan_in                                  scan_clk, 4000  setup                 51.7 (+5276.1)   9.6 (+5413.6)    -14.2 (+5488.7)
                                                         hold                  168.4 (+109.9)   139.6 (+62.4)    128.3 (+32.2)
scan_out                                 scan_clk, 4000  clock to output, max  742.5 (+5208.7)  498.8 (+5388.3)  369.2 (+5482.9)
                                                         clock to output, min  450.6 (+45.8)    324.4 (+21.3)    255.1 (+6.9)
=======================================  ==============  ====================  ===============  ===============  ===============

"Clock to output, max" and "min" are the late and early clock-to-output arcs
before your derate. The reset inputs are left out of the tables, because their
constraint bounds the wire to the reset synchronizer instead of giving a
budget. Their models hold a setup arc only.

The clock-to-output of ``obs_out`` and of ``csr_ack`` and ``csr_rdata`` is long
for a register that drives a pin, because these outputs go through chains of
hold delay cells that shift mode needs. Their registers sit on the ``obs_clk``
and ``reg_clk`` trees, which are clocked ahead of the ``scan_clk`` mean in
that mode. The least shift-mode hold margins, ``out_band`` and ``scan_out`` at
FF, are a few picoseconds. The flow puts delay cells ahead of any output that
meets shift-mode hold only with the clock-path credit, so that these margins
are not negative.

Known limitations
-----------------

- The eight macros are the kit's register-file models. They have a typical
  timing view only and no layout, so the GDS holds them as empty cells and
  every figure that rests on them is an estimate (see below).
- The register port's cycle counts in the interface specification assume
  that ``dp_clk`` runs faster than ``reg_clk``. In test mode every tree runs
  on ``scan_clk``, so an access takes more ``scan_clk`` cycles there.
- ``obs_out``, ``csr_ack`` and ``csr_rdata`` are driven through chains of
  hold delay cells that shift mode needs, so their clock-to-output is long
  for a register output (see Port timing).
- Outputs that met shift-mode hold only with clock-path credit have delay
  cells ahead of the port, so that your timer, which reads the models without
  that credit, sees hold met. The least such margin is a few picoseconds at
  FF.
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
