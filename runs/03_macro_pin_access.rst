03: access to the macro pins
============================

The first two runs to detailed routing failed at the pins of the register
file macros. Global routing had no overflow in either.

Pins off their track
--------------------

The first run stopped as detailed routing began::

   [ERROR DRT-0073] No access point for u_band0.g_kernel\[2\].u_gain_table.u_memory.u_macro/rdata_out[0]
   (fakeregfile_128x64). 1564 pins have none ...

Each macro pin is a 24 nm square of M4 at the macro's edge. The floorplan
placed band 0's macros with their bottom edge on the centerline at 42.39 um,
which is not a multiple of the M4 track pitch of 48 nm, so no pin lay on a
track. The floorplan now moves each macro to the nearest position that puts
its pins on M4 tracks, band 0 up and band 1 down, so that the two bands never
overlap. Band 0's macros moved up by 42 nm and band 1's down by 30 nm.

Vias on the pins
----------------

With the pins on their tracks, routing ended with 1,003 markers after ten
rounds, and extraction then refused the layout (RCX-0577). Every marker lay
within 1 um of a macro's pin edge:

=======================================  =======
Marker at the pin edges                  Count
=======================================  =======
M4 spacing, wire to macro obstruction    254
M4 spacing to the macro's supply strips  254
M4 end-of-line spacing and keep-out      303
M4 corner spacing                        103
M5 and M6, shorts and spacing            89
=======================================  =======

The router had dropped a VIA45 onto each pin wherever an M5 track crossed it,
and ran M5 along the pin column. The via's M4 landing reaches 23 nm on either
side of the pin's middle and so comes within 69 nm of the macro's M4
obstruction, where the wide-metal spacing is 72 nm. The floorplan now also
shifts each macro by less than one M5 pitch so that its pins lie midway
between two M5 tracks. The router then leaves each pin along its M4 track.

=========================  ================  ===================
Run                        Router markers    Detailed routing
=========================  ================  ===================
pins off the M4 tracks     not routed        stopped (DRT-0073)
pins under M5 tracks       1,003             10 rounds, no close
pins between M5 tracks     0                 944 s
final placement (run 05)   0                 64 s
=========================  ================  ===================

This changes the floorplan stage. The macro positions move by less than
50 nm, and the placed timing stayed within 2 ps. The routing at the pin edges
is still the hardest part of the layout: the write data of the register port
reaches all six tables, so each of those nets has twelve macro pins, and the
router spent most of its time on the last few of them in the run at 944 s.
