17: tests of the derivative and of the reset phases
===================================================

Release 1.6 left four gaps in the bench. No run of the derivative enabled
kernel 3 across a ``dp_clk`` reset, ``swap_k4`` checked that a kernel 3 write
was accepted but not that it reached the outputs, a fault of the register
port's resend flag survived the bench, and every reset run started
``reg_clk`` and ``dp_clk`` together. This record, 17d, closes them within the
twelve runs that each design file allows, so no run was added.

Changes
-------

=====================================  ==========================================  =====================
Gap                                    Change                                      Covering run
=====================================  ==========================================  =====================
kernel 3 across a ``dp_clk`` reset     ``reset_dp_k4`` enables kernel 3 on both    ``reset_dp_k4``
                                       bands before the resets and again after
                                       the last one; the generator stops unless
                                       kernel 3 changes both bands' outputs
                                       after it (248 samples each do)
kernel 3 write after a swap            the generator stops unless band 1's         ``swap_k4``
                                       outputs after the swap differ from a case
                                       in which the write leaves the word as it
                                       was (34 samples differ)
``retry`` without its reset            a ``reg_rst_n`` reset comes inside a        ``reset_reg``,
                                       ``dp_clk`` reset that drops an ``ALIGN``    ``reset_reg_k4``
                                       31 write; the next ``STATUS`` read must
                                       give 1, ``ALIGN`` must read 0 and band 0
                                       must not move
``retry`` never set                    an ``ALIGN`` 7 write lowers its request     ``reset_reg``,
                                       after one ``reg_clk`` cycle and is caught   ``reset_reg_k4``
                                       by a ``dp_clk`` reset; it must still be
                                       acknowledged and read back as 7
``reg_clk`` started with ``dp_clk``    ``reg_clk`` starts 3.142 ns late in the     three ``reset_dp``
                                       three ``reset_dp`` cases and 2.346 ns late  cases, ``reset_reg``,
                                       in ``reset_reg`` and ``reset_reg_k4``, as   ``reset_reg_k4``
                                       a 16th word of ``run.hex`` that the bench
                                       and the model's replay both read
=====================================  ==========================================  =====================

An offset must be an even number of picoseconds, since both ``dp_clk`` half
periods (407 and 339 ps) are odd and an odd offset would in time put a
``reg_clk`` edge on a ``dp_clk`` edge. The bench fails a case without the
word. The interface now states what happens to a request when ``reg_rst_n``
comes while the ``dp_clk`` side is in reset: it is dropped and not
performed after the ``dp_clk`` reset. That is the RTL's behaviour, which is
unchanged.

Every check was seen to fail once. With kernel 3 forced off in a copy of the
RTL, ``reset_dp_k4`` passed before and fails now. A copy that accepts a write
without storing it fails ``swap_k4``. Both faults of ``retry``, applied by
hand to copies of the RTL, passed all 38 runs before and fail ``reset_reg``
(``design.json``, ``design_1474.json``) and ``reset_reg_k4``
(``design_k4.json``) now, with every other run passing. ``reset_dp_1474``
played with no offset fails. The generator's new stops were each seen to
stop on a bad case.

Results
-------

Sign-off's ``bench``, ``mutants`` and ``coverage`` on each configuration,
one at a time, before and after. The draws were the same in both.

==============  ============  ============  ==========================================
Configuration   All modules   Control       Survivors after
==============  ============  ============  ==========================================
1228.8 MHz      28/30, 28/30  18/20, 18/20  ``csr_bank.sv:297``, the band 1 alignment
                                            memory's read enable stuck at 1,
                                            ``csr_port.sv:61``, ``envelope.sv:25``
1474.56 MHz     28/30, 28/30  18/20, 18/20  the same four
derivative      28/30, 28/30  17/20, 18/20  the same four
==============  ============  ============  ==========================================

The control draw of the derivative held the ``retry`` fault that sign-off
draws, its reset held active so that the flag is never set, and it is now
caught. The four survivors change nothing at the ports, as the testbench
guide explains for each. Coverage is unchanged: 409 of 411 lines and 146 of
147 branches in the derivative, 385 of 387 and 142 of 143 at both grades.

Every run of the three design files passes in Verilator and in the
four-state simulator, and so do ``make extra-cases`` (``reset_align_sat`` at
8 ns and ``port_slow`` at 9.9 ns), ``make change-mutants`` (24 of 24 and 27
of 27) and ``make reset-sim`` at all three designs.

What was not run
----------------

The reset phases are shown for two ``reg_clk`` offsets a case, not for every
start. The four survivors were left, since none of them changes a port.
