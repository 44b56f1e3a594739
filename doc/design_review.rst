Design review
=============

The plan of ``dpd_actuator`` was read before design work with only the
requirements beside it. Concrete cases were worked through it and its budgets
were recomputed. R1 to R8 are the faults that this found. R9 to R12 were found
in a second reading of the revised plan, and their fixes are part of the
interface specification. Every fix of R1 to R12 is in the specification or the
interface specification. The plan of the 1474.56 MHz grade was read against
its budgets before work on that grade began, and R13 to R19 under Release 1.5
belong to that release. R20 to R28 under Release 1.6 belong to the
four-kernel derivative and to a reading of release 1.5, R29 to R34 under
Release 1.7 to a reading of release 1.6, and R35 to R39 under Release 1.8 to
faults of release 1.7 seen at the ports.

The tests are runs of the top-level testbench ``tb/dpd_actuator_tb.sv``, whose
run names and status are listed in ``tb/README.rst``. Flow runs are named by
their record in ``runs/``. Status is from the testbench on the current RTL and
from run 12, the sign-off of release 1.2 from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At ALIGN 31 the planned read address (write pointer minus ALIGN + 1)
       equals the write address in a 32-entry macro. Every cycle then reads
       the entry being written, with undefined data and a lost or doubled
       frame mark. The plan's stage table and formula also disagreed on the
       range.
     - serious
     - The read address is the write pointer minus ALIGN for ALIGN 1 to 31,
       on the write's edge. ALIGN 0 comes from a register beside the macro
       with the same latency.
     - Testbench run ``align``: ALIGN 0 and 31, 30 and 1, 0 and 20, 31 and 30
       on bands 0 and 1, bit-exact, with a swap at each setting.
     - passes
   * - R2
     - A full-scale input (I = 32767) rounds to +2048 in 12 bits and wraps
       to -2048, so kernel 0 flips sign on a peak. The products at the
       corner where all parts are -32768 exceed the 12-bit range, and the
       interpolated gain wraps near full scale.
     - serious
     - Every rounding to 12 bits saturates, the gain saturates, and the
       conjugate and cross-band products are each scaled by one half.
     - Testbench run ``corners``: full-scale and corner samples on both bands,
       bit-exact, with tables that saturate every gain. The reference
       model asserts that nothing wraps.
     - passes
   * - R3
     - The envelope register was not reset. In four-state simulation the
       compare stays unknown, so the kernel 1 index and the output stay
       unknown. From an all-ones start the envelope decays for thousands of
       cycles with a wrong index, and a ``dp_rst_n`` pulse keeps the old
       envelope.
     - serious
     - The envelope is reset to zero and follows only valid samples. The
       reset gate is counted in the loop's SS budget.
     - Own four-state reset simulation (``make reset-sim``). Sign-off's gate-
       level runs from three random starts and from all ones. Testbench
       run ``reset_dp``.
     - passes
   * - R4
     - After a reset, raising ALIGN, or a large ALIGN set before traffic,
       reads entries not written since the reset. Samples from before the
       reset, or unknown values after power-up, pass to the DAC with their
       frame marks once the output hold has released.
     - serious
     - A count of valid writes since reset, saturating at 32, zeroes the
       read word until more than ALIGN valid words are written.
     - Run ``reset_align_sat`` of ``make extra-cases`` at 8 ns, outside
       sign-off. Sign-off's gate-level run from all ones. The testbench run
       ``reset_dp`` was named here until run 16b showed that its ALIGN write
       is performed again more than 50 samples after the reset, so the
       output hold never shows in it.
     - passes
   * - R5
     - Gating the clock of a disabled kernel freezes its last product, which
       the ungated sum keeps adding. A kernel disabled from reset holds
       values that were never clocked, and they reach the output when it is
       enabled.
     - serious
     - The enable travels as an ungated valid bit that zeroes the kernel at
       the sum. The clock gate opens at once and closes only after the
       pipeline has drained.
     - Testbench run ``enables``: each kernel enable of band 0 toggled in
       traffic with bypass off, and kernel 2 of band 1 enabled for the
       first time, each with one change-over sample. Run ``reset_dp``
       enables kernels before a swap and sees zero.
     - passes
   * - R6
     - A 13-bit CORDIC magnitude with gain correction does not fit four
       stages at SS. One 20-bit add and steer takes about 425 ps in RVT and
       325 ps in LVT, and about seven iterations plus the correction are
       needed.
     - serious
     - The magnitude gets eight cycles (latency 19 of 22), and the gain
       correction moves into the index scale. The iteration count is held
       to the error budget by the model.
     - Placed timing at SS in run 01 (+38.3 ps) and routed timing in run 12
       (+29.2 ps).
       The workload run's ``error_db`` figure, -60.09 dB.
     - passes
   * - R7
     - A macro clock offset built from buffers and delay cells at SS is
       roughly halved at FF (a ``BUFx4`` stage goes from 55 to 30 ps), while
       the macro's 50 ps hold stays. An offset sized at SS alone leaves hold
       misses at FF.
     - serious
     - Each macro offset is sized for hold at FF. The derivation is in the
       specification under Sizes and margins.
     - Sign-off hold at FF in both modes (run 12, +7.5 ps). The schedule
       report (58 pins within 15 ps, worst 5.3 ps). The hold-buffer report,
       0.85% of cell area and no hold cell on a macro input.
     - passes
   * - R8
     - The plan claimed that a flat run takes minutes, while the stock flow's
       figures for a flat ASAP7 block of 59,000 cells are about 100 minutes
       on 8 cores.
     - minor
     - Kept flat. On this machine the installed place-and-route tool is
       reported to take 80,000 cells to GDS in about three minutes, and
       sign-off about 20 minutes at 90,000 cells. Ideas are judged on runs
       that stop at placement or global routing.
     - The run table in ``runs/``. Run 11 took about 17 minutes from
       synthesis to GDS on six threads, 12 of them in detailed routing, and
       ``make signoff`` from a clean checkout 45 minutes.
     - confirmed
   * - R9
     - A ``dp_clk`` reset alone returned the data path to bank 0, which had
       never been loaded since the reset, while software believed that its
       swapped-in set was active. The kernels then ran on the wrong
       coefficients.
     - serious
     - A ``dp_clk`` reset treats both banks as invalid. The kernels stay out
       of the sum until a swap completes after the reset, and the LOADED
       status bit shows it.
     - Testbench run ``reset_dp``: kernels enabled after a ``dp_rst_n`` pulse
       give zero until a new swap, with LOADED and RESET_SEEN read back.
     - passes
   * - R10
     - Bands with different ALIGN read their frame marks at different cycles.
       A swap armed between the two marks swapped one band on this frame and
       the other on the next, a whole frame apart.
     - serious
     - One ``SWAP`` write arms both bands. The arm bits are sampled when a
       framed sample enters the block, and the mark travels in the alignment
       word.
     - Testbench run ``align``: ALIGN 0 and 20, both bands armed in one
       ``SWAP`` write, both swap on the same frame sample.
     - passes
   * - R11
     - Samples captured before or during a ``dp_clk`` reset sat in the
       magnitude stages, which are not reset. They left the block as valid
       data after the reset, counted as written, and loaded the envelope.
     - serious
     - A valid bit is set at the input register and carried through the
       magnitude stages. Only valid writes are counted, and the envelope and
       the output hold follow the bit.
     - Testbench run ``reset_dp``: zero output up to the first accepted sample,
       and kernel 1 shows the envelope restarting from zero. Own four-
       state reset simulation.
     - passes
   * - R12
     - A register write caught by a ``dp_clk`` reset was either lost or
       applied, and was acknowledged either way. Software could not tell
       which.
     - serious
     - The port accepts nothing while the ``dp_clk`` side is in reset. A
       request in flight is performed again after the reset and acknowledged
       then. RESET_SEEN tells software to write its settings again.
     - Testbench runs ``reset_dp`` (a write raised during the reset and an
       ALIGN write in flight) and ``reset_reg`` (``reg_rst_n`` during a
       write, a read and idle, each followed by an access in the first
       cycle the port accepts).
     - passes

The first reading also checked the following and found them consistent: the
area and outline (about 174 x 87 um at 52%), the word widths (46, 64 and 13
bits), the pins on each edge against the track pitch, the capture bus over the
table columns, the port budgets counted from the mean clock arrival, and the
rule that drops table writes while a swap is pending.

Release 1.5
-----------

Release 1.5 adds a 1474.56 MHz grade (``dp_clk`` at 678.17 ps) to the
1228.8 MHz grade of release 1.4, built from the same sources with the same
ports, pins, outline and latency, and with port budgets that stay the same in
ns. Its plan was read against these budgets before work began. The rows
below are what that reading, run 15a (the paths of the fast grade before any
change) and the release 1.4 layout and its run showed. Each fix applies to
both grades unless it names one.

Run 15, the release run of both grades, judged every row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R13
     - A band's kernel sits in the east and the register bank in the
       northwest, so the path from the kernel's sum registers through the
       rail compare to the band's SAT flag (``u_csr_bank.saturated[N]``)
       crosses the die. Run 12 measured +54.2 ps over about 119 um at
       813.8 ps, which leaves about -81 ps at 678.17 ps.
     - serious
     - The flag and its set gates are placed with the band's kernel, beside
       the comparator, in the kernel region of R18. The flag's read path to
       the register bank takes the distance instead.
     - Run 15a, path class "sums to SAT flags" (+24.6 ps after global
       routing, before the regions). Setup at SS in the sign-off of run 15
       (+11.9 and +12.7 ps at the two grades, on other paths).
     - passes
   * - R14
     - In functional mode the scan output of each ``dp_clk`` chain carries
       its last flop's data and is held to the 405 ps output budget of the
       band outputs. The chains ended wherever
       the stitch left them, 101 um from their pins on average in release
       1.4 and up to 190 um in run 15a. The release 1.4 views give +39.9 ps
       at 813.8 ps, about -96 ps at 678.17 ps, and run 15a measured
       -42.2 ps after the routing repair at the grade's placement.
     - serious
     - Each chain ends on the flop nearest its scan output, among those
       that may end a chain (no scheduled flop and no flop that captures
       from another clock). The chain keeps its port, clock and length.
     - ``make output-distance`` (each chain end's distance to its pin):
       every ``dp_clk`` chain ends within 6 um (1228.8 MHz) and 9.1 um
       (1474.56 MHz) of its pin in run 15. Sign-off's output setup passes,
       and the fast grade's views give the ``dp_clk`` scan outputs +26.8 ps
       at SS.
     - passes
   * - R15
     - The plan expected the two sides of some tables (setup into the ports
       and out of the macro through the first interpolation step) to sum to
       -14 to +50 ps at 678.17 ps, so that no clock offset would close them
       and a faster first interpolation step would be needed. The figure
       took the after-offset figure from the reasons of the release 1.4
       schedule and the synthesis at 813.8 ps.
     - minor
     - None needed. Run 15a measured sums of 185 to 515 ps on a synthesis at
       the grade's period, so every table closes by its offset. The
       schedule of the grade is derived anew (``flow/schedule_1474.csv``,
       macros 60 to 90 ps early, no loop offset).
     - Run 15a, each macro's two sides. The schedule report of the grade.
     - no change
   * - R16
     - The workload case is generated at 0.8138 ns. Used for the fast
       grade it gives activity 1.2 times too slow, so power and the IR drop
       judged at it come out low, and the testbench stops a run at a period
       more than 1% away from its case's.
     - serious
     - ``workload_1474``, generated by the model at 678.17 ps, is the first
       run of ``design_1474.json``, and sign-off's power check takes the
       activity of that run.
     - The power check in the sign-off of the 1474.56 MHz grade, which in
       run 15 ran ``workload_1474`` at 0.678 ns (83.07 mW).
     - passes
   * - R17
     - The chip holds one abstract, that of release 1.4, for both grades. A
       grade whose configuration did not freeze it could move a pin, the
       pin order or the outline unnoticed.
     - serious
     - Both configurations keep ports, pins, pin order and outline under
       ``[frozen]`` against the release 1.3 DEF, which ``make release-1.3``
       rebuilds from its commit and checks by checksum. Release 1.4 equals
       it in these four items.
     - The ``frozen`` check in the sign-off of each grade: 0 changes in
       each of the four items at both grades in run 15.
     - passes
   * - R18
     - Global placement had no guide for a band's kernel and output
       register, and one band's landed about 110 um west of its
       ``out_bandN`` pins: band 0's kernel at x = 48 um in release 1.3,
       band 1's at x = 42 um in release 1.4. The release 1.4 outputs met
       their budget by +25.1 ps at 813.8 ps, less than the 135.63 ps that
       the fast grade takes from the period.
     - serious
     - A kernel region for each band at both grades: the kernel registers
       and the logic in front of them are placed against the east edge,
       level with the band's tables, for global placement.
     - ``make output-distance``. On the release 1.4 database
       (``scripts/output_distance.tcl``) the ``out_band1`` registers lie
       119 um from their pins on average and 126 um at worst. In run 15
       every ``out_band`` register lies within 20 um (1228.8 MHz) and
       14 um (1474.56 MHz) of its pin.
     - passes
   * - R19
     - The reports of run 14 were not all its own. ``make reports`` weighted
       the leakage by the timer's default activity, because make read the
       path of sign-off's activity file before sign-off had written it.
     - minor
     - Fixed in commit ``bd21cb4``: the report looks the file up when it
       runs. The release 1.5 run produces every figure itself.
     - The reports of run 15, from a clean checkout.
     - fixed

Release 1.6
-----------

Release 1.6 adds the four-kernel derivative ``dpd_actuator_k4`` beside both
grades of ``dpd_actuator``. Its plan was read against its budgets before
work began. R20 and R21 are that reading's serious findings, and R22 to R25
its smaller notes. R26 to R28 come from a reading of release 1.5.

Run 16, the release run of all three designs, judged every row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R20
     - The plan sized the derivative's core as a 2:1 rectangle. The outline
       is the die, the core plus 2.16 um on every side, and the released
       cell's die is 2:1. A 2:1 core would give a die of about 1.95:1. The
       specification's own derivation of the released outline wrote the
       core width as ``2 h + 2.16``.
     - serious
     - The die is 2:1, so the core width is ``2 h + 4.32``. The
       derivative's die is 185.76 x 92.88 um, and the released derivation
       is corrected.
     - ``make check-plan`` (die ratio 2.000 to 1) and the goal on
       ``die_area_um2`` among the derivative's locked limits.
     - passes
   * - R21
     - The released column pitch, a third of the core width over the
       columns, leaves about 3.5 um of rows beside each table at four
       columns, against 6.5 um at three. A band's four interpolations of
       about 110 um2 each would not fit beside their tables and would spill
       20 um or more from the read-data pins.
     - serious
     - The pitch follows from the channel: the table, its halo and pin
       keep-out, and a channel that holds the largest measured
       interpolation at 0.55 fill (17.604 um, 6.00 um of channel). The
       released cell keeps 18.144 um. The kernel regions now start east of
       the last column's channel (run 16e), which they covered before.
     - ``make check-plan`` (channel fill of every column at most 0.55).
       Setup at SS in sign-off of run 16 (+10.4 ps in the derivative).
     - passes
   * - R22
     - The derivative's ``dp_clk`` tree reaches further east than the
       released cell's (307.6 ps of insertion in release 1.5), and the plan
       expected 325 to 330 ps against the 350 ps limit.
     - minor
     - None needed beyond the released tree settings.
     - ``make clock-report`` and sign-off's ``clocks`` check in run 16:
       311.2 ps of insertion and 23.6 ps of skew, less than the plan
       expected.
     - passes
   * - R23
     - Sign-off adds the stated macro power (8 x 1.2 and 2 x 0.6 mW) to
       each macro's own view power at the workload, so the grid is judged
       at about eight times the stated 10.8 mW.
     - minor
     - The released grid is kept. The drop is judged at the sum.
     - Sign-off's ``ir`` check in run 16: 1.95% on ``VDD`` and 2.26% on
       ``VSS`` in the derivative. The drop map of ``make ir-map GRADE=k4``
       on run 16's build (``runs/16_drop_k4.png``), whose own solver reads
       1.72% and 2.23%, worst at the alignment memories.
     - passes
   * - R24
     - Three flows of six threads side by side, in CI and in
       ``make signoff``, would ask for 18 threads of the 15 cores.
     - minor
     - Every flow is pinned at five threads and every sign-off run at five
       jobs. The rebuild of release 1.3 kept its own six threads beside
       the three layouts in ``make signoff``, 21 threads in all, until
       release 1.7 put it in a phase of its own (R34).
     - The Makefile (``THREADS``, ``SIGNOFF_JOBS``), CI.
     - fixed
   * - R25
     - Each design file holds at most twelve bench runs, and the
       derivative needs its own workload, register map, TAU and reset runs
       at four kernels.
     - minor
     - ``design_k4.json`` names twelve runs: ten from the derivative's own
       cases and ``capture`` and ``status_sat`` of the released cell, which
       do not depend on the kernel count.
     - Sign-off's ``bench``, ``mutants`` and ``coverage`` of the derivative.
     - passes
   * - R26
     - ``reset_dp`` passed at the clock phase it met, but the model placed
       every write raised up to 40 cycles before a ``dp_clk`` reset after
       the reset, a fixed offset, and failed when the write moved a few
       edges. The RTL follows the interface.
     - serious
     - The model decides each outcome from the crossing's edges: the first
       ``reg_clk`` edge after the ``dp_clk`` edge that performs the write.
       ``reset_dp``, ``reset_dp_1474`` and ``reset_dp_k4`` each meet an
       ALIGN write at seven phases, including both sides of that edge. The
       interface names the deciding edge. The RTL is unchanged.
     - Run 16b. The three reset runs in sign-off's bench.
     - passes
   * - R27
     - Sign-off read up to 2.7 ps less hold than the flow on the scan pairs
       that the kernel regions stretch, +6.2 ps at FF against the flow's
       8 ps margin.
     - serious
     - The router's own extraction reads about 10% more capacitance than
       sign-off's on short nets. The shift-hold and ECO stages now extract
       the layout as sign-off does and repair hold once more to the same
       margin.
     - Run 16c (+8.5 and +8.0 ps at FF in sign-off at the two grades).
       Hold at FF in sign-off of run 16: +8.3 ps (1228.8 MHz), +7.9 ps
       (1474.56 MHz) and +8.3 ps (derivative). Closed by R31 in release
       1.7, which times every post-route stage on sign-off's parasitics.
     - passes
   * - R28
     - ``make figures`` printed a FAIL line for the fast grade's listed
       utilization miss before it reported the miss open.
     - minor
     - A check whose only misses stand in ``signoff/pending`` reports OPEN,
       and the figure's line carries its pending row.
     - ``make figures GRADE=1474`` in run 16.
     - fixed

Release 1.7
-----------

Release 1.7 lays the three designs out again with the same function and
abstracts. R29 to R34 come from a reading of release 1.6 and its run
record.

Run 17, the release run of all three designs, judged every row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R29
     - At 1474.56 MHz the clock pins of band 1's kernel 0 table saw 79.6 ps
       of slew at TT, over the project's 60 ps. The schedule stage had hung
       that table's tap on the register tree and sized it as a ``BUFx4f``
       for its latency.
     - serious
     - A tap on the register tree chooses its net and size together, each
       size held to 80 ps at SS at the tap's pins, and the ECO stage's
       resizing keeps the same limit.
     - The clock report's macro clock pins in run 17 (worst 42.8, 44.2 and
       45.6 ps at TT), ``runs/17_clock_pin_slew.rst``.
     - passes
   * - R30
     - The kernel regions of release 1.6 spanned the band's half of the core
       for every design. The three-kernel cell's ``out_band`` registers
       stood up to 30.3 and 33.5 um from their pins (20.0 and 14.0 in
       release 1.5), and the 1228.8 MHz ``dp_clk`` tree grew to 322.2 ps
       with 41.8 ps of skew, from band 0's registers among the tables.
     - serious
     - Each region is found from the design's own columns: level with the
       tables as in release 1.5, and the band's half only where the room
       east of the last table is over a tenth short, as at four columns.
     - Output distance and clock reports of run 17,
       ``runs/17_kernel_regions.rst``.
     - passes
   * - R31
     - The flow's stage logs and reports timed routed wires on the router's
       own extraction and took a gate's inputs on one net as switching
       together. Over sign-off's worst 100 endpoints they differed from
       sign-off by up to 8.2 ps in functional setup and 2.1 ps in hold.
     - serious
     - Every stage after detailed routing and every report reads the open
       extractor's parasitics of its layout, the repairs run in rounds on
       them, and the timer takes such inputs one at a time.
     - ``make timing-correlation`` in run 17 (hold within 1 ps, functional
       setup within 2 ps), ``runs/17_correlation.rst``.
     - passes
   * - R32
     - The derivative's write controls reach the eight tables through a
       mask tree up to 12 stages deep, and four tables are clocked 10 to
       55 ps early instead of 90 ps.
     - minor
     - The depth comes from one register driving 512 mask pins, which
       placement repair buffers in series. Per-table copies of the mask
       registers remove it and return every table to -90 or -80 ps (17e).
       They reach the shared RTL, so they are deferred to the next revision
       that changes the RTL.
     - ``runs/17_write_controls.rst`` and its patch.
     - open
   * - R33
     - No derivative run enabled kernel 3 across a ``dp_clk`` reset,
       ``swap_k4`` did not check that a kernel 3 write reached the outputs,
       the register port's ``retry`` faults survived the bench, and every
       reset run started both clocks together.
     - serious
     - ``reset_dp_k4``, ``swap_k4``, ``reset_reg`` and ``reset_reg_k4``
       check each of these, and five reset cases start ``reg_clk`` late.
     - Sign-off's bench and mutants of run 17 (derivative's control draw
       18 of 20), ``runs/17_derivative_tests.rst``.
     - passes
   * - R34
     - ``make signoff`` asked for 21 threads of the 15 cores in its first
       phase, and the integration notes held drop-map figures of run 15 and
       driving-cell figures of run 13.
     - minor
     - The rebuild of release 1.3 runs beside the derivative's sign-off,
       after the layouts, and both grades' sign-off follows it. The notes
       take every figure from run 17, with ``make port-credit`` and
       ``make ir-map`` on its build.
     - ``make signoff`` of run 17.
     - fixed

Release 1.8
-----------

Release 1.8 changes the RTL of the register port and of the bank swap. R35 to
R39 are faults of release 1.7 that showed at the ports, and every one breaks a
rule of the interface specification that stays as it was. The tests are the
runs of the port rules testbench ``tb/port_rules_tb.sv`` (``make port-sim``),
each of which fails on the RTL of release 1.7, and the capture run of the
top-level testbench. Run 18, the release run of all three designs, judged
every row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R35
     - A request captured just after a short ``dp_rst_n`` pulse was
       performed twice. The pin side took a late low sample of the ready
       flag, which crossed on its own synchronizer, as a drop of the request
       that the ``dp_clk`` side had already performed, and sent it again
       (``STATUS`` 0x00001003 after one ``SWAP`` write). At ``dp_clk``
       periods of 4 to 7.8 ns the second acknowledge then answered the next
       read, so reads came back one behind.
     - serious
     - The ready flag is gone. Either synchronized reset clears the request
       line at once, so the ``dp_clk`` side takes only a request raised
       after its reset. The pin side keeps the request pending and raises
       the line again when its own synchronizer shows it cleared while
       pending and no acknowledge has come.
     - ``make port-sim``, run ``reset_short``: 40 pulse phases at each of
       0.8138, 0.67817, 2 and 5 ns, and back-to-back reads around a 346 ps
       pulse.
     - passes
   * - R36
     - A request lowered before ``csr_ack`` was lost when the edge that
       could capture it came after it was lowered, for example one raised in
       the cycle after the previous ``csr_ack`` and sampled once, or one
       raised for one cycle inside a ``dp_clk`` reset.
     - serious
     - The pin side notes a request that a ``reg_clk`` edge sees high while
       the port cannot take it, and captures it as soon as it can, from the
       held pins.
     - ``make port-sim``, run ``lowered_early``.
     - passes
   * - R37
     - With ``dp_clk`` at 9 ns or slower, a ``reg_rst_n`` reset just after a
       write's capture let the ``dp_clk`` side perform that write after the
       pin side had left its reset, and its acknowledge answered the next
       request with a stale word.
     - serious
     - ``reg_rst_n`` also resets the port's handshake on the ``dp_clk`` side,
       through a ``reset_sync`` on ``dp_clk``, and clears the request line at
       once, so no access from before the reset survives it.
     - ``make port-sim``, run ``reg_reset_cut``: 36 phases each at 9 and
       9.998 ns.
     - passes
   * - R38
     - A swap mark read a second time after ALIGN was raised flipped the
       bank if the band's next swap was already pending, before that swap's
       own mark. It needs a ``dp_clk`` period of about 3 ns or more, or test
       mode.
     - serious
     - The band counts ALIGN + 1 cycles from the pending mark's write into
       the alignment memory and flips only at that read. The reference model
       already swapped only at the pending mark.
     - ``make port-sim``, run ``swap_reread`` (9.998 ns and test mode), and
       the test mode stretch of the capture run.
     - passes
   * - R39
     - An assertion in ``dpd_actuator`` sampled the ``dp_rst_n`` pin, so a
       legal access in test mode with ``dp_rst_n`` low stopped the
       simulation.
     - minor
     - The assertion reads the synchronized reset, which ``test_mode``
       holds inactive.
     - ``make port-sim``, run ``test_mode_reset``.
     - passes
