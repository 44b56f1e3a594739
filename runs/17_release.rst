17: release 1.7, the three designs laid out again
=================================================

Release 1.7 is signed off from one run of ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout with ``build`` linked to an empty folder, followed by
``signoff run --release`` on each of the three configurations. The first
such run, 17f, failed on sign-off's planted faults, and run 17 is the
release run.

17f, the first release attempt
------------------------------

The clean checkout of commit ``861b509`` built all three layouts side by
side, and each final DEF equalled run 17c's byte for byte, as did every view
the committed one. The rebuild of release 1.3 then ran beside the
derivative's sign-off, and both grades' sign-off followed it. The derivative
and the fast grade passed, with every report and own script, but the
1228.8 MHz grade failed one check:

.. code-block:: text

   ERROR faults       8 of 12 items passed, 31 s
       error schedule_pin_off_20ps: the command fails without the fault: ... schedule-report
       error hold_cells_over_budget: the command fails without the fault: ... hold-report
       error late_clock_branch: the command fails without the fault: ... clock-report
       error capture_bus_hold_short: the command fails without the fault: ... port-hold
   SIGNOFF FAIL dpd_actuator (not signed off): 30 passed; failed: faults

Sign-off plants each fault in a copy of the project that holds only the
files that the fault names, and those four reports now time the final
database on the parasitics file that the final stage writes beside it. The
copy had no such file, so each report failed on the clean layout:

.. code-block:: text

   schedule_report: FAIL, .../build/1228/final/extract.spef is missing, and the
   routed final database must be timed on it

The four faults now name the file among their inputs. On 17f's build,
``signoff run --only faults`` then passed 12 of 12, and each of the four
faults, planted by hand in a copy, still failed its report (``1 of 58 pins
miss the 15 ps tolerance``, ``dp_clk skew 316.6 ps is over 80 ps``, ``9.38%
of the standard-cell area, over the 8% budget``, ``215 input ports under the
16 ps basis``). Nothing that the flow reads changed.

17, the release run
-------------------

The clean checkout of commit ``ed2e943`` built all three layouts side by side
at five threads each, with every final DEF equal to 17f's and to run 17c's
byte for byte and every view equal to the committed one, in about 25
minutes. The rebuild of release 1.3 then ran at its six threads beside the
derivative's sign-off, and both grades' sign-off followed it, so no phase
asked for more than 15 threads. ``make signoff`` ended 76 minutes after its
start, with every own check and report passing at all three:

.. code-block:: text

   check-start: PASS, the rebuilt release 1.3 equals the released one
   SIGNOFF PASS dpd_actuator: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dpd_actuator-1474: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS dpd_actuator_k4: 29 passed; not applicable: frozen, antenna, levels, faults, record
   reports: all passed            (each design)
   own-checks: all passed         (each design)

======================  ====================  ====================  ====================
Phase                   1228.8 MHz            1474.56 MHz           derivative
======================  ====================  ====================  ====================
synthesis to final      12.2 min              15.1 min              21.3 min
sign-off verdict        01:44, 68 min         01:43, 67 min         01:24, 48 min
end of own checks       76.2 min              75.3 min              57.0 min
======================  ====================  ====================  ====================

Times count from the start of ``make signoff`` and come from the build
folders' file times (``runs/17_figures.rst``). The rebuild of release 1.3
took 16 minutes beside the derivative's sign-off.

``signoff run --release -j 5`` on each configuration, on the same checkout
and build, each into a folder of its own, then gave:

.. code-block:: text

   SIGNOFF PASS dpd_actuator: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS dpd_actuator-1474: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dpd_actuator_k4: 30 passed; not applicable: frozen, antenna, levels, faults
   record 18 of 18 at each, frozen 4 of 4 at both grades

The derivative's ``--release`` run started once its own checks had ended,
beside both grades' sign-off, and the two grades' runs once ``make signoff``
had ended.

========================  ============  ============  ============
Figure                    1228.8 MHz    1474.56 MHz   derivative
========================  ============  ============  ============
setup at SS (sign-off)    +10.0 ps      +10.0 ps      +10.0 ps
hold at FF (sign-off)     +8.5 ps       +8.1 ps       +8.0 ps
power at the workload     70.65 mW      82.70 mW      87.81 mW
static drop, worst        2.26%         2.66%         2.25%
``dp_clk`` insertion      296.5 ps      294.9 ps      326.9 ps
``dp_clk`` skew           16.5 ps       16.8 ps       41.5 ps
macro clock pin, TT       42.8 ps       44.2 ps       45.6 ps
schedule, worst pin       +4.7 ps       +5.0 ps       -12.4 ps
flow against sign-off     0.06, 1.24    0.05, 0.18    0.06, 0.22
(hold, func setup)
instances                 40,232        43,186        48,945
standard-cell leakage SS  316.1 uW      461.8 uW      438.0 uW
========================  ============  ============  ============

Against release 1.6 the layouts spend setup down to the leakage stage's
10 ps margin, since the flow now reads sign-off's parasitics, and leak 7.1%,
3.7% and 5.2% less at SS. Hold, power and drop are within 0.3 ps, 0.05 mW
and 0.01 points of release 1.6. ``runs/17_figures.rst`` gives every figure
beside release 1.6's, and the records of the attempts give the causes.

The project's own drop map (``make ir-map``, run on this build after
``make signoff``) reads 1.95% and 2.35% at 1228.8 MHz, 2.29% and 2.77% at
1474.56 MHz (2.32% and 2.81% with the stated macro power scaled by 1.2), and
1.72% and 2.23% in the derivative, on ``VDD`` and ``VSS``. The schedule and
hold-buffer documents (``make report-docs REPORT_RUN=17``) and the floorplan
pictures were written from this build, and the Liberty views committed
before the run equal its views.

A CI rehearsal (``.ci/run`` on a clean clone of ``861b509``, whose flow is
the release's, with an empty ``HOME``) passed in 11 minutes 48 seconds,
niced beside 17f's sign-off.

What was not run
----------------

DRC ran on 36 of the die's 153 windows, as sign-off draws them, and 24,635
markers in 13 rules that stock blocks break too were not judged. The
derivative's tree and the fast grade's ``out_band`` margin, which end worse
than an earlier release, are explained in the records of the clock pin slew
and of the kernel regions and were not changed further.
