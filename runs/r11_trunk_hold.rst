Held trunk and the release 1.1 runs (runs W13, W14, F9, F10, R11, R12, R13 and S13)
=====================================================================================

The third full-size attempt at the clock trunk rule. The stacked trunk of run R10 left 62 router
markers where other nets met the trunk, because the trunk was held by obstructions while the
other nets were routed, and the router keeps only plain spacing from an obstruction. This
attempt holds the trunk in a form that the router keeps its rules from, and removes the causes of
the markers between trunk nets. The scripts are those of commit 2f26a9b.

Window runs and probes
----------------------

The window is the one of runs W8 to W12 (x 90 to 120 um, y 60 to 120 um of the placed block of
run R8, 65 trunk nets with 191 pins); the router's checker (``drt::check_drc``) judged each
result. The window's own baseline, run W3 (the stock flow on the same window), leaves 58 checker
markers that come from the crop (single-net markers on M2 beside the rails, a few corner markers
between signal nets).

* W13: W12's trunk, held as special wires (each trunk net special, its wiring copied into special
  wires) while the other nets were routed: 0 router markers after routing, 299 s on 4 threads.
  The checker found 49 markers: 4 corner-spacing markers between landings of different trunk
  nets on tracks side by side on M6 (6 to 10 nm between their corners), 2 corner-spacing markers
  between the trunk and other nets on M3, and the rest of W3's kinds. With the trunk still held
  as special wires, the checker found neither corner marker (43 markers): the router keeps no
  corner spacing from fixed shapes, special wires or obstructions alike, while it keeps spacing,
  end-of-line and cut rules from special wires.
* F9: the checker on R10's trunk database alone (the tops session's output, no other net routed):
  17 corner-spacing markers between landings on M6 (R10's 17), 1 V6 cut-spacing marker where a
  top dropped a V6 32 nm from its stub's V6 under the stub's M7 (R10's one), and 5 markers on one
  stub's M3, on a single net, which R10's sign-off `routing` check did not list.
* The fixes of 2f26a9b: the trunk is held as special wires, with its M2 to M5 metal also held as
  obstructions grown by the layer's corner spacing less its spacing (2 nm on M2 and M3, 16 nm on
  M4 and M5, LEF58_CORNERSPACING of the platform's technology LEF); a landing takes an M6 track
  whose neighbouring tracks hold no other landing within its span, its lanes and 0.04 um where
  one exists; the stubs' V6 cuts are obstructions while the tops are routed.
* W14: the window through the scripts of 2f26a9b (stubs 66 s, astray-stub phase 15 s, tops
  121 s, other nets 395 s, 4 threads): 0 router markers; the checker found 46 markers, none on a
  trunk net except W3's single-net M2 kind, and one corner marker on M2 between a leaf clock net
  (not a trunk net) and a signal net, as in W3.
* F10: the trunk phases of 2f26a9b at full size on R10's trunk input (4 threads): 1,430 landings,
  none of them beside another landing's span; 1 stub astray after the first routing and 0 after
  the astray-stub phase; 8 stub V6 cuts held in the tops session; the checker on the trunk
  database found only F9's 5 markers on one stub's M3.

Run R11
-------

A clean clone of commit 2f26a9b, an empty build folder, ``make signoff THREADS=8 TRUNK_SCHEME=2
SIGNOFF_FLAGS=--record`` on cores 0 to 7 (started 01:09:40; synthesis written 01:11:35, global
routing 01:42:51, GDS 03:02:12). Stages through global routing were byte for byte R8's.

* Routing stage 56 min (R6: 2 h 14 min): stubs 251 s, astray stubs 268 s (1 routed again, 0
  left), tops 519 s, the other nets around the held trunk 38.6 min, 0 router markers at the end.
  The rule report on the routed database: 0 clock trunk segments below M6.
* ECO stage 21.7 min: at its start setup +13.7 ps, hold +2.6 ps, scan-path hold -0.9 ps (the
  flow's own view), shift hold +7.4 ps; it added one cell.
* The sign-off command: 28 checks passed, among them `routing`, `lvs`, `drc`, `slack` (setup
  +13.7 ps, hold +2.6 ps), `ir`, `clocks`, `rtl`, `bench`, `coverage` and `mutants`; `rebuilt`
  failed, since the committed models were R5's and the clock pins' timing changed (344 entries
  of the SS model, 347 of the FF model; the LEF is unchanged); `record` wrote the run's figures.
* The project's checks: rule report PASS with 0 trunk segments below M6 (R6: 1,103), clock
  report PASS (core skew 60.9 ps at SS, insertion 306.5 ps; fabric 19.1 ps), cell report PASS,
  scan shift 8 of 8 chains, four-state reset check PASS, view readback PASS.

R11's models and figures are committed as the views and ``runs/signoff.csv`` that a clean run of
the next commit must rebuild and hold.

Run R12, the first release run of 9680ac9
-----------------------------------------

A clean clone of commit 9680ac9 (the stacked trunk as the default, R11's views and figures
committed, ``signoff/pending`` empty), an empty build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on cores 0 to 7, started 04:09:40. Every stage's database up to the
final one, the final netlist and DEF, the routing stage's SPEF (but for its date line) and the
rebuilt LEF and SS and FF models are byte for byte R11's; the GDS differs only in its date
records (``strmcmp`` finds no difference). The routing stage took 59 min (global routing
written 04:38, routed database 05:37) and the ECO 20 min, with the same figures as R11's.

The run was ended while it wrote the boundary SDC views, so it is not a whole run. The same
command, ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` on cores 8 to 11, then ran again in
its checkout and build folder: the content stamps of every stage held, so it began at the SDC
views and ran the sign-off and the project's checks on R12's databases. It gave SIGNOFF PASS under
the release bars (30 checks passed, ``record`` 20 of 20 and ``rebuilt`` 3 of 3 among them;
frozen, antenna, levels and faults not applicable) in 5,291 s on 4 threads, and every project
check passed: the rule report with 0 clock trunk segments below M6, the clock report, the cell
report, the scan shift through all eight chains, the four-state reset check, the view readback,
and the bad-input cases of the readback, the layout checks and the RTL assertions. ``make`` ended
with status 0 at 08:55:24. Its sign-off figures equal R11's in ``report.json`` but for the RTL
simulation's time, and its clock, cell, rule, scan and instance reports equal R11's byte for
byte. Since R12 is not one whole run, it is not the release's sign-off; run R13 is.

Run R13, the release run of 9680ac9
-----------------------------------

A second clean clone of commit 9680ac9, an empty build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on cores 0 to 7 (started 07:07:32, ended 10:12:25, 3 h 05 min),
with nothing beside it but runs of four threads or fewer on cores 8 to 14. This is the whole run
that signs off release 1.1, and every figure of the README's targets table but the bank queue
depth sweep (run S13, below) comes from it.

* Stages: synthesis written 07:09:15, placement 07:19:18, clock tree 07:31:24, global routing
  07:37:18, the trunk phases 07:54:57, the routed database 08:32:47 (routing stage 55 min), the
  ECO 08:55:18 (22 min, one hold buffer), GDS 08:56:41. Every stage's database, the final netlist
  and DEF are byte for byte R11's and R12's, and ``strmcmp`` finds no difference between R13's GDS
  and R11's. Hold buffers: 3,192 at the clock tree and 225 at global routing (stage logs).
* Views 08:56 to 09:04: LEF, SS and FF models equal to the committed ones; the readback found no
  LEF difference (158 pins, 1,360 reserved tracks) and the SS model's 368 port checks within
  0.32 ps, and each readback failed on its bad inputs.
* The sign-off command (09:04 to 09:56, 3,152 s): SIGNOFF PASS under ``--release``, with 30
  checks passed, among them ``lock``, ``rebuilt`` (3 of 3: the LEF and both models equal the
  rebuilt ones), ``record`` (20 of 20 figures within its bounds of the committed ones),
  ``routing`` (0 markers), ``lvs``, ``drc`` (0 violations in its 65 windows), ``slack`` (36 of 36)
  and ``clocks``; frozen, antenna, levels and faults not applicable; ``report.json`` gives
  ``release`` true and nothing not run. Its figures equal R11's but for the RTL simulation's
  time.
* The project's checks: rule report PASS (0 clock trunk segments below M6, 0 signal wires on a
  reserved track, padding held), clock report PASS (core skew 60.9 ps, insertion 306.5 ps, fabric
  skew 19.1 ps, macro leads 43.6 to 71.3 ps and 47.9 ps), cell report PASS (SLVT 0.8%), each
  failing on its bad input; scan shift 8 of 8 chains; four-state reset check PASS; the three
  broken RTL copies each fired their assertion and the intact RTL fired none. The clock, cell,
  rule, scan and instance reports equal R11's byte for byte.
* ``make`` ended with status 0 at 10:12:25, and the checkout was clean afterwards.

Excerpts of R13's log and reports (the sign-off command's check lines, the readback, the rule,
clock and cell reports, the scan shift and assertion cases, and the DRC draws) are in
``runs/r13_excerpts.txt``.

Run S13 ran ``tb/depth_sweep.sh`` in a third clean clone of 9680ac9 (cores 12 to 14, 07:13 to
07:48): status 625.0 M/s at ``BANK_QUEUE_DEPTH`` 2, 4 and 8, credits 619.5, 620.7 and 621.4 M/s.

DRC sample
----------

As run D1 did for release 1.0, ``signoff run signoff/fosston_vcs.toml --only drc --seed N`` ran
with further seeds, each with its own ``--out``, and ``runs/drc_seeds/windows.py`` counted the
distinct windows. Seeds 1 to 6 (``-j 4``, cores 8 to 11) ran in R11's checkout on its GDS; seeds 7
to 12 ran in R13's checkout on its GDS while R13 wrote its views and ran its sign-off (seeds 7 to
9 with ``-j 4`` on cores 8 to 11, seeds 10 to 12 with ``-j 3`` on cores 12 to 14). R11's and
R13's GDS hold the same layout (``strmcmp``), and the default draw of R13's sign-off took R11's
65 windows again.

=====================  ===========  =======  ===========  ==========  ========================
Draw                   GDS          Windows  New windows  Violations  Stock-class markers
                                                                      (not judged)
=====================  ===========  =======  ===========  ==========  ========================
R11 (whole sign-off)   R11          65       65           0           26,419
seed 1                 R11          65       35           0           27,373
seed 2                 R11          65       26           0           25,933
seed 3                 R11          64       11           0           25,514
seed 4                 R11          65       10           0           27,024
seed 5                 R11          65       10           0           25,908
seed 6                 R11          65       4            0           25,948
R13 (whole sign-off)   R13          65       0            0           26,419
seed 7                 R13          65       1            0           25,816
seed 8                 R13          65       1            0           26,773
seed 9                 R13          65       5            0           25,668
seed 10                R13          65       1            0           26,185
seed 11                R13          65       3            0           25,863
seed 12                R13          65       3            0           27,131
=====================  ===========  =======  ===========  ==========  ========================

The 14 draws checked 175 distinct windows of the die's 325, each with no marker outside the
classes that stock blocks break too; R13's own seven draws alone checked 156. The draws favour
some windows: seeds 7 to 12 found only 14 windows that the first seven draws had not. In seed 3's
draw the script found 64 distinct window centres among 65 window files (two files gave the same
centre); the reason was not looked into. Each draw took 848 to 877 s on 4 threads in R11's
checkout, and 943 to 1,208 s beside R13's sign-off. The other 150 windows were not checked by
the deck.

Before and after
----------------

Release 1.0's run R5 (R6 repeated it) against release 1.1's run R13 (R11 and R12 gave the same
figures). The sign-off figures are from each run's ``report.json``; skew, insertion, macro leads
and trunk segments from the clock and rule reports; the SLVT share from the cell report.

================================  ==========================  ==========================
Figure                            R5 (release 1.0)            R13 (release 1.1)
================================  ==========================  ==========================
Trunk segments below M6           1,103 (rule report fails)   0 (rule report passes)
Setup, worst at SS                +22.8 ps                    +13.7 ps
Hold, worst (FF)                  +3.3 ps                     +2.6 ps
Hold at SS                        +8.5 ps                     +13.8 ps
Core skew at SS                   55.4 ps                     60.9 ps
Core insertion delay at SS        290.7 ps                    306.5 ps
Fabric skew at SS                 14.8 ps                     19.1 ps
Port skew (sign-off)              28.0 ps                     25.5 ps
Macro clock leads, ``clk_core``   43.0 to 70.9 ps             43.6 to 71.3 ps
Macro clock lead, ``clk_fab``     41.5 ps                     47.9 ps
IR drop VDD / VSS                 1.13% / 1.00%               1.10% / 0.97%
Power                             78.95 mW                    78.98 mW
Wire length (M6 / M7)             241,675 um (6,046 / 2,691)  242,784 um (6,933 / 3,102)
Vias                              471,566                     475,767
Cells placed (sign-off count)     46,322                      46,315
Cell area                         6,676.0 um2                 6,675.6 um2
SLVT share                        0.7%                        0.8%
Router markers, sign-off          0                           0
DRC sample (65 windows)           0 beyond stock classes      0 beyond stock classes
Routing stage                     2 h 14 min (R6)             55 min
Whole ``make signoff``            4 h 07 min (R6, 8 threads)  3 h 05 min (8 threads)
Rule report                       fails (trunk rule)          passes
Sign-off command                  SIGNOFF PASS                SIGNOFF PASS (release)
================================  ==========================  ==========================

Setup lost 9.1 ps and insertion delay grew 15.8 ps. The trunk's wire on M6 and M7 grew by
1,298 um; that longer trunk, with a full via stack at each of its 1,430 pins, is the likely cause,
but the paths were not traced to show it. Both figures stay inside the specification's targets
(setup met, insertion at most 350 ps, skew at most 80 ps, leads 30 to 100 ps).

Pictures
--------

``runs/trunk_r6.png`` and ``runs/trunk_r11.png``, drawn by ``runs/trunk_stacks/trunk_picture.py``
from each run's final database: macros grey, the clock trunk's M6 wires red and M7 wires blue,
and trunk runs below M6 longer than 0.5 um black (the rule report also counts shorter ones).
R6 (release 1.0) has 399 such runs, R11 none.

.. image:: trunk_r6.png

.. image:: trunk_r11.png
