05: hold in shift mode
======================

The first routed layout with the schedule at -90 ps passed sign-off's
routing, electrical and clocks checks, and setup and hold in functional mode
at all three corners. Hold failed in shift mode alone::

   FAIL  slack        36 of 42 items passed, 349 s
         fail hold/shift/SS: -0.13164 ns (at least 0), u_csr_port.hold_wdata[25]$_DFFE_PP_/QN
         to u_csr_bank.access_wdata[25]$_DFFE_PP_/D; 57 of 12840 endpoints miss, by 6.154 ns in all
         fail output_hold/shift/SS: -0.046415 ns (at least 0), u_csr_port.csr_rdata[31]$_DFF_P_/QN
         to csr_rdata[31]; 33 of 369 endpoints miss, by 1.361 ns in all

=================================  ==========  ==========
Sign-off, first routed layout      SS          FF
=================================  ==========  ==========
setup, functional                  +32.7 ps    met
hold, functional                   +33.4 ps    +13.6 ps
hold, shift                        -131.6 ps   -94.9 ps
=================================  ==========  ==========

Trees apart in shift mode
-------------------------

In shift mode scan_clk drives all three trees through their muxes, so the
register port's crossings and the pins of every port are timed on one clock.
Each tree had been balanced for its own clock only: at SS the ``reg_clk``
registers sat at 131 ps and the ``dp_clk`` registers at 283 ps. The tree stage
now adds BUFx4f cells right after the ``obs_clk`` and ``reg_clk`` muxes until
each tree's mean, counted from the scan_clk pin, is within half a buffer of
the latest one. The first attempt balanced the trees by their functional
means, which left the obs_clk tree late in shift mode, because scan_clk
reaches the three muxes over wires of different length. Counted from scan_clk,
the trees came to 406.7, 412.6 and 406.1 ps at SS after 9 buffers on obs_clk
and 11 on reg_clk.

The routed layout then showed the scan_clk wires rebuffered with RVT
inverters, 313 ps to the obs_clk mux against 220 ps to the dp_clk mux. The
functional constraints hold scan_clk constant, so every later repair took
those wires for data. The tree stage now marks the scan_clk wiring up to the
muxes as not to be touched.

Hold repair in shift mode
-------------------------

With the trees together, 756 endpoints still missed hold in shift mode on the
placed wires:

=====================================================  =========  =======
Paths                                                  Worst FF   Count
=====================================================  =========  =======
scan inputs to the first flop of a chain               -70.5 ps   16
register port crossings, reg_clk to dp_clk             -37.3 ps   48
``read_data`` to ``csr_rdata`` and the other way back  -34.9 ps   35
band, capture bus and register port inputs             -13 to -21 ps  368
``obs_out`` and ``csr_rdata`` outputs                  -14 to -25 ps  286
=====================================================  =========  =======

The port paths count from the mean clock arrival through a reference pin, and
no reconvergence credit is given between that pin's path and the capture
path, so the spread of the 5% derates over the long scan_clk path appears at
every port. The first flops of some chains sit behind a clock gate. None of
these paths is timed for hold in functional mode, because the functional
constraints hold the scan inputs constant and bound the crossings without
hold.

The global route stage now repairs hold with the shift constraints alone on
the placed wires, and then replaces them with the functional ones. A stage
after detailed routing repeats the check on extracted wires.

========================================  ===========  ==============
Shift hold repair on placed wires         Hold cells   Cell area
========================================  ===========  ==============
margin 10 ps, buffers only                4,096        not kept
margin 2 ps, buffers only                 4,014        +4.2%
margin 2 ps, with the kit's delay cells   2,800        +2.5%
========================================  ===========  ==============

The margin hardly matters, because the repair lands about 14 ps over it at
the other corner. The delay cells (HB1xp67 to HB4xp67), which the dont-use
list bars with the other ``xp`` cells, are allowed for every hold repair from
the schedule stage on. The functional hold repair of the schedule stage fell
from 1,984 to 1,550 cells with them.

After routing, shift hold met by 14.9 ps in the flow's timing, and the routed
repair stage had nothing left to do. Run 06 has the sign-off figures.
