16: release 1.6, the derivative beside both grades
==================================================

Release 1.6 is signed off from one run of ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout with ``build`` linked to an empty folder, followed by
``signoff run --release`` on each of the three configurations. The first such
run, 16h, failed on the project's own schedule report, and 16i is the flow
change that closed it.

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
