16b: a register write across a ``dp_clk`` reset
===============================================

The ``reset_dp`` case drops ``dp_rst_n`` for two cycles while an ``ALIGN`` 31
write is in flight on band 0, and reads ``ALIGN`` after the reset. It passed
with the reset 25 ``dp_clk`` edges after the write's start edge (18 at
1474.56 MHz), but not a few edges later. The case generator placed every
write raised up to 40 cycles before a reset (48 at 1474.56 MHz) after the
reset, a fixed offset that is not the rule of the register port.

Cause
-----

The write was generated again with the reset moved one edge at a time, and
each variant was run in the testbench with the capture of the request, the
``dp_clk`` edges that performed it and the reset traced from the RTL. At both
periods the outcome follows one edge. The ``dp_clk`` side performs the write
at the fourth ``dp_clk`` edge after the ``reg_clk`` edge that captures the
request (edge 0), and its acknowledge stays high until the reset's first
``dp_clk`` edge clears it. If ``reg_clk`` edge 1, where the first stage of the
acknowledge synchronizer samples, comes before that edge, the pin side
completes the access and the reset clears the write. If not, the pin side sees
``ready`` fall without an acknowledge, lowers the request and sends it again
after the reset, so the write is performed a second time. The old rule took
every variant for the second outcome:

.. code-block:: text

   variant   reset edge  perform edges  reset after capture  ack taken  rule says  bench
   v813_26   506         498, 571       9.741 ns             no         after      PASS
   v813_27   507         498            10.555 ns            yes        after      FAIL
   [bench] error: band 0 edge 796: output 0f510a88, expected 0e59fa21 or before the change-over 0e59fa21
   v678_22   502         492, 580       9.363 ns             no         after      PASS
   v678_23   503         492            10.041 ns            yes        after      FAIL

The RTL does what the interface specification describes: a write performed
just before the reset is acknowledged and cleared, and a request still
waiting at the reset is performed again after it. A write whose acknowledge
the reset clears before ``reg_clk`` edge 1 is such a waiting request, which
the specification's word "again" allows, but the text did not say which edge
decides. The RTL is unchanged, and the specification's section on resets now
names the edge. A write performed twice this way can show on the outputs
before the reset as well as after it, so it is not the same at the ports as a
write performed once after the reset.

Fix
---

The generator now replays the testbench's power-up, preload and timed
accesses against a model of every flop of the handshake, on the edges that
the testbench's clocks give (0.814 ns and 0.678 ns on its 1 ps grid), and
takes the outcome of each access that meets a reset from the edges at which
the replay performs it. A write performed on both sides of a reset is placed
twice. In all seventeen cases the replay equals the RTL capture for capture
and perform for perform, up to the swap case's adaptive write, whose start
the testbench measures. It reports the instants where both clocks fall
together, where the order of the testbench's processes decides (one access
each in ``reset_align_sat`` and ``port_slow``, neither near a reset).

``reset_dp`` and ``reset_dp_1474`` keep their reset at 25 and 18 edges after
the write's start and add six more, each placed against its own write's
edges. Band 0 is silent before each of these resets and band 1 carries
traffic. The first version of the change lost a mutant that the released case
caught, the band 0 ``valid_line`` without its reset (mutants 17 of 20 in
control logic against 18), because no reset met band 0 in traffic any more. A
two-cycle reset while both bands' kernels count now comes first, with no
access near it, and ``reset_dp`` catches the mutant at edge 461. Each case has nine resets
and is still one run.

=============================================  ===========  ============  ===========
Reset starts, from the capture of the write    1228.8 MHz   1474.56 MHz   ``ALIGN``
                                               grade        grade         read after
=============================================  ===========  ============  ===========
25 or 18 edges after the start edge            again        after         31
one edge before the perform edge               after        after         31
at the perform edge                            after        after         31
one edge after the perform edge                again        again         31
last edge before ``reg_clk`` edge 1            again        again         31
first edge after ``reg_clk`` edge 1            cleared      cleared       0
two edges after ``reg_clk`` edge 1             cleared      cleared       0
=============================================  ===========  ============  ===========

"After" is a write performed once after the reset, "again" one performed
before and after it, and "cleared" one performed and acknowledged before the
reset, which clears it. At 1228.8 MHz the reset of the first row starts six
edges after the write is performed, and at 1474.56 MHz it starts before the
request is captured.

Results
-------

============================================  ===================  ===================
Check                                         Before               After
============================================  ===================  ===================
write phases against a reset, per case        1                    7
resets in ``reset_dp``                        2                    9
``reset_dp`` cycles, 1228.8 / 1474.56 MHz     3,929 / 4,494        6,997 / 8,063
variants or phases failing in the bench       14 of 37 / 26 of 45  0 of 7 / 0 of 7
other cases regenerated                       --                   equal byte for byte
============================================  ===================  ===================

The variants are ``reset_dp`` generated with the old rule and its reset at 4 to
40 edges (1228.8 MHz) and 4 to 48 edges (1474.56 MHz), past which it refused
to place the write. The planted faults were seen to fail. A crossing whose
acknowledge survives the reset fails the model's test, a rule that takes a
write performed before the reset as cleared stops the generator at the read
after the "one edge after" reset (``gives 0x0, the case expects 0x1f``), and
``reset_dp`` with the expected ``ALIGN`` of one phase flipped ends in
``BENCH FAIL`` in each direction.

.. code-block:: text

   signoff run signoff/dpd_actuator.toml --only lock,design,bench,mutants,coverage -j 3
   PASS  bench        18 of 18 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 287 s
         28 of 30 caught, 18 of 20 caught in control logic
   signoff run signoff/dpd_actuator_1474.toml --only lock,design,bench -j 3
   PASS  bench        18 of 18 items passed, 27 s
   make extra-cases      EXTRA CASES PASS
   make change-mutants   24 of 24 and 27 of 27 caught, MUTANTS PASS

The twelve runs of each design file take about 6 s together in Verilator.

What was not checked
--------------------

The phases were generated for the testbench's clocks, which start together at
time zero. Another start, another simulator's rounding of the half periods or
a silicon ``reg_clk`` phase gives other edges. The derivative grade's bench
was not run. No write reaches the outputs ahead of a reset in these cases,
since band 0 is silent there, so the second placement of a write performed
twice is checked by the generator and not by an output in the testbench.
