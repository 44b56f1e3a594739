18: the register port and bank swap mended
==========================================

Release 1.7 broke five rules of the interface specification at the ports, in
both grades and in the derivative (R35 to R39 of the design review). This
record covers the RTL change and its tests (18a) and the first layouts of
the new RTL on the working build (18b).

18a, the RTL and its tests
--------------------------

==========================  ===================================================  ==================================================
Rule broken                 Cause in release 1.7                                 Change
==========================  ===================================================  ==================================================
one performance per         a late low sample of ``ready``, which crossed on     either reset clears the request line at once, the
request, after a short      its own synchronizer, dropped a request that the     ``dp_clk`` side takes only a request raised after
``dp_rst_n`` pulse          ``dp_clk`` side had already performed, and the pin   its reset, and the pin side raises a pending
                            side sent it again                                   request again when its own synchronizer of the
                                                                                 line shows it cleared; ``ready`` is gone
a request lowered before    ``accept`` took ``csr_req`` only at the edge that    a request seen at any edge while the port cannot
``csr_ack`` is performed    captured it                                          take it is noted and captured later
one ``csr_ack`` per         after ``reg_rst_n`` the pin side took two low        ``reg_rst_n`` also resets the handshake on the
request after               samples of the acknowledge as the end of any         ``dp_clk`` side, through a ``reset_sync`` on
``reg_rst_n``               access, while a slow ``dp_clk`` side had still to    ``dp_clk``
                            perform the cut one
only the first read of a    ``swap_now`` took any mark read while a mark was in  the band counts ALIGN + 1 cycles from the pending
pending mark swaps          flight, also an older one read again                 mark's write into the alignment memory and flips
                                                                                 only at that read
``dp_rst_n`` has no effect  an assertion sampled the ``dp_rst_n`` pin            the assertion reads the synchronized reset
in test mode
==========================  ===================================================  ==================================================

A pending request whose line reads cleared is raised again only from a
sample taken while it was pending. A first version compared the line with
the pending flag of the current edge, and the generator of the test cases
then stopped on ``reset_dp``: a reset that starts after the ``reg_clk`` edge
that samples the acknowledge, and ends before the next, left the two samples
from before the request in the synchronizer, and the port raised the request
again after it had been performed, so ALIGN read 31 where the reset must
clear it. The line's samples are now compared with the pending flag two
edges late.

The port rules testbench (``tb/port_rules_tb.sv``, ``make port-sim``) was
written from the interface specification, with one test for each rule. On
the RTL of release 1.7 every test fails, in Verilator and in the four-state
simulator, with both tops:

===================  ========================================  ==========================================
Test                 Failed on release 1.7                     Message
===================  ========================================  ==========================================
``reset_short``      14, 12, 33 and 29 of 40 pulse phases at   ``STATUS reads 0x00001003 after one SWAP
                     0.8138, 0.67817, 2 and 5 ns; 5 of 7       write, expected 0x00001001``, and reads
                     offsets of back-to-back reads at 5 ns     answered one behind
``lowered_early``    20 of 20 after ``csr_ack``, 6 of 9        ``no csr_ack in 40 reg_clk cycles``
                     raised inside a ``dp_rst_n`` pulse
``reg_reset_cut``    17 of 36 phases at 9 ns, 36 of 36 at      ``ID read answered after edge 1 with
                     9.998 ns                                  0x00000004``
``swap_reread``      3 of 3 rounds at 9.998 ns and in test     ``flip back to gain 1.0 at the output of
                     mode                                      sample m``
``test_mode_reset``  the first read                            the acknowledge assertion fires
===================  ========================================  ==========================================

All five pass on the new RTL, in both simulators and with both tops.

Sign-off's draw of control mutants then left ``word_mark && in_flight``
inverted in the logic of ``mark_written`` alive at both grades and in the
derivative, which brings back the swap at an older mark. The bench runs at
the grade's period, where the next ``SWAP`` cannot follow an ALIGN write
within 31 samples, so the capture run now ends with a swap round of each
band in test mode, where it can. That mutant, applied by hand, and the
release 1.7 swap both fail the capture run in all three design files and
pass every other run. Sign-off's bench, coverage and mutants on the new
bench (1228.8 MHz and derivative):

==============================  ======================  ======================
Figure                          ``dpd_actuator``        ``dpd_actuator_k4``
==============================  ======================  ======================
mutants, all modules            28 of 30                28 of 30
mutants, control logic          20 of 20 (was 19)       19 of 20 (was 18)
lines, branches                 406 of 408, 155 of 156  430 of 432, 159 of 160
==============================  ======================  ======================

A port that never raises a waiting request again, applied by hand, fails
``reset_dp``, ``reset_reg`` and ``reset_seen``.

The model's replay of the crossing follows the new handshake, and every case
that the generator writes is unchanged byte for byte. Its captures and
performs were compared with the RTL's, which a probe bound to ``csr_port``
and ``csr_bank`` printed in Verilator, over every case of the three design
files and ``port_slow``: they are equal capture for capture and perform for
perform in each. ``reset_align_sat`` cannot be replayed alone past the
instant where both clocks fall together, as before.

The bounds that the interface specification gives after a reset come from
sweeps of the RTL in Verilator. A ``DECAY`` write raised 12 ns before to
25 ns after a 60 ns ``dp_rst_n`` pulse ends, at 40 phases, was acknowledged
after these ``reg_clk`` edges counted from the rise at the latest:

=================  ===============================  =========================================
``dp_clk``         Waiting when ``dp_rst_n`` rises  Raised after it, before the release
=================  ===============================  =========================================
9.998 and 9 ns     10                               11
7.5 ns             9                                10
5 ns               8                                8
2.5 ns             7                                4
0.8138, 0.67817    7                                4
=================  ===============================  =========================================

After ``reg_rst_n`` pulses of 0.5 to 19.5 ns at 20 phases, a ``csr_req`` held
through the reset was captured at the fifth ``reg_clk`` edge after the rise
in every case, at 0.67817, 0.8138, 5, 9 and 9.998 ns, with one ``csr_ack``
carrying ``ID``. These sweeps were run once and are not kept as checks.

18b, the first layouts
----------------------

All three designs were laid out from synthesis on the working build at five
threads each, side by side, in 8 to 9 minutes. The flow ended at +10.0 ps of
setup at SS and +8.6, +8.2 and +8.3 ps of hold at FF. Every LEF equalled the
committed one byte for byte, and the Liberty views were committed from this
build. Sign-off passed every check but ``rebuilt`` (the views, then not yet
committed), ``record`` (run 17's figures) and, at 1228.8 MHz, ``frozen``,
whose release 1.3 DEF was still being rebuilt. Crossings listed the request
line's clear as a reason-only crossing, and ``faults`` passed 12 of 12.

Two own checks failed:

.. code-block:: text

   port_hold: FAIL, 9 input ports under the 16 ps basis in shift mode at FF, the worst obs_in[12] by 3.69 ps
   port_hold: FAIL, 34 input ports under the 16 ps basis in shift mode at FF, the worst obs_in[228] by 3.89 ps
   correlation: FAIL, residual in func setup 8.68 ps over 2 ps

The first two are the derivative and the fast grade. Every post-route stage
read its constraints before the parasitics of the open extractor, so the
port budgets counted from a mean clock arrival taken on the wires that
global routing had estimated. Read in that order, ``obs_in[12]`` of the
derivative held +19.26 ps in shift mode at the end of the shift hold stage,
where sign-off's order (parasitics first) reads +11.89 ps. The stages now
set their constraints aside and read them once the first extraction is in
place. The third, at 1228.8 MHz, is a write mask pin of a band 1 table,
where the flow's timer gives the ``BUFx12f`` that drives 121 fF of mask net
an effective load of 101 fF and sign-off's gives it the whole 121 fF, 8.7 ps
apart (+19.09 against +10.40 ps). The same driver and wire give the same pi
model in both timers.

18c, the constraints after the first extraction
-----------------------------------------------

The four stages that repair on sign-off's extraction (detailed routing, shift
hold, ECO and final) were changed to read their constraints only once the
first extraction was in place. The capture bus inputs then met the basis in
the shift hold stage, but the detailed router, which reads the constraints
when they are loaded, routed without them. At 1474.56 MHz the
interpolation path of band 0's kernel 1 table came out of routing at +5.4 ps
of setup (+25.4 ps when routed with the constraints), and the leakage
stage stopped at both the fast grade and the derivative:

.. code-block:: text

   leakage: FAIL, func WNS 5.1 ps is below 5.4 ps on paths without a swapped cell
   leakage: FAIL, func WNS 5.5 ps is below 5.6 ps on paths without a swapped cell

With the stage reading its constraints before routing, as before, and on
the same database, the worst setup reads 5.37 ps whether the constraints
are read before or after the parasitics, which places the change in the
routing and not in the timer.

18d, the constraints again on every extraction
----------------------------------------------

Each stage now reads its constraints before routing as before, and again
after every extraction of sign-off's parasitics. A second reading of the
same constraints raised no message in the flow's timer and moved only the
port budgets (``obs_in[228]`` of the fast grade from +21.16 to +14.50 ps of
hold in shift mode with the repair's 11 ps, at the end of the shift hold
stage). All three layouts were built again from synthesis in 10 to 11
minutes each, side by side:

==============================  ===========  ===========  ===========
Figure                          1228.8 MHz   1474.56 MHz  derivative
==============================  ===========  ===========  ===========
setup after routing, flow       +31.3 ps     +25.4 ps     +29.0 ps
shift-mode hold, first round    +5.7 ps      -2.1 ps      -6.5 ps
final setup / hold, flow        +10.0/+8.6   +10.0/+8.2   +10.0/+8.3
input hold at FF, shift mode    +19.55 ps    +19.39 ps    +19.90 ps
input hold at FF, func mode     +26.72 ps    +28.58 ps    +36.43 ps
==============================  ===========  ===========  ===========

Sign-off passed every check at each design but ``rebuilt``, whose views
were copied in while it ran, and ``record``, which still held run 17's
figures. Reports and own checks passed at the fast grade and in the
derivative. At 1228.8 MHz the correlation stayed at 8.68 ps on the write mask
pin, since the mask tree there was unchanged.

18e, signal nets under 92 fF
----------------------------

The 1228.8 MHz residual sits on the write mask net of band 1's kernel 0
table, which a ``BUFx12f`` drives with 121.4 fF. Both timers reduce the net to
the same pi model (C2 0.11 fF, Rpi 0.151 kOhm, C1 121.27 fF), and the flow's
timer takes an effective load of 101.2 fF where sign-off's takes all of it:

==================================  ============  ============
``rebuffer5087`` at SS, A to Y      flow          sign-off
==================================  ============  ============
effective load                      101.24 fF     121.27 fF
delay                               108.9 ps      116.4 ps
slew at the driver                  177.4 ps      190.5 ps
slack at ``wmask_in[31]``           +19.09 ps     +10.40 ps
==================================  ============  ============

Only three nets exceeded 92 fF, all in that mask tree (121.4, 95.7 and 95.6
fF). The flow now holds signal nets under 92 fF, the fifth load point of the
kit's delay tables, with a design capacitance limit in every repair before
and after routing. The three designs were built again on a trial build
folder at the commit's flow, and no net above 80 fF remained at
1228.8 MHz:

==============================  ===========  ===========  ===========
Figure                          1228.8 MHz   1474.56 MHz  derivative
==============================  ===========  ===========  ===========
setup after routing, flow       +32.3 ps     +25.8 ps     +24.8 ps
func setup residual, max        0.81 ps      0.25 ps      0.27 ps
input hold at FF, shift mode    +18.22 ps    +20.53 ps    +17.71 ps
==============================  ===========  ===========  ===========

Sign-off passed every check but ``rebuilt`` and ``record`` at each design, as
in 18d, and every report and own check passed at all three. The views of
this build were committed for the release run.
