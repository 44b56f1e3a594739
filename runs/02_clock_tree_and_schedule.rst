02: clock trees and the skew schedule at placement
==================================================

The clock trees and the scheduled taps were built on the placed database and
judged with placement-estimated wires before any routing. The clock wire
model was M5 (``set_wire_rc -clock -layer M5``), and the tree builder had
LVT buffers from BUFx4f to BUFx12f and a skew limit of 40 ps.

Register tree
-------------

The synthesis placed the ``dp_clk`` mux at 44.6, 72.1 um, in the north-west,
so the tree's trunk ran from there. Moving the mux first to the middle of its
registers and then next to the clock pin gave the tree builder a trunk from
the west edge to a first branch point in the middle of the core.

========================  ===========  ============  ===========
``dp_clk`` mux            Mean (ps)    Insertion     Skew (ps)
========================  ===========  ============  ===========
where synthesis put it    312.1        323.1         16.2
middle of its registers   290.6        297.6         14.2
next to the clock pin     286.5        293.7         10.8
========================  ===========  ============  ===========

The mux stays next to the pin, because an early branch can then hang on the
mux output, about 70 ps after the clock pin at SS. The tree builder puts three
buffers on the few microns from the pin to the mux, which is where those
70 ps go.

Early taps
----------

The macro clock pins need about 90 to 100 ps less latency than the registers.
Three ways of reaching that were tried, each judged by the error of the macro
pins against their intended latency::

   schedule: schedule_tap_0 on clknet_0__06416_, BUFx8_ASAP7_75t_L, 2 pins of
   u_band0.g_kernel[0].u_gain_table.u_memory.u_macro, intended 175.7 ps, off by +40.1 ps

==========================================  =============  ===============
Taps                                        Register mean  Macro error
==========================================  =============  ===============
LVT taps on the root net of the tree        285 to 305 ps  +36 to +51 ps
LVT taps on the second level                283 to 310 ps  +14 to +24 ps
LVT early branch with a split buffer        290 ps         +28 to +33 ps
SLVT early branch on the mux output         290.6 ps       -1.5 to +1.5 ps
==========================================  =============  ===============

Taps on the upper levels of the register tree load the nets that feed every
register, so the mean moves away as fast as the taps approach it. The
separate branch loads the mux output with one buffer input only. Its cost is
the macros' own load: the two clock pins of a macro present 50 fF, and one
LVT BUFx16f stage drives that in 62 ps at SS. In SLVT the same stage is fast
enough, so the early branch (one root buffer and one tap buffer a macro) is
built in SLVT, nine cells in all.

The loop registers of each band hang on a leaf net of the register tree
through one LVT tap buffer and came within 2 ps.

With the schedule built, setup met by 26.7 ps and hold by 10.2 ps at the
placement stage, after 1,941 hold buffers. The offsets here were -100 ps on
the macros, which run 04 moved to -90 ps.
