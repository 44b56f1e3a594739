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

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are the straps of its
M8 and M9 grid, shown as pins in the LEF abstract. Connect your grid to
them over the whole block.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

The block's static IR drop is held to 3% of the supply per rail at SS, measured
from its M8 and M9 pins. Any drop in your grid up to those pins adds to it,
so you must budget it at the chip level. Signals inside the block use M1 to M7,
and the abstract obstructs those layers over the whole block.

Hand-off views
--------------

Make is to build these views from a clean checkout, under ``build/``. The flow
reaches placement at present, so none of them has been built yet.

====================  ============================  ====================================
View                  Corners or modes              Contents
====================  ============================  ====================================
GDS                   one                           the layout, macros as empty cells
LEF abstract          one                           outline, pins, obstructions, supply
                                                    straps
Liberty               SS, TT, FF                    port timing, clock insertion, power
netlist               one                           the routed Verilog netlist with scan
SPEF                  one                           parasitics (ASAP7 has one RC set)
SDC                   ``func``, ``shift``           the block's constraints per mode
skew schedule         SS                            intended and achieved latency of
                                                    every scheduled clock pin
====================  ============================  ====================================

The kit's register-file macros have no layout, so the GDS holds them as empty
cells, and you must merge the final macro layouts at the chip level.

What is an estimate
-------------------

The macros have a typical timing view only. Sign-off derates them by 10%, but
any figure that rests on them is an estimate: the read-cycle margins, the
macro clock offsets in the skew schedule, and the hold at the macro inputs.
Their power is taken from the specification (1.2 mW per table macro and 0.6 mW
per alignment macro), so the block's power, its Liberty power figures and its
IR drop are estimates as well. The port timing in the Liberty views does not
pass through a macro. Until the first synthesis, the cell area and the core
outline in the specification are planned figures.
