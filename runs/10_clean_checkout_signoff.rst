10: sign-off from a clean checkout
==================================

Each attempt cloned main, linked ``build`` to an empty folder, and ran
``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME`` and the locked
limits beside the clone, so ``lock`` was compared. The layout is the one that
the same commit builds in the work tree: the synthesized netlist and the
schedule stage's database came out bit for bit equal, on six threads.

Attempts
--------

The first attempt, at commit 72d7e16, passed every check but one, and every
own script::

   FAIL  electrical   12 of 13 items passed, 312 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: dp_rst_n, scan_in[15]

``buffer_ports`` passes by ``dp_rst_n``, whose net reaches only the clear
pins of its synchronizer (in run 08 a slew buffer stood there by chance), and
the scan order had connected chain 15's first flop to the port's own net. The
detailed placement and schedule stages now buffer every data input port that
still drives another cell (commit f2953e6).

The second attempt, at commit 749fbfc, also kept each chain's old buffered
input net and moved the scan outputs' buffers onto the new last flops. Its
gate-level runs failed on 7 of 10 bench runs::

   [bench] error: band 1 edge 493: output 80000002, expected 80000000 or before the change-over 80008000

Bit 1 of ``out_band1`` read an undriven net: in one chain the moved buffer
input had taken a functional driver with it. In the work tree the kept input
net also left a shift-mode hold miss of -14.5 ps at one chain's first flop
after routing, on which the repair inserted 776 hold cells to lift every
endpoint near its margin. The attempt was stopped, and both changes were
taken back (commit 287d3ef), leaving the port buffering step alone.

The third attempt, at commit 56979c0, passed.

Verdict
-------

::

   PASS  lock, rebuilt, size, design, structure, grid, lvs, parasitics,
         electrical, slack, corners, equiv, crossings, routing, bench, rtl,
         macros, placement, power, coverage, gatesim, drc, ir, clocks,
         constrained, exceptions, sdc, mutants, goals, faults
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, levels, record

The project's own scripts then passed: ``make reports`` (schedule, clocks,
hold buffers) and ``make own-checks`` (check-plan, check-layout, check-views,
scan-sim, reset-sim, figures). ``make signoff`` took 33 minutes and exited
with 0.

Release
-------

``signoff run signoff/dpd_actuator.toml --release`` then ran on the same
checkout and build, with ``runs/signoff.csv`` as the recording run had
written it. It took 23 minutes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_actuator: 31 passed; not applicable: frozen, antenna, levels

Release 1.0 is commit 56979c0.

What the checks left out, as their notes say: the RTL check proves 17,449 of
19,237 compare points and rests the other 1,788 (table interpolation
registers) on 20,000 random cycles; DRC ran on 36 of the die's 153 windows;
the crossings check judges structure only; power leaves out glitches and
rests on the macros' typical-only views; LVS traces metal and vias to the
cell pins, because the kit has no LVS deck.

Figures
-------

==============================  ======================  ======================
Figure                          run 08                  run 10
==============================  ======================  ======================
setup, SS (sign-off)            +34.8 ps                +38.9 ps
hold, FF (sign-off)             +9.9 ps                 +11.4 ps
drop, VDD / VSS (sign-off)      2.19% / 2.26%           2.18% / 2.26%
power, workload (estimate)      --                      71.5 mW
hold cells, share               3,065, 4.08%            2,311, 3.32%
on scan inputs                  1,608                   858
instances without fill          --                      40,358
SLVT share                      --                      14.6%
dp_clk insertion, skew          --                      290.9 ps, 13.6 ps
obs_clk insertion, skew         --                      188.0 ps, 4.5 ps
scheduled pins, worst error     --                      58, +6.5 ps
==============================  ======================  ======================

The scan order by clock net, measured at four threads in run 09, held at six:
858 hold cells on scan inputs against 1,608, and all hold cells 2,311
(185.1 um2, 3.32% of the cell area).
