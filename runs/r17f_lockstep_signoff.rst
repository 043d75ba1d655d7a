Release 1.3: depth sweep, mutant survivors, the lockstep check and the sign-off runs on R17
===========================================================================================

These runs judge release 1.3's routed block from run R17 again, with no change to the RTL, the
flow or the layout. The bench gains two tests for the mutants that survived R17s, and the project
gains its own comparison of the RTL with the final netlist, since the sign-off command's ``rtl``
check gives two verdicts on the same files.

Depth sweep
-----------

Run S15 is ``tb/depth_sweep.sh`` on a clean checkout of 353eb32, whose RTL is release 1.3's. Each
depth builds its own bench and runs the workload at seed 1 (uniformly random flows at the link
rate). The three depths give the same figures, since at 37% bank use a bank queue seldom holds
more than two requests.

=====  ==========  ===========  =========  ======
Depth  Status      Credits      Bank use   Cycles
=====  ==========  ===========  =========  ======
2      625.0 M/s   623.1 M/s    37.3%      11,293
4      625.0 M/s   623.1 M/s    37.3%      11,293
8      625.0 M/s   623.1 M/s    37.3%      11,293
=====  ==========  ===========  =========  ======

Mutant survivors
----------------

R17s's mutant check left two mutants alive, each in one bank instance: bank 1's result-room bound
held true (``fvs_bank.sv`` line 216) and bank 4's forwarding flag from the modified row held at 0
(line 246). The mutant check runs the bench on Yosys's reading of the RTL, which drops the RTL's
assertions, so a mutant is caught only by a failure at the block's ports. Bank 4's mutant already
fired an assertion in ``reset_core:reset_both``, which the check never sees.

In all twelve runs bank 1 does reach three results owed, but the bound never holds a read back,
so the mutant behaves as the design does. ``merge_load`` puts eight ports on slow VOQs of weight 0
in one bank and the other eight in the other seven banks, for each bank in turn. A slow VOQ earns
a credit at every second pick, so picks are not held by the credit link and one starts in nearly
every cycle, and the merge serves the other banks while the loaded bank's results wait. The bound
then holds the loaded bank back for 224 to 238 cycles in every bank. With bank 1's bound stuck
true, bank 1 comes to owe five results against its three entries, a result is lost, and its port
gets no credit for 514 core cycles.

A bank with a backlog settles either into three reads and three write-backs or into reads and
write-backs in turn, and only the first reads a row in consecutive cycles. ``same_row`` sends 68
status words to the four VOQs of one row of each bank, held behind a packet of ``FLOW`` writes and
then released one a cycle, so every bank starts in the first pattern (45 to 47 back-to-back reads
of the row a bank). The last four words change each slot's status, and ``FLOW`` must then hold the
last status sent.

Both were shown on copies of the RTL with the change made by hand in the one bank, with the RTL
assertions on and off (``+verilator+noassert``, as the mutant check runs):

==================================  =============================================================
Copy                                Result, assertions off
==================================  =============================================================
bank 1 bound held true              ``one_bank:merge_load``: ``BENCH FAIL 91865.2 ns: port 0 with
                                    1 active VOQs got no credit in 514 core cycles``
bank 4 forwarding flag held at 0    ``wrr_lower:same_row``: ``BENCH FAIL 27751.6 ns: same_row: FLOW
                                    of VOQ 1182 (bank 4) reads 7400 ..., expected b400``
==================================  =============================================================

Made in any one bank, either change is caught, bank 1's bound at seeds 1 to 5 and bank 4's flag
at seeds 1 to 6. The other eleven runs pass on each copy. On the intact RTL the chained runs
take 1.50 s and 0.37 s at depth 8 and pass at depth 2 as well; the workload figures are unchanged.

The sign-off command's ``rtl`` check
------------------------------------

The release run R17r (``signoff run signoff/fosston_vcs.toml -j 8 --release``, on cores 0 to 7
with nothing else on them, 00:42 to 02:19) judged R17's build with the same inputs as R17s. It
passed 29 checks, among them ``record`` (24 of 24 figures within 2% of R17s's), and failed ``rtl``
as R17s did::

    FAIL  rtl          4 of 6 items passed, 5532 s
            fail registers: 2251 of 8576 registers' next states differ from the RTL: crd_data[0], ...
            fail macros: 1 of 890 macro inputs differ from the RTL: u_status_fifo.u_ram.u_macro/ren_in
            note: 10 registers of the RTL have no partner: fifo_wr_free[1], fifo_wr_free[0], ...
            note: 16 registers of the final netlist have no partner: _83314_, _83315_, ...

Both items were on the pending list, and a release run fails on an open item, so the verdict was
SIGNOFF FAIL. Run Q13 (``--only rtl,macros -j 4``) on the same files passed ``rtl`` 7 of 7 in
257 s with 8,599 registers matched, as R17a did alone. In the whole runs the check's first read of
the RTL took about an hour before its first proof (R17r: RTL read at 00:43, first proof file at 01:41),
against two minutes in R17a and Q13, and it then matched 23 registers fewer. What decides the
verdict lies inside the command, so the two ``tool:`` rows stay, and the project's own lockstep
stands in.

Lockstep of the RTL and the final netlist
-----------------------------------------

``make rtl-lockstep`` (``scripts/rtl_lockstep.sh``) writes the netlist of a copy of the final
database, derives the cell models from the kit's Liberty, and builds the netlist and a copy of the
RTL side by side under the unchanged testbench, whose twelve runs of ``design.json`` it then makes.
The netlist's outputs drive the testbench, so each ``BENCH PASS`` is also a pass of the bench's
own checks at gate level, and ``stat_ready``, ``crd_valid`` and ``crd_data`` are compared at both
edges of both clocks from the end of the reset handshake. ``make rtl-lockstep-bad`` inverts the
data input of one bit of the flow scheduler's bitmap row register in the netlist copy.

===========================  ===================================================================
Run                          Result on R17's final database
===========================  ===================================================================
L1 (commit 2568148)          ``LOCKSTEP PASS: 12 runs, 8024580 output compares``; build 1,485 s,
                             runs 176 s four at a time
L2, in R17f (commit 161b76a  ``LOCKSTEP PASS: 12 runs, 8223660 output compares``; build 1,719 s,
with the two new tests)      runs 193 s
L2, bad case                 ``FAIL run 1 (+test=workload +seed=1) in 0 s: LOCKSTEP FAIL 535.984
                             crd_valid rtl=1 gates=0``
===========================  ===================================================================

The lockstep is zero-delay and two-state, so it checks function only, it does not exercise scan
mode, and it covers what the twelve runs reach, which is far from a proof. ``duplicates`` pairs
its port list and instance connections with the top's ports and the other benches. They are the
same interface written out, and are left as they are.

Final run R17f
--------------

R17f is ``make signoff``'s sign-off command and project checks on R17's build, with R17's stage
databases, views and GDS unchanged (the stage stamps held, and ``rebuilt`` passed 3 of 3). The
command ran with ``-j 8`` on cores 0 to 7 at commit 161b76a (03:05 to 04:56). The project checks
ran beside it on cores 8 to 14: the lockstep, its bad case and ``assertions-bad`` at 161b76a, and
the readback, layout, scan shift and four-state checks at 43c47f6, which differs from 161b76a only
in the bench, the Makefile's lockstep targets and documents::

    OPEN  rtl          4 of 6 items passed, 6621 s
            fail registers: 2250 of 8576 registers' next states differ from the RTL: ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 6651 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN fosston_vcs (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, levels, faults

==========================  =======================  ===========================
Figure                      R17s (bench of dee9e04)  R17f (bench of 161b76a)
==========================  =======================  ===========================
Verdict                     SIGNOFF FAIL             SIGNOFF OPEN (``rtl`` open)
Bench runs                  12, 16 of 16 items       12, 16 of 16 items
Coverage, lines / branches  99.1% / 98.8%            99.1% / 98.8%
Mutants, all / control      29 of 30 / 19 of 20      30 of 30 / 20 of 20
Gate-level runs             24 of 24                 24 of 24
Setup SS / hold FF          +16.5 ps / +1.7 ps       +16.5 ps / +1.7 ps
IR drop VDD / VSS           1.18% / 0.88%            1.18% / 0.88%
Power (workload, TT)        80.2 mW                  80.2 mW
==========================  =======================  ===========================

==========================  ======================================================================
Project check               Result in R17f
==========================  ======================================================================
``views-readback``          LEF 158 pins and 1,360 reserved tracks, SS model 368 port checks, no
                            difference; the bad cases fail
``layout-checks``           fails on the listed skew miss alone (``clk_core skew 154.4 ps at
                            slow, limit 80``); rule and cell reports pass; the bad cases fail
``scan-shift``              8 chains pass
``rtl-lockstep``            12 of 12 runs, 8,223,660 compares; the bad case fails
``xcheck``                  passes
``assertions-bad``          each of the three assertions fires on its broken copy, none on the
                            intact RTL
==========================  ======================================================================

Not run in R17f: the release bars (R17r ran them on the earlier bench and failed on the open
``rtl`` rows alone), and the DRC deck's other 260 windows. The ``tool:`` rows of ``rtl`` and the
skew miss stay open, so release 1.3 is not signed off.
