16: release 1.6, the derivative beside both grades
==================================================

Release 1.6 is signed off from one run of ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout with ``build`` linked to an empty folder, followed by
``signoff run --release`` on each of the three configurations. The first such
run, 16h, failed on the project's own schedule report, and 16i is the flow
change that closed it. Run 16 is the release run, and 16j and 16k are two
tries at the one report that it left open.

16h, the first release attempt
------------------------------

The clean checkout of commit ``7a5a607`` built all three layouts and the
rebuild of release 1.3 side by side in 28 minutes, and every view equalled the
committed one byte for byte. Sign-off then passed at all three designs:

.. code-block:: text

   SIGNOFF PASS dpd_actuator: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dpd_actuator-1474: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS dpd_actuator_k4: 29 passed; not applicable: frozen, antenna, levels, faults, record

======================  ===========  ===========  ===========
Figure (sign-off)       1228.8 MHz   1474.56 MHz  derivative
======================  ===========  ===========  ===========
setup at SS             +13.3 ps     +12.8 ps     +12.2 ps
hold at FF              +8.3 ps      +7.9 ps      +8.2 ps
power at the workload   70.65 mW     82.78 mW     87.87 mW
static drop, worst      2.26%        2.67%        2.26%
======================  ===========  ===========  ===========

Every own check passed at all three, but ``make reports`` failed at two of
them, because the schedule report found macro clock pins outside the 15 ps
tolerance:

.. code-block:: text

   1474: u_band1.g_kernel[0].u_gain_table.u_memory.u_macro/wclk off by -24.8 ps
   1474: schedule_report: FAIL, 2 of 58 pins miss the 15 ps tolerance
   k4:   u_band0.g_kernel[3].u_gain_table.u_memory.u_macro/rclk off by +21.0 ps
   k4:   u_band1.g_kernel[3].u_gain_table.u_memory.u_macro/wclk off by -41.6 ps
   k4:   schedule_report: FAIL, 10 of 62 pins miss the 15 ps tolerance

The schedule stage hung every early tap of a clock on one early branch,
whose root it placed for the mean of their offsets, and then only sized the
taps. The schedules derived in 16f spread the derivative's offsets from -90
to -10 ps and the fast grade's from -90 to -60 ps. The root then sat between
them, the -90 ps taps came out up to 21 ps late and the latest ones up to
42 ps early, and sizing moves a tap by about 10 ps at most. The
``--release`` runs were stopped, since the run had already failed.

16i, later early taps on the register tree
------------------------------------------

Only taps within 10 ps of their clock's earliest offset now share the early
branch. Every other tap hangs on the register tree below its first levels,
as a tap at or after the mean always did. At 1228.8 MHz every macro is at
-90 ps, so the branch and its taps are as before, and so is the layout. At
the schedule stage the derivative's taps then read within 8.8 ps of their
offsets and the fast grade's within 12.8 ps, against up to 47.9 and 28.0 ps
in 16h. A spread of 20 ps was tried first and left the fast grade's -75 ps
table on the branch, 17.5 ps early.

The fast grade and the derivative were laid out again from the schedule
stage in the build folder of 16g. Their schedule reports then passed, with
the worst pin 11.7 ps (1474.56 MHz) and 7.7 ps (derivative) from its offset,
and their Liberty views were handed off again. Every LEF stayed as it was.
The 1228.8 MHz layout was not built again, since its taps are as before.

16, the release run
-------------------

The clean checkout of commit ``9546c12`` built all three layouts and the
rebuild of release 1.3 side by side in about 21 minutes, with every view
equal to the committed one byte for byte, and ``make signoff`` ended 61 to
67 minutes after its start (``runs/16_figures.rst``, from the run's build by
``scripts/grade_table.py``). Sign-off passed at all three:

.. code-block:: text

   SIGNOFF PASS dpd_actuator: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dpd_actuator-1474: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS dpd_actuator_k4: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed at all three, and so did every report but the fast
grade's clock report:

.. code-block:: text

   clock_report: dp_clk insertion 303.6 ps, skew 18.4 ps, slew 79.6 ps, FAIL
   clock_report: FAIL, dp_clk clock pin slew 79.6 ps at TT is over 60 ps

The slew is at the two clock pins of band 1's kernel 0 table (79.6 and
79.5 ps at TT), whose tap 16i hangs on the register tree. The stage sized
that tap for its latency among the tree's tap sizes and took the weakest,
a ``BUFx4f``, which drives the macro's two clock pins with about 50 fF.
Sign-off's ``clocks`` check, which holds the clock pins to Liberty's limits,
passed. The next table of that band, on a ``BUFx6f``, reads 57.2 ps.

``signoff run --release -j 5`` on each configuration, on the same checkout
and build, then passed at all three, in 22 to 25 minutes side by side:

.. code-block:: text

   SIGNOFF PASS dpd_actuator: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS dpd_actuator-1474: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dpd_actuator_k4: 30 passed; not applicable: frozen, antenna, levels, faults

The ``--release`` runs were started once ``make signoff`` had ended, after
an earlier start beside its last own checks had been stopped.

======================  ===========  ===========  ===========
Figure                  1228.8 MHz   1474.56 MHz  derivative
======================  ===========  ===========  ===========
setup at SS (sign-off)  +13.3 ps     +11.8 ps     +10.4 ps
hold at FF (sign-off)   +8.3 ps      +7.9 ps      +8.3 ps
power at the workload   70.65 mW     82.75 mW     87.84 mW
static drop, worst      2.26%        2.67%        2.26%
``dp_clk`` insertion    322.2 ps     303.6 ps     311.2 ps
``dp_clk`` skew         41.8 ps      18.4 ps      23.6 ps
schedule, worst pin     6.4 ps       11.7 ps      7.7 ps
instances               40,124       43,481       48,724
======================  ===========  ===========  ===========

The derivative's static drop, 1.95% on ``VDD`` and 2.26% on ``VSS`` in
sign-off, is worst at the alignment memories, as in the released cell. The
project's own analysis (``make ir-map GRADE=k4``, run on the build of run 16
after ``make signoff``) reads 1.72% and 2.23% with the same macro powers and
draws the map below, ``VDD`` above and ``VSS`` under it, 3% darkest.

.. image:: 16_drop_k4.png
   :alt: static drop of dpd_actuator_k4

Against release 1.5 the 1228.8 MHz grade gains 1.4 ps of setup, 1.5 ps of
hold and 7.8 uW less leakage at SS, and its ``dp_clk`` tree is 14.6 ps
deeper with 18.7 ps more skew. The fast grade loses 0.9 ps of setup, within
the run-to-run spread, gains 1.7 ps of hold and leaks 11.0 uW less. Both
grades' ``out_band`` registers stand up to 30.3 and 33.5 um from their pins,
against 20.0 and 14.0 um, because the kernel regions now span the band's
whole half of the core.

16j and 16k, the fast grade's clock pin slew
--------------------------------------------

16j gave every early tap the early branch's SLVT sizes wherever it hung. The
fast grade's clock report then passed, but the derivative's tree changed: its
``dp_clk`` skew rose to 48.9 ps and both alignment memories came out 16.5 ps
early, outside the schedule's tolerance. 16k left the early branch as in
16i and only took the weakest size away from the taps on the register tree,
which leaves the derivative as in 16i. At the fast grade the table's tap
then became a ``BUFx6f`` and arrived 16.9 ps early at the schedule stage,
the ECO stage ended at +9.9 ps, under the leakage stage's 10 ps margin, and
the leakage stage stopped at 9.6 ps on paths without a swapped cell:

.. code-block:: text

   eco: WNS 9.9 ps, TNS 0.0 ps
   leakage: FAIL, func WNS 9.6 ps is below 9.9 ps on paths without a swapped cell

Neither change went into the release, whose flow stays that of 16i. The
slew stands in ``signoff/pending``. A fix would hang such a tap one level
deeper on a stronger buffer, or let the stage choose between nets and sizes
together, and needs another layout of the fast grade.

What was not checked
--------------------

16j and 16k ran in the build folder of 16i and were not signed off. Their
layouts were discarded.
