11: shift-mode clock balance and release 1.1
============================================

Release 1.0 left 2,311 hold cells (185.1 um2, 3.32% of the cell area), 1,335
of them on port paths, and the integration notes listed the long
clock-to-output of ``obs_out``, ``csr_ack`` and ``csr_rdata`` as a limitation.
This run takes the hold cells out at their causes, rebalances the scan
chains and ends with release 1.1. The RTL and the outline are unchanged.

Every layout below was built with six threads. "Release 1.0" is commit
``c31cea1`` (the flow of ``56979c0``) rebuilt in the work tree, which gave
run 10's sign-off figures again (setup +38.9 ps, hold +11.4 ps, power 71.45
mW). The hold report and the clock report of this run read that layout too.

Causes
------

**Shift-mode port paths.** In shift mode ``scan_clk`` drives all three trees
through their ``clock_mux`` cells, and every shift-mode port budget counts
from its mean arrival over all registers, which the ``dp_clk`` tree sets. The
clock report of release 1.0 gives each tree's shift-mode mean:

=========  =========  ===============  ===============  ===============
Tree       Registers  SS               TT               FF
=========  =========  ===============  ===============  ===============
dp_clk     5290       346.5 (+11.7)    255.5 (+8.7)     207.7 (+7.0)
obs_clk    512        239.5 (-95.3)    175.7 (-71.0)    143.8 (-56.9)
reg_clk    88         184.2 (-150.6)   135.1 (-111.7)   110.6 (-90.1)
all        5890       334.8            246.8            200.7
=========  =========  ===============  ===============  ===============

Mean arrivals in ps, and in brackets the offset from the mean over all
registers. An output launched from the ``obs_clk`` or ``reg_clk`` tree left
about 100 to 150 ps before that reference, so its hold against the minimum
budget of 0 took chains of delay cells: 731 cells ahead of ``obs_out``, 128
ahead of ``csr_rdata``, 4 ahead of ``csr_ack``.

A second cause showed up once the trees were balanced (attempt 11a below).
``scan_clk`` reaches the ``dp_clk`` mux over a 170 um wire from its pin in
the north-east corner, and the mux, an ``OA222x2`` with the clock on two
inputs, sees that slow edge. Its fastest and slowest input arcs then differed
by 48 ps at FF (69.8 against 117.9 ps). Early timing takes the fast arc and
late timing the slow one, and the port budgets' reference register gets no
credit for the shared clock path, so every shift-mode port path on
``dp_clk`` paid those 48 ps.

**Scan inputs.** 858 cells sat on scan inputs (871 with every delay cell
counted). ``make scan-pair-hold`` (``scripts/scan_pair_hold.tcl``), which
times each scan pair at FF in shift mode with and without its hold cells,
finds 737 of them on pairs whose two flops hang on one clock net, with a skew
of -1.1 to +2.5 ps. With the cell their hold slack was 25.0 to 33.2 ps (28.5
ps or less on 715); without it, 11.8 to 18.1 ps (13.3 ps at the median), well
above the 4 ps margin. The hold repair pads endpoints that meet the margin
narrowly unless told to keep nothing in hand, and it had done so at every
stage. Of the other 121, 97 were on pairs that change clock net (skew -4.9 to
+7.2 ps), 23 behind scan input ports and one on ``obs_clk``. Without their
cells, 10 of the 96 pairs that change clock net and 9 of the 10 port paths
would miss the margin. These figures come from the script, rerun on the
release 1.0 layout rebuilt from its own checkout; the first count came from a
session whose script was not kept, which gave the slack as 25 to 28 ps with
the cell and about 13 ps without it.

**Delay cells as buffers.** The flow allowed the delay cells for a whole
stage, so every repair of that stage could take them as small buffers: 220
delay cells carried no hold name.

Fixes
-----

- ``flow/shift_clock.tcl``, a stage between the tree and the schedule, reads
  the shift-mode constraints. It puts a buffer next to the ``dp_clk`` mux, so
  that the mux sees a sharp edge, and measures the ``dp_clk`` tree's shift
  mean at SS, TT and FF. Ahead of the ``obs_clk`` and ``reg_clk`` muxes it
  adds buffers one at a time while each one lowers the worst error over the
  three corners, and after placement tries every size of every buffer, one
  more and one less, keeping each change that lowers the worst error. LVT
  buffers gain about 1.9 times their FF delay at SS and the trees about 1.6
  times; SLVT buffers, about 1.7, come nearest, so the chains are mostly
  SLVT. The functional legs of the muxes are not touched.
- Hold repair passes the tool's option that leaves endpoints which meet the
  margin without a cell (``tools/place_route.tcl``).
- The delay cells are allowed only for the length of a hold repair on placed
  or globally routed wires, and barred for every other repair.
- 13 chains on ``dp_clk``, 2 on ``obs_clk`` and 1 on ``reg_clk``. The scan
  order keeps scheduled flops off both ends of a chain (a chain had ended on
  a loop register, whose 10 ps offset then reached ``scan_out[2]``), and
  gives each scan output a port buffer of its own: a chain that ended on an
  ``obs_out`` register had put that register's output net on
  ``scan_out[14]``, and the timing model then read ``obs_out[64]`` 200 ps
  late (``make check-views`` failed on it).
- The schedule report's planted fault now moves one macro clock pin by 20 ps
  (error -21.0 ps in the release layout against the 15 ps tolerance) instead
  of two pins by 40 ps.

Attempts
--------

Each attempt is a whole layout from the same RTL (rows 11a
to 11c of the run table). The hold cells are counted here as the hold report
of release 1.0 counted them, by the repair's ``hold`` names.

===========================================  =====  =====  ========  ==========
Attempt                                      Hold   Port   Scan      Share of
                                             cells  cells  inputs    cell area
===========================================  =====  =====  ========  ==========
release 1.0                                  2,311  1,335  858       3.32%
11a: chains on the obs_clk and reg_clk       1,030  886    44        1.59%
legs, no padding, delay cells in hold
repair alone
11b: as 11a, with a buffer at the dp_clk     505    421    30        0.81%
mux
11c: as 11b, band input flops on a -20 ps    625    365    29        1.02%
tap
===========================================  =====  =====  ========  ==========

Attempt 11a cut the scan-input cells from 858 to 44 and the output cells to
nearly none, but ``obs_in`` rose from 268 to 547 cells and ``in_band`` kept
96 cells each: the mux arc gap above. Attempt 11b closed it, and the shift-mode
repair at global routing then found 11 endpoints short, against 370 in
release 1.0.

Attempt 11b leaves 421 cells on port paths, all on inputs: ``obs_in`` 292,
``in_band0`` and ``in_band1`` 64 each, ``in_frame`` 1. They come from
functional mode, where an input with the minimum budget of 0 must arrive
after the capture flop's late clock plus the 10 ps uncertainty, the flop's
hold time (6.1 ps at FF) and the 4 ps margin, all counted from the reference
register's early clock. For ``obs_in[5]`` the port and its buffer take 17 ps
against 43 ps needed at FF. Even with the two registers at the same nominal
arrival, the 5% early and late derates on about 110 ps of tree would leave 11
ps between them, and the need would be 31 ps, so every input that a flop
captures straight from its port needs a delay cell. The floor is one cell on each of 321 such inputs
(``obs_in`` 256, ``in_band0`` and ``in_band1`` 32 each, ``in_frame``), above
the aim of 200.

Attempt 11c tested the one clock-side remedy, an early tap for the 64 band
input flops (-20 ps), in a scratch copy. It cut the band inputs' cells from
128 to 64, but the early launch moved the hold need into the next stage: 177
cells appeared on macro inputs, the schedule stage's repair rose from 483 to
590 cells, and the shared early branch of the schedule missed the macro
offsets by up to 79 ps (16 of 122 pins out of tolerance). It was not kept;
the functional clocks and the schedule stay as in release 1.0. The aim of at
most 200 port-path cells is missed: the best figure is 420 counted by name
in the release layout (438 with every delay cell counted), and the
functional input budgets limit it.

Two more faults came to light in layouts built from the flow of 11b. A chain ended on a loop
register, whose 10 ps offset then reached ``scan_out[2]`` in the views, and
the chain that ended on ``obs_out[64]`` put that register's output net on
``scan_out[14]``, so that the timing model read ``obs_out[64]`` about 200 ps
late against the block (``make check-views`` failed). The release layout
carries both fixes of the scan order listed above; its figures come below.

Release 1.1
-----------

From a clean clone of commit ``5278ba2``, with ``build`` linked to an empty
folder, the locked limits beside the clone and an empty ``HOME``, ``make
signoff SIGNOFF_ARGS=--record`` took 45 minutes and ended::

   PASS  lock, rebuilt, placement, size, structure, design, grid, lvs,
         parasitics, electrical, slack, corners, equiv, crossings, macros,
         routing, bench, coverage, gatesim, rtl, drc, mutants, power,
         constrained, clocks, exceptions, sdc, ir, goals, faults
   N/A   frozen, antenna, levels; record (16 figures were written to
         runs/signoff.csv, not compared)
   SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, levels, record

and the project's own scripts passed (``reports: all passed``,
``own-checks: all passed``). The layout is bit for bit the one that the same
flow built in the work tree (netlist and DEF compared). The detailed router
took 12 minutes here against about 3 in release 1.0, most of it on two
markers on M6 and V6 that it cleared in the end.

``signoff run signoff/dpd_actuator.toml --release`` then ran on the same
checkout and build, with ``runs/signoff.csv`` as the recording run had
written it, and took 22 minutes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_actuator: 31 passed; not applicable: frozen, antenna, levels

Release 1.1 is commit ``5278ba2``. Release 1.0 still builds: ``make final``
in a clean clone of ``56979c0``, run after the release above, gave the same
routed netlist as the release 1.0 layout that the work tree had built.

Figures, before and after
-------------------------

Both layouts were built with six threads; the sign-off figures are at the
testbench's workload. "Release 1.0" is the rebuild of ``c31cea1`` described
at the top, "release 1.1" the clean-checkout run above.

==================================  ==============================  ==============================
Figure                              release 1.0                     release 1.1
==================================  ==============================  ==============================
hold cells, every delay cell        2,531, 198.0 um2, 3.55%         521, 45.2 um2, 0.83%
counted (hold report)
of those on ports                   1,397 (129.7 um2)               438 (38.6 um2)
on scan inputs                      870 (51.5 um2)                  28 (2.0 um2)
on functional paths                 263 (16.7 um2)                  55 (4.6 um2)
on macro inputs                     1 (0.1 um2)                     0
delay cells outside hold names      220 (12.9 um2)                  18 (1.0 um2), input port
                                                                    buffers that hold repair sized
port cells by port                  obs_out 731, obs_in 271,        obs_in 299, in_band0 69,
                                    csr_rdata 131, in_band0 109,    in_band1 69, in_frame 1
                                    in_band1 104, out_band0 31,
                                    scan_out 10, csr_ack 4,
                                    in_frame 3, out_band1 1,
                                    scan_in 1, test_mode 1
shift mean, dp_clk, SS/TT/FF        346.5, 255.5, 207.7 ps          354.2, 261.9, 212.7 ps
shift mean, obs_clk                 239.5, 175.7, 143.8 ps          352.1, 258.1, 207.6 ps
shift mean, reg_clk                 184.2, 135.1, 110.6 ps          345.5, 255.8, 208.7 ps
shift port skew (sign-off),         152.2, 113.0, 91.4 ps           10.9, 10.0, 9.8 ps
SS/TT/FF
dp_clk insertion, skew (SS)         290.9, 13.6 ps                  291.8, 15.3 ps
obs_clk insertion, skew (SS)        188.0, 4.5 ps                   190.7, 14.5 ps
scheduled pins, worst error         58, +6.5 ps                     58, -5.0 ps
setup, SS, func and shift           +38.9 ps, +5,056 ps             +31.2 ps, +5,239 ps
hold, FF, func and shift            +11.4 ps, +11.4 ps              +3.2 ps, +3.2 ps
power, workload (estimate)          71.45 mW, leakage 1.75 mW       71.50 mW, leakage 1.74 mW
obs_out clock to output, SS/TT/FF   512.8-748.8, 355.2-506.7,       284.2-371.9, 203.3-260.2,
(func, min-max)                     267.9-372.1 ps                  157.6-197.6 ps
csr_ack, csr_rdata, the same        520.4-716.1, 356.8-478.7,       224.7-271.7, 161.1-191.3,
                                    265.6-347.9 ps                  124.2-146.8 ps
out_band0, out_band1, the same      389.0-546.6, 281.8-391.5,       386.9-547.7, 281.8-390.7,
                                    221.1-303.9 ps                  222.3-301.0 ps
longest scan chain                  512 flops (obs_clk)             410 flops (dp_clk)
static drop, VDD and VSS            2.18%, 2.26%                    2.19%, 2.26%
DRC (sign-off deck)                 0                               0
cell area, instances                5,582.4 um2, 40,358             5,454.6 um2, 38,652
routed wire length                  218.8 mm                        213.8 mm
SLVT share of cells                 14.6%                           15.1%
==================================  ==============================  ==============================

The shift-mode means are the clock report's, over each tree's registers
outside the schedule; the clock-to-output figures are the views' (``make
check-views``); the hold figures of release 1.0 come from the hold report of
release 1.1 run on the rebuilt release 1.0 layout, so both columns count
alike (release 1.0's own report gave 2,311 cells and 3.32%).

Against the aims: all hold cells are under 2% of the cell area (0.83%); the
port-path cells are 438, not at most 200, for the reason under Attempts:
all of them are on inputs that a flop captures straight from the pin, none
on an output.

Against release 1.0, three figures moved beyond run-to-run noise, each within
its limit:

- Setup at SS is +31.2 ps against +38.9 ps. The flow repairs setup to a 20 ps
  margin, and what it leaves above that varies with the placement, which the
  new chains changed from detailed placement on (runs 06 to 10 gave +32.1 to
  +38.9 ps). The worst path is a multiplier input in band 1.
- Hold at FF is +3.2 ps against +11.4 ps. Release 1.0's figure came from the
  padding of endpoints that met the margin; the flow now repairs to its 4 ps
  margin and no further, and sign-off read 0.8 ps less than the flow, inside
  the 2.06 ps that the margin was derived from.
- The ``obs_clk`` skew is 14.5 ps against 4.5 ps (limit 80 ps). The tree
  builder, given the new placement, left three of its 16 leaves 11 ps early;
  the clock tree stage already shows it, before the shift-mode balance.
