17: the derivative's write controls
===================================

The derivative's schedule clocks four tables 10 to 55 ps early instead of the
90 ps of the others, and its placement showed a buffer tree up to 13 stages
deep from the register bank in the northwest to the tables' write ports.
This record, 17e, finds what builds that tree and whether a register-level
change removes it without a change of function or cycle.

What drives the write ports
---------------------------

Release 1.6's derivative (run 16), setup at SS in ps, worst over the eight
tables. Placement is on estimated wires, the schedule stage has the built
tree and its repair, and the final figure is on extracted wires.

=====================  ===============================  ===========  ========  =======  ==========  ========  =====
Write pins             Source                           Pins         Buffers   Deepest  Placement   Schedule  Final
=====================  ===============================  ===========  ========  =======  ==========  ========  =====
``wmask_in``           ``u_csr_bank.access_addr[2]``    512, one     122       12       81.0        148.7     77.0
                                                        net
``wdata_in``           ``access_wdata[31:0]``           16 a bit     119       3        329.8       207.9     192.5
``waddr_in[5:0]``      ``access_addr[8:3]``             8 a bit      15        2        392.8       298.1     283.8
``waddr_in[6]``        ``u_bandN.bank_active``          4 a band     4 each    2        467.2       334.2     307.1
``wen_in``             ``table_we``, one AND3 a table   1            0         0        311.3       260.8     189.8
=====================  ===============================  ===========  ========  =======  ==========  ========  =====

The mask is the only deep tree. All 64 mask pins of a table carry one of two
signals, the half select and its complement, and synthesis leaves the one
register driving 259 pins and one inverter 265. Placement repair then
buffers that net in series, about 11 pins at a stage, so its depth grows
with the pin count and not with distance: band 0's kernel 0 table, 14 um
from the bank, is 12 stages deep, and band 0's kernel 3 table, 67 um away,
four. Write data bits travel as far with 16 pins each and stay at three
stages. The cause is the tree's own structure.

Where the schedule's offsets come from
--------------------------------------

The derivation puts each table at the earliest offset that hold at FF allows
(the floor) and that setup into its write ports still allows (the ceiling).
The floor comes from the read ports at every table (``u_table_index``
registers), never from the write controls. The ceiling of the five reduced
tables is the mask's setup.

=========  ============  ===========  =============  ===========  ============
Table      Mask setup    Floor        Ceiling        Offset       Offset with
           (placement)                               (run 16)     copies
=========  ============  ===========  =============  ===========  ============
b0 k0      94.5          50.6         14.5           -55          -90
b0 k1      357.4         37.3         277.4          -90          -90
b0 k2      349.4         24.6         269.4          -90          -80
b0 k3      340.6         -14.1        260.6          -90          -90
b1 k0      110.6         50.3         30.6           -55          -90
b1 k1      112.1         40.5         32.1           -45          -90
b1 k2      116.0         27.4         36.0           -35          -90
b1 k3      81.0          7.7          1.0            -10          -90
=========  ============  ===========  =============  ===========  ============

A register-level change
-----------------------

The trial gives every table its own two mask registers, the half select and
its complement, loaded from the register port's held address bit on the
same ``start`` strobe and in the same cycle as ``access_addr[2]``, so they
always equal it. The patch is ``runs/17_write_controls.patch``. It was
synthesized, placed and scheduled in the derivative at three threads:

======================================  =============  =====================
Figure                                  Release 1.6    Trial
======================================  =============  =====================
mask buffers at placement               122, one net   78 over 16 nets
deepest mask path, placement/schedule   12/9           4/4
worst mask setup at placement           81.0 ps        161.9 ps
derived offsets                         -10 to -55 at  -90, and -80 at b0 k2
                                        five tables
worst setup out of a table, schedule    23.6 ps        41.1 ps
schedule stage WNS, hold WNS            +26.4, +8.2    +22.0, +8.1
cells, registers after synthesis        40,237, 7,161  40,622, 7,177
utilization at first synthesis          52.01%         52.26%
======================================  =============  =====================

The new path from the bank to the copies crosses the die with one load a
copy and keeps over 330 ps of slack, so the problem does not move. The
placer left the copies 11 to 66 um from their pins and the depth still
stayed at four. The testbench passed nine cases on the trial in Verilator
(``regmap_k4``, ``swap_k4``, ``workload_k4``, ``enables_k4``, ``corners_k4``,
``reset_dp_k4``, ``regmap``, ``swap`` and ``workload``).

Decision
--------

The change is not in release 1.7. The mask registers sit in ``csr_bank``,
``dpd_band`` and ``gain_table``, which the three-kernel cell shares, so it
would reach ``dpd_actuator`` at both grades, whose RTL the start check of
``make signoff`` holds equal to release 1.3's, and it would need a proof
that the copies equal the released register as well as new layouts of all
three. The derivative meets every target with its current schedule, and the
floor, which is set by the read ports, is not the limit. The change is the
proposed fix for the next revision that changes the RTL.

What was not run
----------------

The trial was not routed or signed off, no equivalence proof was run, its
bench runs were nine cases in Verilator only, and no mutant or
coverage run was made on it. The 385 cells that synthesis added beyond the
16 registers were not traced.
