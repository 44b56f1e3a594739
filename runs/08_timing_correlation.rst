08: timing correlation and the hold margin
==========================================

Run 07 closed the drop but kept the flow's hold margin and libraries as they
were. Three findings on the rebuild of run 06 set this run's changes.

Causes and fixes
----------------

- The RVT XOR and XNOR gates' FF view has an unconditional A to Y and B to Y
  arc, with the delays of the negative-unate arc, which the SS view lacks.
  The flow loads both corners in one session, and the timer passes that arc
  by::

     [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.

  Paths through the gates stay timed at FF through their conditional arcs
  (a hold path through ``_39638_/A`` of an ``XOR2x1_ASAP7_75t_R`` was found
  at both corners), so nothing went untimed in the flow. Sign-off loads one
  corner a session and times all three arcs. For a rising input to a rising
  output the dropped arc is 4.8 ps faster (8.0 against 12.8 ps in the first
  entry of its table), so the flow saw more hold slack through these
  gates than sign-off. Synthesis and every repair now leave the 1,192 RVT
  XOR and XNOR gates out. The LVT and SLVT ones have the same arcs at every
  corner.
- Where a corner has two issues of a library, the flow took whichever the
  file system listed first, and sign-off takes the older. The flow now takes
  the older too.
- Over the 400 endpoints closest to a hold miss at FF, the flow's routed
  slack exceeded sign-off's by 0.02 to 2.06 ps, 0.50 ps on average, on the
  rebuild of run 06. The hold margin on top of the specification's 10 ps
  uncertainty falls from 10 ps to 4 ps, twice the worst figure.

Results
-------

The run was built from commit 9063abc with ``make final`` and judged with
``signoff run --only`` on every layout and timing check (18 checks, all
passed). Bench, mutants, coverage, gate-level simulation and power were not
run on this layout.

==============================  ======================  ======================
Figure                          run 07                  run 08
==============================  ======================  ======================
setup, SS (sign-off)            +32.1 ps                +34.8 ps
hold, FF (sign-off)             +10.7 ps                +9.9 ps
drop, VDD / VSS (sign-off)      2.18% / 2.25%           2.19% / 2.26%
hold cells                      4,677                   3,065
share of cell area              6.10%                   4.08%
hold cells on macro inputs      29                      0
router markers, DRC, LVS        0, not run, not run     0, pass, pass
==============================  ======================  ======================

The hold cells by where they sit, from the rewritten hold report: 1,608 on
scan inputs, 1,347 on ports (mostly ``obs_out`` and the register port's
outputs, needed in shift mode) and 110 on functional paths. Run 07 was
counted with the earlier report, which grouped chains by their load pins;
its total is comparable, its groups are not.

The hand-off views of this layout pass ``make check-views``, including the
shift-mode hold at ``out_band0`` and ``out_band1`` that failed on the
rebuild of run 06.
