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
  reg_clk trees to the dp_clk tree as scan_clk sees them. It closed hold but
  put the obs_clk registers at 556 ps, far over the 350 ps insertion limit,
  and was dropped.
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
setup, func, SS (flow)          +23.4 ps                +28.2 ps
hold, shift, SS (sign-off)      -131.6 ps               met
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
