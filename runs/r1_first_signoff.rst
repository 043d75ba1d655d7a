First routed pass and whole sign-off (runs C1, C2, G2 and R1)
=============================================================

We took the placed block of run P2 through the clock tree, global and detailed routing, fill and
the GDS, and ran the whole sign-off in ``func`` and ``shift`` at SS, TT and FF. The RTL of this
pass is the one before the WRR fix of the class scheduler (commit 2e56d26), which landed while
detailed routing ran. The netlist-against-RTL checks fail for that reason alone, and the next
pass rebuilds from placement on the current RTL.

.. image:: routed_r1.png

Clock tree
----------

The first tree (C1) met timing but showed 106 ps of core skew at SS against the limit of 80 ps.
Our clock report split the arrivals by tap and by gating::

    centre_south  free 230-248   gated 278-326
    centre_north  free 226-241   gated 270-305

The registers behind clock gates arrived 50 to 80 ps after the free-running ones of the same tap,
and balancing each tap on its latest register left the free-running ones early. Run C2 put delay
buffers ahead of the early branches, which took the skew to 63.6 ps and halved the hold buffers
from 3,591 to 1,664. On the routed database the core skew is 52.0 ps at SS and 25.5 ps at FF, the
fabric skew 29.5 and 27.0 ps, and the core insertion delay 301.1 ps against 350 ps. The macro taps
lead their registers by 53 to 72 ps instead of about 40, and ``gen_bank[6]`` by only 19 ps.

Routing
-------

Global routing (G2) found no overflow after 14 extra iterations with a 0.25 adjustment on M2 to M7.
The reserved tracks and the adjustment take 29% of M6 and 31% of M7, but the routed usage above M3
stays low (M4 9.9%, M5 2.9%, M6 4.7%, M7 2.4%). The busiest 5 um tiles, at 55 to 70% of their
tracks, lie at the ends of the bank channels.

.. image:: routed_r1_usage.png

Detailed routing took 64 minutes on 8 threads, from 13,596 markers after the first pass to none.
Setup came out 24 ps better than at global route, as the extracted parasitics are lighter than
the estimates.

Sign-off
--------

The run ended with SIGNOFF FAIL: 19 checks passed and 10 failed. Functional timing is met at every
corner (worst setup +22.8 ps at SS, worst hold +2.8 ps at FF), coverage reached 99.1% of lines and
98.7% of branches, and routing has no violation. The worst functional setup path is the 32-bit
good-packet counter::

    0.0228 Startpoint: u_config.good_count_q[0]$_SDFFE_PP0P_ Endpoint: u_config.good_count_q[31]$_SDFFE_PP0P_

=================  ===========================================================================
Check              What failed
=================  ===========================================================================
slack              shift hold, -10.5 ps (SS) to -14.1 ps (FF), ``rst_core_n`` into the reset
                   synchronizer's first stage, because the flow repairs hold only under the
                   functional constraints
electrical         8 pins over the fast corner's slew limit (327.8 ps against 320 ps), one
                   BUFx10 net with 53 loads
ir                 VDD 4.59% and VSS 4.86% against 2%, worst at the status FIFO and the bitmap
                   macros
drc                6 markers of V7.M7.EN.1 near the south edge, from the grid's M7 to M8 vias
structure          reserved link bits as constant outputs and unread inputs, since listed
equiv, rtl         the routed netlist predates the WRR fix
gatesim            hazard, for the same reason
mutants            cannot run: the config run fails on the RTL as Yosys reads it
record             no recorded figures yet
=================  ===========================================================================

The rule report found no signal wire on a reserved track, no supply strap on one and the padding
held, but 179 clock segments on 123 nets below M6. Most are short jogs at pins. Two are real
routes (30.7 um on M4 and 16.2 um on M5) on trunk nets that also feed a macro clock buffer, which
the router then treats as leaf nets. The SLVT share is 0.7% and the L is 53.5% used.

Not yet done: an ECO for the shift hold and the slew, a buffer level of its own for the macro
clock taps, the power grid straps over the macros, and the hand-off views (LEF, Liberty, SPEF).
