Third pass and its sign-off (runs R3, R3a and E1)
=================================================

Run R3 is the first clean build of the frozen RTL (commit 04bf6cc) to a routed block. It started
from an empty build folder on a clean checkout of commit 55fa2b1, on 8 threads, with every fix of
the second pass in the flow: hold repair in both modes, a tie cell for each constant, every clock
net marked with the trunk rule, the V7 vias inside both wires and the M6 and M7 bundles over the
macros.

.. image:: routed_r3.png

Placement, clock tree and global routing
----------------------------------------

Placement, tree and global routing repeat run G5 to the picosecond, since the inputs are the same
and the thread count is pinned.

==================  ================  ===============  ==========  =========
Stage               Setup WNS (ps)    Hold WNS (ps)    Overflow    Instances
                    core / fab        core / fab
==================  ================  ===============  ==========  =========
Placement           +32.5 / +121.3    -6.5 / -13.6     n/a         44,913
Clock tree          +0.6 / +78.2      +0.6 / +5.1      n/a         48,115
Global route        -0.4 / +43.6      +4.9 / +5.2      0           48,353
==================  ================  ===============  ==========  =========

The tree took 1,686 hold buffers and global routing 219 more. The shift-mode hold went from -11.3
ps to +5.1 ps at the tree and stayed at +5.0 ps after global routing. No trunk rule was dropped,
and global routing finished with no overflow (M2 27%, M3 32%, M6 4.6%, M7 2.9% of their
resources).

Detailed routing
----------------

Detailed routing took 2 h 6 min on 8 threads, against 64 minutes for run R1, and ended with no
marker after five passes:

=====  ========  ========
Pass   Markers   Minutes
=====  ========  ========
0      13,300    33
1      1,427     46
2      892       31
3      6         15
4      0         1
=====  ========  ========

After the first pass, 12,900 of the 13,300 markers lay on M2 and M3: end-of-line keep-outs
(4,068 on M2), rechecks (2,673 on M2, 1,712 on M3), shorts (1,090 on M2) and spacing (744 on M3).
The trunk layers held 350 markers (M6 spacing 153 and shorts 52, M7 spacing 49 and shorts 43, cut
spacing on V5 and V6 79). After the second pass the trunk layers held 27 of 1,427 and after the
third 19 of 892, and the last 6 were M3 spacing and shorts. So neither the trunk rule nor the
bundles over the macros cost the router much. The time went into the pin-dense M2 and M3 of the
standard cell rows, as in R1, where the first pass gave a similar count (13,596).

ECO stage
---------

On the routed database the ECO stage found setup met (+18.2 ps) and hold 1.2 ps short at FF on
four scan inputs in both the functional and the shift constraints, for example::

    u_credit_out.u_credit_fifo.storage[7][19]$_DFFE_PP_/SI   174.4  173.2   -1.2 (VIOLATED)

The launching flop ``response_data[31]`` drives the next flop of its chain with no cell between.
The extracted wires are lighter than the global-route estimates, and the 5 ps guard of the
earlier stages was used up there.

The first ECO stopped before any repair with RSZ-0089, since it had no wire values for new
buffers. With those given (commit fe370f8), it inserted 104 hold buffers with the 5 ps guard of
the earlier stages, and its detailed routing started from 910 markers (298 M1 and 509 M2
spacing), reached 822 after its second pass and stopped in the third with::

    [ERROR DRT-1231] Pin gen_bank\[3\].u_bank.entries\[38\]$_DFF_P_/D does not have access point

That flop was not touched by the ECO. The ECO stage now repairs with a 2 ps guard and routes
again every net within 2 um of a new cell (commit 961d267).

Sign-off
--------

With the ECO stopped, the whole sign-off ran on the routed database as it left detailed routing
(run R3a): the ECO stage was passed over by hand, and the finish stage, GDS, views, sign-off and
the project's checks ran from commit fe370f8 on 7 cores beside the ECO.

The run ended with SIGNOFF FAIL: 21 checks passed, and coverage, mutants, bench, lvs, routing,
power, clocks and every timing check but ``slack`` are among them. ``gatesim``, ``equiv``, ``ir``,
``drc`` and ``electrical`` failed only because their pending rows from run R1 found nothing to
cover, and those rows are gone. What is left:

=============  ================================================================================
Check          Run R3a
=============  ================================================================================
slack          hold -1.2 ps at FF and -1.0 ps at TT on four scan inputs, in both modes; setup
               met everywhere
rtl            4,030 of 8,118 registers not proved against the RTL, every one through 23 RTL
               registers and 21 netlist registers without a partner (the credit FIFO write
               pointer and its synchronizer among them), which synthesis recoded; ``equiv``
               proves the final netlist equal to the synthesized one, and the bench passes on
               both netlists
record         no row in ``runs/signoff.csv`` yet
trunk layers   1,191 trunk segments below M6 (rule report), for example
               ``clknet_0_gen_bank[5].u_bank.modified_row_clk`` on M3 to M5
=============  ================================================================================

The five worst setup paths at SS in ``func``:

=========  ================================================================  ===============
Clock      Path                                                              Slack (ps)
=========  ================================================================  ===============
clk_core   ``gen_bank[7]`` forward select to ``modified_row_q[4]``           +18.2
clk_core   status FIFO head to ``gen_bank[4]`` entry 3 clock gate enable     +20.2
clk_core   ``gen_bank[4]`` forward select to ``modified_row_q[54]``          +21.3
clk_core   ``gen_bank[4]`` forward select to ``modified_row_q[7]``           +22.1
clk_core   ``u_config.index_q[1]`` to ``gen_bank[3]`` entry 0 clock gate     +22.2
clk_fab    ``crd_ready`` to ``crd_data`` bits 23, 19, 21, 10 and 4           +61.5 to +72.1
=========  ================================================================  ===============

None of them needs a fix. The core paths are the flow-state loop that the specification fixes at one cycle, through the
forward multiplexer, and the bank queue's entry enables. The fabric paths are the credit FIFO's
read under the 800 ps ``crd_ready`` budget. The worst hold paths at FF are the same four in both
modes, each a scan hop with no cell between the flops::

    response_data[31]  -> u_credit_out.u_credit_fifo.storage[7][19]/SI    -1.2 ps
    response_data[22]  -> u_credit_out.u_credit_fifo.storage[12][19]/SI   -0.9 ps
    pace_rate[29]      -> u_config.operation_count_q[3]/SI                -0.5 ps
    response_data[19]  -> u_credit_out.u_credit_fifo.storage[15][18]/SI   -0.2 ps

Their fix is a hold buffer in the ECO stage, which is placement and routing, not the RTL or the
tree.

Power, drop and DRC
-------------------

The workload gave 78.9 mW, 66.7 mW of it in the macros. Sign-off's static drop, fed at the 24
M9 pin shapes of each rail, is 1.12% (7.9 mV) on VDD and 1.00% (7.0 mV) on VSS, against 1.48% and
1.04% from OpenROAD's analysis of the placed block (run I3) and 4.59% and 4.86% in run R1. The
bundles over the macros hold, and the drop is under the 2% of the specification.
The worst VDD drop sits at (138.4, 104.5) um, beside the status FIFO macro and north of its
receiver logic, and the worst VSS drop at (124.7, 77.2) um, by the bitmap macro's clock buffer.
The map below shows each 2 um tile's worst drop, VDD above VSS, from white to red at 7.9 mV
(grey: no cell pin, the macros and the notch). It is drawn by ``scripts/drop_map.py`` from
sign-off's ``ir`` output.

.. image:: drop_r3a.png

=================  ==============  ==============
Figure             R1              R3a
=================  ==============  ==============
Drop VDD / VSS     4.59% / 4.86%   1.12% / 1.00%
DRC                6 (V7.M7.EN.1)  0
Slew misses at FF  8               0
Shift hold at FF   -14.1 ps        -1.2 ps
Setup at SS        +22.8 ps        +18.2 ps
Hold at FF (func)  +2.8 ps         -1.2 ps
=================  ==============  ==============

Clocks and macro taps
---------------------

The clock report gives 62.9 ps of core skew and 301.1 ps of insertion delay at SS, and 15.3 ps
of fabric skew. The status FIFO's read clock now leads its launch registers by 73.6 ps, inside
the 30 to 100 ps of the specification. Two bank taps do not: ``gen_bank[0]`` leads by 2.1 ps and
``gen_bank[4]`` by 10.4 ps, because the tap search found no free-running net early enough near
them and took the closest one. Sign-off hold at FF is met on every macro input, with the hold
buffers that the tree and global routing put there, so this stands as a listed weakness.

Own checks
----------

The rule report holds the reserved tracks, the supply straps, the signal layers and the padding,
and fails on 1,191 trunk segments below M6. Global routing kept every trunk net on M6 and M7, so
detailed routing moved them, mostly on the upper nets that the tree builder makes below each
clock gate. The scan shift passes on all eight chains, the four-state check passes, the cell
report gives 0.8% SLVT and 53.6% of the L, and the LEF and SS model read back with no
difference (158 pins, 1,360 reserved tracks, 368 port checks within 1 ps).

Improved ECO (run E1)
---------------------

Run E1 took R3's routed database through the ECO stage of commit 961d267: 17 hold buffers with the
2 ps guard, and 1,620 nets around them routed again. Its first routing pass still ended on 3,205
markers, 298 of them M1 spacing, exactly the count of the first ECO with 104 buffers. That class
therefore does not come from the new cells but from the way the stage reloads, unfills and
refills the routed block, which a fresh sign-off check of the same database does not see. It is
the next thing to find. The views were not committed from R3a, because the ECO will change the
database they come from.
