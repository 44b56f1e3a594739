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
(``scripts/read_views.py``). Every figure below comes from the current build,
and the release run's figures will replace them.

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

``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps (``VDD`` on four
M8 and seven M9 straps, ``VSS`` on four and eight). M1 to M7 are blocked over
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

==========  =====  ===================  ===================  ===================
Clock       Mode   SS                   TT                   FF
==========  =====  ===================  ===================  ===================
dp_clk      func   267.2 (169.6-293.4)  198.5 (134.1-218.7)  160.3 (114.8-177.6)
obs_clk     func   170.5 (151.7-183.8)  126.8 (112.6-137.2)  102.7 (91.2-111.5)
reg_clk     func   116.4 (106.8-125.2)  87.4 (80.3-94.1)     71.4 (65.6-76.9)
scan_clk    shift  528.4 (226.2-601.3)  361.5 (159.1-414.1)  271.1 (123.4-312.8)
==========  =====  ===================  ===================  ===================

Each cell gives the mean register arrival in ps, and in brackets the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the model. For
``dp_clk`` the minimum is the early arrival at the macro clock pins, which are
clocked about 90 ps ahead of the registers, so the midpoint of the two is
36 ps before the mean at SS. Balance your tree to the mean given here, not to
that midpoint.

The scheduled offsets do not reach the functional ports, because no port path
starts or ends at a macro or a loop flop. The one exception is ``scan_out[7]``,
which is driven by the loop flop ``u_band0.u_envelope.env[2]`` and so leaves
10 ps late in both modes.

Port timing
~~~~~~~~~~~

The next table gives, for each port group in ``func``, the worst figure of the
models and in brackets the least margin against the group's budget. The
margin is read as your timer would read it, with the hand-off constraints, the
clock uncertainty and a 5% derate on the clock-to-output arcs, at a 0 ps
transition on the data and clock pins and the 4 fF load of the constraints.
The input margins equal the block's own slack within 2 ps. The output margins
are smaller than the block's own slack by the clock path that the launching
register shares with the reference register of the budget (about 25 ps at SS
in ``func``), because your timer cannot give that credit.

=======================  =============  ==========  ===============  ===============  ===============
Ports                    Clock, budget  Arc         SS               TT               FF
=======================  =============  ==========  ===============  ===============  ===============
``in_band0``,            dp_clk, 325    setup       113.4 (+57.0)    48.6 (+199.8)    16.1 (+273.9)
``in_band1``                            hold        83.3 (+147.7)    77.4 (+94.2)     73.9 (+62.8)
``in_frame``             dp_clk, 325    setup       104.4 (+66.0)    43.5 (+204.9)    11.8 (+278.2)
                                        hold        64.9 (+166.1)    69.5 (+102.0)    73.9 (+62.9)
``out_band0``,           dp_clk, 405    output max  559.4 (+37.4)    400.5 (+144.8)   310.6 (+204.5)
``out_band1``                           output min  382.2 (+59.6)    277.5 (+38.2)    218.2 (+23.5)
``obs_in``               obs_clk, 1120  setup       46.2 (+622.0)    13.5 (+702.8)    -1.7 (+744.4)
                                        hold        90.4 (+54.3)     74.8 (+30.5)     69.3 (+14.3)
``obs_out``              obs_clk, 915   output max  1078.4 (+81.9)   719.6 (+419.3)   520.0 (+607.1)
                                        output min  596.4 (+370.3)   413.1 (+244.3)   307.6 (+170.5)
``csr_req``,             reg_clk, 4000  setup       357.3 (+5212.1)  223.7 (+5378.4)  151.7 (+5468.5)
``csr_write``,                          hold        25.1 (+67.0)     31.6 (+35.3)     34.0 (+18.9)
``csr_addr``,
``csr_wdata``
``csr_ack``,             reg_clk, 4000  output max  721.2 (+5044.9)  482.3 (+5270.5)  351.2 (+5394.2)
``csr_rdata``                           output min  532.5 (+365.2)   364.0 (+237.9)   270.5 (+167.1)
``scan_out[13:0]``       dp_clk, 405    output max  530.0 (+68.3)    379.1 (+167.3)   295.0 (+220.8)
                                        output min  402.9 (+79.3)    290.3 (+50.3)    226.8 (+31.7)
``scan_out[14]``         obs_clk, 915   output max  1057.1 (+104.3)  703.3 (+436.4)   505.8 (+622.1)
                                        output min  924.7 (+682.2)   620.9 (+441.7)   452.0 (+307.6)
``scan_out[15]``         reg_clk, 4000  output max  661.5 (+5107.6)  446.5 (+5308.1)  325.4 (+5421.3)
                                        output min  574.0 (+404.6)   395.1 (+267.4)   292.6 (+188.1)
=======================  =============  ==========  ===============  ===============  ===============

"Output max" and "output min" are the late and early clock-to-output arcs
before your derate. The reset inputs are left out of the table, because their
constraint bounds the wire to the reset synchronizer instead of giving a
budget. Their models hold a setup arc only.

The clock-to-output of ``obs_out`` and of ``csr_ack`` and ``csr_rdata`` is long
for a register that drives a pin. All of these outputs but one ``obs_out`` bit
are driven through a chain of hold delay cells (six on ``obs_out[31]``, about
0.7 ns at SS). The hold budget of ``shift`` needs them, because their
registers sit on the ``obs_clk`` and ``reg_clk`` trees and are clocked 130 to
260 ps ahead of the ``scan_clk`` mean in that mode. ``obs_out`` keeps 82 ps of
its setup budget at SS.

In ``shift`` every setup margin is above 4.9 ns. The hold margins are listed
below, and one group misses its budget.

========================================  ==============  ==============  ==============
Ports                                     SS              TT              FF
========================================  ==============  ==============  ==============
``in_band0``, ``in_band1``, ``in_frame``  +67.5           +38.3           +20.6
``out_band0``, ``out_band1``              **-9.8**        **-6.1**        **-5.7**
``obs_in``                                +272.9          +173.1          +112.7
``obs_out``                               +14.9           +10.2           +3.6
``csr_*`` inputs                          +137.1          +93.9           +69.3
``csr_ack``, ``csr_rdata``                +127.3          +71.0           +39.4
``scan_in``                               +75.9           +51.0           +31.5
``scan_out``                              +10.0           +6.1            +2.7
========================================  ==============  ==============  ==============

The block's own sign-off passes ``out_band0`` and ``out_band1`` in ``shift``
only with about 108 ps of credit for the clock path that their registers share
with the reference register of the ``scan_clk`` budget. Until the block is
changed, you must give these outputs at least 10 ps of hold delay to your
first register in test, or time them at the chip level with the netlist and
SPEF. ``make check-views`` fails on this miss.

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
