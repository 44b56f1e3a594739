13: register port fixes in metal alone, release 1.3
===================================================

Release 1.3 fixes two faults of the register map that software meets. A
``STATUS`` write clears RESET_SEEN only once a ``STATUS`` read has been
performed since the last ``dp_clk`` reset, so a clear that was waiting when
a reset started no longer hides it. A write to an address that the map does
not name now sets WRITE_ERROR. The change is made on the spare cells of
release 1.2, in metal alone: no cell of the base layers, fill included, is
added, removed, resized or moved.

Every layout below was built with six threads. Run 13 is
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit
``7d7e616``, followed by ``signoff run signoff/dpd_actuator_metal.toml
--release`` on the same checkout and build.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` took 59 minutes 27 seconds from the
empty build folder and gave SIGNOFF PASS (31 passed; antenna, levels and
record not applicable), and its own scripts all passed (``reports: all
passed``, ``own-checks: all passed``). The release run on the same checkout
and build took 23 minutes 47 seconds:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  slack        42 of 42 items passed, 346 s
   PASS  rtl          7 of 7 items passed, 836 s
   PASS  faults       10 of 10 items passed, 284 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_actuator_metal: 32 passed; not applicable: antenna, levels

The routed netlist, GDS and DEF of the release equal those of the rehearsal
build byte for byte, so the metal stages are deterministic at six threads.

Two clean-checkout attempts came before it. At ``9d438a0`` sign-off found no
``build/metal_src/design.json``: nothing in the layout stages needs the
release 1.3 sources, and the rehearsal build had them from earlier work.
``make signoff`` now builds them. At ``ef86adb`` every check passed but
``faults`` (9 of 10): the planted fault of the hold-buffer budget stopped in
its own build, on the ``dont_touch`` of a spare flop (ODB-0370), since the
layout read back from its DEF lists the spare flops ahead of the start
flops. The fault now passes over ``dont_touch`` flops, and ``faults`` passed
10 of 10 on the rehearsal build before run 13 started.

The start
---------

``make check-start`` rebuilds release 1.1 and release 1.2 and compares them
with runs 11 and 12 (``eco/release_1.1.sha256`` and
``eco/release_1.3/release_1.2.sha256``):

.. code-block:: text

   check-start: PASS, the release 1.2 start equals release 1.1
   dpd_actuator.v: OK
   dpd_actuator.gds: OK
   dpd_actuator.def: OK
   check-start: PASS, the release 1.3 start equals release 1.2

The change
----------

The map (``eco/release_1.3/spare_map.txt``) takes one flop and nine gates
from clusters c08 and c09, beside the register bank, and reads twelve nets
of the release 1.2 layout whose function the change needs: the address
decode (address bits 15 to 6 clear, table space, ``STATUS``, bits 3 and 2
both set), the read strobe, RESET_SEEN and the inverted reset of the
register bank. ``scripts/net_functions.py`` found them: it simulates the
routed netlist of release 1.2 on random words, with the register bank's
flops free, and compares each net's values with the wanted functions. The
proof of the routed netlist confirms them.

======================  =======  ======================  ========================
Signal                  Cluster  Spare                   Function
======================  =======  ======================  ========================
reset_seen_read         c09      ``sdfhx1_0``            read-seen flag
reset_seen_read_next    c09      ``aoi22x1_0``           its reset and set
status_read_n           c09      ``oai22x1_0``           NAND2 of read and STATUS
reset_seen_keep_n       c09      ``nand2x1_0``           RESET_SEEN held
reset_seen_next         c09      ``nand2x1_1``           RESET_SEEN's D
band_bits_equal         c08      ``xor2x1_0``            address bits 5 and 4
page_hole_n             c08      ``oai22x1_0``           not a hole of page 0
unnamed                 c08      ``aoi22x1_0``           unnamed address
error_cause_n           c08      ``nor2x1_0``            causes of WRITE_ERROR
error_cause             c08      ``invx2_0``             into the start gate
======================  =======  ======================  ========================

The route stage held 41,227 nets as special wiring and routed the 25 nets
of the change on M2 to M4 in 11 seconds, with no router marker. The final
stage read the spliced DEF back and found no marker and no wiring fault on
any net. M4 could not be left out: six of the nets that the change
reroutes in full, the tie net of c09 among them, had M4 wires before, so
M4 changes whatever layer their new wires take. The nets, their routed
length and layers
(``scripts/route_lengths.py``), are the 10 new nets (0.5 to 21.5 um), the 12
read nets (16.3 to 40.3 um, the longest ``net1050``, the inverted reset), the
old D net of RESET_SEEN (its driver alone, no wire) and the tie nets of c08
and c09. The change touches M1, V1, M2, V2, M3, V3 and M4: these are the
masks that it remakes. V4 and every layer above are held under ``[frozen]``
``layers``.

A first map ORed the unnamed address after WRITE_ERROR's old next state,
with an inverter and an OAI22 between the old gate and the flop. That path
runs through the ``STATUS`` decode, and the flow gave it +11.9 ps at SS,
under the 20 ps that the change aims at:

.. code-block:: text

   u_csr_bank.write_error$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1059.1 1047.2   11.9 (MET)
     ... _63853_/Y (OAI22x1)  spare_c09_invx2_0/Y (INVx2)  spare_c09_oai22x1_0/Y (OAI22x1)

The map now joins the unnamed address to WRITE_ERROR's other causes at the
C input of the AO221 that gathers them (``_63848_``), so the flag keeps its
own reset and clear, and the path through the decode gains no gate. The
``STATUS`` NAND for the read flag moved from c08 to c09, nearer the decode
that it loads. The worst setup path of the layout is again a multiplier's,
and no buffer was needed.

Proofs
------

The equivalence tool proves the routed netlist equal to the release 1.3 RTL
(``make equiv-final``). It first gave no answer (exit 2, "no relation
between the registers was found"): the synthesis stages that guide it map
every RTL register to an instance, and the taken spare flop keeps its spare
name. Named ``u_csr_bank.reset_seen_read$_DFFE_PP_``, as the synthesis of
the release 1.3 RTL names the register, in the tool's copy of the netlist
(``eco/release_1.3/register_names.txt``), it passes:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   equiv: PASS

These set-ups gave no answer before that, each run once: no rename with the
stages of release 1.2; the bare RTL name with the stages of either
synthesis; the bare name with both resets named in the job; and, to find
the cause, each half of the change alone (with the release 1.3 stages, the
WRITE_ERROR half left 131 multiplier points open, the RESET_SEEN half every
point). Sign-off's
``equiv`` compares the routed netlist with the netlist of ``metal_edit``,
and its ``rtl`` compares it with the release 1.3 RTL, 1,790 of 19,269
points on random cycles as in release 1.2.

Tests
-----

The bench has a new run, ``reset_seen``, written from the interface
specification: the hazard itself (a clear raised two ``dp_clk`` edges
before ``dp_rst_n`` falls is performed after the reset and leaves RESET_SEEN
set), read then clear, clear with no read, read then reset then clear, a
``reg_rst_n`` reset alone, and an access in the first cycle after each reset.
The writes to unnamed addresses (0x000C, 0x0030, 0x0FFC, 0x2000, 0xFFFC and
eight more), to ``ID`` and to kernel 3, reads of unnamed addresses and the
clear of WRITE_ERROR are in ``regmap``. They were first a run of their own,
``write_error``, which made 13 runs where the specification's limit allows
12, so they went into ``regmap``. Eight earlier cases cleared RESET_SEEN
without a read and now read ``STATUS`` first, as the recovery sequence says.
On the release 1.2 RTL, ``reset_seen`` fails with 7 errors (the first
``read of 0008 gives 00000330, expected 00000331``), among them the hazard.

``make metal-mutants``: 27 of 27 mutants of the new logic caught, three of
them first by the new assertion. Sign-off's mutants: 28 of 30 and 18 of 20,
the same survivors as release 1.2. Coverage 99.48% of lines and 99.30% of
branches.

Findings from reading release 1.2
---------------------------------

- Sign-off's count of 10 removed cells is right: ten tie cells of the band 1
  alignment macro lost their net in the release 1.2 repair and stay in
  place. The run 12 record names them, and ``make frozen-lists`` now counts
  as sign-off does and fails on such a cell.
- The run 12 record gives the causes of the 20 tie cells, the 99 buffers and
  the cone placement of the release 1.2 repair.
- The valid gate of the clip is not an equivalent mutant. An invalid sample
  can carry a clipping sum when ALIGN is raised after a swap within 32 valid
  words of a ``dp_clk`` reset. The register port reaches that window at an
  8 ns ``dp_clk``, which the interface allows, and not at 1228.8 MHz. The
  equivalence tool reported the kernel and the band with the mutant as not
  equivalent, and gave no answer at the top. A case ``reset_align_sat``,
  run at 8 ns outside ``design.json`` since all 12 runs are taken, catches it
  (``read of 0008 gives 00000115, expected 00000111``), and
  ``make eco-mutants`` now runs 24 mutants, every one caught.
- The views are right about the input ports. The constraints drive every
  input through a ``BUFx2``, whose delay and edge the flow and sign-off count
  as hold slack (up to 7.9 ps at ``obs_in[106]`` in shift mode at FF) and the
  views leave to the chip. With the driving cells taken out of the same
  session, ``obs_in[106]`` reads 2.88 ps, as the views give it; extraction,
  corner loading and the clock latency account for under 0.5 ps. The
  specification now adds 8 ps to the hold basis at input ports. In the
  release 1.2 layout, whose port paths release 1.3 keeps, 121 inputs fall
  short of it in shift mode at FF, by 5.1 ps at most. They need hold
  cells, which a metal-only change cannot add.

Figures
-------

=========================================  ========================  ========================
Figure                                     Release 1.2 (run 12)      Release 1.3 (run 13)
=========================================  ========================  ========================
setup at SS, func                          +29.2 ps                  +29.2 ps
hold at FF, both modes                     +7.5 ps                   +7.5 ps
paths of the change, setup at SS (flow)    --                        +160.2 ps through the
                                                                     spares, +112.3 ps into
                                                                     WRITE_ERROR
paths of the change, hold at FF (flow)     --                        +27.8 ps into the changed
                                                                     registers, +19.7 ps on
                                                                     the flop's scan output,
                                                                     both modes
dp_clk insertion, skew                     293.3 ps, 16.8 ps         293.3 ps, 16.8 ps
obs_clk insertion, skew                    191.1 ps, 14.5 ps         191.1 ps, 14.5 ps
schedule, worst error                      -5.3 ps                   -5.3 ps
hold cells                                 537 (46.3 um2, 0.85%)     537 (46.3 um2, 0.85%)
instances, fill left out                   39,074 (38,918 without    39,074 (38,918 without
                                           spares)                   spares), 10 spares taken
cell area                                  5,497.8 um2               5,497.8 um2
utilization after layout                   57.74%                    57.74%
SLVT share                                 15.17%                    15.17%
power, workload                            71.57 mW (leakage 1.76)   71.57 mW (leakage 1.76)
IR drop VDD, VSS                           2.19%, 2.26%              2.19%, 2.26%
DRC                                        0                         0
longest scan chain                         412                       412
=========================================  ========================  ========================

``[frozen]`` against the release 1.2 DEF: ports, pins, pin order, outline,
placement, clock tree and base layers kept, and V4 to Pad unchanged (19 of
19 items), with no exception. cells_added, cells_removed, cells_resized and
cells_moved are 0, nets_rerouted 25.

The spares: c08 and c09 each gave five cells, 146 are left (``make
spare-report``), and the specification restates the spare plan from this
measurement. Every scan chain keeps its length and order, and the scan shift
simulation passes through all 16 chains of the routed netlist.

Time, at six threads beside a clean-checkout sign-off run: the three metal
stages took 1 minute 4 seconds from the release 1.2 database to the routed
release 1.3 files, against 19 minutes 29 seconds for the full flow in run
12. The synthesis of the release 1.3 RTL, which only guides the proof, took
36 seconds more.

New checks seen to fail
-----------------------

- ``make check-start`` with a release 1.2 checksum changed by one digit:
  ``check-start: FAIL, the release 1.3 start differs from release 1.2``.
- ``scripts/splice_def.py`` with a routed net that lost one pin:
  ``splice_def: m13_unnamed joins other pins``.
- ``make spare-report`` with no map: ``spare_c08_aoi22x1_0/A1 is driven by
  '_63786_', not by its cluster's tie cell, and no map takes it``.
- ``make metal-paths`` with no map: ``SPARE_MAP names no map of the
  change``.
- The figures and the hold report before they read the map: both failed on
  the two taken spares that drive start cells.
- ``make frozen-lists`` on the run 12 folder: 10 start cells cut off, FAIL.
- ``scripts/route_lengths.py`` on a net that the DEF lacks.
- ``tools/equiv.sh`` with a rename of an instance that the netlist lacks
  stops with ``is not an instance``; the proof without the rename gave no
  answer (exit 2), a fail.
- ``make metal-mutants``: each of 27 mutants fails the bench; ``reset_seen``
  and ``regmap`` fail on the release 1.2 RTL.

Not run or not met
------------------

- The 121 input ports short of the new 16 ps hold basis in shift mode stay
  short: their repair needs hold cells. Every one meets hold in the views
  (+3.1 ps or more). The count was taken on release 1.2 and not again on
  release 1.3, which changes no port path.
- The views' LEF lists the pins in another order than release 1.2's, since
  the layout is read from its DEF; the pins and their shapes are the same.
- The old D net of RESET_SEEN and its inverter stay in the layout without a
  load, as do the old read data logic of release 1.2 and the 20 tie cells on
  no net.
- The case ``reset_align_sat`` runs only in ``make eco-mutants``, not in
  sign-off's bench, which allows 12 runs.
