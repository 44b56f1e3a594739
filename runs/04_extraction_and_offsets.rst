04: extracted latencies and the macro offset
=============================================

The first routed database gave a schedule report in which 37 of 58 pins
failed, with a ``dp_clk`` mean of 217.5 ps against 290 ps at placement::

   schedule_report: dp_clk mean arrival 217.5 ps at SS and 127.2 ps at FF over 5290 registers
   u_band0.g_kernel[1].u_gain_table.u_memory.u_macro/rclk   -100   117.5   143.7   +26.2   -41.0  FAIL

Reports without wires
---------------------

The routed clock nets showed no wire capacitance at all, and the timer warned
that the placed design had no parasitics (STA-9772). The extraction command
of the place-and-route tool keeps its result for SPEF unless it is told to
hand it to the timer, so the first reports timed bare pins. Every report and
stage after routing now extracts for the timer, and the views read back the
SPEF that they write. The same database then gave a mean of 283.1 ps.

Estimates against extraction
----------------------------

The clock wire model on M5 still put clock arrivals late against extraction.
The same scheduled database was timed five ways:

===========================================  ========  ============  =========
Wires                                        Mean      Macro offset  Loop reg.
===========================================  ========  ============  =========
placement, M5 clock wire model               294.8     -97.5         310.9
placement, extraction rules                  280.8     -91.2         294.1
global routes, M5 clock wire model           304.8     -100.7        325.0
global routes, extraction rules              282.1     -91.7         293.1
detailed routes, extracted                   283.1     -94.3         294.8
===========================================  ========  ============  =========

The tree is still built with the M5 model, but the schedule stage and every
later one estimate with the extraction rules, which come within 2 ps of the
extracted mean.

The reach of the early branch
-----------------------------

With the rules, the early branch on the mux output reached the macros only
91 to 94 ps ahead of the register mean, because the branch is made of cell
delay that the rules do not shorten, while the register tree got faster. At
an intended offset of -100 ps the routed macros came 1 to 12 ps late, and the
ECO stage found no tap size that came nearer::

   eco: schedule_tap_6 off by +12.1 ps, and no size comes nearer

The schedule derivation now caps the macro offset at 90 ps, the reach of the
branch as built and extracted. That is still above the hold floor of every
macro (at most 62 ps at SS, from -13.6 ps of hold slack at FF and a 10 ps
derate reserve, taken at half of SS), and setup into the macro ports keeps
at least 212 ps at placement. The loop offsets came out at +10 ps for both
bands on the moved macros of run 03.

=================================  ================  ================
Macro pins at SS, routed           Offset -100 ps    Offset -90 ps
=================================  ================  ================
error against intended             +1.0 to +12.4     -1.0 to +4.5
offset at FF                       -34 to -46 ps     -31 to -41 ps
=================================  ================  ================

The offset at FF is 0.35 to 0.46 of that at SS on this SLVT branch, less than
the half that the derivation assumes. Hold at every macro input was met at FF
in the flow, with two hold buffer chains ending at macro inputs. Sign-off's
hold at FF is the check that decides it.
