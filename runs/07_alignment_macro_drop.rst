07: static drop at the alignment macros
=======================================

The rebuild of run 06 from commit 6fe53a3 gave the same layout and the same
open item. Sign-off's ``ir`` check read::

   fail drop/VDD: 3.9508 % (at most 3), 24.9 mV at u_band0.u_align_delay.u_memory.u_macro (44.768, 50.4)
   fail drop/VSS: 3.9995 % (at most 3), 25.2 mV at u_band1.u_align_delay.u_memory.u_macro (44.768, 34.056)

The location is the macro's centre, where the drop analysis reports any
instance, not a rail node. The cause given in run 06, a stretch of thin rail
at the macro's east edge, was reasoned and turned out to be wrong.

Measurement
-----------

Sign-off's power report of the workload gives each alignment macro 6.74 mW
from the macro's own view (6.61 mW of internal power at the clock) and adds
the specification's 0.6 mW on top, 7.34 mW or 11.6 mA at 0.63 V. Each table
macro carries 7.94 mW. The eight macros draw 61 of the block's 71.6 mW. An
alignment macro is 6.08 x 16.8 um, about a third of a table's area, so it is
the densest load of the block.

``make ir-map`` runs the flow's own static analysis with the workload's power
of each instance and the same macro powers, sheet resistances from the
platform's figures (M1 1.268, M4 0.487, M7 0.401 ohm a square, V1 17.2 ohm a
cut) and the block's M9 pins as sources. On the run 06 layout it found the
worst point at the same two instances, 4.04% on VDD (sign-off 3.95%) and
5.28% on VSS (sign-off 4.00%). Its VSS figure reads higher than sign-off's,
for a reason that was not found, so it was used to compare grids, not to
judge them.

The segment currents of sign-off's solution show the way out of the band 0
macro: its four M5 straps and the four M6 straps over it, then 3.7 mA up the
single M7 strap at x = 41.3 um beside it, and along the M8 straps to the M9
pins, with 4 to 6 mA in each M8 segment next to an M9 strap. With M8 and M9
at a 21.6 um pitch, the macro's current ran up to 16 um along M7 before it
reached M8.

Each change was tried on the routed run 06 database, with the grid rebuilt
and everything else kept:

=================================================  =====  =====
Grid (flow's own analysis, worst alignment macro)  VDD    VSS
=================================================  =====  =====
run 06: M8 and M9 at 21.6 um, macro M5 at 1.44 um  4.04%  5.28%
macro M5 straps at 0.72 um                         3.60%  4.06%
M8 and M9 at 10.8 um                               2.34%  3.48%
both                                               1.96%  2.35%
both, and M7 at 5.4 um                             1.57%  1.87%
=================================================  =====  =====

The top grid's pitch is the main cause and the macro's own straps the
second. M7 at 5.4 um would take signal tracks over the whole die, so it was
left out.

Fix
---

M8 and M9 straps now stand at a 10.8 um pitch, so that every M7 strap meets
an M8 strap within 5.4 um. The alignment macros get a macro grid of their
own with M5 straps at 0.72 um, twice as dense as over the tables. Neither
change takes a signal layer outside the macros. The same run also built the
floorplan at the frozen outline with each band's macros 36 nm off the
centerline, and repaired hold to a 4 ps margin in place of 10 ps.

Results
-------

The run was built from the flow files of commit 9063abc less the last
change (the RVT XOR and XNOR gates were still in), and judged with
``signoff run --only ir,slack,routing,grid,macros,clocks,placement``.

==============================  ======================  ======================
Figure                          run 06 rebuilt          run 07
==============================  ======================  ======================
drop, VDD (sign-off)            3.95% (24.9 mV)         2.18% (13.7 mV)
drop, VSS (sign-off)            4.00% (25.2 mV)         2.25% (14.2 mV)
worst cell, VDD / VSS           2.78% / 2.53%           1.59% / 1.43%
drop, VDD / VSS (flow)          4.04% / 5.28%           1.95% / 2.35%
setup, SS (sign-off)            +34.2 ps                +32.1 ps
hold, FF (sign-off)             +10.7 ps                +10.7 ps
router markers at final         1                       0
hold cells, share of cell area  5,907, 7.24%            4,677, 6.10%
==============================  ======================  ======================

Both rails now hold the specification's 3% with 0.75 points to spare, and the
worst point is still an alignment macro. The pending rows of ``ir`` were
removed. DRC, LVS and the other checks were not run on this layout; the
next whole run judges them.

.. image:: 07_drop_before.png
   :alt: drop map of run 06

.. image:: 07_drop_after.png
   :alt: drop map of run 07

The maps show the flow's own analysis of run 06 (first) and run 07 (second),
VDD above VSS, white at no drop and dark red at 4%, with a cross at the worst
point. The grey bars are the macros.
