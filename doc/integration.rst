Integrating the dual-band DPD actuator
======================================

``dpd_actuator`` is one of the four predistortion actuators of the transmit
chains, a flat ASAP7 block of 39,074 instances (fill left out, 156 spare
cells included, run 12) and eight register-file macros. Its band inputs enter on the west edge and its outputs leave on the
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
them until ``csr_ack`` is high for one cycle. An access takes about six
``reg_clk`` cycles, because it crosses to ``dp_clk`` and back through
synchronizers. You may raise the next request in the cycle after ``csr_ack``.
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
is not built, stay silent, and reads never set it.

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
12 are on the ``dp_clk`` tree (412 flops each, two of them added by the
release 1.2 change), chains 13 and 14 on ``obs_clk`` (256 each) and chain 15
on ``reg_clk`` (86). The longest chain has 412 flops. In shift mode (``test_mode`` and ``scan_en`` high)
each tree runs on ``scan_clk`` at up to 100 MHz, and the three trees reach
their registers at the same mean arrival within a few picoseconds at every
corner (see Clock insertion). The kit's scan flop has only an inverted output,
so a chain inverts or not according to its length. The scan report gives each
chain's length and parity. The block has no capture mode.

The chains are ordered by the clock net of their flops once the trees are
built, so each chain follows the clock tree rather than the floorplan, and
the order changes from one layout to the next. The chain report of a layout
is ``build/metal_final/chains.txt``: chain, clock, length, first and last flop.

Spare cells
-----------

The layout holds 156 spare cells in twelve clusters on a 4 x 3 grid over the
core, for later changes in metal alone: two scan flops, ten gates and a tie
cell a cluster. Every register lies within 26.4 um of a cluster. The spare
flops are clocked by ``dp_clk`` and sit on the ``dp_clk`` chains, so they
shift with the rest, and their data inputs are tied low. They draw about
42 uW at SS. The instance names begin with ``spare_``. Keep them in any
flattening or renaming of the block, since a later change relies on them.

Release 1.3 takes ten of them, five in each of the two clusters beside the
register bank (``spare_c08_*`` and ``spare_c09_*``): one flop, which holds
the RESET_SEEN read flag, and nine gates. They now carry logic, and
``eco/release_1.3/spare_map.txt`` lists each with its connections. The
flop stays on its clock net and in its chain. 146 spares are left, and the
clusters at the register bank have no AOI22 or OAI22 left.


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
dp_clk    func   165.6 to 291.9 (267.6)  132.4 to 219.5 (199.3)  113.1 to 179.0 (161.4)
obs_clk   func   150.8 to 179.6 (168.3)  112.1 to 133.8 (125.1)  90.9 to 108.6 (101.3)
reg_clk   func   106.0 to 124.5 (115.8)  79.6 to 93.3 (86.9)     64.8 to 76.2 (70.9)
scan_clk  shift  239.9 to 370.2 (343.2)  187.0 to 283.0 (254.7)  158.7 to 234.2 (207.5)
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
ps at SS). The clock report of run 13 (release 1.3) gives each tree's
shift-mode mean over its registers outside the schedule:

=======  =====  =====  =====
Tree     SS     TT     FF
=======  =====  =====  =====
dp_clk   354.6  262.2  213.0
obs_clk  352.5  258.4  207.9
reg_clk  345.6  255.8  208.8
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
layout of run 13, release 1.3 (``make check-views``).

=======================================  =============  ====================  ===============  ===============  ===============
Ports                                    Clock, budget  Arc                   SS               TT               FF
=======================================  =============  ====================  ===============  ===============  ===============
in_band0, in_band1                       dp_clk, 325    setup                 -25.3 (+196.4)   -42.6 (+288.9)   -48.9 (+337.8)
                                                        hold                  165.8 (+66.7)    132.0 (+39.0)    115.2 (+22.7)
in_frame                                 dp_clk, 325    setup                 26.3 (+144.7)    -5.5 (+251.8)    -20.7 (+309.6)
                                                        hold                  155.0 (+77.6)    130.3 (+40.7)    115.2 (+22.8)
out_band0, out_band1                     dp_clk, 405    clock to output, max  548.2 (+50.7)    391.0 (+154.3)   301.3 (+215.4)
                                                        clock to output, min  387.1 (+65.0)    281.9 (+40.3)    222.4 (+26.4)
obs_in                                   obs_clk, 1120  setup                 29.3 (+640.3)    2.6 (+715.1)     -9.6 (+753.7)
                                                        hold                  90.8 (+52.7)     76.4 (+27.6)     69.6 (+12.5)
obs_out                                  obs_clk, 915   clock to output, max  372.3 (+822.1)   260.5 (+900.0)   197.8 (+944.0)
                                                        clock to output, min  284.6 (+75.5)    203.5 (+46.5)    157.8 (+29.5)
csr_req, csr_write, csr_addr, csr_wdata  reg_clk, 4000  setup                 320.0 (+5249.9)  207.4 (+5395.1)  145.5 (+5475.1)
                                                        hold                  23.7 (+67.8)     28.7 (+37.7)     34.3 (+18.1)
csr_ack, csr_rdata                       reg_clk, 4000  clock to output, max  271.7 (+5516.2)  191.3 (+5575.5)  146.8 (+5608.3)
                                                        clock to output, min  224.7 (+73.4)    161.1 (+45.6)    124.2 (+28.5)
scan_out                                 dp_clk, 405    clock to output, max  506.1 (+95.0)    364.4 (+182.2)   286.8 (+230.5)
                                                        clock to output, min  382.0 (+60.2)    279.8 (+38.3)    221.3 (+25.4)
scan_out                                 obs_clk, 915   clock to output, max  387.8 (+805.9)   271.7 (+888.2)   206.9 (+934.4)
                                                        clock to output, min  305.7 (+95.5)    218.6 (+60.9)    170.0 (+41.0)
scan_out                                 reg_clk, 4000  clock to output, max  280.7 (+5506.7)  199.4 (+5567.0)  153.8 (+5600.9)
                                                        clock to output, min  249.2 (+96.7)    178.0 (+61.7)    138.3 (+41.9)
=======================================  =============  ====================  ===============  ===============  ===============

=======================================  ==============  ====================  ================  ================  ================
Ports                                    Clock, budget   Arc                   SS                TT                FF
=======================================  ==============  ====================  ================  ================  ================
in_band0, in_band1                       scan_clk, 4000  setup                 -95.9 (+5421.4)   -94.5 (+5518.9)   -92.1 (+5567.8)
                                                         hold                  246.9 (+54.9)     191.7 (+32.0)     165.2 (+15.6)
in_frame                                 scan_clk, 4000  setup                 -44.5 (+5370.0)   -57.5 (+5481.9)   -64.0 (+5539.7)
                                                         hold                  236.1 (+65.8)     190.0 (+33.8)     165.1 (+15.6)
out_band0, out_band1                     scan_clk, 4000  clock to output, max  625.7 (+5354.9)   447.6 (+5463.7)   349.1 (+5524.3)
                                                         clock to output, min  461.2 (+53.6)     336.6 (+34.1)     267.9 (+20.2)
obs_in                                   scan_clk, 4000  setup                 -132.7 (+5458.1)  -115.4 (+5539.8)  -104.8 (+5580.5)
                                                         hold                  275.3 (+26.6)     210.7 (+13.0)     177.7 (+3.1)
obs_out                                  scan_clk, 4000  clock to output, max  548.2 (+5436.3)   388.3 (+5526.0)   300.9 (+5574.8)
                                                         clock to output, min  455.0 (+47.7)     327.7 (+25.7)     258.0 (+10.8)
csr_req, csr_write, csr_addr, csr_wdata  scan_clk, 4000  setup                 112.8 (+5212.7)   54.0 (+5370.4)    19.2 (+5456.5)
                                                         hold                  254.3 (+47.5)     199.1 (+24.6)     174.0 (+6.8)
csr_ack, csr_rdata                       scan_clk, 4000  clock to output, max  491.7 (+5495.5)   353.7 (+5562.3)   280.0 (+5596.8)
                                                         clock to output, min  442.5 (+35.8)     322.3 (+20.6)     256.8 (+9.7)
scan_in                                  scan_clk, 4000  setup                 -43.7 (+5369.1)   -57.6 (+5482.0)   -67.2 (+5542.9)
                                                         hold                  248.8 (+53.1)     193.7 (+30.1)     166.4 (+14.4)
scan_out                                 scan_clk, 4000  clock to output, max  583.7 (+5399.0)   421.0 (+5491.7)   334.6 (+5539.4)
                                                         clock to output, min  456.4 (+49.0)     334.4 (+32.1)     266.9 (+19.2)
=======================================  ==============  ====================  ================  ================  ================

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
of the pin and its buffer. Their setup figures include these cells. In shift
mode the capture bus now sits at the ``scan_clk`` mean, and the least hold
margin of ``obs_in`` as your timer reads it is +3.1 ps at FF, that of the
register port's inputs +6.8 ps (release 1.2: +2.9 and +6.6 ps). Release 1.2 repairs shift-mode hold to 8 ps
in the block's own timing (release 1.1: 2 ps), which raised these from +1.3
and +5.7 ps. The models read them lower than the block's own timing because
they leave the driving cell to you: the block's constraints drive each
input through a ``BUFx2``, whose delay into the pin's load counts as hold
slack in the block's timing (up to 7.9 ps at ``obs_in``, 2.2 ps or less at
the other inputs). The figures above take an ideal edge at the pin, so your own driver's
delay adds to them. The specification now asks 16 ps at the input
ports in the block's timing; in the release 1.2 layout, whose port paths
release 1.3 keeps, 121 inputs have less in shift mode, which a later change
of the base layers will repair.

Known limitations
-----------------

- The eight macros are the kit's register-file models. They have a typical
  timing view only and no layout, so the GDS holds them as empty cells and
  every figure that rests on them is an estimate (see below).
- The register port's cycle counts in the interface specification assume
  that ``dp_clk`` runs faster than ``reg_clk``. In test mode every tree runs
  on ``scan_clk``, so an access takes more ``scan_clk`` cycles there.
- The inputs that a flop captures straight from the pin carry hold delay
  cells that the minimum input budget of 0 needs (see Port timing). In shift
  mode the least hold margin at such an input, as your timer reads the
  models, is +3.1 ps at FF (``obs_in``).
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
