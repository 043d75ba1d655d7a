Release 1.2: the PORT_STOP ECO
==============================

Release 1.2 adds the ``PORT_STOP`` register as a functional ECO on release 1.1's final database
(specification, section Release 1.2: port stop ECO). The runs below brought the ECO stage up on
run R13's final database, which every rebuild of release 1.1 gives byte for byte, and then built
and judged the level as ``make`` does it.

R14: release 1.1 rebuilt
------------------------

R14 was a whole ``make signoff THREADS=8`` of a clean clone of bf775f2 (release 1.1's flow), from
14:11 to 17:37 on cores 0 to 7, with the ECO trials and bench runs on the other seven cores. Every
stage database, from the floorplan to the final one, equals R13's byte for byte, and the netlist
from synthesis too. The sign-off command passed 28 checks and failed ``rtl`` alone: 4,030 of
8,116 registers' next states unproved, 26 registers of the RTL and 24 of the netlist with no
partner, the same figure as run R4b when its search ran beside another sign-off. Run again alone
on R14's build (``--only rtl``, 437 s), ``rtl`` passed 7 of 7 with 44 of 24,909 points on random
cycles, as in R13. Every project check of R14 passed. So a whole run needs the machine to itself
while ``rtl`` searches; the release run keeps other work off it.

K1: the first whole ECO stage
-----------------------------

K1 ran ``eco/port_stop/eco.tcl`` on R13's final database (4 threads). Every query found exactly one
net: the core reset ``net2521``, ``register_write`` ``_39889_`` (an AND3) and the 16 eligibility
gates, 7 of them AND3 and 9 OR3. The
edit added the 87 cells of the mapped logic, and the detailed placer moved them by at most 4.6 um
into free sites. Hold after the edit, before repair:

::

    eco port_stop: after the edit setup 11.9 ps, hold -15.8 ps, scan hold -15.8 ps, shift hold -15.8 ps
    eco port_stop: after hold repair setup 11.9 ps, hold 2.4 ps, scan hold 2.4 ps, shift hold 4.7 ps

The misses were the new scan hops (``port_stop[14]`` into ``response_address[9]``, -15.0 ps in the
second try), which five and then six hold buffers mended. K1 was stopped twice in routing. First,
every instance that had not been ``PLACED`` at the start (taps, macros, the clock tree's fixed
cells) counted as new, and with the wire-altered flag, which is set on most nets of the start
database, 46,233 nets lost their wires. With the start cells listed by name and the flag still in,
the neighbours within 2 um of the 93 new cells (the rule of release 1.1's ECO stage) took 3,742
nets, and the router still had 1,154 violations at 80% of its second pass, 40 minutes in. The
stage now reroutes only the nets of the new cells, since every changed connection has a new cell
on it.

K2: nets of the new cells only
------------------------------

K2 is K1 with that change (4 threads, 52 minutes in all). It rerouted 177 nets. The router's passes
left 574, 81, 83 and 0 violations, in 36 minutes, and its report is empty. After extraction:

::

    eco port_stop: routed setup 11.9 ps, hold 2.4 ps, scan hold 2.4 ps, shift hold 4.6 ps

================================  ====================  ====================
Figure                            R13 (release 1.1)     K2
================================  ====================  ====================
instances (fill excluded)         49,867                49,960
flops                             7,899                 7,915
buffers                           6,345                 6,351
SLVT share                        0.8%                  0.8%
core chains (flops)               1,083 and 1,084       1,085 and 1,086
================================  ====================  ====================

The worst row-active to grant path through an eligibility gate is the same path before and after,
``row_active[106]`` through ``_57137_``, ``_57138_`` and the OR3 ``_57139_`` of port 13, with 142.5
ps of slack at SS on both sides: the stop bit enters that gate's pacer input, not its output.

A netlist of K2 did not read into the sign-off command's Yosys, because a new cell and a new net
had the same name (``eco_port_stop_address_hit``). The script now names new nets ``port_stop_*``
and new cells ``eco_port_stop_*``. With K2's 87 nets renamed so, the sign-off command passed
``frozen`` (5 of 5: cells added 93, removed 0, moved 0, resized 0, nets rerouted 223) and
``equiv`` against the synthesis of the patched RTL (6 of 6, with ``scan_en`` at 0). The hand
mapping therefore matches the patched RTL's synthesis register by register.

K3: the ECO stage as make runs it
---------------------------------

K3 is ``make eco-port-stop`` (4 threads) in a checkout of the ECO scripts whose release 1.1 build
folder holds R13's files. Every content stamp of release 1.1's stages matched, so make went
straight to the ECO stage, which took 49 minutes (detailed routing 34 minutes). K3 added the same
93 cells at the same places as K2, with the same scan order and the same slacks, and its router
report is empty. ``make port-stop-final`` then wrote its GDS and views.

.. image:: eco_k3.png

The block after the ECO (run K3, drawn by ``flow/picture.tcl`` with ``PICTURE_ADDED`` and
``flow/picture.py``): start cells grey, macros dark, the 93 added cells red, each drawn 3 um wide.
They sit between the configuration unit and the class scheduler, next to the response register
and the eligibility gates that they feed.

The scan chains after the ECO, from the stage's scan report:

=====  ======================  ======================
Chain  Flops before (R13)      Flops after (K3)
=====  ======================  ======================
1      1,083                   1,086
2      1,084                   1,086
3      1,083                   1,086
4      1,084                   1,086
5      1,083                   1,086
6      1,084                   1,086
7      1,084                   1,085
=====  ======================  ======================

The longest new hop is 37.6 um (``port_stop[13]`` into chain 7, the one chain that could take
only one more flop), and seven stop flops are placed in their chain just ahead of another stop flop.

B1: the patched bench
---------------------

B1 is ``signoff run signoff/fosston_vcs_port_stop.toml --only design,bench,coverage,mutants`` on
the patched copy (3 threads). Every run passed, the twelve runs took 6.9 s of simulation, the
patched RTL reached 99.07% of its lines and 98.70% of its branches, and the mutant check caught
every mutant drawn (100% over all modules and 100% in control logic). The workload with ports 0,
4, 5, 10 and 11 stopped took 625 M/s of status and sent 623.2 M/s of credits (the plain workload
622.4 M/s), at 37.0% bank utilization.

The ``port_stop`` run also failed on each of eight broken copies of the patched RTL, made by
hand: the stop bit ignored, the stop bit applied to the next port, the bucket not filling while
stopped, the register cleared by ``rst_fab_n``, the WRR turn reset on a stop, a read-back bit
stuck, bit 16 reading 1, and the register's reset removed. All twelve runs pass with seeds 2 and 3
as well. The depth sweep at depth 8 on the patched copy (run S14, ``tb/depth_sweep.sh`` with its
new ``PORT_STOP=MASK`` option) gave 625.0 M/s of status, 621.4 M/s of credits and 37.6% bank use
with no port stopped, and 625.0, 623.5 M/s and 37.3% with ports 0, 4, 5, 10 and 11 stopped;
depths 2 and 4 with ports stopped were not run.

Known weaknesses of the patched bench:

* The mutant draw placed no mutant in the new logic, so the mutant bars say nothing about it; the
  eight broken copies above cover it.
* The ports cannot show the cycle from which a stop is in force. The bench checks the bound
  against the read response, so a stop in force a few cycles late would pass, and the one cycle
  of a stop and a resume in one packet (with its possible lost turn) is not observed.
* With some ports stopped, "no new pick" is checked through the credits and through
  ``PICK_CNT`` following them within 32 picks; it is exact only with every port stopped or the
  scheduler off.
* The watch on a stopped port is armed by a ``PORT_STOP`` read, so a stop written without a read
  back is not watched.
* The windows are the bench's choice, not the specification's: 45 ns for two credits in a row,
  200 ns of settling and a 2 us window for a flat pick count, 3 credits of tolerance on a rate,
  and the resume is checked on one port at rate 400.
* Only one ``rst_fab_n`` runs with ports stopped, and the reset runs of release 1.1 stop no port.

K4: sign-off of the ECO level
-----------------------------

K4 is ``make signoff-port-stop THREADS=8 SIGNOFF_FLAGS=--record`` on K3's build (cores 0 to 7),
from 18:05 to 19:45, with K3's views copied into ``views/port_stop/`` by ``make
port-stop-views-commit`` and the bench and model patches of ``eco/port_stop`` in the copy. Beside
it ran a local ``make ci`` (cores 8 to 11), the project checks below (cores 0 to 3) and bench runs
of the patched copy (cores 12 to 14). The sign-off command had no lock folder to compare in that
checkout (``lock`` N/A), and with ``--record`` it wrote the level's 22 figures to
``runs/signoff.csv`` without comparing them.

::

    PASS  slack        36 of 36 items passed, 176 s
    PASS  frozen       5 of 5 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 313 s
    PASS  clocks       16 of 16 items passed, 400 s
    PASS  lvs          7 of 7 items passed, 401 s
    PASS  coverage     3 of 3 items passed, 5125 s
    PASS  routing      5 of 5 items passed, 5328 s
    PASS  bench        16 of 16 items passed, 5388 s
    PASS  ir           2 of 2 items passed, 5578 s
    PASS  gatesim      24 of 24 items passed, 5618 s
    FAIL  rtl          4 of 6 items passed, 5689 s
            fail registers: 2249 of 8137 registers' next states differ from the RTL: crd_data[0], ...
            note: 19 registers of the RTL have no partner: u_credit_out.u_credit_fifo.u_sync_wr_gray.d[3], ...
    PASS  drc          3 of 3 items passed, 5792 s
    PASS  mutants      2 of 2 items passed, 5820 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL fosston_vcs_port_stop (not signed off): 28 passed; failed: rtl; not applicable: lock, antenna, levels, faults, record

``rtl`` failed as it did in R14 and R4b, with registers left without a partner while the machine
was busy, and ``equiv`` proved the same netlist against the patched RTL's synthesis. Run alone on
K4's build afterwards (``--only rtl``, 403 s on cores 0 to 7 with nothing beside it), ``rtl``
passed 7 of 7: the ECO's netlist matches the patched RTL, with 44 of 24,957 compare points on
random cycles (release 1.1: 44 of 24,909).

The ECO costs setup on the pacer's ready path, which now passes the stop term: the worst setup
path at SS runs from ``u_pacer.charge_port_q[2]`` through the pacer term of port 15, the ECO's
``eco_port_stop_ready_15`` (OR2) and that port's eligibility gate to the WRR count of port 11. The
row-active paths keep their slack, and hold is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 28 10

   * - Sign-off check
     - Worst path in R13 (release 1.1)
     - R13
     - Worst path in K4 (ECO)
     - K4
   * - setup, SS, func
     - ``gen_bank[7].u_bank.stage2_forward_modified_q`` to ``modified_row_q[37]``
     - +13.7 ps
     - ``u_pacer.charge_port_q[2]`` to ``u_class_sched.gen_class[11].count_q[1]``
     - +3.4 ps
   * - hold, FF, func and shift
     - ``gen_bank[2].u_bank.entries[127]`` to ``entries[95]``
     - +2.6 ps
     - the same path
     - +2.6 ps
   * - hold, SS, func and shift
     - ``u_flow_sched.gen_pointer[8].pointer_q[21]`` to ``gen_pointer[6].pointer_q[17]``
     - +13.8 ps
     - the same path
     - +13.9 ps

=================================  ====================  ====================
Figure (sign-off command)          R13                   K4
=================================  ====================  ====================
synthesized cells                  42,558                42,866 (patched RTL)
cell area                          6,675.6 um2           6,688.3 um2
wire length                        242,780 um            244,536 um
power                              79.0 mW               79.0 mW
timed endpoints                    33,631                33,695
=================================  ====================  ====================

``make port-stop-checks`` on the same build (cores 0 to 3) passed every project check on the
ECO database:

================================  ====================  ====================
Check                             R13 (release 1.1)     K3 / K4
================================  ====================  ====================
core skew at SS, insertion        60.9 ps, 306.5 ps     60.9 ps, 306.7 ps
fabric skew at SS                 19.1 ps               19.0 ps
macro clock leads                 43.6 to 71.3 ps       43.4 to 71.3 ps
trunk segments below M6           0                     0
reserved tracks, padding          clear, held           clear, held
SLVT share, L utilization         0.8%, 54.1%           0.8%, 54.1%
scan shift                        8 of 8 chains         8 of 8 chains
view readback (SS model)          within 0.32 ps        within 0.33 ps
four-state reset check (RTL)      pass                  pass (patched RTL)
================================  ====================  ====================

The assertion cases ran on the patched copy too: each of the three named assertions fired on its
broken copy, and none fired on the intact patched RTL.

R15: the first whole run of release 1.2
---------------------------------------

R15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of a clean clone of 9e53356 with an empty
build folder, on cores 0 to 7, started at 20:57 with the lock folder in place, so ``lock`` compared.
Nothing else ran on the machine until the release 1.1 sign-off had ended; the ``rtl`` trials Q1
to Q6 below ran on cores 8 to 14 from 23:57 to 00:55, while the ECO stage was routing and in the
first six minutes of the ECO level's sign-off.

Release 1.1 part. Every stage database from the floorplan to the final one, the synthesized and
the final netlist equal R13's byte for byte; the GDS has R13's size and differs only in the date
fields of its library and structure headers (137 records). The sign-off command passed 29 checks,
``record`` among them (20 of 20 figures equal to R13's), and failed ``rtl`` alone:

::

    FAIL  rtl          4 of 6 items passed, 2851 s
            fail registers: 4030 of 8116 registers' next states differ from the RTL: control_enable, crd_data[0], ...
            fail macros: 1 of 890 macro inputs differ from the RTL: u_status_fifo.u_ram.u_macro/ren_in
            note: 26 registers of the RTL have no partner: u_credit_out.u_credit_fifo.u_sync_wr_gray.d[3], ...
            note: 24 registers of the final netlist have no partner: _74742_, _74743_, ...
    SIGNOFF FAIL fosston_vcs (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

Every project check on release 1.1's database passed with R13's figures: readback (158 pins and
1,360 reserved tracks, 0 differences; SS model within 0.32 ps) and its bad cases, clock report
(core skew 60.9 ps, insertion 306.5 ps, leads 43.6 to 71.3 ps, fabric skew 19.1 ps), rule report
(0 trunk segments below M6, reserved tracks and padding held), cell report (SLVT 0.8%, L 54.1%),
scan shift through the eight chains, the four-state reset check and the assertion cases.
Release 1.1 stays signed off by R13, whose database R15 rebuilt unchanged.

ECO part. ``make eco-port-stop`` on R15's release 1.1 database gave K3's result: 87 cells from
the edit, 93 in all with 6 hold buffers, the same scan order (longest hop 37.6 um into chain 7),
177 nets routed again, and a final database and netlist equal K3's byte for byte. Its own report:

::

    eco port_stop: after the edit setup 11.9 ps, hold -15.0 ps, scan hold -15.0 ps, shift hold -14.0 ps
    eco port_stop: after hold repair setup 11.9 ps, hold 2.4 ps, scan hold 2.4 ps, shift hold 4.6 ps
    eco port_stop: 93 cells added, 177 nets routed again
    eco port_stop: routed setup 11.9 ps, hold 2.4 ps, scan hold 2.4 ps, shift hold 4.6 ps

The ECO level's sign-off (``make signoff-port-stop`` inside the run) had passed 24 checks when
these records were written, 1 h 50 min after its start: ``lock``, ``rebuilt``, ``placement``,
``grid``, ``size``, ``structure``, ``parasitics``, ``electrical``, ``design``, ``slack`` (36 of
36), ``corners``, ``crossings``, ``frozen`` (5 of 5), ``lvs``, ``exceptions``, ``clocks``,
``constrained``, ``sdc``, ``macros``, ``equiv``, ``bench``, ``power``, ``routing`` and
``coverage``; ``ir``, ``gatesim``, ``rtl``, ``drc`` and ``mutants`` were still running, and
``make port-stop-checks`` had not started. R15 therefore gives no verdict for either level:
release 1.1's sign-off failed on ``rtl``, and the ECO level's had not ended. The check lines are
in ``r15_excerpts.txt``.

R16: the second whole run of release 1.2
----------------------------------------

R16 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of a clean clone of e25b872 with an empty
build folder, on cores 0 to 7, from 11:38:35, with the lock folder in place. e25b872 differs from
9e53356 only in the Makefile: both sign-off runs of the whole run now take ``-j $(THREADS)``, so
the sign-off command may run up to eight checks at a time (without the option, two at a time
were seen running). Beside
it ran a rebuild of release 1.1 on cores 8 to 11 (4 threads, run E2, from 11:40 to 14:09) and
then the ``rtl`` runs below.

This run is on a new machine, where R13's and K3's databases were not at hand, so its databases
are compared with theirs through the sign-off command's ``rebuilt``, ``record`` and ``frozen``
checks and the ECO stage's report, not byte for byte.

Release 1.1 part. Synthesis ended at 11:40, routing at 12:52 and the GDS at 13:12 (1 h 34 min in
all). The sign-off command ran from 13:18 to 13:58 and gave **SIGNOFF PASS**
for ``fosston_vcs`` (30 checks, ``rtl`` 7 of 7 among them, ``record`` 20 of 20 against R13's
figures, ``rebuilt`` 3 of 3), and every project check passed with R13's figures: readback (0
differences; SS model within 0.32 ps) and its bad cases, clock report (core skew 60.9 ps,
insertion 306.5 ps, leads 43.6 to 71.3 ps, fabric skew 19.1 ps), rule report (0 trunk segments
below M6, reserved tracks and padding held), cell report (SLVT 0.8%, L 54.1%), scan shift through
the eight chains, the four-state reset check and the assertion cases. E2's synthesized netlist,
its floorplan, placement, clock tree, routing and final databases, final netlist and DEF are equal
byte for byte to R16's (its SPEF was not compared beyond a differing checksum), so four threads and
eight give the same block.

ECO part. ``make eco-port-stop`` (ended at 14:31) gave K3's result again: 87 cells from the edit,
93 in all, 177 nets routed again, routed setup +11.9 ps and hold +2.4 ps in the stage's own
timing, line for line as R15's report (in ``r15_excerpts.txt``), which equalled K3's. The ECO level's sign-off ran from 14:38 to 15:47 and passed 30 checks, among them
``frozen`` 5 of 5 (cells added 93, moved 0, removed 0, resized 0, nets rerouted 223), ``equiv``,
``slack`` 36 of 36 (setup +3.4 ps at SS, hold +2.6 ps at FF, as K4), ``lvs``, ``drc``,
``routing``, ``gatesim`` 24 of 24, ``bench`` 16 of 16, ``coverage``, ``mutants``, ``goals`` and
``record`` (24 of 24 against K4's figures in ``runs/signoff.csv``). It failed ``rtl`` as K4 did,
with the same counts:

::

    FAIL  rtl          4 of 6 items passed, 4170 s
            fail registers: 2249 of 8137 registers' next states differ from the RTL: crd_data[0], ...
            fail macros: 1 of 890 macro inputs differ from the RTL: u_status_fifo.u_ram.u_macro/ren_in
            note: 19 registers of the RTL have no partner: u_credit_out.u_credit_fifo.u_sync_wr_gray.d[3], ...
            note: 17 registers of the final netlist have no partner: _74742_, _74743_, ...
    SIGNOFF FAIL fosston_vcs_port_stop (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults

Every project check on the ECO database passed: readback (158 pins and 1,360 reserved tracks, 0
differences; SS model within 0.33 ps), clock report (core skew 60.9 ps, insertion 306.7 ps,
leads 43.4 to 71.3 ps, fabric skew 19.0 ps), rule report (0 trunk segments below M6), cell report
(SLVT 0.8%, L 54.1%), scan shift through the eight chains (1,085 and 1,086 flops in the core
chains), the four-state reset check of the patched RTL and the assertion cases. ``make signoff``
ended at 15:58:07 with status 2, from the ECO level's ``rtl`` alone.

So R16 signs off release 1.1 again (its second whole pass after R13, now from e25b872) and does not
sign off release 1.2. The check lines are in ``r16_excerpts.txt``.

The register search of ``rtl``
------------------------------

``rtl`` gives one of two outcomes on release 1.1's database, and each is the same list of points
every time: a pass with 44 points on random cycles (R13's list, 1,793 bytes), or the fail above,
where the recoded registers of the credit FIFO's write pointer (``wr_bin_q`` and the merged
``wr_gray_q`` bits that synthesis names ``u_sync_wr_gray.d``), ``u_config.index_q`` and
``u_status_fifo.slots_q`` lose their partners and every register behind them differs (R14's and
R15's lists are equal line for line). The fail came only in whole sign-off runs:

=====  ==========================================  ================  =======  ========
Run    How ``rtl`` ran                             Cores, ``-j``     Result   Time (s)
=====  ==========================================  ================  =======  ========
R13    whole release run (DRC draws on 8 to 14)    0 to 7            pass     3,152
R14    whole run beside the ECO trials             0 to 7            fail     3,284
K4     whole run of the ECO level beside CI        0 to 7            fail     5,689
R15    whole release run, machine otherwise idle   0 to 7            fail     2,851
R14a   ``--only rtl`` on R14's build               0 to 7            pass     437
K4a    ``--only rtl`` on K4's build                0 to 7            pass     403
Q1     ``--only rtl`` beside R15's ECO stage       8 to 11, 4        pass     502
Q2     as Q1 with 12 busy loops on its 3 cores     12 to 14, 3       pass     1,968
Q3     as Q2 with ``patience = 6``                 12 to 14, 3       pass     2,192
Q4     ``--only rtl``                              8 and 9, 2        pass     563
Q5     ``--only rtl``                              10 and 11, 2      pass     549
Q6     ``--only rtl,mutants``                      8 to 14, 7        pass     564
R16    whole release run, release 1.1              0 to 7, 8         pass     2,394
R16    whole release run, ECO level                0 to 7, 8         fail     4,170
Q7     whole sign-off of E2's build, no ``-j``     8 to 11           pass     4,258
Q8     ``--only rtl`` on R16's ECO build           8 to 11, 4        pass     269
Q9     ``--only rtl`` on R16's ECO build           12, 1             pass     260
Q10    ``--only rtl`` on R16's release 1.1 build   13, 1             pass     283
Q11    ``--only rtl,gatesim`` on R16's ECO build   4 to 7, 4         fail     2,329
Q12    as Q8, trial ``tool:`` row (see below)      8 to 11, 4        pass     271
=====  ==========================================  ================  =======  ========

Q1 to Q6 ran on R13's database in another clone. So starving the check of processor time (Q2, about
five times slower) does not give the fail, nor does ``mutants`` running beside it (Q6, stopped once
``rtl`` had passed). Runs R3a and R4b of release 1.0's RTL failed with the same 4,030 registers,
while the whole runs R5, R6 and R11 to R13 passed. The setting ``patience = 2`` in both sign-off
configurations, added after R3a on the belief that the register search ran out of time on a
loaded machine, did not keep R4b, R14, K4 and R15 from failing. In the whole runs the check spends about 40 minutes between reading the netlist and
reading the optimised RTL, and only the failing runs write their list within about a minute of
the last ABC call; where the outcome is decided was not found, and the sign-off command's code was
not read. One pattern stands in the logs: in the passing whole runs ``rtl`` ended last (R5, R6, R13; in R13
``mutants`` and ``drc`` ended before its random cycles began), and in the failing ones it wrote
its list while ``mutants`` and ``drc`` were still in their last minutes (R14, R15, K4). This is a
lead for the next whole run, which logs the machine's memory beside it, not a cause. A whole run
can pass (R13), so the next whole run of this commit may pass as it stands.

R16 and Q7 undo that lead: in R16's ECO level ``rtl`` ended last, after ``mutants`` and ``drc``,
and failed; in Q7 (a whole sign-off of release 1.1 on E2's build, which equals R16's, with the
command's default concurrency on cores 8 to 11; ``rebuilt`` failed there only because E2 wrote no
views) it ended before ``drc`` and ``mutants`` and passed. Pinning ``-j 8`` did not remove the
fail either. Memory stayed at or below 37.5 GB of 47 through R16, with E2 beside it.

The check's own folder (``build/signoff/NAME/rtl``, its Yosys scripts, command lines and
results) shows what differs between the two outcomes. In every run it reads the RTL twice, as
written and optimised (``synth -run coarse:fine``, ``opt -full``), then runs ABC on what is left
and, in a pass, the random runs. Alone, the optimised reading follows the first within two
minutes; in a whole run it comes 35 to 65 minutes later, within a minute or two of the end of ``gatesim``
(R16 both levels, Q7). In the fails the
RTL side holds fewer registers than in the passes (ECO level: 8,137 against 8,159 for next
states, 7,899 against 7,921 for clocks and resets; release 1.1: 8,116 against 8,143), the
recoded registers named above find no partner, and the check ends about 20 s after ABC with six
items, the ``random`` item missing. Q8 and Q9, on the very files of R16's failed ECO level, passed
with seven items and R13's list of 44 points (1,793 bytes, equal in Q8, Q9 and Q10). So the
sign-off command gives two verdicts on byte-identical inputs. The files that the check's scripts
read were last written before the level's sign-off began (the patched copy of the RTL at 14:36:33,
the final netlist at 14:30:15). Where the register count is
decided was not found, and the sign-off command's code was not read.

Q11 reproduces the fail outside a whole run: ``--only rtl,gatesim`` on R16's ECO build (cores 4 to
7, ``-j 4``, 39 minutes) failed ``rtl`` with R16's counts (2,249 of 8,137 registers, the same 19
RTL registers without partner; its list of points equals R16's but for one more undecided point,
``response_data[0]``), and its optimised reading of the RTL came about 36 minutes after the first, 16 s
after ``gatesim``'s simulator was built. With ``gatesim`` beside it in one run of the command,
``rtl`` fails; alone, or beside ``mutants`` (Q6), it passes.

Q12 ran Q8 again with a trial row ``fosston_vcs_port_stop:rtl`` (reason starting with ``tool:``)
added to ``signoff/pending`` in R16's scratch clone only: ``rtl`` passed, and the command printed
the note "nothing fails under the pending row fosston_vcs_port_stop:rtl in signoff 1.6d: remove
the row if its fault is mended" without failing the run. A row for this fault therefore does not
break a run in which ``rtl`` passes.

Known duplicates
----------------

``duplicates`` pairs three places of ``eco/port_stop/eco.tcl`` with release 1.1's
``flow/eco.tcl`` (the session set-up), ``flow/finish.tcl`` and ``flow/route.tcl`` (writing the
final database and the extraction). They are plain tool commands, and a shared procedure would
change release 1.1's frozen scripts, whose content stamps make the rebuilt start database.
