Specification of the dual-band DPD actuator
===========================================

``dpd_actuator`` is the digital predistortion actuator of one transmit chain
in a concurrent dual-band radio. It is built in ASAP7 in two speed grades, with
``dp_clk`` at 1228.8 MHz or 1474.56 MHz.
Each band enters as one complex 16-bit sample per ``dp_clk`` cycle, is delayed
to line up with the other band, and leaves after a fixed latency as the sum of
up to four basis terms, each weighted by a complex gain. The gains are read
from tables indexed by a magnitude and are interpolated on the index fraction.
A register port loads coefficients into shadow banks and swaps them in on a
frame strobe. The observation receiver's 256-bit capture bus passes through the
block on its own clock. The coefficients are estimated by the adaptation engine
beside the block, not here.

Everything that you can see at the ports and registers, including the
arithmetic, the latency and the reset behaviour, is defined in *Interface of
the dual-band DPD actuator*. This document says how the
block is built and laid out. Where the two seem to differ, the interface
specification is the one to follow.

The requirements put the block at about 50,000 instances, an estimate made
before the design existed. At ``KERNELS = 3`` the first synthesis gave 33,168
cells and placement 38,253 cells and taps (run 01), and the routed layout of
release 1.4 holds 40,051 instances without fill, 240 spare cells included
(run 14). The block is one flat level with eight SRAM macros. No partition is hardened separately, because a flat run of this size reaches
GDS in minutes. The parameter ``KERNELS`` (2 to 4) sets the number of kernels
and tables in each band, and this design is built with 3.

Data flow
---------

Both bands are built from one module, ``dpd_band``, instanced twice. A sample
passes through these steps:

1. The input register captures the sample and ``in_frame``. It also marks the
   sample valid if it was accepted outside reset, and copies the swap arm bits
   into the sample's swap mark when ``in_frame`` is high.
2. An 8-stage CORDIC forms a 13-bit magnitude, whose top 6 bits are the table
   entry and whose low 7 bits are the interpolation fraction.
3. The word {swap mark, magnitude, Q, I} is written into the band's alignment
   memory and read back ALIGN samples later.
4. The filtered envelope is updated, and the read address of every table is
   registered.
5. Each table reads its active bank, and the gain is interpolated between
   neighbouring entries.
6. Beside the table read, the basis terms are formed. Each band hands its
   conjugate product and its magnitude to the other band.
7. Each kernel multiplies its basis term by its gain, and the kernels are
   summed, rounded, saturated and registered at the output port.

=======================  ===================  ==============================================
Unit                     Module               Contents
=======================  ===================  ==============================================
band                     ``dpd_band``         one band's data path, instanced twice
magnitude                ``magnitude``        CORDIC vectoring, one iteration a stage
alignment                ``align_delay``      32x46 macro, pointer, valid-write count, ALIGN 0 register
envelope                 ``envelope``         one-cycle envelope loop with its reset and valid gates
table index              ``table_index``      registered read address of every table
gain table               ``gain_table``       128x64 macro, bank select, interpolation
basis                    ``basis``            delayed taps, conjugate product, cross-band product
kernel                   ``kernel``           12x12 complex products, sum, saturation, output register
register port, pin side  ``csr_port``         ``reg_clk`` holding registers and handshake
register bank            ``csr_bank``         ``dp_clk`` settings, status, swap control, table write port
capture bus              ``capture_pipe``     two ``obs_clk`` register stages
wrappers                 ``sram_2p_32x46``,   macros, clock gates, clock muxes and synchronizers
                         ``sram_2p_128x64``,
                         ``clock_gate``,
                         ``clock_mux``,
                         ``reset_sync``,
                         ``sync_2ff``
=======================  ===================  ==============================================

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The cycles given to each unit are those of the stage table in the Latency
section of the interface specification, and this design follows that table
without change. The latency is 19 cycles at ALIGN 0, against the
specification's limit of 22 at minimum alignment. The adaptation engine
captures on this delay, so it is fixed. The three spare cycles are held back
for long paths found at placement. If one of them is used, the interface
specification, the reference model and the testbench must change together.

The magnitude gets eight cycles, one CORDIC iteration each, because one 20-bit
add and steer takes about 425 ps in RVT at SS. The CORDIC gain is not corrected
in the data path. It is folded into the scale of the table index instead, which
saves a multiplier.

The basis terms are formed in four cycles beside the table read and the
interpolation, so they add no latency.

Alignment
~~~~~~~~~

The write pointer advances each cycle. For ALIGN 1 to 31 the read address
is the write pointer minus ALIGN, presented on the same edge as the write, so a
read and a write never address one entry in one cycle. ALIGN 0 takes the word
from a register beside the macro with the same latency. A count of valid writes
since reset, saturating at 32, zeroes the read word (swap mark included) until
more than ALIGN valid words have been written. Entries left from before a reset
or from power-up therefore never reach the output.

Envelope loop
~~~~~~~~~~~~~

The envelope is a register loop of one cycle. It compares, shifts by DECAY,
subtracts and selects, and holds its value on invalid samples. The reset and
valid gates sit inside the loop. The envelope register itself drives the
kernel 1 table address, so there is no separate index register for that
kernel. The loop must close at SS without help, because a clock offset cannot
help a register whose path starts and ends at itself.

Kernels, enables and output hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each kernel's enable bit travels down that kernel's pipeline as an ungated
valid bit, and the sum takes zero for the kernel until the bit arrives. The
same bit opens a clock gate over the kernel's table read, interpolation and
multiplier. The gate opens as soon as the enable is set and closes only after
the pipeline has drained. A frozen or never-clocked register therefore cannot
reach the sum. A kernel also counts only while its band's LOADED bit is set.

The output register holds zero from reset until the first valid sample
reaches it. In bypass (the reset state) the output is the aligned sample,
delayed to the same latency.

Saturation flags
~~~~~~~~~~~~~~~~

From release 1.2 each band reports a clipped output in ``STATUS``. The
kernel compares its two registered sums with the rails of the output rounding
and raises ``out_clip`` in the cycle in which the output register takes the
clipped sample, gated by the valid and bypass bits that the output register
itself uses. The register bank keeps one flag a band (``saturated``), sets it
from ``out_clip`` and clears it on a ``STATUS`` write with its bit at 1. The
set wins, and an assertion in the register bank checks that no clip is lost.
The flag is read like the other ``STATUS`` fields, so it needs no crossing of
its own. The path from a band's sum registers to its flag crosses up to half
the die. It met setup at SS with 54.2 ps to spare in the flow's extracted
timing of release 1.2 (run 12).

Status flags of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes two rules of the register map. A ``STATUS`` write clears
RESET_SEEN only once a ``STATUS`` read has been performed since the last
``dp_clk`` reset. The register bank keeps this as one more flag
(``reset_seen_read``), set by every ``STATUS`` read that the ``dp_clk`` side
performs and cleared by the ``dp_clk`` reset. Only a reset sets RESET_SEEN,
so every such read returned it as 1 while it was still set, which is the
interface specification's rule. A clear that was waiting when a reset started
is then performed after it with the flag clear, and RESET_SEEN stays set. An
assertion in the register bank checks that RESET_SEEN falls only after the
flag was set.

A write to an address that the map does not name (0x000C, 0x0030 to 0x0FFC,
0x2000 and up) is still ignored, and now sets WRITE_ERROR. The decode
takes every name of the map, table space whole, so a table write to kernel 3,
which is not built, stays an ignored write without an error. Reads never set
it.

The register bank resets synchronously, so the new flag returns to 0 through
its data input while the internal ``dp_clk`` reset is asserted, and needs no
reset pin. Like the other flops of the register bank, its scan flop has none. The four-state
reset simulation starts every register at X and shows no control output
unknown after the reset.

Bank swap
~~~~~~~~~

A ``SWAP`` write sets an arm bit for each band named in it. The arm bits are
sampled when a valid sample with ``in_frame`` high is accepted. That sample
carries the swap mark through the magnitude stages and into the alignment
word. When the mark reaches the band's tables, the bank bit of the band flips,
LOADED is set, and the pending flag clears. Both bands therefore swap on the
same frame sample whatever their ALIGN. While a band's swap is pending, table
writes to its built kernels, ALIGN writes to that band and a second arm of it
are dropped and set WRITE_ERROR, as the interface specification lists. A mark
that is read a second time after ALIGN was raised does nothing. ALIGN cannot
change while a swap is pending, so the pending mark is read exactly ALIGN + 1
cycles after it is written into the alignment memory. The band counts those
cycles down from the write and flips the bank only at that read, so an older
mark read again while the next swap is pending is ignored as well.

The swap exchanges the banks of the built tables and nothing else. A table
write to a kernel that is not built (kernel 3 at ``KERNELS = 3``) reaches no
bank, so a pending swap has nothing to protect from it. Such a write is
therefore ignored without WRITE_ERROR whether or not its band's swap is
pending, which keeps the register map's rule for unbuilt kernels without an
exception. The register bank tests the kernel number before the pending flag.

Reset validity
~~~~~~~~~~~~~~

Most data registers are not reset. A valid bit, set at the input register only
for samples accepted after the internal reset is released, is carried through
the magnitude stages into the alignment memory. Only valid writes are counted,
the envelope updates only on valid aligned samples, and the output hold
releases only on a valid sample. A ``dp_clk`` reset also clears LOADED for both
bands. The table contents survive it but are treated as invalid, so the
kernels stay out of the sum until a swap completes after the reset.

Kernel form and interpolation
-----------------------------

The exact integer arithmetic is in the Basis terms, Gain tables and Kernels and
output sections of the interface specification. This section gives where the
form comes from.

Each kernel is a basis term times a complex gain that is a function of one
magnitude. Kernel 0, the sample weighted by a gain of its magnitude, is the
memoryless polynomial predistorter ``y = sum of h_k |x|^(2(k-1)) x`` of
*Digital Predistortion Based on Envelope Feedback*, Section 3.2 (PD Algorithm),
with the polynomial in ``|x|`` held as a table of 64 entries.

The kernels with memory follow the dynamic deviation reduction form with
first-order dynamics in *Open-Loop Digital Predistorter for RF Power Amplifiers
Using Dynamic Deviation Reduction-Based Volterra Series*, Section II-B (DPD
Model Description), equation (4). Its terms in ``x(n - i)`` weighted by a
function of the present magnitude give kernel 1. Here the weight is indexed by
the filtered envelope instead of ``|x(n)|``, which is a choice of this design.
Its terms in ``x(n)^2 conj(x(n - i))`` give the shape of kernel 2, in which the
factor ``x(n) conj(x(n - i))`` is taken from the other band and the weight is
indexed by the other band's magnitude. Kernel 3, a delayed sample weighted by
its own magnitude, is a memory polynomial term, one of the basis sets in
Section II (Background) of R. N. Braithwaite's paper on wide-bandwidth
digital predistortion with a narrowband observation path. That section also
shows that intermodulation between carriers spreads the distortion over a much
wider band than either carrier, which is what the cross-band term
corrects.

The programmable tap spacing TAU (1 to 4) serves the parameter interpolation of
Section III-D (Parameter Interpolation and Over-Sampling) of the open-loop
paper. Kernels extracted at a lower sample rate are zero padded, and in
hardware that is a longer unit delay. The tables assume the normalization of
Section III-B (Expected Gain Selection and Data Normalization) of the same
paper, with full scale at 1.0 and a gain of 1.0 at 1024.

The interpolation between table entries, a coefficient plus a slope times the
7-bit index fraction, is not taken from the references. It keeps 64 entries
per bank within the error budget of -50 dB, which the testbench measures as
``error_db`` on its sustained workload run.

Every rounding to 12 bits saturates, and so does the interpolated gain, because
full-scale peaks are normal in a predistorter. The conjugate product and the
cross-band product are each scaled by one half, which keeps the corner where
all parts are -32768 inside the 12-bit range.

Memories
--------

Each macro is a two-port register file from the kit, behind a project
wrapper. Both ports of each macro are clocked by ``dp_clk``.

=================  ======================  =====================  =====  ===================
Use                Kit macro               Size (um)              Count  Wrapper
=================  ======================  =====================  =====  ===================
alignment          ``fakeregfile_32x46``   6.08 x 16.8            2      ``sram_2p_32x46``
gain table         ``fakeregfile_128x64``  8.36 x 33.6            6      ``sram_2p_128x64``
=================  ======================  =====================  =====  ===================

A gain table holds the active and the shadow bank, 64 entries each, selected by
address bit 6. An entry is 64 bits, the coefficient and the slope with 16-bit I
and Q parts. The data path reads only the active bank. The register port writes
only the shadow bank, one 32-bit half at a time through the macro's write mask,
so a table write and a data-path read never meet on one entry. The alignment
macro is written each cycle with its whole 46-bit word.

The kit's Verilog for these macros has other ports than their LEF and Liberty,
so the project keeps behavioural models with the Liberty pin names.
All signal pins are on the macro's west edge on M4, and the macros block M1 to
M4. Their Liberty is typical only, with an access time of 218 ps and 50 ps of
setup and hold on each input. Sign-off derates them by 10%. Any figure that
rests on these views, which includes the read-cycle margins, the macro clock
offsets and the macros' share of power and IR drop, is an estimate.

Speed grades
------------

The block is built in two speed grades from one source. They differ in the
``dp_clk`` period alone, and so in the sample rate of each band. The
1474.56 MHz grade (12 x 122.88 MHz) serves the radio unit's wider-band
variant. The make variable ``GRADE`` selects the grade and defaults to 1228.

========  ==========  =================  ==================================  ==============  ==========================  ===============
Grade     ``dp_clk``  Sample rate        Configuration                       Build folder    Schedule                    Views
          period
========  ==========  =================  ==================================  ==============  ==========================  ===============
``1228``  813.8 ps    1228.8 Msample/s   ``signoff/dpd_actuator.toml``       ``build/1228``  ``flow/schedule_1228.csv``  ``views/1228/``
``1474``  678.17 ps   1474.56 Msample/s  ``signoff/dpd_actuator_1474.toml``  ``build/1474``  ``flow/schedule_1474.csv``  ``views/1474/``
========  ==========  =================  ==================================  ==============  ==========================  ===============

The outline, the macros and their places, the pins and their order, and the
latency of 19 cycles at ALIGN 0 are common to both grades, so the chip holds
one abstract for either. The port budgets keep their external delays in ns,
because the band sources and the DAC interface do. ``obs_clk``, ``reg_clk``,
``scan_clk``, every uncertainty and every other target are the same at both
grades.

Each grade has its own design file (``design.json``, ``design_1474.json``)
and its own sign-off configuration, and both configurations include the
specification's limits and ``signoff/dpd_actuator_common.toml``.
``constraints/grade.tcl`` holds the ``dp_clk`` period of each grade. The
constraints of both modes read it, and sign-off passes ``GRADE`` to them as a
mode variable, so the reset and register-port crossing bounds of one
``dp_clk`` period follow the grade. ``make signoff`` builds and judges both
grades side by side, and ``make ci`` runs the flow through placement, the
early sign-off and the equivalence proof for both.

Synthesis runs at the grade's period, and every later stage runs the same
scripts at both grades, with the grade's schedule. The budgets under Sizes
and margins are derived at 813.8 ps. At the fast grade each budget of one
``dp_clk`` period is 135.63 ps shorter, and Port budgets gives the ports'
budgets at both grades. Figures of runs in this document are those of the
1228.8 MHz grade unless the other is named.

Four-kernel derivative
----------------------

``dpd_actuator_k4`` is a second cell built from the same source with
``KERNELS = 4``, for transmit chains whose amplifiers need a second memory
tap. Kernel 3 weights ``x[n - 2 tau]`` by a table indexed by that sample's own
magnitude (the basis term ``b3`` of the interface specification). Its ports,
clocks, modes, uncertainties, port budgets and latency are those of
``dpd_actuator``, so the chip's constraints serve either cell. It is built in
the 1228.8 MHz grade only, as ``GRADE=k4``, with its own design file
(``design_k4.json``), sign-off configuration (``signoff/dpd_actuator_k4.toml``,
which includes ``signoff/dpd_actuator_k4.limits.toml``), build folder
(``build/k4``), schedule (``flow/schedule_k4.csv``) and views
(``views/k4/``). Its top, ``rtl_k4/dpd_actuator_k4.sv``, is generated from
the released top by ``scripts/derivative_top.sh``, which renames the module
and sets the kernel count, so every instance keeps its released name. The
derivative has eight table macros and two alignment macros, and its own
outline, since its abstract is new.

Size and outline
~~~~~~~~~~~~~~~~

The outline was sized at the derivative's first synthesis, as the released
cell's was at RTL freeze, and is fixed since. Its die area is a goal of the
derivative's configuration.

===========================  ===========================  ==========
Item                         Arithmetic                   Area (um2)
===========================  ===========================  ==========
table macros                 8 x 8.36 x 33.6              2,247.2
alignment macros             2 x 6.08 x 16.8              204.3
standard cells               first synthesis, 40,227      5,798.1
tap cells                    placed                       107.8
total                                                     8,357.4
core at 52%                  8,357.4 / 0.52               16,071.9
===========================  ===========================  ==========

The die is 2:1, so the core width is ``2 h + 4.32`` for a core height ``h``,
and ``h (2 h + 4.32) = 16,071.9 um2`` gives ``h = 88.6 um``. On whole rows
and sites the core is 181.44 x 88.56 um (16,068.3 um2, 52.01%) and the die
185.76 x 92.88 um (17,253.4 um2). The plan had estimated about 5,800 um2 of
cells and 120 um2 of taps, a core of about 181.4 x 88.6 um and a die of about
185.8 x 92.9 um.

Floorplan
~~~~~~~~~

The derivative keeps the released plan, written in the same scripts, which
find the macros and the regions by query: the alignment macros back to back
at the centerline at 28% of the core width, the tables in four columns from a
third of the core width with their pins east, the capture bus stages in the
strips north and south of the tables, and each band's kernel region east of
the fourth column beside its ``out_bandN`` pins. The pins stand on the same
edges as the released cell's and in the same order along each edge.
``scripts/derivative_pins.py`` writes them to ``flow/pins_k4.csv`` from the
released ``flow/pins.csv``. West and east pins keep their distance from the
centerline, and each group of adjacent north or south pins moves by a whole
number of tracks so that the capture bus stays over the columns.

The column pitch follows from the interpolation that each column's channel
must hold. The floorplan measures each kernel's interpolation on the
netlist (the registers of ``u_gain_table.g_part`` and the gates in front of
them) and sizes the pitch as the table (8.36 um), its halo (1.08 um), its pin
keep-out (2.16 um) and a channel of the table's height that holds the largest
interpolation at no more than 0.55 fill. A third of the core width over the
columns, the released rule, stays where it leaves more.

===================  =======  ==============  =======  ===============  =============  =====
Cell                 Columns  Pitch           Channel  Channel area     Interpolation  Fill
===================  =======  ==============  =======  ===============  =============  =====
``dpd_actuator``     3        18.144 um       6.54 um  219.9 um2        111.1 um2      0.51
``dpd_actuator_k4``  4        17.604 um       6.00 um  201.7 um2        110.5 um2      0.55
the released rule    4        15.120 um       3.52 um  118.3 um2        110.5 um2      0.93
at four columns
===================  =======  ==============  =======  ===============  =============  =====

The floorplan check (``make check-plan``) holds every table column to the
start at a third of the core width, one pitch between columns and a channel
fill of at most 0.55.

Schedule, trees and power
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's skew schedule is derived from its own placement, as each
grade's is: the ``rclk`` and ``wclk`` pins of the ten macros and the
envelope loop registers, each with its offset and reason. On the
derivative's placement the write ports' controls from the register bank
reach eight tables through the placer's buffer tree, and at four of the
tables setup into the write ports leaves less than the 80 ps reserve above
the hold floor at FF. Those macros take the floor (10 to 55 ps early), and
the repair after the tree restores the setup. The schedule stage hangs only
the taps within 10 ps of a clock's earliest offset on the early branch, and
the later early taps on the register tree below its first levels, so that
offsets spread from -90 to -10 ps can all be met (run 16i). The ``dp_clk`` tree reaches
further east than in the released cell, and the plan expected an insertion of
325 to 330 ps.

As built in run 16 the derivative's ``dp_clk`` tree reaches the registers
at 311.2 ps at SS with 23.6 ps of skew, and every scheduled pin lies within
7.7 ps of its offset.

The power grid is the released one over the larger die. Sign-off judges the
static drop with 10.8 mW of stated macro power (8 x 1.2 mW and 2 x 0.6 mW)
added to each macro's own view power at the workload. In run 16 that gave
87.84 mW at the workload and a drop of 1.95% on ``VDD`` and 2.26% on
``VSS``, worst at the alignment memories. The scan chains, the
spare clusters (on a 5 x 3 grid for the larger core) and every later stage
follow the released plan.

Clocks, modes and resets
------------------------

==============  ===========  ==========  =============  ===============================
Clock           Frequency    Period      Setup / hold   Drives
                                         uncertainty
==============  ===========  ==========  =============  ===============================
``dp_clk``      see Speed    813.8 or    25 / 10 ps     data path, macros, register bank
                grades       678.17 ps
``obs_clk``     491.52 MHz   2034.5 ps   60 / 10 ps     capture bus
``reg_clk``     100 MHz      10 ns       300 / 10 ps    register port, pin side
``scan_clk``    100 MHz      10 ns       300 / 10 ps    every register in shift mode
==============  ===========  ==========  =============  ===============================

The three functional clocks are asynchronous to each other. Each reaches its
tree through a ``clock_mux`` that selects ``scan_clk`` when ``test_mode`` is
high.

=========  =============  ===========  ===================================
Mode       ``test_mode``  ``scan_en``  Timed clocks
=========  =============  ===========  ===================================
``func``   0              0            ``dp_clk``, ``obs_clk``, ``reg_clk``
``shift``  1              1            ``scan_clk`` on every tree
=========  =============  ===========  ===================================

``dp_rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously
and released through a ``reset_sync`` of two flops in its own domain, and
``reg_rst_n`` through a third ``reset_sync`` on ``dp_clk`` for the register
port's handshake on that side. The logic uses the synchronized resets
synchronously, because the kit's scan flops have no asynchronous reset. The
kit's flop with an asynchronous clear is used only in the three reset
synchronizers and for the register port's request line, and these seven flops
stay out of the scan chains. In shift mode ``test_mode`` holds every
synchronized reset inactive. Control state, the envelope loop and the valid
bits are reset. The capture bus has no reset.

Register port
~~~~~~~~~~~~~

The register port is the only crossing between clock domains. ``csr_port``
captures a request into holding registers on ``reg_clk`` and raises a request
line. ``csr_bank`` sees it through a ``sync_2ff``, reads the holding registers,
performs the access and raises an acknowledge with the read data in a held
register. The acknowledge returns through a ``sync_2ff``, and the handshake is
four-phase. The request passes its synchronizer in two ``dp_clk`` edges, and
the access starts and is performed on the next two, so the acknowledge rises at
the fourth ``dp_clk`` edge after the request. It reaches ``csr_ack`` at the
third ``reg_clk`` edge after that, two in its synchronizer and one in the
``csr_ack`` register. The interface specification gives the resulting bounds
over the allowed ``dp_clk`` range. Holding registers are read only while the
synchronized request or acknowledge qualifies them, so the data that crosses
is stable when it is sampled.

A reset of either side ends the handshake on both. The request line is a
flop that either synchronized reset clears at once, and the ``dp_clk`` side's
synchronizer of it, its start and its acknowledge are reset by its own reset
and by ``reg_rst_n`` through the ``dp_clk`` side's ``reset_sync`` of it. Every
high sample of the request after such a reset therefore comes from a request
raised since, and no acknowledge from before a ``reg_rst_n`` reset can answer
a later request. The acknowledge's synchronizer reads high in the pin side's
reset, so a request waits for a real low sample of it.

The pin side keeps a request pending from its capture to its acknowledge. It
also reads its own request line through a ``sync_2ff``. When a sample taken
while the request was pending shows the line cleared by a ``dp_clk`` reset,
and no acknowledge has come back, the pin side raises the line again from the
held copy. The ``dp_clk`` side performs it once it is out of reset, so a
waiting request is performed once after the reset and acknowledged then. A
request that is seen high at a ``reg_clk`` edge but cannot be captured yet,
because the previous acknowledge is still high or the pin side is leaving its
reset, is noted and captured as soon as the port can take it, even if
``csr_req`` has been lowered since.

Each crossing path is bounded at one period of the receiving clock (the
grade's ``dp_clk`` period into ``dp_clk``, 10 ns into ``reg_clk``), counted
without clock latency and with no hold check. The bound gives the first synchronizer stage a full period
to resolve. It is safe for the holding registers because the receiving side
reads them at least two edges of its clock after the qualifying signal is
seen. The ``dp_clk`` side's reset reaches the clear of the request line under
the same 10 ns bound and with no removal check. A release that meets a
``reg_clk`` edge leaves the line at its old value or at a resend, and both
sides read the line only through their synchronizers.

Scan and test
-------------

The scan chains are inserted after the floorplan. In the RTL ``scan_out`` is
tied low and ``scan_in`` is unread. The flops are swapped for the kit's scan
flop (``SDFH``) after the floorplan, and the chains are stitched by location
after the first global placement. The kit's scan flop has only an inverted
output, so each chain's inversion parity follows from its length. The scan
report gives both.

===========  ===========  =============================================
Chains       Clock tree   Contents
===========  ===========  =============================================
13           ``dp_clk``   data path, tables' logic, register bank
2            ``obs_clk``  the 512 capture bus flops
1            ``reg_clk``  register port, pin side
===========  ===========  =============================================

Chains 0 to 12 are on ``dp_clk``, 13 and 14 on ``obs_clk`` and 15 on
``reg_clk``. Each chain stays inside one clock tree, so no lockup latch is
needed. The chains of each tree are balanced in length, and the longest chain,
which sets the shift time, is a ``dp_clk`` one of 414 flops, the 30 spare
flops included (413 in releases 1.4 to 1.7, 412 in releases 1.2 and 1.3, 410
before). The flops
with an asynchronous clear stay out of the chains, and no chain ends on the
first stage of a synchronizer. No chain starts or ends on a scheduled flop, whose
offset would otherwise reach a scan port. Clock gates are the kit's ICG with
the test enable on ``scan_en``, so gated registers shift. ``scan_en`` gets a
buffer tree.

Once the clock trees and the schedule's taps are built, and before the first
hold repair, the flops of each clock are stitched again in the order of the
clock nets at their pins. The nets are visited nearest first, and the flops
of each net nearest first, so that both flops of a scan pair hang on one
clock net wherever they can. A pair on one net sees almost no skew in shift
mode and needs a hold buffer less often than a pair that spans two branches
of the tree. Each chain keeps its port, its clock and its length, and still
ends on no synchronizer stage and starts or ends on no scheduled flop. The
schedule stage writes the scan report again for the new order.

From release 1.5 this order ends each chain on the flop nearest its scan
output, among the flops that may end a chain, and the rest of the chain
follows the clock nets as before. In functional mode the scan output of a
``dp_clk`` chain carries its last flop's data and is timed with the 405 ps
output delay of the band outputs. That leaves 248.17 ps at the fast grade
(see Port budgets), which a chain ending far from its pin on the north edge
cannot meet.

Two project scripts check this: a shift simulation through every chain, and a
four-state simulation in which no control output is unknown after reset.

Releases and changes
--------------------

Releases 1.2 and 1.3 were changes made on the layout of the release before,
so that placement, clock trees, pins and outline stayed as signed off.
Release 1.2 added the saturation flags as cones copied from a synthesis of
the patched RTL into the release 1.1 layout, with 156 spare cells beside
them. Release 1.3 changed the two status rules in metal alone, on nine spare
gates and one spare flop of release 1.2. Each kept its RTL and test changes
as patches applied to a copy of the sources, and its stages as scripts on the
rebuilt layout of the release before.

Release 1.4 is a new layout from synthesis, and its sources hold the function
of release 1.3 with no patch layer. Its base layers change because the
thresholds change (see *Leakage*), and it takes the chance to carry no logic
without a load, a new spare pool and input ports repaired to their hold
basis. The chip keeps the abstract of release 1.3: the layout's ports, pins,
pin order and outline must equal that release's (``[frozen]`` in
``signoff/dpd_actuator.toml``, against the release 1.3 DEF that
``make release-1.3`` rebuilds from its commit and checks by checksum). The
floorplan therefore places every pin where release 1.3 has it, from
``flow/pins.csv``, which ``scripts/pin_file.py`` wrote from that DEF. The
placer's own pin assignment put them up to a few tracks away for the new
netlist.

Each earlier release builds from its own commit with the scripts of that
commit, as the README says. The mutant lists of the two changes stay with
the sources (``tests/mutants``) and run under ``make change-mutants``.

Spare cells
~~~~~~~~~~~

The layout holds a pool of spare cells for a change made in metal alone.
Release 1.3, the first change made on a pool, measured what it needs: two
and-or terms and a flop beside the register bank, where the first cluster
had one AOI22 and one OAI22 and the change had to take two clusters 32 um
apart, and reach from the decode to the flop. The pool is therefore laid out
as the restated plan of release 1.3 asked:

=====================  =========  ====================================
Cell                   A cluster  Use
=====================  =========  ====================================
``SDFHx1`` (LVT)       2          new register, clocked and on a chain
``NAND2x1``            2          any logic, with the inverters
``NOR2x1``             2          any logic, with the inverters
``INVx2``              2          inversion, small buffer
``AOI22x1``            2          two-way select, and-or term
``OAI22x1``            2          two-way select, or-and term
``XOR2x1``             1          compare, parity
``BUFx2``              1          buffer, a repair on a long net
``TIELOx1``            1          holds the spare inputs at 0
``TIEHIx1``            1          holds the NAND2s' B inputs at 1, and
                                  any input that a patch needs at 1
=====================  =========  ====================================

All are LVT, the flops' threshold, so that a patch closes at 1228.8 MHz
without a threshold change, and the leakage stage leaves them as they are.
Fifteen clusters are placed after global placement: twelve on a 4 x 3 grid
over the core, one at the register bank (the mean place of its cells) and
one beside each band's output register (the mean place of the flops that
drive ``out_band0`` and ``out_band1``), each moved off the macros and their
pin channels. The spare flops hang on the ungated ``dp_clk`` net before the
tree is built, so the tree builder clocks them like any register, and the
stitcher puts them on the ``dp_clk`` chains, whose lengths stay balanced.
Their ``D`` sits on the cluster's tie-low cell and their output drives only
the next flop's scan input. Every gate output is left open. The gates and
ties are ``dont_touch`` from the start, and the flops from the schedule
stage on, once the tree and the chain order are built (both stop on a
``dont_touch`` flop). Their names begin with ``spare_c`` and the cluster
number. The hold report counts none as a hold cell, the figures give
instances and area with and without them, and ``make spare-report`` lists
the clusters, checks the ties and ``dont_touch``, and measures the reach.

Floorplan
---------

The core is a 2:1 rectangle, long east-west, sized for 52% utilization (see
Sizes and margins). The die outline is frozen at RTL freeze. Data flows west to
east. Band 0 occupies the north half and band 1 the south half, mirrored about
the horizontal centerline, so that the cross-band logic of both bands meets at
the centerline.

================  ===============================================================
Area              What is placed there
================  ===============================================================
west third        input registers, magnitude, both alignment macros back to back
                  at the centerline
middle-west       envelope, index registers, tap lines, conjugate products at the
                  centerline
table columns     the table macros in ``KERNELS`` columns from a third of the
                  core width, band 0 above and band 1 below the centerline,
                  each column with a channel for its interpolation
east third        kernel multipliers, sum, saturation, output registers
south edge strip  first capture bus stage
north edge strip  second capture bus stage
================  ===============================================================

The macros' pins face east, toward the logic that reads them. Band 0's macros
are therefore placed flipped about the y axis (``MY``), and band 1's are their
mirror image (``R180``). Each macro sits on the placement grid with a halo and
a keep-out on its pin edge. The row segments in the channel east of each table
column need taps of their own within 30 um of every cell. The tap insertion
leaves segments shorter than 14 um beside a macro without taps, so a narrower
channel must get its taps placed by script. The table macros placed back to
back at the centerline leave about 10 um along the north and south edges, less
the halo, and these strips hold the capture bus stages.

=======  =====  ===========================================================================
Edge     Pins   Ports
=======  =====  ===========================================================================
west     67     ``in_band0`` (north half), ``in_band1`` (south half), and ``in_frame``,
                ``dp_clk`` and ``dp_rst_n`` at the middle
east     64     ``out_band0`` (north half), ``out_band1`` (south half)
south    257    ``obs_in``, ``obs_clk``, within the x range of the table columns
north    376    ``obs_out`` over the table columns, ``csr_*``, ``reg_clk`` and
                ``reg_rst_n`` to their west, ``scan_*``, ``test_mode`` and
                ``scan_clk`` to their east
=======  =====  ===========================================================================

The capture bus crosses the die from its south stage to its north stage on M5
and M7 over the table macros, which block only M1 to M4. It therefore does not
compete for tracks with the multiplier trees of the east third, where the
cross-band products are dense.

Signal routing stays within M1 to M7, and M1 is left to the cell pins.

Kernel regions
~~~~~~~~~~~~~~

From release 1.5 each band's kernel is placed in a region of its own during
global placement, at both grades. Without a guide the placer put one band's
kernel and output register in the west half, about 110 um from that band's
``out_bandN`` pins (band 0 in release 1.3, band 1 in release 1.4), which the
fast grade's output budget does not allow (see Port budgets).

The global placement script finds the members of each band's region by
query:

- every register of ``u_bandN.u_kernel``;
- the logic in front of those registers, back to the registers and macros
  before it;
- the band's saturation flag ``u_csr_bank.saturated[N]`` and its set gates
  two levels deep.

The flag sits in the register bank, in the northwest, but it is set in the
cycle in which the kernel's rail compare sees a clip. It is therefore placed
beside the comparator, and the flag's read path to the register bank takes
the distance instead.

The region stands against the east edge of the core, level with the band's
tables and east of the last table's pin keep-out, and its width is the
members' area over that height at a density of 0.45. Where the room east of
the last table falls short of that width by more than a tenth, the region
instead reaches from the centerline to the band's edge of the core, and its
west side never lies west of the end of the last table column, so that the
last column's channel keeps its interpolation. Both are found from the
placed macros. At three kernels the first rule applies at both grades. At
four columns the width asked for is over a third more than the room, the
region level with the tables covered the last channel, and the placer moved
that channel's interpolation out of it: the interpolation of kernel 3 missed
setup by 22.9 ps at global route (run 16d). The second rule serves the
derivative. Release 1.6 took the second rule for every design, which put the
three-kernel cell's ``out_band`` registers up to 33.5 um from their pins and
deepened the 1228.8 MHz ``dp_clk`` tree to 322.2 ps with 41.8 ps of skew
(run 17's record of the kernel regions).

The regions are removed after global placement. The placer keeps every other
cell out of a region, and the repair and clock buffers that later stages add
join none, so a region left in place would keep those buffers away from the
nets that they serve.

Power grid
~~~~~~~~~~

The grid has M1 and M2 followpin rails on the rows, vertical M5 straps and
horizontal M6 straps at a 4.32 um pitch, vertical M7 straps at 10.8 um, and
an M8 and M9 top grid at 10.8 um whose straps are the block's supply pins
(``VDD`` and ``VSS``).

================  =========  ========  ==================================
Layer             Width      Pitch     Joins
================  =========  ========  ==================================
M1, M2 rails      18 nm      0.27 um   cell rails, to M5 through a stack
M5                0.12 um    4.32 um   rails, M6
M6                0.288 um   4.32 um   M5, M7
M7                0.544 um   10.8 um   M6, M8
M8                1.6 um     10.8 um   M7, M9
M9                1.6 um     10.8 um   M8, supply pins
================  =========  ========  ==================================

Each macro has horizontal M4 supply strips across its width, crossed by M5
straps of a macro grid that join the M6 straps over the macro. The table
macros' M5 straps stand at 1.44 um. The alignment macros draw almost as much
current as a table from about a third of its area, so theirs stand at
0.72 um. M7 straps are kept narrow (0.544 um) and the M6 to M7 cuts at
0.34 by 0.08 um, because a via stack under a 1.6 um strap would break M7's
width and V6's spacing rules. M8 and M9 at half the M7 pitch keep every M7
strap within 5.4 um of an M8 strap, which sets the drop at the alignment
macros (see Sizes and margins). Signal routing uses M2 to M7, and the M7
straps take about a tenth of that layer.

Clock trees and the skew schedule
---------------------------------

The ``dp_clk`` tree is driven from the middle of the core, with a trunk from the
pin on the west edge. ``obs_clk`` and ``reg_clk`` have separate trees. For
``dp_clk`` and ``obs_clk`` the insertion delay is at most 350 ps and the skew
over the unscheduled registers at most 80 ps. The registers on port paths sit
within sign-off's window of the mean clock arrival (for ASAP7, 5% of the
period or 30 ps). Branches behind the kernels' clock gates are balanced with the
free branches within the same skew.

Two groups of clock pins are scheduled apart from the mean. The first is
the ``rclk`` and ``wclk`` pins of the eight macros. They are clocked early, so
that the read data gets more than one period for the macro access and the first
interpolation step, and so that the 50 ps hold of the macro inputs is met
without buffers at FF. The second is the envelope loop registers, whose offset
balances the slack of the path into the loop against the slack of the path out
of it to the kernel 1 address pins.

An offset built from buffers and delay cells at FF is about half of its value
at SS (a ``BUFx4`` stage is about 55 ps at SS and 30 ps at FF), while the
macros' 50 ps hold is the same at all corners. Each macro offset is therefore
sized for hold at FF, and its SS value follows from it. Any offset given to the
loop registers counts against the hold margin at the kernel 1 tables, so those
two macros take the loop offset on top of the macro offset.

In shift mode ``scan_clk`` reaches all three trees through their
``clock_mux`` cells, and the shift-mode port budgets count from its mean
arrival over all registers, which the ``dp_clk`` tree sets with nine in ten of
them. Left alone, the ``obs_clk`` and ``reg_clk`` trees would reach their
registers about 107 and 162 ps before that mean at SS, and every output that
they drive would need that much delay for hold. A stage after the tree
therefore balances the ``scan_clk`` legs into the muxes. The leg into the
``dp_clk`` mux ends on a buffer next to the mux, so that the mux sees a sharp
edge and not the slow one of a 170 um wire, which would open about 50 ps
between its fastest and slowest input arc at FF. The legs into the
``obs_clk`` and ``reg_clk`` muxes are chains of buffers next to their muxes,
built and sized until each tree's mean arrival meets the ``dp_clk`` tree's at
SS, TT and FF together. Buffers of the trees' own LVT gain about 1.9 times
their FF delay at SS and the trees about 1.6 times, so the chains are mostly
SLVT, which gains about 1.7 times. The functional legs are not touched, so the
functional trees, their insertion and skew and the skew schedule do not depend
on this stage. The clock report gives each tree's shift-mode mean at the
three corners.

The macro clock pins are left off the register tree while it is built. A
scripted stage after the register tree then connects each scheduled pin to a
tree node upstream of the leaves for an early pin, or adds delay cells for a
late one. The earliest pins of a clock, those within 10 ps of its earliest
offset, share an early branch of their own, and later ones hang on the
register tree below its first two levels. A tap on the register tree
chooses its net and its size together: six nets, each with every tap size,
and the pair nearest its latency wins. Its slew at the pins must stay within
80 ps at SS on placed wires, which keeps a macro's clock pins within about
53 ps at TT, so that the delay comes from where the tap hangs and not from a
weak last stage (release 1.6 took a ``BUFx4f`` and reached 79.6 ps at TT).
The intended latencies are derived from placed timing and kept in
a committed schedule file of each grade. The schedule report lists, for
every macro clock pin and loop register, the intended and the achieved
latency at SS, and each achieved value must be within 15 ps of the intended
one. The hold-buffer area at FF is reported beside it. The figures of the
last run are kept in *Skew schedule as built* and *Hold buffers as built*,
one of each for every grade, which ``make report-docs REPORT_RUN=NAME``
writes from the final database with the grade, run and commit that they come
from.

Sizes and margins
-----------------

These are planned figures unless a run is named. Those marked as resting on the macros' typical-only
Liberty are estimates even after they are measured.

Core area and outline
~~~~~~~~~~~~~~~~~~~~~

Utilization counts the standard cells, tap cells and macros over the core area.
The cell area below is that of the first full-size synthesis (run 01), by the
kit's LEF sizes.

===========================  ===========================  ==========
Item                         Arithmetic                   Area (um2)
===========================  ===========================  ==========
table macros                 6 x 8.36 x 33.6              1,685.4
alignment macros             2 x 6.08 x 16.8              204.3
standard cells               first synthesis              4,788.6
tap cells                    placed                       86.8
total                                                     6,765.1
core at 52%                  6,765.1 / 0.52               13,009.8
===========================  ===========================  ==========

The outline is the die, which is the core plus a margin of 2.16 um on every
side, and the die, not the core, is 2:1. With a core height ``h`` the core
width is then ``2 h + 4.32``, and ``h (2 h + 4.32) = 13,009.8 um2`` gives
``h = 79.6 um``.
Rounded to whole row pairs (0.27 um rows) and sites (0.054 um), the core is
163.08 x 79.38 um (12,945.3 um2, 52.26% utilized) and the die is
167.40 x 83.70 um (14,011.4 um2), exactly 2:1. This outline is frozen.

The function of releases 1.2 and 1.3 fills the same core to 52.57% at the
first synthesis of release 1.4, 0.31 points more. The outline stays, since
the chip holds the abstract, so the floorplan checks hold the first
synthesis between 51.5% and 53% from release 1.4 on, where they held it to
52% plus or minus 0.5 points before. The RTL of release 1.8 fills it to
52.39% at its first synthesis.

The 1474.56 MHz grade misses that bar. Synthesis at 678.17 ps upsizes the
logic from 4,806.0 um2 of standard cells at 813.8 ps to 5,139.7 um2, which
with the taps and macros fills the frozen core to 54.97% (release 1.8). The outline
stays for the same reason. The figures check reports the miss as open, not
failed, while ``signoff/pending`` lists it under
``figures-1474:utilization_synthesis_pct``.

Read cycle budget
~~~~~~~~~~~~~~~~~

The six tables are read each cycle. An index register clocked at the mean
arrival launches the address. The macro samples it on ``rclk``, which is
scheduled early by an offset ``D``, and the read data plus the first
interpolation step must reach a register clocked at the mean one period later.

===============================  =========================================
Item                             Value
===============================  =========================================
period                           813.8 ps
setup uncertainty                25 ps
cell and net derate (OCV)        5%, early and late
macro derate                     10%
macro access at SS               218 ps, derated 239.8 ps
macro setup, hold                50 ps, 50 ps
===============================  =========================================

The offset sets the budgets on both sides of the macro.

=================  ======  ===========================================================
Path               Corner  Condition
=================  ======  ===========================================================
into the macro     SS      1.05 x (clock to output + wire) <= 813.8 - D - 50 - 25
out of the macro   SS      1.05 x (first interpolation step + wire) + flop setup
                           <= 813.8 + D - 25 - 239.8
hold at the macro  FF      D_FF + 0.95 x clock to output >= 50 + 10, plus the derate
                           on the parts of the two clock paths that are not common
=================  ======  ===========================================================

The fastest flop that can drive a macro input is an SLVT scan flop at light
load, about 25 ps from clock to output at FF in the kit's Liberty, derated to
about 24 ps. The derate on the clock paths that are not common is taken as
10 ps at FF (5% on each side of about 100 ps). So the offset at FF must be
``D_FF >= 60 - 24 + 10 = 46 ps``. With the offset at FF about half its SS
value, ``D_SS >= 92 ps``, and with the 15 ps tolerance of the schedule added
the intended macro offset is 110 ps at SS.
That leaves 628.8 ps into the macro and 659 ps out of it at SS. Hold out of the
macro at FF is also safe, because the derated access of at least 196 ps is far
more than ``D_FF`` plus the hold uncertainty. These figures rest on the macros'
typical-only Liberty, so they are estimates, and the schedule file takes its
values from placed timing.

The schedule as built uses 90 ps, not 110 ps. The early branch that drives
the macro clock pins reaches only about 90 ps ahead of the register mean once
the wires are extracted, and on that branch the offset at FF came out at 0.35
to 0.46 of its SS value (31 to 41 ps in run 06) rather than half. Each macro's
hold floor was measured from placed timing instead of the worst-case flop
above, at most 62 ps at SS, and 90 ps clears it. Sign-off hold at FF passes in
both modes, and since the flow's hold margin came down to 4 ps (run 08), no
macro input carries a hold cell.

The schedule of the 1474.56 MHz grade is derived anew from its own guided
placement at 678.17 ps. It clocks the macros 60 to 90 ps early and leaves the
envelope loops at the mean, because hold into the loop at FF leaves no room
for a late offset and the loop meets setup without one (run 15a).

Envelope loop budget
~~~~~~~~~~~~~~~~~~~~

The loop starts and ends at the envelope register, so the clock path is common
to launch and capture and its derate cancels. The loop gets
``(813.8 - 25) / 1.05 = 751.2 ps`` at SS for clock to output, logic and setup.
With the LVT scan flop that the flow uses for registers (about 55 to 70 ps from
clock to output at SS) and its setup, about 650 ps is left for the shift by
DECAY, the 21-bit subtract, the compare, the select and the valid and reset
gates. One 20-bit add and steer alone takes about 425 ps in RVT and 325 ps in
LVT at SS, so the loop is planned in LVT or SLVT. The offset of the loop
registers moves slack between the path into the loop and the path out of it,
not the loop itself.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the
insertion delay gives no extra time. Each budget below is the period less the
specification's external delay and the setup uncertainty. It covers the wire,
buffers and setup of an input, or the clock to output, buffers and wire of an
output, with the 5% derate.

==============  ==========  =========  ==============  ===========  ==========
Ports           Clock       Period     External delay  Uncertainty  Budget
==============  ==========  =========  ==============  ===========  ==========
``in_*``        dp_clk      813.8 ps   325 ps          25 ps        463.8 ps
``out_*``       dp_clk      813.8 ps   405 ps          25 ps        383.8 ps
``in_*``        dp_clk      678.17 ps  325 ps          25 ps        328.17 ps
``out_*``       dp_clk      678.17 ps  405 ps          25 ps        248.17 ps
``obs_in``      obs_clk     2034.5 ps  1,120 ps        60 ps        854.5 ps
``obs_out``     obs_clk     2034.5 ps  915 ps          60 ps        1,059.5 ps
``csr_*`` in    reg_clk     10 ns      4.0 ns          0.3 ns       5.7 ns
``csr_*`` out   reg_clk     10 ns      4.0 ns          0.3 ns       5.7 ns
==============  ==========  =========  ==============  ===========  ==========

The band sources and the DAC interface keep their external delays in ns at
both grades, so the fast grade's ``dp_clk`` ports lose the whole 135.63 ps of
the shorter period. An output there has ``678.17 - 405 - 25 = 248.17 ps`` from
the registers' mean clock arrival for the clock to output of its register,
the wire to the east edge and the port buffer. This is the budget that sets
the kernel regions (see Floorplan) and the chain ends (see Scan and test).
The scan outputs of the ``dp_clk`` chains have the same budget in functional
mode.

The minimum external delays are zero, so hold at an input register depends on
that register sitting no later than sign-off's window allows. The input and
output registers are placed at their edges.

IR drop
~~~~~~~

The SS supply is 0.63 V, so the specification's 3% allows 18.9 mV of static
drop on each of ``VDD`` and ``VSS``. The specification gives 1.2 mW for each
table macro and 0.6 mW for each alignment macro. Sign-off adds these figures
to the power that the macros' own views give at the workload (6.74 mW each,
almost all of it internal power at the clock), so the grid is judged and
sized for the sum. That is an estimate resting on the typical-only macro
views, and a conservative one, since the specification's own figures are a
tenth of it.

=====================  =====  =============  ===========  ============
Load                   Count  Specification  Judged       Current
=====================  =====  =============  ===========  ============
table macro            6      1.2 mW         7.94 mW      12.6 mA each
alignment macro        2      0.6 mW         7.34 mW      11.6 mA each
all macros             8      8.4 mW         62.3 mW      99 mA
standard cells                               9.2 mW       15 mA
=====================  =====  =============  ===========  ============

The standard-cell power comes from sign-off's power check on the routed layout
with the activity of the testbench's sustained workload run. The drop is
measured from the block's M9 pins, which are ideal sources. The worst points
are the two alignment macros, where 11.6 mA leaves a 6.08 x 16.8 um macro
through its M5 and M6 straps and the M7 strap beside it. Any drop in the
chip's grid up to the M9 pins adds to the block's own and must be budgeted at
the chip level (see *Integrating the dual-band DPD actuator*).

SLVT share
~~~~~~~~~~

SLVT cells may be at most 28% of the cells, for the radio unit's leakage
budget. At the 40,051 instances of release 1.4 that is about 11,200
cells. The share is counted over logic cells of the final netlist, without
tap, fill and decap cells. Synthesis uses SLVT first in the CORDIC add and
steer stages, the envelope loop, the first interpolation step and the kernel
multipliers, and the leakage stage takes back what their slack allows (see
below).

Leakage
~~~~~~~

Sign-off's power figure is taken at SS with the workload's activity. In
release 1.3 it gave 1.757 mW of leakage, of which 1.031 mW is the eight
register file macros' own Liberty leakage (128.9 uW each). That figure
comes from a typical view, reads the same at every corner and is not
touched by any threshold, so it is reported apart. The standard cells leaked
0.725 mW at SS, 0.101 mW at TT and 0.062 mW at FF, with the states of each
cell weighted by the workload's duty at its pins (``make leakage-report``).
The kit characterizes SS at 100 C, TT at 25 C and FF at 0 C, which is why
SS leaks most.

=========  ======  ==============  ============  ================
Class      Cells   Share of cells  Leakage (uW)  Share of leakage
=========  ======  ==============  ============  ================
SLVT       5,475   15.2%           427.8         59.0%
LVT        15,642  43.3%           275.4         38.0%
RVT        14,974  41.5%           22.2          3.1%
=========  ======  ==============  ============  ================

By group, the kernels' multipliers and sums held 258.3 uW (35.6%), the
basis products 168.1 uW (23.2%), the flops 133.3 uW (18.4%, every one
LVT), the gain tables' interpolation logic 97.2 uW (13.4%), the magnitude
32.1 uW and the clock trees 13.7 uW (1.9%). Hold cells (0.3 uW) and spares
(1.5 uW) were negligible. No SLVT cell lay on a path with less than 10 ps
of setup at SS, and 3,882 of the 5,475 had 50 ps or more; 8,157 LVT cells
had 100 ps or more. Most of the leakage therefore sat on paths with room,
in cells whose threshold synthesis and repair had chosen for the worst
path of the moment.

The flow cuts it in these places:

- Synthesis keeps its thresholds: LVT first, for the flops, taps and clock
  buffers, and RVT and SLVT for logic with a price on leakage. Every repair
  may use all three, so that the layout closes timing as before.
- The clock trees keep the thresholds they were built with (LVT buffers,
  SLVT legs of the shift-mode balance). They hold under 2% of the leakage,
  and a slower buffer would move insertion delay, skew and every offset of
  the skew schedule.
- The leakage stage (``flow/leakage.tcl``), after the last repair and before
  fill, raises a cell's threshold one step at a time (SLVT to LVT, LVT to
  RVT, SLVT to RVT) where every path through it keeps 10 ps of setup at SS
  in both modes. It swaps in batches from the most slack down, SLVT cells
  first, and takes back the latest swap on any path that falls under the
  margin. It then checks hold at FF in both modes at every endpoint, and
  takes back swaps until every output port also keeps the margin without
  the clock-path credit that the views cannot carry. A swap keeps the
  footprint and the pins, so no wire moves, and the stage repeats exactly
  at the pinned thread count.
- The stage leaves the clock network, the spares, ties and taps, and the
  registers on the clock nets of the port budgets' reference pins, whose
  clock pin load would move every port budget. The RVT XOR and XNOR gates
  stay barred, as everywhere in the flow.

The margin of 10 ps is the flow's setup margin for the stage. Run 08
measured the largest amount by which the flow's routed timing read more
slack than sign-off's, 2.1 ps (for hold at FF). For setup the flow reads
less than sign-off: 10.0 against 13.7 ps in run 14, and 5 to 6 ps
less in runs 11 to 13. The margin covers the 2.1 ps four times over. The
rest allows for the stage's own session, which loads both corners and both
modes and reads up to 3.5 ps more slack than a session of SS alone.

Release 1.4 (run 14) leaks 0.335 mW in its standard cells at SS, 53.9%
less than release 1.3, 0.041 mW at TT and 0.025 mW at FF:

=========  ======  ==============  ============  ================
Class      Cells   Share of cells  Leakage (uW)  Share of leakage
=========  ======  ==============  ============  ================
SLVT       1,448   3.9%            133.0         39.8%
LVT        9,217   24.9%           153.9         46.0%
RVT        26,403  71.2%           47.6          14.2%
=========  ======  ==============  ============  ================

By group, the kernels now leak 117.0 uW, the basis products 75.1 uW, the
flops 45.2 uW (4,585 of 5,935 RVT) and the gain tables' logic 57.3 uW. The
clock trees, which the stage leaves alone, leak 15.0 uW. Sign-off's leakage
figure, macros included, falls from 1.757 mW to
1.365 mW, and its power at the workload from 71.57 mW to 70.89 mW.
What stays at low threshold is on paths without room for a step
(5,291 cells), taken back by the stage (3,101), the RVT XOR and
XNOR that the flow bars (1,502), the clock trees (319) and the
cells by the budgets' reference pins (115). The price is a denser slack
wall: 617 functional endpoints lie within 25 ps of zero at SS and 6
within 10 ps, where release 1.3 had 2 and none, in the timing of
``make leakage-report``. That session reads the worst path at 6.5 ps, the
stage's own at 10.0 ps and sign-off's at 13.7 ps.

Hold buffers
~~~~~~~~~~~~

Hold buffers and delay cells added at FF must stay under 8% of the
standard-cell area, which is about 480 um2 at the planned 6,000 um2. About
1,000 macro inputs are timed. Meeting their 50 ps hold with buffers would take
about five ``BUFx2`` cells (0.073 um2 each) per input, about 365 um2 or 6% of
the cell area, before any other hold repair. This is why the macro hold is met
by the clock offset and not by buffers. *Hold buffers as built* says how a
cell is counted as a hold buffer and where each one sits.

The kit's delay cells serve hold repair alone: the flow allows them for the
length of a hold repair and bars them for every other repair, so that no
sizing takes one as an ordinary buffer. Hold repair puts cells only on
endpoints that miss the margin, and leaves those that meet it as they are.

The flow of release 1.1 repaired hold to a margin of 4 ps above the
specification's 10 ps uncertainty, twice the worst amount by which the flow's
routed timing read more slack than sign-off's over the 400 endpoints closest
to a hold miss at FF (0.02 to 2.06 ps, run 08), and shift mode to 2 ps. That
left +3.2 ps at sign-off, and +1.3 ps at ``obs_in`` in shift mode as the views
give it. Neither allows for the chip. A chip's flat timing of the block, with
the chip's clock arriving at ``dp_clk`` and the chip's parasitics around the
block, reads hold inside a hardened block up to 6 ps worse than the block's own
timing, as the sign-off command's notes on closing report. The margin of
release 1.2 is therefore 8 ps in both modes: 6 ps for the chip and 2 ps for
the flow against sign-off. Release 1.2's ECO repaired the whole layout to
it, and from release 1.4 every hold repair of the flow uses it. In release
1.5 sign-off's worst hold was 6.2 ps at the 1474.56 MHz grade and 6.8 ps at
the 1228.8 MHz grade (run 15), on scan pairs that leave the kernel regions.
The router's own extraction gives about 10% more capacitance than
sign-off's on short nets, and on it the flow read up to 3.8 ps more hold
slack than sign-off. From release 1.7 every stage after detailed routing and
every report times the wires on the parasitics that OpenROAD's extractor
writes from the stage's layout, as sign-off's does, and the flow's timer
takes a gate's inputs on one net one at a time, as sign-off's does. Over
sign-off's worst 100 endpoints of each group the flow then reads hold within
0.06 ps and functional setup within 1.24 ps of sign-off (run 17's record of
the timing correlation), and ``make timing-correlation`` holds them to 1 and
2 ps. From release 1.8 those stages read their constraints again on every
extraction, so the port budgets count from the clock arrival on the same
wires, and every repair holds signal nets under 92 fF, the fifth load point
of the kit's delay tables, above which the two timers parted by 8.7 ps on
the effective load of a long net. In run 18 the flow reads hold within
0.10 ps and functional setup within 0.81 ps of sign-off. A margin of 10 ps was tried
and left router markers over a band 0 table that no round of routing
cleared (run 15).

At an input port the basis needs 8 ps more. The constraints drive every
input through a ``BUFx2``, and the flow and sign-off count that cell's
delay into the pin's load, and the later edge that it gives the first cell
inside, as hold slack. The hand-off views leave it out, since the chip
times the pin with its own driver, and they are read with an ideal edge at
the pin. The credit follows the load of the pin's net. In run 18
(``make port-credit``) it reaches 7.8 ps at ``obs_in`` at the 1228.8 MHz
grade, 6.7 ps at the 1474.56 MHz grade and 8.9 ps in the derivative, with a
median of 4.7, 4.6 and 6.0 ps on the capture bus, and 2.5 ps or less at the
other inputs, each at FF. An input port must therefore meet 16 ps in the
flow's timing: 8 ps as inside the block, and 8 ps for the driving cell. The
credit exceeds those 8 ps at 8 bits of ``obs_in`` in the derivative and at
none in either grade, where an input repaired to exactly 16 ps would keep
less than 8 ps in the views. These bits have at least 26.7 ps in
``make port-hold`` in run 18, and the least hold margin of an input in the
views is +13.1 ps at the 1228.8 MHz grade, +15.1 ps at the 1474.56 MHz grade
and +11.2 ps in the derivative, each at ``obs_in`` at FF in shift mode. Every stage that repairs hold passes ``input_hold_extra`` to
the constraints, which take it off each input's minimum delay, so the repair
aims at 19 ps there. The extra 3 ps are there because the repair stops at
the margin as a session of both corners reads it, and a session of FF alone
read up to 0.2 ps less at 813.8 ps and up to 1.4 ps less on the capture bus
at 678.17 ps. ``make port-hold`` times each input port at
FF in each mode, in a session of its own with the constraints as sign-off
reads them, and fails on any port under 16 ps.

Release 1.3 kept the port paths of release 1.2, which were repaired to
8 ps. ``make port-hold`` finds 261 of its inputs under 16 ps in shift mode
(216 ``obs_in``, 29 ``csr_wdata``, 14 ``csr_addr``, ``csr_write`` and one
``scan_in``), the worst 7.6 ps short, and none in functional mode. An
earlier count in this document gave 121, which this check does not
reproduce. The sign-off command's timer, run on release 1.3's FF parasitics,
finds 238. The two timers agree on ``obs_in`` to 0.05 ps, and part on the
register port's inputs at an AO32 whose A2 and A3 pins share a net, where
the flow reads the A2 arc 6.6 ps faster.

Scan pairs whose flops hang on one clock net see almost no skew in shift
mode, which is why the chains are ordered by clock net (see Scan and test).
