Interface of the dual-band DPD actuator
=======================================

``dpd_actuator`` predistorts two transmit bands. Each band takes one complex
sample per ``dp_clk`` cycle and returns one predistorted sample per cycle after
a fixed latency. You load gain tables and settings through a request and
acknowledge register port on ``reg_clk``. A 256-bit observation capture bus
passes through the block on ``obs_clk``. Everything you need to drive and check
the block at its ports is in this document.

Ports
-----

All ports are on the top level ``dpd_actuator``. Inputs are sampled on the
rising edge of the clock named in the table, and registered outputs change
after that edge.

=================  =====  ====  ==========  ===================================
Port               Dir    Bits  Clock       Function
=================  =====  ====  ==========  ===================================
``dp_clk``         in     1     --          data path clock, 1228.8 or 1474.56 MHz
``dp_rst_n``       in     1     async       data path reset, active low
``in_band0``       in     32    dp_clk      band 0 sample, Q in [31:16], I in [15:0]
``in_band1``       in     32    dp_clk      band 1 sample, same format
``in_frame``       in     1     dp_clk      frame strobe, marks the sample beside it
``out_band0``      out    32    dp_clk      band 0 predistorted sample, registered
``out_band1``      out    32    dp_clk      band 1 predistorted sample, registered
``obs_clk``        in     1     --          observation capture clock, 491.52 MHz
``obs_in``         in     256   obs_clk     capture bus from the observation receiver
``obs_out``        out    256   obs_clk     capture bus to the adaptation engine
``reg_clk``        in     1     --          register port clock, 100 MHz
``reg_rst_n``      in     1     async       register port reset, active low
``csr_req``        in     1     reg_clk     request, held until ``csr_ack``
``csr_write``      in     1     reg_clk     1 for a write, 0 for a read
``csr_addr``       in     16    reg_clk     byte address, bits [1:0] ignored
``csr_wdata``      in     32    reg_clk     write data
``csr_ack``        out    1     reg_clk     one-cycle acknowledge, registered
``csr_rdata``      out    32    reg_clk     read data, valid with ``csr_ack``
``scan_clk``       in     1     --          scan shift clock, 100 MHz
``scan_en``        in     1     scan_clk    scan shift enable
``test_mode``      in     1     static      selects ``scan_clk`` on every tree
``scan_in``        in     16    scan_clk    scan chain inputs
``scan_out``       out    16    scan_clk    scan chain outputs
=================  =====  ====  ==========  ===================================

The three functional clocks are asynchronous to each other. ``test_mode`` and
``scan_en`` are low in functional operation. With ``test_mode`` high and
``scan_en`` low, every register is clocked by ``scan_clk`` and the block works
as in functional operation, with one ``scan_clk`` edge in place of each edge of
``dp_clk``, ``obs_clk`` and ``reg_clk``. Change ``test_mode`` only while
``scan_clk`` and the functional clocks are low. An access in flight then goes
on with the new clocks and is acknowledged once. In the RTL ``scan_out`` is
tied low and ``scan_in`` is unread. The chains are inserted after the
floorplan.

Every input is expected from a driver equivalent to the kit's ``BUFx2`` cell,
and every output drives 4 fF. These are the figures that the constraints use.

Speed grades
------------

The block is built in two speed grades from the same RTL, each with its own
layout and timing views. The grades differ only in the ``dp_clk`` period, and
so in the sample rate of each band. ``obs_clk``, ``reg_clk`` and ``scan_clk``
run at the rates in the port table at both grades.

===========  =================  =================  =======================  ==================
Grade        ``dp_clk`` period  Samples per band   Port budgets             Latency at ALIGN 0
===========  =================  =================  =======================  ==================
1228.8 MHz   0.8138 ns          1228.8 Msample/s   in ns                    19 cycles
1474.56 MHz  0.67817 ns         1474.56 Msample/s  the same in ns           19 cycles
===========  =================  =================  =======================  ==================

The port budgets are given in *Integrating the dual-band DPD actuator*. They
are not scaled with the period, so at the 1474.56 MHz grade they take a larger
share of the ``dp_clk`` cycle.

Everything else in this document holds at both grades.

Four-kernel derivative
~~~~~~~~~~~~~~~~~~~~~~

``dpd_actuator_k4`` is the same block built with ``KERNELS = 4``, in the
1228.8 MHz grade only. Its ports, clocks, modes and port budgets are those of
``dpd_actuator``, and its latency at ALIGN 0 is also 19 cycles, so the same
constraints and capture setting serve both cells. It differs at the registers
only where this document names ``KERNELS``:

=====================  =====================  ==================================
Item                   ``dpd_actuator``       ``dpd_actuator_k4``
=====================  =====================  ==================================
``ID``                 0x44504403             0x44504404
KEN bits in CTRL       [6:4], bit 7 reads 0   [7:4]
Kernel 3 table space   ignored, no error      shadow bank of the fourth table
Bank swap              three tables a band    four tables a band
Kernel 3 write while   ignored, no error      dropped, sets WRITE_ERROR
its band is pending
=====================  =====================  ==================================

Kernel 3 weights ``b3``, the aligned sample ``2 tau`` samples back, by the
table entry that the magnitude of that same sample selects, so TAU 1 to 4 puts
``b3`` 2 to 8 samples behind ``b0``. TAU is taken for ``b1``, ``b3`` and the
kernel 3 index at the same sample boundary.

Sample format
-------------

A sample is a complex number with 16-bit two's complement I and Q parts, I in
bits [15:0] and Q in bits [31:16]. Full scale is 1.0, so the value of a part is
its integer divided by 32768. Outputs use the same format.

Notation
--------

The arithmetic below is exact on integers and is what the reference model
computes.

- ``a >> s`` is an arithmetic right shift, which rounds towards minus infinity.
- ``rnd(v, s) = (v + 2**(s-1)) >> s``, rounding half up.
- ``sat(v, w)`` clamps ``v`` to ``[-2**(w-1), 2**(w-1) - 1]``.
- For complex ``u`` and ``v``, ``u * v`` and ``u * conj(v)`` are computed on
  the parts with integer products, and ``rnd`` and ``sat`` apply to each part.

Data path
---------

Latency
~~~~~~~

A sample that is on ``in_bandN`` at a rising edge of ``dp_clk`` appears on
``out_bandN`` after the rising edge ``19 + ALIGN`` cycles later, where ALIGN is
that band's alignment setting. The latency is fixed, and the adaptation engine
captures on it. The block accepts one sample per band on every cycle.

=========================  ======  =================================
Stage                      Cycles  Unit
=========================  ======  =================================
input register             1       ``dpd_band``
magnitude                  8       ``magnitude``
alignment                  2       ``align_delay``
envelope and table index   1       ``envelope``, ``table_index``
table read                 1       ``gain_table``
interpolation              2       ``gain_table``
kernel multiply            2       ``kernel``
sum, saturation, output    2       ``kernel``
=========================  ======  =================================

The cycles count from one register to the next, with the input register at
edge 0 and the output register at edge 19. The basis terms are formed in four
cycles beside the table read.

Magnitude
~~~~~~~~~

The magnitude is a CORDIC vectoring of the sample with 8 iterations. The CORDIC
gain is not corrected, and the table index scale includes it.

.. code-block:: text

   x = abs(I) << 2
   y = abs(Q) << 2
   for i in 0 .. 7:
       if y >= 0:  x, y = x + (y >> i), y - (x >> i)
       else:       x, y = x - (y >> i), y + (x >> i)
   mag = min(8191, x >> 5)

``mag`` has 13 bits: a 6-bit table index in bits [12:7] and a 7-bit fraction in
bits [6:0]. An index step is about 621.8 LSB of sample amplitude, so the tables
cover amplitudes up to about 39,800, which includes every single-axis full-scale
sample. The corner sample (-32768, -32768) saturates at 8191.

Alignment
~~~~~~~~~

Each band writes a 46-bit word, {swap mark, magnitude, Q, I}, into its
alignment memory on every cycle and reads the word written ALIGN cycles
earlier (ALIGN 0 to 31). The aligned stream of band ``b`` is called
``a_b[t]``, one sample per cycle ``t``.

Only samples accepted outside reset are valid (see Resets). The aligned word is
forced to zero, swap mark included, unless at least ALIGN + 1 valid words have
been written since the last reset, counting the current one. So a word that was
not written since reset never reaches the output, and the aligned stream is zero
before its first valid sample.

Changing ALIGN while traffic runs skips or repeats samples at the change. Every
output sample is computed either wholly with the old setting or wholly with the
new one, and there is exactly one change-over sample. Which sample is the
change-over sample is free, but every sample accepted after the write's
``csr_ack`` is processed with the new setting.

Envelope
~~~~~~~~

Each band keeps a filtered envelope ``env`` of 21 bits, the 13 magnitude bits
and 8 fraction bits below them. For each valid aligned sample with magnitude
``m``:

.. code-block:: text

   if (m << 8) > env:  env = m << 8
   else:               env = env - (env >> DECAY)

``env`` holds its value on invalid samples and is zero after reset. The table
index of kernel 1 is ``env >> 8`` after the update with the current sample.
DECAY is 0 to 15. A DECAY of 0 clears the envelope on every sample that does
not exceed it.

Basis terms
~~~~~~~~~~~

Every basis term is a 12-bit complex value with 11 fraction bits.

.. code-block:: text

   r12(s)  = sat(rnd(s, 4), 12)                       each part
   b0      = r12(a[t])
   b1      = r12(a[t - tau])
   b3      = r12(a[t - 2 tau])                        only with KERNELS = 4
   p[t]    = sat(rnd(b0 * conj(b1), 12), 12)          own conjugate product, halved
   b2      = sat(rnd(b0 * p_other[t], 12), 12)        cross-band product, halved

``tau`` is the band's own TAU setting (1 to 4). ``p_other[t]`` is the other
band's conjugate product at the same aligned cycle, formed with that band's own
tau. The delayed samples are taken from the aligned stream as it was read, so they
are zero before the first valid sample, and after an ALIGN change they hold
words read with the old setting for up to ``2 tau`` samples.

Gain tables
~~~~~~~~~~~

Each band has ``KERNELS`` tables (3 in ``dpd_actuator`` and 4 in
``dpd_actuator_k4``). A table is a 128 x 64
memory. Address bit 6 selects the bank, and bits [5:0] are the entry. The
datapath reads only the active bank.

==============  ==========================  =====================================
Kernel ``k``    Basis term                  Table index ``idx`` (13 bits)
==============  ==========================  =====================================
0               ``b0``, the sample          ``mag`` of ``a[t]``
1               ``b1``, the delayed tap     own envelope, ``env >> 8``
2               ``b2``, cross-band product  ``mag`` of the other band's ``a[t]``
3 (KERNELS=4)   ``b3``                      ``mag`` of ``a[t - 2 tau]``
==============  ==========================  =====================================

A table entry holds a coefficient ``c`` and a slope ``s``, each complex with
16-bit parts and 14 fraction bits. The word is {s_Q, s_I, c_Q, c_I} from bit
63 down. The gain of kernel ``k`` is interpolated on the index fraction:

.. code-block:: text

   e = idx >> 7            table entry, 0 to 63
   f = idx & 127           fraction
   g = sat(rnd((c << 7) + s * f, 11), 12)      each part, 10 fraction bits

A gain of 1.0 is 1024, and the gain range is -2.0 to just under 2.0.

Kernels and output
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   P_k  = b_k * g_k                                   full precision, each part
   out  = sat(rnd(sum of P_k over the enabled kernels, 6), 16)

With ``b0 = r12(x)`` and ``g0 = 1024`` alone, the output is ``x`` rounded to
12 bits. In bypass the output is ``a[t]`` unchanged. The output is zero for an
invalid aligned sample, and the output register holds zero from reset until
the first valid sample reaches it.

A band's output clips when the rounded sum lies outside -32768 to 32767 in I
or in Q, and the output register then takes the rail. Each clip sets the
band's SAT flag in ``STATUS`` in the ``dp_clk`` cycle in which the output
register takes the clipped sample. A rounded sum of exactly -32768 or 32767
does not clip. In bypass, and while the output holds zero for an invalid
sample, the flag is never set. The roundings to 12 bits and the saturation of
the interpolated gain never set it. The flags are part of release 1.2.

A kernel counts in the sum only if its enable bit in ``BANDn_CTRL`` is set and
the band's tables have been swapped in since the last ``dp_clk`` reset (the
``LOADED`` status bit). Enables, bypass, TAU and DECAY take effect at a sample
boundary. Each output sample is computed wholly with the old or wholly with the
new setting, and there is exactly one change-over sample. Which sample is the
change-over sample is free, but every sample accepted after the write's
``csr_ack`` is processed with the new setting. A kernel enabled for
the first time after reset contributes only from its change-over sample on,
because its disabled value is never used.

Bank swap
~~~~~~~~~

You load coefficients into the shadow bank of a band and then arm a swap by
writing ``SWAP``. One write can arm both bands. The arm bits are sampled when a
valid sample with ``in_frame`` high is accepted at the input, so bands armed in
one write swap on the same strobe whatever their ALIGN. A frame at the
``dp_clk`` edge that performs the ``SWAP`` write may or may not take the arm,
and the first valid frame after it does. That sample then
carries the swap mark through the magnitude stages and the alignment memory.
When the mark reaches the band's tables, the active bank of every table of the
band flips, and the marked sample is the first one processed with the new
bank. The swap also sets ``LOADED`` for that band.

A swap is pending from the ``SWAP`` write until the mark reaches the tables.
While a band's swap is pending:

- a table write to a built kernel of that band is dropped and sets
  ``WRITE_ERROR``, since it could land in either bank;
- an ALIGN write to that band is dropped and sets ``WRITE_ERROR``, since a new
  alignment could skip or repeat the mark;
- a second ``SWAP`` write that arms that band again is ignored for that band
  and sets ``WRITE_ERROR``.

A mark that is read twice, which can happen when ALIGN is raised once the swap
has completed, does not swap again, even while the band's next swap is
pending. Only the first read of a pending mark swaps.

Register port
-------------

Protocol
~~~~~~~~

You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` and
hold them until ``csr_ack`` is high for one cycle. For a read, ``csr_rdata``
holds the data in that cycle. ``csr_rdata`` is zero in every other cycle and
for writes. You may raise the next request in the cycle after ``csr_ack``.

If you drop ``csr_req`` before ``csr_ack``, the access is still performed and
acknowledged. A request that a rising edge of ``reg_clk`` sees high after the
cycle of the previous ``csr_ack`` counts, even if it is dropped before the
port can capture it.

Requests are performed one at a time, in the order in which they are
acknowledged. A write is performed before its ``csr_ack``, so a following read
returns the written value. A table write and the data path's read of the same
table never meet on one entry, because writes go only to the shadow bank.

Access timing
~~~~~~~~~~~~~

The access crosses to ``dp_clk`` and back through two-flop synchronizers, so
its timing depends on both clocks. The port works with any ``dp_clk`` period
from the 0.67817 ns of the 1474.56 MHz grade up to, but not including, the
``reg_clk`` period of 10 ns. Count the ``reg_clk`` edge that captures the
request as edge 0, and call the edge after which ``csr_ack`` is high edge E.
Then:

#. The ``dp_clk`` side performs the access at the fourth ``dp_clk`` edge after
   edge 0.
#. ``csr_ack`` is high after the third ``reg_clk`` edge that follows that
   ``dp_clk`` edge.
#. A request that you raise in the cycle after ``csr_ack`` is captured at the
   third ``reg_clk`` edge that follows the third ``dp_clk`` edge after edge E.
   A request raised later is captured at that edge or at the first edge that
   samples it, whichever comes later.

With ``Tdp`` and ``Treg`` the two periods, this gives these bounds, and the
table shows them over the allowed range:

.. code-block:: text

   3 + floor(3 Tdp / Treg)      <=  E                 <=  3 + floor(4 Tdp / Treg)
   E + 3 + floor(2 Tdp / Treg)  <=  next capture edge <=  E + 3 + floor(3 Tdp / Treg)

==========================  ==================  ==============================
``dp_clk`` period           ``csr_ack`` after   Next request captured at edge
                            edge
==========================  ==================  ==============================
0.67817 ns to below 2.5 ns  3                   6
7.5 ns to below 10 ns       5 or 6              9 to 11
any allowed period          3 to 6              6 to 11
==========================  ==================  ==============================

Both speed grades fall in the first row, so back to back accesses take six
``reg_clk`` cycles each at either grade and at most 11 at the slowest
``dp_clk``.

A ``dp_clk`` reset that starts after the edge that performs an access clears
that side's acknowledge early, so the next request can be captured before the
edge that step 3 gives, at the first edge that samples it at the earliest.

The counts take each synchronizer to pass a change at the first edge of its
clock after the change, as the RTL does in simulation. In silicon a change that
meets a sampling edge can pass one edge later, which adds up to one ``dp_clk``
cycle to step 1 and one ``reg_clk`` edge to step 2. At both grades ``csr_ack``
still comes after edge 3, because the acknowledge rises at most five ``dp_clk``
cycles after edge 0 (4.1 ns at 0.8138 ns and 3.4 ns at 0.67817 ns), well
before edge 1. Near the slowest ``dp_clk``, allow for
``csr_ack`` up to edge 8.

In test mode the three steps hold with ``scan_clk`` as both clocks:
``csr_ack`` is high after edge 7, and a request raised in the cycle after
``csr_ack`` is captured at edge E + 6, so back to back accesses take 13
``scan_clk`` cycles.

Register map
~~~~~~~~~~~~

Addresses are byte addresses of 32-bit words, and bits [1:0] are ignored.
Addresses from 0x1000 to 0x1FFF are table space, and every word in it is
mapped. Unmapped are the words from 0x0000 to 0x0FFF that the table below does
not name (0x000C and 0x0030 to 0x0FFC) and everything from 0x2000 up. Reads of
write-only or unmapped addresses return zero and never set WRITE_ERROR. Writes
to read-only fields (``ID``, the RO fields of ``STATUS``) are ignored and never
set WRITE_ERROR. A write to an unmapped address is ignored and sets
WRITE_ERROR. A ``SWAP`` write with bits [1:0] at zero does nothing and sets no
WRITE_ERROR.
``STATUS`` shows its flags, LOADED, bank and pending as they are in the
``dp_clk`` cycle in which the read is performed, and one write can clear all
four W1C bits. A W1C bit is cleared by a ``STATUS`` write with that bit at 1,
and bits written as 0 are left as they are. RESET_SEEN is the exception: a
``STATUS`` write with bit 0 at 1 clears it only if a ``STATUS`` read performed
by the ``dp_clk`` side has returned RESET_SEEN as 1 since the last ``dp_clk``
reset. Without such a read RESET_SEEN stays set, and the other W1C bits of the
write are cleared as usual. A clip in the same ``dp_clk``
cycle as the write that clears its SAT bit leaves the bit set, so that no clip
is lost. A
``SWAP`` write that arms one pending and one idle band arms the idle band and
sets WRITE_ERROR. ``BANDn_CTRL``, ``BANDn_TAU`` and ``BANDn_DECAY`` writes are
accepted while a swap is pending. A table write to a kernel that is not built
is ignored and never sets WRITE_ERROR, even while that band's swap is
pending.

=========  ===============  ====  =======================================================
Address    Name             Type  Fields (reset value)
=========  ===============  ====  =======================================================
0x0000     ``ID``           RO    [31:8] 0x445044, [7:0] KERNELS
0x0004     ``SWAP``         WO    [0] arm band 0, [1] arm band 1
0x0008     ``STATUS``       mix   [0] RESET_SEEN (1, W1C), [1] WRITE_ERROR (0, W1C),
                                  [2] SAT band 0 (0, W1C), [3] SAT band 1 (0, W1C),
                                  [5:4] LOADED per band (0, RO), [9:8] active bank
                                  per band (0, RO), [13:12] swap pending per band
                                  (0, RO)
0x0010     ``BAND0_CTRL``   RW    [0] BYPASS (1), [7:4] kernel enable KEN (0)
0x0014     ``BAND0_ALIGN``  RW    [4:0] ALIGN (0)
0x0018     ``BAND0_TAU``    RW    [1:0] TAU - 1 (0, so tau is 1)
0x001C     ``BAND0_DECAY``  RW    [3:0] DECAY (4)
0x0020     ``BAND1_CTRL``   RW    as band 0
0x0024     ``BAND1_ALIGN``  RW    as band 0
0x0028     ``BAND1_TAU``    RW    as band 0
0x002C     ``BAND1_DECAY``  RW    as band 0
0x1000     tables           WO    see below
=========  ===============  ====  =======================================================

Bits that no field names read as zero, and writes to them have no effect.
KEN bits of kernels that are not built read as zero and have no effect.

A table entry is written in two halves. The address is
``0x1000 + 0x800 * band + 0x200 * kernel + 8 * entry + 4 * half``, with half 0
for the coefficient {c_Q, c_I} and half 1 for the slope {s_Q, s_I}, Q in bits
[31:16]. The write goes to the band's shadow bank. Writes to kernels that are not
built are ignored.

Resets
------

Each of ``dp_rst_n`` and ``reg_rst_n`` is asserted asynchronously and released
through a two-flop synchronizer in its own domain. ``reg_rst_n`` also resets
the register port's handshake on the ``dp_clk`` side, through a second
synchronizer on that clock. The capture bus has no reset. In ``test_mode``
every synchronized reset is held inactive.

``dp_rst_n`` alone
~~~~~~~~~~~~~~~~~~

The internal reset is released at the second rising edge of ``dp_clk`` after
``dp_rst_n`` rises. The first sample accepted is the one on ``in_bandN`` at the
third rising edge after the release of ``dp_rst_n``. Samples before it are never
accepted, never counted as written and never reach the output or the envelope.

The reset returns every register of the map to its reset value: both bands in
bypass, kernels off, ALIGN 0, no swap armed or pending, bank 0 active, LOADED
cleared and RESET_SEEN set, and it forgets any read of RESET_SEEN. Table
contents are kept but are treated as invalid,
so the kernels of a band stay off until you load a shadow bank and a swap has
completed. The outputs are zero from the second edge of the internal reset until
the first accepted sample reaches them.

While the ``dp_clk`` side is in reset the register port captures a request
but sends it on only once the reset has ended. A request that is waiting when
the reset starts is performed again after the reset ends, and acknowledged
then, once. So is a request that you raise before the ``dp_clk`` side leaves
reset. Either is acknowledged by the eleventh ``reg_clk`` edge after
``dp_rst_n`` rises at the slowest ``dp_clk``, and by the seventh at either
grade (``csr_ack`` high after that edge at the latest). Each synchronizer on
the way that resolves one edge late in silicon can add one edge, so near the
slowest ``dp_clk`` allow for ``csr_ack`` up to edge 14. A write that the
``dp_clk`` side performed just before the reset can still be acknowledged up
to three ``reg_clk`` cycles after ``dp_rst_n`` falls, and the reset clears its
effect.

The first rising edge of ``reg_clk`` after the ``dp_clk`` edge that performs
the access decides between the two. If that edge comes before the first
rising edge of ``dp_clk`` at which ``dp_rst_n`` is low, the access is
acknowledged and the reset clears it. Otherwise the reset clears the
acknowledge before the ``reg_clk`` side has seen it, the request is still
waiting, and it is performed again after the reset. At both grades the
deciding edge is the first ``reg_clk`` edge after the capture of the request
(edge 1 in Access timing).

To recover after a possible ``dp_clk`` reset, read ``STATUS``. If RESET_SEEN is
set, clear it, write your settings and tables again, then read ``STATUS`` once
more and start over if RESET_SEEN is set again. A clear that is waiting when a
reset starts is performed after the reset, but it cannot hide that reset,
because no read has returned RESET_SEEN since then. The clear may therefore be
any write of the sequence, the last one included.

``reg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

The register port returns to idle, drops any request in flight and gives no
``csr_ack`` for it. The reset reaches the port's handshake on the ``dp_clk``
side too, so that side performs the dropped request at most once, no later
than its first edge after ``reg_rst_n`` falls, or not at all. Repeat the
request after the reset. The settings, tables and the data path are not
affected. The pin side accepts a request from the third ``reg_clk`` edge after
the internal reset is released, the fifth after ``reg_rst_n`` rises, at any
``dp_clk`` period. A ``csr_req`` held high through the reset is captured at
that edge as a new request.

Both resets
~~~~~~~~~~~

If ``reg_rst_n`` is asserted while the ``dp_clk`` side is in reset, the request
in flight is dropped as in a ``reg_rst_n`` reset alone, and it is not performed
after the ``dp_clk`` reset ends. The same holds when ``dp_rst_n`` falls while
``reg_rst_n`` is low: the request that ``reg_rst_n`` dropped is performed
before the ``dp_clk`` reset or not at all. A request raised after
``reg_rst_n`` is released waits until the ``dp_clk`` side is out of reset, and
it is then performed and acknowledged.

Capture bus
-----------

``obs_out`` is ``obs_in`` delayed by exactly two rising edges of ``obs_clk``. The
bus has no reset and no logic.
