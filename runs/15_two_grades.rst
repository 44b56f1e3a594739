15: the 1474.56 MHz grade and a new 1228.8 MHz layout
=====================================================

Release 1.5 adds a 1474.56 MHz grade to the block, with ``dp_clk`` at
678.17 ps, the same abstract, latency and port budgets in ns as release 1.4,
and builds the 1228.8 MHz grade anew with the same floorplan guide. Run 15a
(``runs/15_fast_grade_paths.rst``) read the paths of the fast grade before
any change and chose the means. Every layout below was built with six
threads, as run 14 was.

The attempts
------------

15b, a region of the kernels' registers alone. Each band's kernel registers,
its saturation flag and the flag's set gates went into a region east of its
tables. The placer closes a region to every other cell, so the kernels'
logic, which synthesis names by number, had to stay outside its own
registers' region, and the fast grade's placement fell from +34.6 to
-11.9 ps. The regions now hold each register's logic up to the registers
before it (about 6,000 gates a band), are sized from their area, and guide
global placement only.

15c, regions at 0.6 density. The fast grade placed at +34.0 ps, and both
grades then met three faults of the flow that the new placements brought
out, each fixed in the flow:

- Setup repair at placement put two inverters on ``scan_clk``, which the
  shift-mode balance traces through buffers only ("the mux has no scan_clk
  pin"). ``scan_clk``'s nets are now dont_touch through placement repair.
- The ``reg_clk`` mux's first balance buffer sped its tree up by 0.9 ps on a
  long wire, so its chain stayed empty, and tuning then inserted on the feed
  net that the ``obs_clk`` chain had set dont_touch (RSZ-3006). The first
  buffer of each chain now stays, as the mux's sharp edge, and each chain's
  tuning frees the shared feed.
- Each chain now ends beside its scan output, so the outputs' hold padding
  met the dont_touch port buffers (RSZ-3003). The padding frees them while
  it works.

The leakage stage failed twice on its own margin by hundredths of a ps
("func WNS 10.0 ps is below 10.0 ps"): a swapped flop's clock pin moves the
arrival of the other registers on its leaf, on paths that hold no swapped
cell, and the output rounds took swaps back without settling setup again.
The checks now allow 0.1 ps for it, and setup is settled after the output
rounds. At 0.6 the 1228.8 MHz grade reached global routing at -28.7 ps: the
regions started 117 um east, and band 1 table 0's second interpolation
cycle ran 70 um across a gated tree whose leaves were 73 ps apart:

.. code-block:: text

   326.3  clock network delay (propagated)   upper[1] at (45.0, 21.1)
   973.9  _61185_/Y (INVx2_ASAP7_75t_SL)
  1079.4  remap4907/Y (AO21x1_ASAP7_75t_L)   16.6 fF, 209 ps slew
  1090.8  part_gain[6]/D                     at (117.3, 36.2)
   253.6  clock network delay (propagated)   at the capture
   -28.7  slack (VIOLATED)

15d, regions at 0.45 density. The regions then start at the tables' east
edge (103.5 um), and the same 1228.8 MHz layout met +24.8 ps at global
routing. The 1474 schedule was derived again from this placement. Both
grades routed clean, and a rehearsal of ``make signoff`` gave every check
but ``rebuilt`` and ``record`` (views and figures not yet committed):
setup +13.5 ps and hold +7.7 ps at 1228.8 MHz, +11.3 ps and +6.1 ps at
1474.56 MHz. Both worst hold paths end on a scan input, where sign-off read
2.7 ps less than the flow. The fast grade's own scripts failed on two items:
the utilization at the first synthesis (54.69%, now open in
``signoff/pending``) and seven capture-bus inputs 0.37 ps under 16 ps of
hold in shift mode.

15e, hold margins of 10 ps. Meant to bring sign-off's hold above 8 ps, the
wider margin left five router markers over band 0 table 1 at the fast grade
("violations at obstructions, pins or supply wires do not move"), and the
routed repair of shift hold then cycled between 1 and 25 markers for half
an hour. It was stopped.

15f, margins of 8 ps and 11 ps more at the inputs. Both grades routed with
0 router markers, and ``make port-hold`` passed at both: the worst input in
shift mode at +17.5 ps (1474) and +18.7 ps (1228). Sign-off's hold stays at
the chip's 6 ps or more, as the specification now says.

Sign-off
--------

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at
commit ``53c6045``, with ``build`` linked to an empty folder, followed by
``signoff run signoff/dpd_actuator.toml --release`` and
``signoff run signoff/dpd_actuator_1474.toml --release`` on the same
checkout and build, each with ``-j 8``.

The run was executed twice. The first execution's ``make signoff`` passed
in 55 minutes 11 seconds (9 minutes 56 seconds from synthesis to the final
database at 1228.8 MHz, 13 minutes 23 seconds at 1474.56 MHz), but the
machine stopped while its two ``--release`` runs were going, and their
verdicts were lost with the build. The whole run was then repeated from a
new clean checkout of the same commit on a new machine, and every figure of
this record and of the README comes from that second execution. Its
``make signoff`` took 68 minutes 2 seconds (14 minutes 7 seconds to the
final database at 1228.8 MHz, 19 minutes 12 seconds at 1474.56 MHz, at the
same six threads). Its ``runs/signoff.csv``, the figures that
``scripts/grade_table.py`` reads from its build (``runs/15_figures.rst``),
the skew schedule and hold-buffer reports of both grades, the floorplan
picture and the views of both grades equal the first execution's byte for
byte. ``check-start`` found the rebuilt release 1.3 equal to the released
one and the RTL equal to its sources. The routed netlists, DEFs and timing
views equal those of 15f byte for byte, so the views committed before the
run are the run's own.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record
   SIGNOFF PASS dpd_actuator: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dpd_actuator-1474: 30 passed; not applicable: antenna, levels, faults, record
   reports: all passed      (both grades)
   own-checks: all passed   (both grades)
   check-start: PASS, the rebuilt release 1.3 equals the released one
   check-start: PASS, the RTL is release 1.3's

   signoff run signoff/dpd_actuator.toml --release -j 8         (31 min 10 s)
   PASS  frozen       4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dpd_actuator: 32 passed; not applicable: antenna, levels

   signoff run signoff/dpd_actuator_1474.toml --release -j 8    (26 min 37 s)
   PASS  frozen       4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dpd_actuator-1474: 31 passed; not applicable: antenna, levels, faults

The fast grade's own scripts report its utilization at the first synthesis
as open, on the two rows of ``signoff/pending``. The planted faults are
listed in the 1228.8 MHz configuration only, since they test the project's
scripts, which are the same at both grades.

Both grades against release 1.4
-------------------------------

``runs/15_figures.rst`` gives every figure of both grades beside release
1.4's, read from the run's build by ``scripts/grade_table.py``. The main
ones:

=============================  ===========  ===========  ===========
Figure                         Release 1.4  1228.8 MHz   1474.56 MHz
=============================  ===========  ===========  ===========
setup at SS (ps)               +13.7        +11.9        +12.7
hold at FF (ps)                +8.6         +6.8         +6.2
endpoints within 10 / 25 ps    6 / 617      1 / 564      4 / 1151
SLVT share                     3.9%         4.18%        5.53%
leakage at SS (uW)             334.6        348.0        490.7
power at the workload (mW)     70.90        70.72        83.07
dp_clk insertion, skew (ps)    294.2, 18.0  307.6, 23.1  297.2, 19.5
schedule, worst error (ps)     3.1          5.4          12.5
hold cells                     758          768          810
instances                      40,051       40,362       43,832
IR drop VDD, VSS               2.17, 2.25%  2.18, 2.26%  2.58, 2.66%
out_band register to pin (um)  126.0        20.0         14.0
dp_clk chain end to pin (um)   189.6        6.0          9.1
flow to final database (min)   17.1         14.1         19.2
=============================  ===========  ===========  ===========

The flow times are at six threads: release 1.4's from its second rehearsal
(run 14), the grades' from the second execution of run 15, where the two
grades and the rebuild of release 1.3 ran side by side. The first execution
took 9.9 and 13.4 minutes. A whole ``make signoff`` of release 1.4 took
50 minutes 6 seconds for one grade; of release 1.5, 55 minutes 11 seconds
and 68 minutes 2 seconds for both grades in the two executions.

The 1228.8 MHz grade moved within the 2 ps that runs of this flow differ by
in setup and hold (the rehearsal 15d read +13.5 and +7.7 ps), and its
leakage by 4%. Its ``dp_clk`` tree is 13 ps deeper, because the kernel
regions moved about 1,300 registers of band 1 from the west half, near the
clock pin, to the east edge. At the fast grade the sign-off drop is 2.58%
and 2.66% with the specification's macro powers. The project's own analysis
of the same grid (``make ir-map GRADE=1474``) reads 2.29% and 2.77% with
them and 2.32% and 2.81% with them scaled by 1474.56/1228.8 to 1.44 and
0.72 mW (``IR_MACRO_SCALE=1.2``), an estimate.

What was not run
----------------

The fast grade was not tried at a shorter period, since it closed at
678.17 ps. Sign-off judges the macros with their typical-only views, and DRC
ran on 36 of the die's 153 windows at each grade.
