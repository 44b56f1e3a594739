06: 2:1 die, M7 straps and shift-mode crossings
================================================

The first whole sign-off run on a routed layout failed on four checks besides
its missing record::

   FAIL  structure    fail unread_input: csr_addr[0], csr_addr[1]
   FAIL  slack        fail hold/shift/SS: -0.13164 ns, u_csr_port.hold_wdata[25] to
                      u_csr_bank.access_wdata[25]; 57 of 12840 endpoints miss
                      fail output_hold/shift/SS: -0.046415 ns, u_csr_port.csr_rdata[31] to csr_rdata[31]
   FAIL  ir           fail drop/VDD: 3.7322 % (at most 3), 23.5 mV at u_band0.u_align_delay.u_memory.u_macro
   FAIL  drc          fail rule/M7.W.2: 44 markers, fail rule/V6.S.1-2-3: 644 markers

The project's own figures also showed that the die was 1.961 to 1, because the
floorplan made the core 2:1 and then added the margin on every side.

Causes and fixes
----------------

- The two low address bits select nothing, because registers are 32-bit words.
  They are listed as unread inputs with that reason.
- In shift mode every flop loads its scan input, so the register port's
  crossings capture nothing there, but the shift constraints timed them as
  ordinary paths on scan_clk between three trees that are balanced only for
  their own clocks. The shift constraints now bound the four crossings as the
  functional ones do, without hold. An earlier attempt delayed the obs_clk and
  reg_clk trees to the dp_clk tree as scan_clk sees them. It closed hold, but
  the tree stage's placement estimate put the obs_clk registers' mean at
  556 ps, and an extracted clock report of that layout measured 329 ps of
  insertion, close to the 350 ps limit. The two measures were not reconciled.
  The balancing was dropped, since the crossing bounds close shift hold
  without delaying the functional trees.
- The M6 straps joined the M9 straps through via stacks whose M7 landings were
  as wide as the 1.6 um M9 strap, over the 640 nm M7 width limit, and the V6
  cuts stood too close. M6 now joins M8 through M7 straps of 0.544 um at a
  10.8 um pitch, with a V6 cut pitch of 0.34 by 0.08 um.
- The floorplan now sizes the core so that the die, core plus margin, is 2:1.
  The core is 163.08 x 79.38 um and the die 167.40 x 83.70 um.

Results
-------

==============================  ======================  ======================
Check                           First routed layout     Run 06
==============================  ======================  ======================
die                             166.27 x 84.78 um       167.40 x 83.70 um
setup, func, SS (sign-off)      +32.7 ps                +34.2 ps
hold, shift, SS (sign-off)      -131.6 ps               +33.3 ps
hold, worst, FF (sign-off)      +13.6 ps (func)         +10.7 ps
DRC markers (sign-off deck)     688                     0
IR drop VDD / VSS               3.73 / 3.28 %           3.95 / 4.00 %
hold-buffer area                not measured            7.24 % of cell area
==============================  ======================  ======================

The M7 straps did not lower the drop. An estimate with uniform cell power in
the flow's own analysis gave 1.2% for the new grid against 2.3% for the old,
but sign-off, with the workload's power and 0.6 mW on each alignment macro,
puts the worst point on the alignment macros themselves, where the macro's M4
supply strips join the grid. That drop stays open. The hold buffers grew,
mostly on scan inputs repaired for shift mode, and stay under the 8% budget
with little room.

Sign-off report
---------------

The verdict lines of the whole run on this layout::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  crossings    6 of 6 items passed, 227 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  parasitics   3 of 3 items passed, 261 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        42 of 42 items passed, 263 s
   PASS  corners      11 of 11 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  macros       11 of 11 items passed, 426 s
   PASS  rtl          7 of 7 items passed, 567 s
   PASS  routing      5 of 5 items passed, 591 s
   PASS  bench        16 of 16 items passed, 642 s
   PASS  coverage     3 of 3 items passed, 749 s
   PASS  power        6 of 6 items passed, 758 s
   PASS  gatesim      20 of 20 items passed, 779 s
   PASS  drc          3 of 3 items passed, 823 s
   FAIL  ir           0 of 2 items passed, 874 s
           fail drop/VDD: 3.9508 % (at most 3), 24.9 mV at u_band0.u_align_delay.u_memory.u_macro (44.768, 50.4)
           fail drop/VSS: 3.9995 % (at most 3), 25.2 mV at u_band1.u_align_delay.u_memory.u_macro (44.768, 34.056)
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  clocks       16 of 16 items passed, 1303 s
   PASS  constrained  19 of 19 items passed, 1303 s
   PASS  exceptions   3 of 3 items passed, 1303 s
   PASS  sdc          23 of 23 items passed, 1304 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpd_actuator: run once with --record, and commit it
   SIGNOFF FAIL dpd_actuator (not signed off): 26 passed; failed: ir, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock line is left out: lock was not compared in this run, because it ran in a copy of the
project without the locked folder beside it. The same checks under CI pass it.
