Fifth pass (run R5, its sign-off, and the window runs T5 to T7)
===============================================================

Run R5 is the third clean build of the frozen RTL (commit 04bf6cc): ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of commit c922b21 with an empty build folder, on 8
threads. It was first started on commit d1cb353 and stopped in its clock stage to take c922b21,
which only lets ``make signoff`` pass flags to the sign-off command; the stages it had finished
(synthesis to placement) were reused, since every input of theirs was unchanged. Its sign-off ran
from commit ef6c6cc, which differs from c922b21 only in the pending list (the record row
removed) and in the views under ``views/``, which ``make views-commit`` took from R5's own build
before the sign-off began. Against run R4, the one flow change is commit 4d606c2: the status
FIFO's write clock may take the ``clk_fab`` port net as its tap source.

Placement, clock tree and global routing
----------------------------------------

==================  ================  ===============  ==========  =========
Stage               Setup WNS (ps)    Hold WNS (ps)    Overflow    Instances
                    core / fab        core / fab
==================  ================  ===============  ==========  =========
Placement           +32.5 / +121.3    -6.5 / -13.6     n/a         44,913
Clock tree          -0.5 / +77.5      +9.1 / +10.2     n/a         49,656
Global route        -0.3 / +48.9      +10.0 / +10.4    0           49,874
==================  ================  ===============  ==========  =========

Placement repeats R4 exactly. The tree took 3,229 hold buffers (R4: 3,280) and global routing
198 more. The taps at the tree (clock stage log)::

    macro clock: u_status_fifo.u_ram.u_macro/wclk from clk_fab, lead 28.0 ps on launch registers at 125.3 ps

and 38.5 to 53.6 ps on the 11 ``clk_core`` macro clock pins, as in R4. The global router finished
with no overflow (M2 27.1%, M3 31.8%, M6 4.6%, M7 3.1%).

Detailed routing and ECO
------------------------

Detailed routing took 2 h 18 min on 8 threads (peak 19.4 GB) and ended with no marker after
seven passes (13,303, 1,517, 904, 22, 3, 3, 0). The ECO stage measured setup +22.8 ps, hold +3.3
ps (scan inputs +3.3 ps, shift mode +7.3 ps) on the extracted routed block and had nothing to
repair.

Sign-off (make signoff, SIGNOFF_FLAGS=--record)
-----------------------------------------------

The sign-off ran alone on the machine, on cores 0 to 7; ``rtl`` ended last, 3,620 s after the
start. Its last line::

    SIGNOFF PASS fosston_vcs: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv`` (18 figures, committed with
this record); every later whole run is held to them within 2%. ``rtl`` proved every register. ``rebuilt`` compared the committed LEF and models with the ones this
build wrote (3 of 3).

=======================  ==============  ==============
Figure                   R4a             R5
=======================  ==============  ==============
Setup at SS, core / fab  +17.0 / +58.3   +22.8 / +48.9
Hold at FF               +2.1 ps         +3.3 ps
Hold at SS               +8.5 ps         +8.5 ps
Drop VDD / VSS           1.14% / 1.00%   1.13% / 1.00%
Power (workload)         79.0 mW         78.9 mW
Core skew, insertion     55.8, 290.5 ps  55.4, 290.7 ps
Fabric skew              15.2 ps         14.8 ps
Port skew                28.7 ps         28.0 ps
Instances routed         49,928          49,874
Cell area                6,680 um2       6,676 um2
Trunk segments below M6  1,146           1,103
Status FIFO wclk lead    19.1 ps         41.5 ps
Verdict                  FAIL            PASS
=======================  ==============  ==============

The worst setup path at SS is the pacer's token bucket of port 0 (``pace_rate[0]`` to
``u_pacer.gen_bucket[0].level_q[0]``, +22.8 ps), then the bank queue's entry enable from the status
FIFO head (+24.2 ps); the fabric's is ``crd_ready`` to ``crd_data[10]`` (+48.9 ps). The worst hold
at FF is the same scan hop as in R4, ``gen_bank[7].u_bank.entries[114]`` to
``gen_bank[7].u_bank.macro_data_q[50]/SI``, at +3.3 ps. The drop peaks beside the status FIFO's
read clock buffer (VDD, 7.92 mV) and the bitmap's (VSS, 7 mV).

Own checks
----------

* Clock report: core skew 55.4 ps, insertion delay 290.7 ps, fabric skew 14.8 ps; every macro
  clock pin leads its launch registers by 43.0 to 70.9 ps on ``clk_core`` and the status FIFO's
  write clock by 41.5 ps on ``clk_fab`` (28.0 ps on the clock stage's estimate), so every lead lies inside 30 to 100 ps and the macro-taps
  row leaves the pending list.
* Cell report: SLVT 0.7% (327 of 46,322 cells), 54.1% of the L.
* Rule report: reserved tracks and padding held; 1,103 trunk segments below M6 outside pin
  access on 393 trunk nets (FAIL, listed in the pending list, see below).
* Scan shift through the routed netlist: 8 of 8 chains pass (314 flops on ``clk_fab``, 1,083 or
  1,084 on each ``clk_core`` chain). Four-state reset check: pass (first known output at 4.0 ns).
* Each of the three reports rejected its bad input in the same run.

``make signoff`` ended with exit status 1, from the rule report alone.

Views
-----

``make views`` on R5's routed block wrote the LEF, the SS and FF models, the netlist, the SPEF
and the boundary SDC. The readback compared 158 LEF pins and 1,360 reserved tracks with 0
differences, and 368 port checks of the SS model with the block's own timing, the worst within
0.32 ps (hold), -0.07 ps (setup) and 0.31 ps (clock to output). The LEF equals R4's; both models
changed with the status FIFO's write clock tap, and ``make views-commit`` committed them before
the sign-off, whose ``rebuilt`` check then held them equal.

Trunk wires below M6 (window runs T5 and T6)
--------------------------------------------

Runs T1 to T4 left open whether the bends come from the other nets crowding the pins or from the
router itself. Two more runs on the same window of R3's global-routed block (x 90 to 120 um,
y 60 to 120 um, 3,652 nets, 65 of them trunk nets, global routing again with the flow's
settings) routed the trunk nets first, alone, and every other net after them in a second
session, which keeps the trunk wires it finds and may rip them up where it repairs:

- T5: the trunk nets alone with their own guides, every other net marked special and without
  guides. The trunk routing ended with no marker after 470 s on 4 threads, and with 172 trunk
  segments below M6 outside pin access, on a die with no other signal wire on it.
- T6: as T5, with the gcell grid three times finer (0.19 um) during the trunk routing and the
  trunk nets' guides below M6 cut to the fine gcells over each pin (1,146 pin guides on M1 to
  M6), so that a stack that kept to its guides would stay within 0.19 um of its pin. The trunk
  routing needed 2,446 s on 3 threads, ended with no marker, and left 155 segments below M6:
  the router leaves its guides below M6 where it finds that cheaper.

====  ===================================================  ============  ===========  ================
Run   Change before detailed routing                       Trunk alone   After the    Detailed
                                                                         other nets   routing
====  ===================================================  ============  ===========  ================
T1    none (baseline, from the fourth pass)                n/a           190          690 s
T5    trunk nets first, alone (4 threads)                  172           211          470 + 2,481 s
T6    as T5, on a 0.19 um gcell grid with pin guides       155           203          2,446 + 2,921 s
      (3 threads)
T7    as T5, with the trunk wires marked FIXED before the  172           211          470 + 2,215 s
      second session (4 threads)
====  ===================================================  ============  ===========  ================

With no other net on the die the router still bends 80 to 90% as many stacks as in the full
routing, so the cause is the router's own choice of a stack and not crowding: it treats the
layers below M6 as ordinary routing resource inside the pin's gcell, has no layer range per net,
and keeps to guides only as a cost. The second session also rerouted trunk wires where it
repaired, so routing them first does not hold them either, and marking their wires FIXED (T7)
changed nothing: the router takes the net's wire type as no reason to keep its wires. With T2 to T4, six different
changes to the router's inputs have missed this target. What limits it is the detailed router; the
way left is to draw each trunk pin's stack outside the router, as special wiring that the router
must leave in place, and let the router join the M6 landings. That has not been tried.

On R3's global-routed block and R3a's routed one, 53% of the 194 trunk pins with an M5 strap over
them bend, against 48% of the other 1,236; pins with two usable M6 tracks within reach bend in
59% of cases (214 pins), those with three or more in 47% (1,215). Placing the trunk cells under
free tracks would therefore remove few of the bends.
