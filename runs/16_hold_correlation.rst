16: hold correlation between the flow and sign-off
==================================================

In release 1.5 sign-off read the worst hold at FF as +6.8 ps at 1228.8 MHz
and +6.2 ps at 1474.56 MHz, where the flow had repaired every endpoint to its
8 ps margin. Both worst paths are scan pairs from a kernel region to a flop
outside it. This run, 16c, finds where the two timers part and moves the
flow's hold repair onto sign-off's parasitics.

Cause
-----

The same paths were timed in the flow's session on release 1.5's final
databases (flow setup, both corners, the shift constraints), once on the
router's own extraction and once on the parasitics file that sign-off
extracted from the same layout. On the router's extraction the worst scan
pair at 1228.8 MHz reads:

.. code-block:: text

   flow, router's extraction (ps)
     24.09  125.10 ^ clkbuf_2_0__f__06419_/Y          last common pin
     41.21  243.93 v upper[0]$_DFF_P_/QN       5.04 fF
    -23.10  229.69   clock reconvergence pessimism
              8.15   slack (MET)

   sign-off (ns)
    0.0240  0.1266 ^ clkbuf_2_0__f__06419_/Y
    0.0404  0.2440 v upper[0]$_DFF_P_/QN       4.73 fF
   -0.0211  0.2311   clock reconvergence pessimism
            0.0068   slack (MET)

From the last common pin to the scan input the flow's launch side is 1.4 ps
longer, mostly in the flop's clock-to-output into a 6% heavier net and in
the gated branch of the kernel's clock. The capture side from that pin
differs by 0.1 ps. The clock reconvergence credits differ by 2.0 ps, but a
credit only returns the spread between the late and early arrivals at the
common pin, which the same timer has put into its capture and launch times,
so it moves no slack in either timer. With sign-off's parasitics read into the flow's session,
the flow gives 6.89 ps on this path and 7.34 and 8.57 ps on the next two,
against sign-off's 6.82, 7.34 and 8.54 ps.

Over every endpoint within 25 ps of a hold miss at FF, the flow on the
router's extraction read up to 2.8 ps more slack than sign-off at 1228.8 MHz
and up to 3.8 ps more at 1474.56 MHz, 0.5 ps at the median. On sign-off's
parasitics no endpoint reads more than 0.12 ps above sign-off, in either
mode at either grade. With the same rules file and via resistances, the
router's extraction gives about 10% more capacitance than sign-off's on
nets under 2 fF and 3% more on nets over 16 fF.

The other candidates were measured on the same paths and ruled out. A
session with the FF libraries alone gives the same slack as one with both
corners. The derates come from the constraints in both timers, and both
remove clock reconvergence pessimism. The flow reads the kit's libraries,
and sign-off a copy whose sequential views differ only in the clock gates'
conditions, and on sign-off's parasitics the two agree to 0.12 ps, which
bounds what the libraries, the arcs and the input slews can add. Giving the
cuts sign-off's via resistance, other coupling thresholds, exact pricing or
the router's older extraction versions moved the router's figure by
0.15 ps at most.

Fix
---

The shift-mode hold stage and the ECO stage now write the layout as DEF
after their routed repair, extract it with OpenROAD's extractor as sign-off
does (``flow/extract.tcl``, the platform's rules and via resistances), read
the file into the session and repair hold to the same 8 ps margin on it.
The new cells are routed with the output padding in the shift-mode stage and
on their own in the ECO stage. The margin and its accounting stay as they
were, and the comments on the margin now give the cause.

The first trial put the new hold repair after the line that turns clock
reconvergence removal off for the output padding. The repair then saw 7,998
endpoints short and stopped at its buffer limit after 8,069 buffers. That
layout was discarded, and the repair now comes ahead of the padding.

Results
-------

Worst hold slack at FF in ps. "Scan pair" is the worst scan input in shift
mode and "functional" the worst other endpoint in functional mode. In
functional mode sign-off's worst endpoint is also a scan input, at the same
figure as in shift mode. The flow's figures are its own timing of the final
database on the router's extraction.

========================  ==========  ==========  ==========  ==========
Figure                    1228, 15    1228, 16c   1474, 15    1474, 16c
========================  ==========  ==========  ==========  ==========
scan pair, flow           +8.11       +8.86       +8.10       +8.10
scan pair, sign-off       +6.82       +8.54       +6.19       +8.00
functional, flow          +14.19      +14.19      +14.06      +14.06
functional, sign-off      +13.99      +13.99      +14.25      +14.36
setup at SS, sign-off     +11.9       +11.9       +12.7       +12.7
new hold buffers          --          9           --          50
========================  ==========  ==========  ==========  ==========

Both grades were rebuilt from synthesis on copies of release 1.5's build
folders, 1228.8 MHz with ``make route THREADS=4`` and 1474.56 MHz with
``THREADS=2`` beside sign-off's run of the other grade. Every stage up to
detailed routing gave the same database as release 1.5. At 1228.8 MHz the
new repair found 9 endpoints under the margin in shift mode (worst +7.0 ps
on sign-off's extraction) and none in functional mode (+8.1 ps), and the
output padding, which now also reads sign-off's extraction, put 12 delay
cells ahead of the outputs against 7 in release 1.5. At 1474.56 MHz it
added 50 buffers in shift mode (worst +5.7 ps on sign-off's extraction) and
none in functional mode (+8.2 ps). The router left no markers at either
grade.

Sign-off ran as ``signoff run --only timing -j 4`` on each grade's new
layout, and every timing check passed at both grades:

.. code-block:: text

   signoff run signoff/dpd_actuator.toml --only timing -j 4         (20 min 44 s)
   PASS  parasitics, electrical, slack, corners, constrained, clocks,
         exceptions, sdc
   hold_slack_ns=0.008536 setup_slack_ns=0.011946

   signoff run signoff/dpd_actuator_1474.toml --only timing -j 4    (24 min 49 s)
   PASS  parasitics, electrical, slack, corners, constrained, clocks,
         exceptions, sdc
   hold_slack_ns=0.008002 setup_slack_ns=0.012742

The two worst scan pairs of release 1.5 at 1228.8 MHz now read +24.9 and
+23.4 ps. The worst hold there is the scan pair ``iq_high[1]`` to
``qi_low[8]`` of band 0's own product, at +8.54 ps as before, which the
flow's session read at +8.57 ps on sign-off's extraction and left alone.
``make scan-pair-hold REPORT_STAGE=final`` passed at both grades, with the
worst pair behind hold cells at +12.1 ps (1228.8 MHz) and +13.7 ps
(1474.56 MHz), as in release 1.5.

The flow to the final database took 14.2 minutes at 1228.8 MHz at four
threads (release 1.5, 14.1 at six) and 27.8 minutes at 1474.56 MHz at two
threads. Each new repair costs a DEF, an extraction of about half a minute
and at most one more routing pass.

What failed or was not run
--------------------------

The flow's own reports (stage logs, ``make scan-pair-hold`` and the hold
report) still time on the router's extraction and so read up to about 3 ps
more hold slack than sign-off. Only the last hold repair of the shift-mode
and ECO stages uses sign-off's parasitics. The leakage stage guards hold on
the router's extraction too, but its threshold swaps only slow cells down.
The remaining difference on sign-off's parasitics, up to 0.12 ps, was not
traced further. Bench, layout, power and the other sign-off groups were not
run on these layouts, and neither were the hand-off views. The difference
between one and two corners that the comment on the input ports' extra
margin records for the capture bus was not measured here.
