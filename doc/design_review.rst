Design review
=============

The plan of ``dpd_actuator`` was reviewed before design work by readers who had
no part in it and who had only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets. R1 to R8 are their
findings. R9 to R12 were found in a second reading of the revised plan, and
their fixes are part of the interface specification. Every fix below is in the
specification or the interface specification.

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
     - Testbench run ``reset_dp``: a two-cycle ``dp_rst_n`` pulse with an ALIGN
       31 write in flight, outputs held at zero for 32 samples. Sign-
       off's gate-level run from all ones.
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

The reviewers also checked the following and found them consistent: the area
and outline (about 174 x 87 um at 52%), the word widths (46, 64 and 13 bits),
the pins on each edge against the track pitch, the capture bus over the table
columns, the port budgets counted from the mean clock arrival, and the rule that
drops table writes while a swap is pending.
