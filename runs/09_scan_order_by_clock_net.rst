09: scan chains ordered by clock net
====================================

Run 08 left 1,608 of its 3,065 hold cells on scan inputs. The chains are
stitched by location after the first global placement, before any clock tree
exists, so many scan pairs span two leaf nets of the tree. In run 08, once the
trees and the schedule's taps were built and before any repair, 1,467 of the
5,912 scan pairs had their two flops on different clock nets. At FF in shift
mode those pairs had a median hold slack of 11.1 ps, a worst of -6.1 ps and
81 pairs under the 2 ps margin, against a median of 17.3 ps and a worst of
+11.6 ps for the pairs on one net.

The hold repair then put a cell on 951 of the 1,467 pairs, 870 of which had
met the margin before repair, because the repair also adds delay where hold
is met by only a few picoseconds. It put a cell on 621 of the 4,445 pairs on
one net.

Fix
---

The schedule stage now stitches the chains again right after it has hung
the scheduled pins on their taps, before its first repair
(``flow/scan_order.tcl``). The flops of each clock are grouped by the net at
their clock pins, the nets are visited nearest first from the southwest
corner, and each net's flops nearest first from the last flop taken. The path
is cut into the stitched chains' lengths, so every chain keeps its port, its
clock and its length, and a chain that would end on a flop capturing from
another clock ends on the last flop before it that does not. The stage
writes the new chain report, which the scan shift simulation now reads::

   scan_order: 1467 of 5912 scan pairs change clock net before
   scan_order: 56 cells removed
   scan_order: 193 of 5912 scan pairs change clock net after

The 56 cells had driven old scan connections alone. The step takes 1.5 s.

Results
-------

The run was built with four threads from the flow of run 08 and the change,
and reached the same detailed placement as run 08, which was rebuilt beside
it with the same figures. Sign-off ran ``--only slack,crossings`` on both.

==================================  ======================  ======================
Figure                              run 08                  run 09
==================================  ======================  ======================
scan pairs on two clock nets        1,467                   193
of those under 2 ps before repair   81 (worst -6.1 ps)      4 (worst -0.1 ps)
hold cells at global route          3,065 (229.5 um2)       2,319 (183.7 um2)
hold cells at final                 3,065 (229.5 um2)       2,319 (183.7 um2)
on scan inputs                      1,608 (94.6 um2)        861 (51.0 um2)
on ports                            1,347 (127.2 um2)       1,344 (124.7 um2)
on functional paths                 110 (7.8 um2)           114 (8.0 um2)
share of cell area (8% budget)      4.08%                   3.30%
hold at FF (hold report)            +10.2 ps                +11.4 ps
setup, func, SS (sign-off)          +34.8 ps                +35.1 ps
hold, worst, FF (sign-off)          +9.9 ps                 +11.5 ps
scheduled offsets, worst            +6.3 ps                 +6.1 ps
routed wire length                  219.4 mm                218.2 mm
router markers at final             0                       0
==================================  ======================  ======================

Of the 861 cells left on scan inputs, 737 pad pairs on one net, one each, 98
sit on the 193 pairs that still span two nets and 26 follow the scan input
ports. A pair changes net only between consecutive nets of the path and where
a chain's end was moved.

The same change on the flow of commit c38004e, which still repaired hold to a
10 ps margin, took the hold cells at final from 5,907 (424.2 um2, 7.24%) to
4,870 (364.0 um2, 6.28%). That layout also lost 5 ps of setup at sign-off
(+29.1 ps against +34.2 ps) and had 4.8% more routed wire, which appeared in
the repairs of the global route stage. Neither recurred on the flow of run
08.

The scan shift simulation passed on all 16 chains of the routed netlist with
the new chain report, and check-plan passed on the schedule and final
databases. Equivalence, the bench and the rest of sign-off were not run on
this layout.
