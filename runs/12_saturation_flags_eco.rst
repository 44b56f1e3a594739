12: saturation flags as an ECO, spare cells, release 1.2
========================================================

Release 1.2 adds the per-band SAT flags to ``STATUS`` as a change on the
signed-off layout of release 1.1, adds a pool of spare cells for the next
change, raises the hold margin to 8 ps and answers five findings from a
reading of release 1.1. The RTL and scripts of release 1.1 stay as they are;
the RTL and test changes are patches in ``eco/``, and the change is a
sequence of stages on the rebuilt release 1.1 database.

Every layout below was built with six threads. Run 12 is
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit
``c5dcc05``, followed by ``signoff run signoff/dpd_actuator_eco.toml
--release`` on the same checkout and build.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` took 55 minutes from the empty build
folder, and its own scripts all passed (``reports: all passed``,
``own-checks: all passed``). The release run on the same checkout and build
took 23 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  slack        42 of 42 items passed, 334 s
   PASS  rtl          7 of 7 items passed, 714 s
   PASS  faults       10 of 10 items passed, 294 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_actuator_eco: 32 passed; not applicable: antenna, levels

The start
---------

The first stages of ``make signoff`` rebuild release 1.1 from the frozen RTL
and scripts. ``make check-start`` then compares its routed netlist, GDS and
DEF with the checksums of run 11's files in ``eco/release_1.1.sha256``:

.. code-block:: text

   dpd_actuator.v: OK
   dpd_actuator.gds: OK
   dpd_actuator.def: OK
   check-start: PASS, the start equals release 1.1

The GDS stream writes no time stamp, so the comparison is byte for byte.

The change
----------

The synthesis of the patched RTL gave 33,793 cells against 33,775 for the
frozen RTL, but it restructured logic far from the change, so its netlist
cannot replace the released one. ``eco/cone.tcl`` takes the fan-in cones of
the four changed registers from it (the two flags and read data bits 2 and
3): 129 cells, back to 124 nets of registers, macros and ports, which keep
their names in both syntheses. ``eco/place.tcl`` adds them, the two new flops
and 156 spare cells to the released database, and ``eco/netlist.tcl`` adds
the same cones to the netlist of the first synthesis, which sign-off takes as
the synthesised netlist.

Three faults showed up in trial runs of the stages (12a to 12c, built with
eight threads in a scratch folder from earlier versions of the scripts, on
run 11's database), and each is now a rule of the stages:

- **Pin channels (12a).** At first the new cells were legalized wherever their pins
  pulled them, and some fell into the channels that the floorplan keeps free
  beside each macro's pin edge, where the floorplan has only a soft blockage.
  Routing left 37 markers in V5, V6, M5 and M6 at the east edges of the
  band 0 table and alignment macros, and the repair's router was still
  working on three of them after seven minutes. New cells are now kept off
  the macros and out of the channels, whose blockages are hard for the length
  of the legalization. Routing then left no marker, and the change routed in
  39 s.
- **Gated clock (12b).** A new flop took the clock net of the chain flop that it
  goes in front of. For one flag that was a table register behind the
  kernel 0 clock gate, and the equivalence tool found the difference at
  ``csr_rdata[2]``. New flops now go only in front of chain flops on the
  ungated ``dp_clk`` tree, which the stage traces from the root through
  buffers and inverters alone. The proof then passed.
- **Moved cells (12c).** The repair's legalization moved four start cells by one
  site beside a new hold cell, which sign-off's ``[frozen]`` placement
  reported. The route, repair and shift stages now lock every placed cell.

In 12c, which sign-off judged in part (setup +28.8 ps, hold +7.5 ps, DRC,
LVS, IR, power, bench and gate simulation passed), a fourth fault was
sign-off's own ``equiv`` against the synthesis of the patched RTL: the next state of 176 multiplier registers stayed undecided,
because the two syntheses built those multipliers differently. Against the
first synthesis with the same patch (``build/eco_netlist``) every point is
proved. The project's own proof compares the routed netlist with the patched
RTL directly.

Hold margin
-----------

The flow of release 1.1 repaired hold to 4 ps, and sign-off read +3.2 ps at
FF. The specification now gives the basis: 2 ps for the flow against
sign-off (2.06 ps at worst, run 08) and 6 ps for a chip's flat timing of the
block, so 8 ps in both modes. The ECO repaired the endpoints under it with
16 cells.

Figures
-------

=========================================  =====================  =====================
Figure                                     Release 1.1 (run 11)   Release 1.2 (run 12)
=========================================  =====================  =====================
setup at SS, func                          +31.2 ps               +29.2 ps
hold at FF, both modes                     +3.2 ps                +7.5 ps
flag paths, setup at SS (flow)             --                     +54.2 ps, +87.3 ps
read data 2 and 3, setup at SS (flow)      --                     +206.6 ps, +215.5 ps
dp_clk insertion, skew                     291.8 ps, 15.3 ps      293.3 ps, 16.8 ps
obs_clk insertion, skew                    190.7 ps, 14.5 ps      191.1 ps, 14.5 ps
shift-mode means dp/obs/reg at SS          354.2/352.1/345.5 ps   354.6/352.5/345.6 ps
schedule, worst error                      -5.0 ps                -5.3 ps
hold cells (every delay cell counted)      521 (45.2 um2, 0.83%)  537 (46.3 um2, 0.85%)
scan inputs with hold cells                28                     39
instances, fill left out                   38,652                 39,074 (38,918 without spares)
cell area                                  5,454.6 um2            5,497.8 um2 (5,476.5 without)
utilization after layout                   57.40%                 57.74%
SLVT share                                 15.1%                  15.17%
power, workload                            71.50 mW               71.57 mW (leakage 1.76)
IR drop VDD, VSS                           2.19%, 2.26%           2.19%, 2.26%
DRC                                        0                      0
longest scan chain                         410                    412
=========================================  =====================  =====================

``[frozen]`` against the release 1.1 DEF: ports, pins, pin order, outline, placement and clock tree
kept (7 of 7 items), with the 26 new clock sinks allowed by name. Sign-off
gives cells_added 412, cells_removed 10, cells_resized 0, cells_moved 0 and
nets_rerouted 725. ``make frozen-lists`` (``scripts/frozen_lists.py``)
reads the instance lists that the check writes (spare names abridged):

.. code-block:: text

   frozen_lists: removed: 0 cells and 2273 fill cells
   frozen_lists: added: 422 cells and 817 fill cells: eco__N_ 129, rebufferN 99, spare_cN_... 156,
                 u_bandN.u_align_delay.u_memory.u_macro_N 20, holdN 16, u_csr_bank.saturated\[N\]$_DFFE_PP_ 2
   frozen_lists: changed: 0 cells and 385 fill cells
   frozen_lists: PASS

No start cell beside fill is moved or resized, and every start cell keeps
its place. On 12c the script fails, with 7 start cells moved.

Sign-off's count of 10 removed cells is right, which release 1.3 found from
the check's own netlists (``frozen/start.v`` and ``frozen/final.v``). The
check counts only cells with a pin on a net. The repair stages took ten
start tie cells of the band 1 alignment macro
(``u_band1.u_align_delay.u_memory.u_macro_2613`` and nine more) off their
``wmask_in`` pins, gave each pin a new tie cell, and left the old one in its
place on no net:

.. code-block:: text

   start.v:  TIEHIx1_ASAP7_75t_L \u_band1.u_align_delay.u_memory.u_macro_2613  (.H(net2597));
   final.v:  TIEHIx1_ASAP7_75t_L \u_band1.u_align_delay.u_memory.u_macro_2613  ();

Those ten are the cells removed. Ten of the 20 new tie cells are on no net
either, so sign-off counts 412 added where the lists hold 422 new names. So
"no start cell removed" holds for the placement, which ``[frozen]``
placement reads as unchanged, and not for the netlist: the layout holds 20
tie cells on no net. ``make frozen-lists`` now reads the two netlists too,
prints sign-off's count, and fails on a start cell that lost every net. On
this run it gives ``cut off: 10 start cells``, ``as sign-off counts: 412
added, 10 removed`` and FAIL, where the version of this run printed PASS.

Reach of the repair
~~~~~~~~~~~~~~~~~~~

The 20 tie cells come from the routed repair itself. At the end of each
setup and hold repair the tool goes over every tie cell of the design, not
only those of the change, and gives a tie whose wire it judges too long a
new tie beside its load:

.. code-block:: text

   [WARNING RSZ-9918] 12 constant output(s), such as spare_c00_tie/L, hold too many pins or too much wire and were left so.
   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 10, moved 0, removed 0 buffers behind them.

The ten ties split had the longest routed wires of the 94 alignment-macro
ties (1.87 to 2.10 um, every one kept had 1.84 um or less). Every start cell
was locked, so the old tie could neither move nor go, and the new one landed
0.2 to 0.7 um farther away. ``eco_shift`` then split the same ten pins again.
The spares escaped only because the route stage had set them ``dont_touch``.

The 99 buffers are all from the setup repair of ``eco_repair``. No slew,
capacitance or fanout limit was at stake. One end of the change failed
(``saturated[1]``, -19.6 ps), but ``repair_timing -setup`` applies the 20 ps
margin of ``eco/settings.tcl`` to every end of the design, and the next ends
were old cross-product ends at +20.9 to +22.5 ps. Eight buffers went on the
band 1 flag's new nets and the four sum bits that its comparator loads. The
other 91 went on old nets of the multipliers, cross products and gain tables
with no cone load, and moved the worst old end from +20.9 to +23.6 ps.

The cone cells stand where ``eco/place.tcl`` put them: each new cell at the
plain mean of the other pins of its nets. Band 0's sum registers are in the
northwest beside the register bank (x 32.5 to 41.8 um, y 64.7 to 74.4 um),
not in the east, so band 0's cone is compact and met setup by +87.3 ps
without a buffer. Band 1's comparator stands beside its sums in the
southeast, but its flag and last gate were pulled to the register bank,
whose clear decode and read multiplexer hold most of their pins, and the
gates between strung out over 119 um with 55 to 66 um wires from x1 cells.
Keeping the flag and its last three gates beside the comparator, near
(130, 13), would have put the long wire on the clear decode (+308 ps) and
the read path (+449 ps) instead. That placement was not built. The release
1.2 scripts stay as released, since they rebuild the start of release 1.3.
The figures come from scripts that read the run 12 databases, which are not
part of the flow and were run once.

Spare cells: 156 in twelve clusters (24 flops, 120 gates, 12 tie cells),
21.3 um2, 0.39% of the cell area, 1.5 uW of leakage at SS and 37.1 uW at SS
with the flops clocked; every register within 26.4 um of a cluster's center
(``make spare-report``).

Time, at six threads with another sign-off running beside: the full flow
from synthesis to the routed, filled database took 19 minutes 29 seconds;
the ECO from the patched sources to its routed, filled database
took 3 minutes 9 seconds, of which synthesis of the patched RTL was 35 seconds.

Findings from reading release 1.1
---------------------------------

#. Proof of the hand-off netlist. ``make signoff`` runs ``make
   equiv-final``, which proves the routed netlist of release 1.2, the one that
   the views carry, equal to the patched RTL with the equivalence tool.
   The README lists which netlist each proof covers.
#. Unkept script. ``scripts/scan_pair_hold.tcl`` (``make scan-pair-hold``)
   times each scan pair with and without its hold cells. Rerun on the rebuilt
   release 1.0 layout it gives the record's counts, and corrects its slack
   ranges, which the run 11 record now quotes.
#. Tool commands outside ``tools/``. The report scripts call the tool's own
   commands through ``tools/report.tcl`` and the ECO scripts through
   ``tools/eco.tcl``. The flow scripts of release 1.1 keep theirs, because
   they are the frozen scripts that make rebuilds the start from;
   ``tools/README.rst`` lists them.
#. Hold margin. The specification gives its basis, and the ECO sets 8 ps in
   both modes (above).
#. Plain words. The README states the drop's power basis in figures, and the
   specification and README give the measured instance count with its runs
   beside the requirements' estimate.

New checks seen to fail
-----------------------

Each check added in this run was run once on a bad input and failed:

- ``make check-start`` on a copy of the start whose netlist had one line
  more: ``check-start: FAIL, the start differs from release 1.1``.
- ``tools/equiv.sh``, which ``make equiv-final`` runs, on the routed
  netlist of 12b, whose flag took a gated clock: no answer (exit 2, a
  fail), and on a copy without the spare cells, not equivalent at
  ``csr_rdata[2]``.
- ``make eco-mutants``: each of the 23 mutants fails the bench, and the
  script requires the unmutated RTL to pass every run first.
- ``make spare-report`` and ``make eco-paths`` on the release 1.1 layout:
  no spare cells, and 2 of the 4 changed registers with no cone cells.
- ``make frozen-lists`` on 12c: 7 start cells moved.
- The spare lines of the hold report and the figures, on a copy with a
  buffer renamed ``spare_``: the spare drives logic, and both fail.
- ``make scan-pair-hold`` on a missing database and on a copy with one scan
  input disconnected.
- The model checks of the flags, on eight wrong copies of the model.

Not run or not met
------------------

- Two mutants of the new logic are not caught at the ports. A clear that wins
  over a clip in the same cycle is caught by the register bank's assertion,
  in the mutant list. A valid gate dropped from the clip was left out of the
  list with the reason that an invalid sample has a zero sum. Release 1.3
  found that reason wrong: after a ``dp_clk`` reset, an ALIGN raised after
  the swap but before 32 valid words are written zeroes the aligned word
  again, while the kernels still sum, so an invalid sample can carry a
  clipping sum. The register port is too slow to reach that window at
  1228.8 MHz, but at an 8 ns ``dp_clk``, which the interface allows, it is
  reached. The mutant is now in the list and caught by the run
  ``reset_align_sat`` at 8 ns (release 1.3).
- The old data logic of read data bits 2 and 3 stays in the layout without a
  load, since no start cell may be removed.
- The flags' priority over a clearing write is shown by the assertion in
  simulation, not by a formal proof.
