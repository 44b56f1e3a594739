01: trial netlist through placement
===================================

The first full-size synthesis of the RTL at ``KERNELS = 3`` was taken through
the floorplan, power grid, scan flop swap, global placement, scan stitching and
detailed placement at the specification's 813.8 ps clock.

Size and the choice of KERNELS
------------------------------

================================  ===========  ================================
Figure                            Value        Source
================================  ===========  ================================
cells after synthesis             33,168       8 macros included
registers                         5,932
cell area after synthesis         4,789 um2    kit LEF sizes, macros excluded
cells after placement             35,258       plus 2,995 tap cells
trial ``dpd_band`` at KERNELS=2   10,517       one band, synthesis alone
trial ``dpd_band`` at KERNELS=3   14,541       one band, synthesis alone
trial ``dpd_band`` at KERNELS=4   17,917       one band, synthesis alone
================================  ===========  ================================

The placed instance count is estimated at about 40,000 before fill: 38,253
cells and taps after placement, a few hundred clock buffers, and 1,000 to 2,000
repair and hold buffers. ``KERNELS = 4`` would add about 6,800 cells and bring
the estimate to about 47,000, but it also adds two table macros, so the block
would hold ten macros instead of the specification's eight. ``KERNELS = 3`` is
kept, since it is the only setting that gives eight macros as placed, and the
count is within the specification's cell ceiling of 100,000.

Timing after placement
----------------------

==========================  ===========  ===========
Stage                       WNS (ps)     TNS (ps)
==========================  ===========  ===========
global placement            +0.8         0
after scan stitching        +29.7        0
detailed placement, repair  +38.3        0
==========================  ===========  ===========

The five worst endpoints are in the 12x6 partial products of the kernel and
cross-product multipliers::

   u_band0.u_kernel.g_kernel[1].u_multiply.iq_low[17]      38.3 (MET)
   u_band1.u_kernel.g_kernel[1].u_multiply.qi_low[17]      40.4 (MET)
   u_band0.u_basis.g_cross.u_cross_product.iq_high[16]     40.8 (MET)
   u_band0.u_kernel.g_kernel[1].u_multiply.qi_high[16]     40.9 (MET)
   u_band0.u_kernel.g_kernel[1].u_multiply.iq_low[16]      41.0 (MET)

Each is logic-bound: about 20 cells of full-adder and majority chains in one
cycle. The first also has a slow launch, because the tap register drives a
fanout of 21. The third crosses the centerline from band 1's product register
into band 0's cross multiplier. Swapping to the scan flop cost about 20 ps a
path, since its setup time is 28 ps against 8.5 ps for the plain flop. The table
read path meets by 44.3 ps with no clock offset yet, and the envelope loop by
78.6 ps.

The placed design is within the 5% of the period that the trial asks for. The
clock tree, the skew schedule and routing were not run here, and hold was not
checked.
