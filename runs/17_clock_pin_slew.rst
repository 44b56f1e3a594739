17: macro clock pin slew, third attempt
=======================================

In release 1.6 the two clock pins of band 1's kernel 0 table at the
1474.56 MHz grade saw 79.6 ps of slew at TT, over the 60 ps that the project
holds every clock pin to. The schedule stage had hung that table's tap, 30 ps
later than the earliest offset, on the register tree and sized it as a
``BUFx4f``, the weakest of the tap sizes, because that size came nearest the
latency. 16j (SLVT sizes on every early tap) and 16k (no ``BUFx4f``) were the
first two attempts and were not released.

Fix
---

A tap that hangs on the register tree now chooses its net and its size
together. The stage ranks the tree nets below the second level as before,
tries the six best, each with every tap size, and keeps the pair that comes
nearest the intended latency. A size whose slew at the tap's pins exceeds
80 ps at SS on placed wires is passed over, both there and when a tap is
sized again in the second pass or in the ECO stage. A macro's two clock pins
read about 1.5 times slower at SS than at TT (120.5 and 79.6 ps for the
``BUFx4f`` of release 1.6), so the limit leaves about 7 ps at TT for routing.
The delay that a later tap needs then comes from where it hangs, one or more
levels deeper, and the last stage keeps a size that drives the pins.

17a, the first try, ranked the nets once with a fixed 25 ps for the tap's own
delay and tried only the six best. In the derivative all six were too late,
and the four tables on the register tree came out 14.0 to 30.9 ps late at the
schedule stage. That layout was discarded. The stage now measures the tap's
delay on the first net, with the middle size, and ranks the remaining nets
again after each try, as the early branch's root already did.

.. code-block:: text

   17a k4: schedule_tap_6 on clknet_5_0_0__07775_, BUFx12f_L, intended 247.9 ps, off by +30.9 ps
   17c k4: schedule_tap_6 on clknet_leaf_2__07775_, BUFx8_L,  intended 253.8 ps, off by -0.9 ps, slew 65.6 ps
   17c 1474: schedule_tap_1 on clknet_leaf_0__06419_, BUFx12f_L, intended 221.7 ps, off by +1.8 ps, slew 46.6 ps

Results
-------

Worst macro clock pin slew from the clock report on the final database, read
on the open extractor's parasitics, and the schedule's worst pin at SS. The
run 17c and release run 17 layouts are the same (``runs/17_release.rst``).

===============================  ==========  ===========  ==========
Figure                           1228.8 MHz  1474.56 MHz  derivative
===============================  ==========  ===========  ==========
macro clock pins                 16          16           20
worst slew at TT, release 1.6    42.7 ps     79.6 ps      --
worst slew at TT, run 17c        42.8 ps     44.2 ps      45.6 ps
worst slew at SS, run 17c        59.8 ps     61.2 ps      66.6 ps
schedule's worst pin, 1.6        +6.4 ps     -11.7 ps     -7.7 ps
schedule's worst pin, run 17c    +4.7 ps     +5.0 ps      -12.4 ps
===============================  ==========  ===========  ==========

Release 1.6's clock report gave the macro pins only inside the slew over
every register, so its SS figures and the derivative's TT figure are not
known. The report now lists every macro clock pin with its tap at TT and SS.

At 1474.56 MHz band 0's kernel 1 table is the one tap on the register tree in
run 17c (the schedules were derived again, ``runs/17_kernel_regions.rst``).
It hangs on a leaf net and drives its pins through a ``BUFx12f`` at 35.5 ps.
In the derivative the four tables on the register tree take ``BUFx8`` to
``BUFx12f`` LVT taps, at 34.1 to 45.6 ps. The worst pin of all three designs
is now on a tap of the early branch or on band 1's kernel 1 table of the
derivative.

What failed or was not checked
------------------------------

The derivative's schedule has one pin 12.4 ps early, at band 1's alignment
memory on the early branch, inside the 15 ps tolerance with little room. The
ECO stage resized that tap and no size came nearer. The derivative's
``dp_clk`` tree is 326.9 ps deep with 41.5 ps of skew in run 17c, against
311.2 and 23.6 ps in release 1.6. A clock report at the tree stage, before
any tap, already reads 307.6 and 25.6 ps against 297.4 and 15.0 ps for
release 1.6's tree stage, so the tree builder's result moved with the
placement, and the schedule stage did not cause it. One subtree in band 1's
southwest has a level more than the rest (``clkbuf_leaf_122`` and its
neighbours, up to 330 ps). The cause within the tree builder was not traced.
