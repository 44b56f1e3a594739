15a: paths of the 1474.56 MHz grade before any change
=====================================================

The 1474.56 MHz grade runs ``dp_clk`` at 678.17 ps, 135.63 ps shorter than
release 1.4. Before any change to the flow or the floorplan, the release 1.4
sources were synthesized and placed at that period with the flow as it
stood: scan flops, clock gates, derates and uncertainty in, and the release
1.4 schedule (every macro 90 ps early, the envelope loops 10 ps late). The
only change was the grade selection itself (commit ``b8a8fd5``, with
``flow/global_place.tcl``, ``flow/scan_order.tcl`` and ``flow/settings.tcl``
as released). The flow ran with six threads, as every run of release 1.5.

``make path-classes`` (``scripts/path_classes.tcl``) read three databases at
SS on placement-estimated wires, in both modes: after detailed placement
(ideal clocks, after the placement repair), after the schedule stage (tree
and schedule built, before any routing repair) and after global routing
(after its repair). Each endpoint counts once, in the class of its worst
path. The reports are in ``runs/15_paths/``.

Synthesis at 678.17 ps gave 36,622 cells and 6,919.7 um2, against 33,725
cells and 6,644.3 um2 at 813.8 ps, which fills the released outline to
54.69% at the first synthesis.

Setup by class
--------------

Worst slack in ps, with the failing endpoints in parentheses where there are
any.

================================  =========  ===============  ===============  ============
Class                             Endpoints  Placed (ideal)   Tree, schedule   Global route
================================  =========  ===============  ===============  ============
scan outputs, functional mode     16         +51.8            -41.0 (6)        -42.2 (6)
kernel multiply, sum, saturation  2,629      +34.6            -24.8 (9)        +12.2
basis terms                       1,908      +36.5            -10.1 (5)        +13.1
input ports                       374        +136.3           -1.3 (1)         +34.0
alignment                         1,131      +38.0            -1.1 (1)         +12.4
CORDIC stages                     2,138      +43.1            +5.1             +25.9
table read to interpolation       110        +35.1            +12.7            +50.2
band output ports                 64         +53.2            +12.8            +18.6
envelope loop                     83         +43.5            +14.1            +35.2
interpolation                     1,124      +45.8            +17.9            +15.1
sums to SAT flags                 34         +71.2            +26.6            +24.6
register bank and port            335        +133.9           +80.2            +80.2
table index to macro address      864        +150.3           +86.4            +86.4
register-port crossings           82         +452.6           +445.4           +445.4
shift mode                        13,328     +5,340.2         +5,159.3         +5,159.3
================================  =========  ===============  ===============  ============

The worst path of each failing class after the tree:

.. code-block:: text

   -41.0  u_band1.sample_line[3][31]$_DFF_P_/QN -> scan_out[5]
   -24.8  u_band1.u_kernel.g_kernel[0].u_multiply.qq_low[0]$_DFF_P_/QN -> u_band1.u_kernel.g_kernel[0].kernel_i[24]$_DFF_P_/D
   -10.1  u_band1.u_basis.g_cross.u_cross_product.qi_high[5]$_DFF_P_/QN -> u_band1.u_basis.g_cross.cross_term[17]$_DFF_P_/D
    -1.3  in_frame -> u_band0.in_flight$_DFF_P_/D
    -1.1  u_band1.u_align_delay.out_rounded[2]$_DFF_P_/QN -> u_band1.u_basis.g_cross.u_own_product.iq_low[16]$_DFF_P_/D

Only the scan outputs stay short after the routing repair. Their chains
ended wherever the stitch left them, up to 190 um from the north-edge pins
(release 1.4 measures 101 um on average), and the functional budget of 405
ps leaves 248 ps for clock-to-output and wire at this period. Everything
else that fails after the tree is within 25 ps and is repaired at global
routing.

Table and alignment macros
--------------------------

``scripts/derive_schedule.tcl`` gives each macro's two sides on the placed
database with ideal clocks: setup into the read and write ports, and setup
out of the macro through the first interpolation step (or the alignment's
rounding), in ps at SS. An offset moves slack from one side to the other,
so their sum is what no offset changes. The hold floor is the least early
offset that hold into the ports at FF needs, and the hold cap the largest
that hold out of the macro at FF allows (both in ps at SS, with the FF
offset taken as half the SS one). The 350 ps insertion limit allows about
160 ps: the early branch reaches the macros at about 190 ps at SS, and the
registers' tree could be made as late as 350 ps.

=============================  ====  =====  ====  ===  =====  ========  ======
Macro                          Read  Write  Out   Sum  Floor  Hold cap  Offset
=============================  ====  =====  ====  ===  =====  ========  ======
band 0 table 0                 436   264    36    300  55     361       -90
band 0 table 1                 428   156    37    193  44     354       -75
band 0 table 2                 424   150    35    185  49     359       -70
band 0 alignment               471   439    77    515  53     364       -90
band 1 table 0                 366   161    37    197  55     358       -80
band 1 table 1                 269   161    42    203  23     387       -80
band 1 table 2                 264   169    38    207  40     359       -85
band 1 alignment               434   435    56    490  48     356       -90
=============================  ====  =====  ====  ===  =====  ========  ======

Every sum is between 185 and 515 ps, so every table closes by its offset,
with the write side binding, and neither a faster first interpolation step
nor a move of part of it into the second cycle is needed. The plan's figure
of -14 to +50 ps came from the release 1.4 schedule's reasons, whose "setup
into the ports keeps" figure is already after the 90 ps offset, and from the
release's synthesis at 813.8 ps. Added back, those reasons give +76 to +131
ps at 678.17 ps, and synthesis at the grade's period shortens the out side
by a further 130 ps (42 ps of slack at 813.8 ps, 35 to 42 ps at 678.17 ps).

The means chosen
----------------

- Each scan chain ends on the flop nearest its scan output
  (``flow/scan_order.tcl``), so that the functional budget of the scan
  outputs stays as it is.
- Each band's kernel, output register and saturation flag are placed in a
  region east of its tables (``flow/global_place.tcl``), for the output
  ports and the guide of the plan, at both grades.
- Synthesis at the grade's period, the placement and routing repairs and
  the leakage stage as they are. The kernel, basis, alignment and input
  classes fail by at most 25 ps before the routing repair and meet after
  it.
- The schedule derived anew from the guided placement at 678.17 ps
  (``flow/schedule_1474.csv``). The envelope loops get no offset: the loop
  meets setup at SS by itself (+35.2 ps at global routing), and hold into
  the loop at FF leaves no room for a late one.
- No RTL change: no class needs logic moved between stages.

What was not run
----------------

These are the flow's own timer on placement-estimated wires, not sign-off.
The baseline was not routed in detail.
