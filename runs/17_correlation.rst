17: flow timing against sign-off
================================

Up to release 1.6 the flow timed its routed stages on the router's own
extraction, which reads about 10% more capacitance than sign-off's on short
nets (run 16c). Only the last hold repair of the shift-hold and ECO stages
read sign-off's parasitics, so the stage logs, the hold report and
``make scan-pair-hold`` read more hold and less setup than sign-off. This
record measures the gap endpoint by endpoint and closes it.

Measurement
-----------

``make timing-correlation`` times a stage's database in the flow's own
session, in both modes, and writes every endpoint's worst setup slack at SS
and hold slack at FF. ``scripts/timing_correlation.py`` joins them with
sign-off's own endpoint slacks of the same layout (its ``timing`` folder) and
takes sign-off's worst 100 endpoints of each group. The figures below are the
largest difference, in ps, over those 100. All 100 were matched in every
group.

Before: release 1.6's final databases from run 16, against run 16's sign-off,
once on the router's own extraction, as the flow read them, and once on the
open extractor's file written from the same DEF, which equals sign-off's SPEF
net for net (all 42,617, 45,243 and 51,315 nets, with equal totals).

==============  =========  ========  =========  ========  =========  ========
Group           1228,      1228,     1474,      1474,     k4,        k4,
                router     SPEF      router     SPEF      router     SPEF
==============  =========  ========  =========  ========  =========  ========
func setup, SS  8.23       3.47      5.55       2.00      7.17       1.03
func hold, FF   1.07       0.08      2.12       0.06      1.37       0.09
shift setup     13.49      1.12      14.03      3.62      17.17      4.92
shift hold      1.07       0.08      2.12       0.06      1.37       0.09
==============  =========  ========  =========  ========  =========  ========

On the router's extraction the flow read the worst functional setup at
1228.8 MHz as +10.02 ps where sign-off read +13.35 ps, and the worst hold as
+8.48 ps against +8.29 ps. Sign-off's worst 100 hold endpoints are the same
scan inputs in both modes, so the two hold rows agree.

Causes
------

On the same parasitics three causes remained, each traced on named paths
with the flow's timer and with sign-off's own library list in OpenROAD,
which reproduces sign-off's slacks to 0.001 ps:

#. The router's timer takes a gate's inputs that carry one signal as
   switching together, and sign-off's times them one at a time. On
   ``_64410_`` (AO32, A1 and B1 on one net) the flow read 44.09 ps against
   40.67 ps, the whole 3.45 ps residual of that path, and the ``dp_clk`` mux,
   whose B2 and C2 both carry ``dp_clk``, moves every path through it.
#. At a gate with several inputs sign-off keeps the worst slew over them,
   and the router the slew of the path's own arc. At the ``dp_clk`` mux
   sign-off reads 38.18 ps late and 25.87 ps early against the router's
   35.50 and 29.37 ps, which moves paths that launch on the early branch of
   the schedule and capture on the register tree by about 1.4 ps.
#. In shift mode every one of the worst 100 setup endpoints is a port, whose
   budget counts from a reference register at the clock's mean arrival. The
   means agree to 0.01 ps, but two registers stand within 0.003 ps of them
   and the timers pick different ones, whose arrivals differ by up to
   2.6 ps.

The first is a setting of the router's timer, and libraries, corners and
derates were ruled out. The second and third are how the two timers work.

Fix
---

Every stage after detailed routing now reads the open extractor's file of
its own layout, written from the stage's DEF with the platform's rules and
via resistances as sign-off extracts them. Detailed routing, the shift-mode
hold stage and the ECO stage repair in rounds: read the file, repair setup,
slew and hold that miss, route the new cells, and read again. The leakage
stage reads the ECO stage's file, since it swaps masters and leaves the
wires. The final stage writes the file that the reports and the views read.
Every stage and report also has the timer take a gate's inputs on one net
one at a time (cause 1). The router's own repair loop, which extracts with
its own extraction in each round, is no longer called.

The extra hold pass on sign-off's parasitics that run 16c added is gone
with it, since every repair after routing now reads those parasitics. The
leakage stage trades setup down to its 10 ps margin at SS on the same
parasitics, so sign-off's worst setup now lands on that margin (+10.02,
+9.96 and +10.04 ps below) where release 1.6 kept 0.4 to 3.3 ps more.

17b laid out the fast grade and the derivative with the repairs on the open
extractor's parasitics and the router's joint inputs still on. Its flow read
+9.7 and +10.0 ps of setup and +9.0 and +8.2 ps of hold at the final stage.
The first cause then stood out in the correlation of release 1.6's layouts,
and 17c added the setting and laid out all three designs again. 17b's
1228.8 MHz build was discarded after a make call rebuilt part of it at two
threads.

Results
-------

After: run 17c, whose layouts the release run 17 builds again
(``runs/17_release.rst``), on its own parasitics, against sign-off's timing
of the same layouts (``signoff run --only timing``).

==============  ==========  ===========  ==========
Group           1228.8 MHz  1474.56 MHz  derivative
==============  ==========  ===========  ==========
func setup, SS  1.24        0.18         0.22
func hold, FF   0.06        0.05         0.06
shift setup     1.07        51.77        3.41
shift hold      0.06        0.05         0.06
==============  ==========  ===========  ==========

==========================  =============  =============  =============
Worst slack, flow/sign-off  1228.8 MHz     1474.56 MHz    derivative
==========================  =============  =============  =============
func setup at SS            +10.00/+10.02  +10.01/+9.96   +10.00/+10.04
hold at FF                  +8.53/+8.51    +8.12/+8.12    +8.04/+8.04
==========================  =============  =============  =============

The mean difference over the worst 100 is 0.06 ps or less for functional
setup and 0.01 ps or less for hold. The largest functional residual, 1.24 ps
at ``u_band0.g_kernel[2].u_gain_table.g_part[1].upper[19]`` (1228.8 MHz),
is the second cause, on a path from a table on the early branch. The shift
setup residuals are the third cause. At the fast grade the whole
``obs_out`` bus reads 52 ps less in the flow than in sign-off in shift mode
(``obs_out[75]`` to ``[77]`` alike), which points to the reference of that
port budget. Only ``obs_out[76]`` falls among sign-off's worst 100 there,
with 5,359 ps of slack. Its cause was not traced further.

The stated agreement, which ``make timing-correlation`` now checks among the
own checks of ``make signoff``, is 1 ps for hold, 2 ps for functional setup
and 60 ps for shift-mode setup, whose endpoints all keep over 5 ns of slack.

What failed or was not run
--------------------------

The 1 ps aim holds for hold in both modes and for functional setup at the
fast grade and the derivative, not for functional setup at 1228.8 MHz
(1.24 ps) and not for shift-mode setup. The router's timer has no setting
for the second and third causes. The obs_out offset in shift mode at the
fast grade was not traced. The correlation reads sign-off's worst 100
endpoints of each group and no others.
