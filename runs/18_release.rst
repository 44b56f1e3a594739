18: release 1.8, the mended register port laid out
===================================================

Release 1.8 is signed off from one run of ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout of commit ``96c5604`` with ``build`` linked to an empty
folder and the specification's lock beside it, followed by ``signoff run --release`` on
each of the three configurations on the same checkout and build. The runs
that led to it are 18a to 18e (``18_port_mend.rst``).

``make signoff``
----------------

The three layouts built side by side at five threads each, from 01:29 to
01:40, and every final DEF equalled run 18e's trial build byte for byte, as
did every view the committed one. The rebuild of release 1.3 then ran beside
the derivative's sign-off and matched its checksums, and both grades'
sign-off followed. The whole run took 38 minutes. A rehearsal of
``.ci/run`` ran at low priority beside the layouts.

.. code-block:: text

   check-start: PASS, the rebuilt release 1.3 equals the released one
   SIGNOFF PASS dpd_actuator: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dpd_actuator-1474: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS dpd_actuator_k4: 29 passed; not applicable: frozen, antenna, levels, faults, record
   reports: all passed            (each design)
   own-checks: all passed         (each design, port-sim included)

The crossings check passed at each design with one crossing taken on its
reason alone, the ``dp_clk`` side's reset at the clear of the request flop:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 162 s
           note: listed with a reason, and not verified: other/u_dp_reset_sync.second_stage

``--release``
-------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 106 s
   PASS  faults       12 of 12 items passed, 108 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_actuator: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS dpd_actuator-1474: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dpd_actuator_k4: 30 passed; not applicable: frozen, antenna, levels, faults

Results
-------

``18_figures.rst`` gives the figures of all three designs beside release
1.7's, as ``scripts/grade_table.py`` read them from this build. Against
release 1.7:

============================  =====================  =====================  =====================
Figure                        1228.8 MHz             1474.56 MHz            derivative
============================  =====================  =====================  =====================
setup / hold, sign-off        +10.0 / +8.6 ps        +10.0 / +8.0 ps        +10.0 / +8.7 ps
                              (+10.0 / +8.5)         (+10.0 / +8.1)         (+10.0 / +8.0)
input hold, shift, FF         +18.22 ps (+18.3)      +20.53 ps (+19.1)      +17.71 ps (+17.1)
func setup, flow vs sign-off  0.81 ps (1.24)         0.25 ps (0.18)         0.27 ps (0.22)
dp_clk insertion, skew        304.5, 17.1 ps         297.4, 19.6 ps         319.9, 29.0 ps
                              (296.5, 16.5)          (294.9, 16.8)          (326.9, 41.5)
schedule, worst pin           -10.6 ps (+4.7)        +7.3 ps (+5.0)         -12.6 ps (-12.4)
leakage at SS                 327.0 uW (316.1)       480.4 uW (461.8)       445.9 uW (438.0)
power at the workload         70.69 mW (70.65)       82.86 mW (82.70)       88.06 mW (87.81)
instances                     40,338 (40,232)        44,405 (43,186)        49,787 (48,945)
mutants, control              20 of 20 (18)          20 of 20 (18)          19 of 20 (18)
============================  =====================  =====================  =====================

The request flop, the reset synchronizer on ``dp_clk`` for ``reg_rst_n``, the
noted and pending flags and the mark counters add a few dozen cells. At the
fast grade the first synthesis grew by 36 um2 of cells and the layout holds
1,219 more instances, 150 of them hold cells (826 against 676). Where the
rest of that growth comes from was not traced. Leakage at SS is 2 to 4%
higher than in release 1.7, which no limit bounds. The 1228.8 MHz schedule's worst pin is 10.6 ps early, inside the
15 ps tolerance.

Not checked here: the run times of ``18_figures.rst`` come from file times
and the machine was shared with the CI rehearsal in the first minutes. The
bounds after a reset in the interface specification rest on 18a's sweeps,
which are not kept as checks.
