Fosston-VCS runs
================

Each row is one run of the flow on the full design. Setup is at SS with ideal clocks before the
clock tree and with propagated clocks after it, hold at FF. Instances count every placed instance
(macros, taps and buffers included, fill excluded). The records below the table explain the runs
that decided something.

====  ==================  =========  ===============  ==========  =============  ========  =====  =========  ===================
Run   Commit (RTL, flow)  Stage      Setup WNS (ps)   Setup TNS   Hold WNS (ps)  Overflow  DRC    Instances  Cell area (um2)
                                     core / fab       (ps)        core / fab
====  ==================  =========  ===============  ==========  =============  ========  =====  =========  ===================
P1    bae927c, 0f22244    placement  met / met        0           -7.9 / -13.9   n/a       n/a    41,396     5,127 (floorplan)
      depth 4
P2    bae927c, 0f22244    placement  +33.1 / +140.3   0           -6.1 / -14.5   n/a       n/a    44,978     5,501 (floorplan)
      depth 8
P3    27e0ba3 (CI)        placement  +46.3 / +128.5   0           -6.2 / -14.4   n/a       n/a    45,100     not recorded
      depth 8, WRR fix
C1    bae927c RTL         clock      +7.5 / +85.3     0           +4.4 / +5.1    n/a       n/a    50,036     not recorded
      (before WRR fix)
C2    same                clock      +1.1 / +86.2     0           +4.7 / +5.1    n/a       n/a    48,196     not recorded
G2    same                global     -1.4 / +61.2     -1.7        +5.0 / +8.7    0         n/a    48,370     not recorded
                          route
R1    same                GDS,       +22.8 / met      0           +2.8 / met     0         6      48,370     6,531 (sign-off)
                          sign-off   (func, SS)                   (func, FF)
R3a   04bf6cc RTL,        GDS,       +18.2 / +61.5    0           -1.2 / met     0         0      48,353     6,565 (sign-off)
      fe370f8 flow        sign-off   (func, SS)                   (func, FF)
R4a   04bf6cc RTL,        GDS,       +17.0 / +58.3    0           +2.1 / met     0         0      49,928     6,680 (sign-off)
      ce4af89 flow        sign-off   (func, SS)                   (func, FF)
R5    04bf6cc RTL,        GDS,       +22.8 / +48.9    0           +3.3 / met     0         0      49,874     6,676 (sign-off)
      c922b21 flow        sign-off   (func, SS)                   (func, FF)
R6    04bf6cc RTL,        GDS,       +22.8 / +48.9    0           +3.3 / met     0         0      49,874     6,676 (sign-off)
      3b1c87b (release)   sign-off   (func, SS)                   (func, FF)
R11   04bf6cc RTL,        GDS,       +13.7 / +49.5    0           +2.6 / met     0         0      49,867     6,676 (sign-off)
      2f26a9b flow        sign-off   (func, SS)                   (func, FF)
R13   04bf6cc RTL,        GDS,       +13.7 / +49.5    0           +2.6 / met     0         0      49,867     6,676 (sign-off)
      9680ac9 (release)   sign-off   (func, SS)                   (func, FF)
K2    port stop ECO on    ECO,       +11.9 / +49.0    0           +2.4 / +7.5    n/a       0      49,960     not recorded
      R13's final         routed     (flow, SS)                   (flow, FF)
K3    make eco-port-stop  ECO,       +11.9 / +49.0    0           +2.4 / +7.5    n/a       0      49,960     not recorded
      on R13's build      routed     (flow, SS)                   (flow, FF)
K4    K3's build,         sign-off   +3.4 / +49.5     0           +2.6 / met     0         0      49,960     6,688 (sign-off)
      ECO level                      (func, SS)                   (func, FF)
R17   f818ade RTL,        GDS,       +16.5 / +59.2    0           +1.7 / +9.4    0         0      55,078     7,298 (sign-off)
      dee9e04 flow        sign-off   (func, SS)                   (func, FF)
====  ==================  =========  ===============  ==========  =============  ========  =====  =========  ===================

Hold before the clock tree is shown for reference only, since it is repaired after the tree.

The second pass (RTL of commit 04bf6cc) took these runs. Runs C3 to G4 are experiments on the
placement of the earlier RTL, I1 and I2 are OpenROAD's static drop analysis on a placed database.

====  ===================  ============  ==============================================================
Run   Commit (flow)        Stage         Result
====  ===================  ============  ==============================================================
C3    in progress          clock         stopped: the shift-mode hold pass called ``reset_path``, which
                                         OpenROAD's timer lacks
C4    in progress          clock         setup +0.2 / +81.6 ps, hold +4.6 / +6.2 ps, 47,995 instances;
                                         14 pins at 558 ps of slew on the one tie cell net
G3    in progress          global route  setup -1.0 / +43.1 ps, hold +4.1 / +5.2 ps, no overflow, 48,852
                                         instances; the root trunk net runs 346 um on M4 and M5
G4    in progress          global route  every trunk net on M6 and M7 once it carries a non-default rule
I1    2ca1bdd              grid          VDD 1.16%, VSS 0.53% with full bundles (R1 grid: 4.60%, 4.89%)
I2    de41dcc              grid          VDD 1.06%, VSS 0.68% with bundles on every second track
R2a   53ee01f              global route  placed +32.5 / +121.3 ps, tree +0.6 / +78.2 ps, hold +0.6 / +5.1
                                         ps; 77 extra iterations, 56 trunk rules dropped; stopped
R2b   de41dcc              global route  128 extra iterations, 12 trunk rules dropped; a probe with 2
                                         iterations left 23 trunk nets below M6; stopped
R2    b46f4e3              global route  setup +0.3 / +39.9 ps, hold +5.0 / +5.3 ps, no overflow after 14
                                         extra iterations, 48,367 instances; detailed routing
                                         stopped in its third pass (1,401 markers after the second)
I3    R2's placement       grid          VDD 1.48%, VSS 1.04% with bundles over the macros only
G5    R2's placement       global route  bundles over the macros: setup -0.4 / +43.6 ps (one endpoint),
                                         hold +4.9 / +5.2 ps, no overflow after 13 extra iterations,
                                         no trunk rule dropped, every trunk net on M6 and M7
R3    55fa2b1, clean       detailed      placement, tree and global route as G5; detailed routing 0
      build                route, ECO    markers after 5 passes (2 h 6 min on 8 threads); ECO stopped
                                         on RSZ-0089, then (fe370f8, 104 buffers) on DRT-1231
R3a   fe370f8, R3's        GDS,          SIGNOFF FAIL: setup +18.2 / +61.5 ps (SS), hold -1.2 ps on 4
      routed database      sign-off      scan inputs (FF), drop 1.12% / 1.00%, DRC 0, 0 slew misses,
                                         48,353 instances, 6,565 um2 of cells; 1,191 trunk segments
                                         below M6
E1    961d267, R3's        ECO           17 buffers with a 2 ps guard, 1,620 nets routed again; 3,205
      routed database                    markers after the first pass, 298 of them M1 spacing as in R3
G6    7a09397, clean       global route  hold margin 10 ps: setup -2.2 / +40.2 ps (11 endpoints), hold
      build                              +10.0 / +10.3 ps, 3,744 hold buffers at the tree; restarted
C5    ce4af89, R3's        clock         macro taps timed in place: leads 38.5 to 53.6 ps on every
      placement                          ``clk_core`` macro pin, status FIFO write clock 18.4 ps
C6    4d606c2, R3's        clock         the ``clk_fab`` port net as a tap source: status FIFO write
      placement                          clock 28.0 ps
R4    ce4af89, clean       detailed      hold margin 10 ps and timed macro taps; routed with no marker
      build                route, ECO    after 7 passes (2 h 23 min); the ECO stage found nothing to
                                         repair (setup +17.0 ps, hold +2.1 ps)
R4a   ce4af89 (checks      GDS,          SIGNOFF FAIL: 27 checks passed, ``slack`` failed only on two
      of 40c0b4c)          sign-off      stale hold rows, ``record`` open; rule report: 1,146 trunk
                                         segments below M6
R4b   R4's build, config   sign-off      SIGNOFF FAIL on ``rtl`` alone (4,030 registers unproved, its
      of ce62341                         search most likely out of time beside R4a); 27 checks passed
R5    c922b21, clean       GDS,          SIGNOFF PASS: 29 checks passed, figures recorded in
      build; sign-off      sign-off      ``runs/signoff.csv``; setup +22.8 / +48.9 ps, hold +3.3 ps
      from ef6c6cc                       (FF), every macro clock lead 41.5 to 70.9 ps; rule report:
                                         1,103 trunk segments below M6
T1    R3's global route,   detailed      trunk window baseline: 190 trunk segments below M6
      window               route
T2    same                 detailed      trunk rule spacing at the default on M1 to M5: 195
                           route
T3    same                 detailed      no trunk rule in detailed routing: 163
                           route
T4    same                 detailed      ``-via_access_layer M5``: 164, with 3,147 markers after the
                           route         first pass (T1: 831)
T5    same                 detailed      trunk nets routed first and alone: 172, then 211 once the
                           route         other nets were routed around them
T6    same                 detailed      as T5 on a 0.19 um gcell grid with guides cut to each trunk
                           route         pin: 155 alone, 203 after the other nets
T7    same                 detailed      as T5 with the trunk wires marked FIXED: 211
                           route
R6    3b1c87b, clean       GDS,          release run: SIGNOFF PASS from the command, 30 checks passed,
      build                sign-off      ``record`` held to R5's figures; every stage report equal to
                                         R5's; rule report fails on 1,103 trunk segments below M6, so
                                         release 1.0 is not signed off
T8    R3's global route,   detailed      trunk nets routed in seven colour groups inside walls on M2 to
      window               route         M5 that leave each pin its own window, then the other nets
                                         around them: 4 (baseline 190); the joined wiring still has
                                         markers for the router to repair
F1    R5's global route    detailed      T8's first group on the full block: 19 segments for 111 trunk
                           route         nets, 2,621 s on 3 threads; stopped in the second group
D1    3b1c87b (R6's GDS)   sign-off      ``drc`` alone with seeds 1 to 6: 162 distinct windows of the die's
                           ``drc``       325 with R6's own draw, 0 violations in each
R7    503e809, clean       global route  trunk cells moved clear of the supply (309 of 1,185); setup
      build                              +0.8 / +44.9 ps, hold +10.0 / +10.0 ps, no overflow; stopped
                                         at the start of detailed routing
W3    R6's clock stage,    detailed      baseline: 169 trunk segments, 0 markers after 6 passes
      window               route
W5    same, cells moved    detailed      151 trunk segments, 0 markers after 4 passes
                           route
W6    same, cells moved,   detailed      walls on M2 to M5 round each trunk pin: 306 trunk segments,
      walled               route         121 markers after 21 passes; the router shorts through them
W7    as W6                detailed      trunk nets alone inside the walls: 130 segments after 11
                           route         passes; the second session crashed
G7    55ad5ee, clean       global route  default flow (``TRUNK_SCHEME=0``): every report and the database
      build                              byte for byte R6's
R8    8400b83, clean       detailed      R7's placement, walls of 8d939ab: 30,954, 5,177, 4,171 and
      build; route from    route         1,572 markers after passes 0 to 3 (R6: 13,303, 1,517, 904,
      8d939ab                            22); stopped in the fifth pass
W8    R6's clock stage,    detailed      stacked trunk: 191 two-pin stubs to M6 landings, routed alone:
      window, cells moved  route         0 outside pin access, 0 markers, 31 s
W9    W8                   detailed      tops on M6 and M7 between the landings, then the join: 0
                           route         markers, 0 trunk segments, every trunk net connected
W10   W9                   detailed      every other net around the held trunk: 0 markers after 6
                           route         passes, 343 s (W3: 3,081 s on 3 threads), 0 trunk segments
W11   W10                  detailed      check session with every net regular: 43, 26, 26, 15 markers;
                           route         0 trunk segments
W12   W8's input, scripts  detailed      the flow's scripts of 3024122: 0 trunk segments, 0 markers,
      of 3024122           route         every trunk net connected
R9    3024122 route stage  GDS,          stacked trunk (``TRUNK_SCHEME=2``) on R8's placement: 28 trunk
      on R8's global       sign-off      segments, routing stage 63 min (R6: 2 h 14 min); sign-off
      route                (partial)     fails ``routing`` (148 markers), ``lvs`` (4 shorts) and hold
                                         (-3.1 ps, 1 endpoint); setup +15.9 ps
F3    R9's stubs input     stubs         guides grown to the pin's reach: 2 stubs astray (6 segments)
F4    same                 stubs         landings 0.5 um long: 4 markers left; stopped
F5    same                 stubs         free track at each end of a landing: the same 2 stubs astray
F6    F5's stubs           stubs         the 2 astray stubs routed again inside a ring: 0 astray
F7    F5's stubs           tops          landing widened over its stub's M6: 0 shorts, 1 net open
F8    R10's stubs          stubs         the astray stubs routed again in a process of their own
                                         (ed172e2): 0 astray
R10   d158477 route stage  GDS,          stacked trunk of d158477: 6 trunk segments; ``lvs`` and
      on R8's global       sign-off      ``slack`` pass (setup +8.2 ps, hold +2.6 ps); ``routing`` 62
      route                (partial)     markers at the trunk, ``drc`` 9 markers in its sample
W13   W12's input, trunk   detailed      other nets around the trunk held as special wires: 0 markers
      of W12               route         in 299 s; the router's checker finds 4 corner markers between
                                         landings on M6 and 2 between the trunk and other nets on M3
F9    R10's trunk          checker       the router's checker on R10's trunk alone: 17 corner markers
      database                           between landings on M6, 1 V6 cut marker, 5 on one stub's M3
W14   W12's input,         detailed      the scheme of 2f26a9b: 0 markers after routing; the checker
      2f26a9b scripts      route         finds 46, none at the trunk, all of W3's kinds (W3: 58)
F10   R10's trunk input,   tops          the trunk phases of 2f26a9b at full size: 0 landings beside
      2f26a9b scripts                    another's span, 1 astray stub routed again (0 left); the
                                         checker finds only F9's 5 markers on one stub's M3
R11   2f26a9b, clean       GDS,          whole ``make signoff`` with ``TRUNK_SCHEME=2``: 0 trunk
      checkout             sign-off      segments; the sign-off command passes 28 checks and fails
                                         only ``rebuilt`` (the models changed); setup +13.7 ps, hold
                                         +2.6 ps, skew 60.9 ps, insertion 306.5 ps
R12   9680ac9, clean       GDS,          release run (``SIGNOFF_FLAGS=--release``): databases, netlist,
      checkout             sign-off      views and layout equal R11's (GDS by ``strmcmp``); ended at
                                         the SDC views, then run again in its build folder from there:
                                         SIGNOFF PASS (30 checks), every project check passed
R13   9680ac9, clean       GDS,          the release run of release 1.1 (whole ``make signoff
      checkout             sign-off      SIGNOFF_FLAGS=--release``, 3 h 05 min): SIGNOFF PASS (30
                                         checks), every project check passed, 0 trunk segments;
                                         every database equal to R11's; six more DRC draws on its
                                         GDS (seeds 7 to 12): 0 violations
S13   9680ac9, clean       bench         ``tb/depth_sweep.sh``: 625 M/s of status at depth 2, 4 and 8
      checkout
R14   bf775f2, clean       GDS,          whole ``make signoff`` of release 1.1 beside the ECO trials:
      checkout             sign-off      every stage database equal to R13's; ``rtl`` fails (4,030
                                         registers), passes alone (R14a, 437 s)
B1    patched copy         bench         patched bench, coverage and mutants: 12 of 12 runs, 99.07% /
                                         98.70%, mutants 100% / 100%
S14   patched copy         bench         depth sweep at depth 8: 625 M/s of status, 621.4 M/s of
                                         credits; 623.5 M/s with five ports stopped
R15   9e53356, clean       GDS, ECO,     first whole run of release 1.2: release 1.1's databases
      checkout             sign-off      equal R13's, its sign-off fails ``rtl`` alone (29 passed);
                                         ECO database equal K3's; the ECO level's sign-off had
                                         passed 24 checks and was still running at landing
Q1    R13's database       ``rtl``       runs Q1 to Q6: the register search alone, beside other runs
                                         and starved of processor time, six passes (see the record)
R16   e25b872, clean       GDS, ECO,     second whole run of release 1.2 (``-j 8``, 4 h 20 min): release
      checkout             sign-off      1.1 SIGNOFF PASS (30 checks) with every project check; ECO
                                         stage as K3; the ECO level passes 30 checks and fails
                                         ``rtl`` alone; every project check passes on it
E2    e25b872, clean       GDS           release 1.1 on 4 threads beside R16: every database and the
      checkout                           final netlist equal R16's
Q7    E2's database        sign-off      whole sign-off without ``-j``: ``rtl`` passes (``rebuilt``
                                         fails: E2 wrote no views)
Q8    R16's databases      ``rtl``       runs Q8 to Q10 and Q12: ``--only rtl`` with 4 and 1 cores, on
                                         the ECO level that failed in R16 and on release 1.1: four
                                         passes (Q12 with a trial ``tool:`` row)
Q11   R16's databases      ``rtl``       ``--only rtl,gatesim`` on the ECO level: ``rtl`` fails as in
                                         R16, so the fail comes with ``gatesim`` in the same run
V1    R16's bench build    bench         reset runs at seeds 1 to 200: ``reset_fab`` fails at 6 seeds,
                                         ``reset_phase`` at 4, ``reset_core`` and ``reset_both`` at none
B2    aa0fd2e and f818ade  bench         ``wrr_lower``, ``one_bank`` and ``starve`` at depths 8 and 2:
                                         each fails on release 1.2's RTL and passes on release 1.3's
                                         (449.7 M credits/s on one bank, every port within one credit)
V2    f8b4665 bench on     bench         reset runs after the booking mend: ``reset_fab`` at seeds 1 to
      aa0fd2e's RTL                      300, ``reset_phase`` 1 to 1,000, ``reset_core`` and
                                         ``reset_both`` 1 to 100, none failing
R17   f818ade, clean       GDS,          build of release 1.3 from synthesis; ECO stage repairs slew and two
      checkout, ECO        sign-off      macro leads; project checks pass but the clock report (skew
      stage of ec7931c                   154.4 ps over every sink); R17s (``--record``): 28 checks pass,
                                         ``rtl`` fails beside ``gatesim``
R17a  R17's build          ``rtl``       ``--only rtl -j 4``: passes 7 of 7 in 275 s on the files that
                                         R17s failed
S15   353eb32, clean       bench         ``tb/depth_sweep.sh`` on release 1.3's RTL: 625.0 M/s of status and
      checkout                           623.1 M/s of credits at depth 2, 4 and 8 (37.3% bank use)
R17r  R17's build,         sign-off      release run (``--release -j 8``): 29 checks pass, ``record`` 24 of
      353eb32                            24; ``rtl`` fails as in R17s (2,251 registers), so SIGNOFF FAIL
Q13   R17's build          ``rtl``       ``--only rtl,macros -j 4``: ``rtl`` passes 7 of 7 in 257 s
L1    R17's database,      lockstep      ``make rtl-lockstep``: 12 of 12 runs, 8,024,580 compares, no
      2568148                            difference; the bad netlist copy fails at its first credit
B3    mutant copies of     bench         ``merge_load`` and ``same_row`` fail at the ports on bank 1's
      d9bc826's RTL                      bound held true and bank 4's forwarding flag held at 0, and
                                         pass on the intact RTL at depths 8 and 2
R17f  R17's build,         sign-off      ``make signoff``'s command and checks: SIGNOFF OPEN, 29 checks
      161b76a                            pass, ``rtl`` open (2,250 registers); mutants 30 of 30 and 20
                                         of 20; lockstep 12 of 12 runs; project checks pass but the
                                         clock report (skew 154.4 ps over every sink)
====  ===================  ============  ==============================================================

Records
-------

* `Sizing the bank queue <p1_p2_sizing.rst>`_ (runs P1 and P2)
* `First routed pass and whole sign-off <r1_first_signoff.rst>`_ (runs C1, C2, G2 and R1)
* `Second pass <r2_second_pass.rst>`_ (runs C3 to G5)
* `Third pass and its sign-off <r3_third_pass.rst>`_ (runs R3, R3a and E1)
* `Fourth pass and its sign-off <r4_fourth_pass.rst>`_ (runs G6, C5, C6, R4, R4a, R4b and T1 to T4)
* `Fifth pass and its sign-off <r5_fifth_pass.rst>`_ (runs R5 and T5 to T7)
* `Release run and the walled trunk window run <r6_release.rst>`_ (runs R6, T8 and F1)
* `Walled trunk pins <r8_trunk_walls.rst>`_ (runs R7, R8, G7 and W1 to W7, and the classes of
  R6's trunk segments)
* `DRC sample of release 1.0 <d1_drc_seeds.rst>`_ (run D1)
* `Stacked clock trunk <r9_trunk_stacks.rst>`_ (runs R9, R10, W8 to W12 and F3 to F8)
* `Held trunk and the release 1.1 runs <r11_trunk_hold.rst>`_ (runs W13, W14, F9, F10, R11, R12,
  R13 and S13)
* `Release 1.2: the PORT_STOP ECO <k2_port_stop_eco.rst>`_ (runs R14, K1 to K4, B1, S14, R15,
  R16, E2 and Q1 to Q12)
* `Bench seeds of the reset runs <v1_bench_seeds.rst>`_ (run V1)
* `Release 1.3: scheduler repairs, seeded bench and the whole run R17 <r17_release_1_3.rst>`_
  (runs B2, V2 and R17)
* `Release 1.3: depth sweep, mutant survivors, lockstep and the sign-off runs on R17
  <r17f_lockstep_signoff.rst>`_ (runs S15, R17r, Q13, L1, B3 and R17f)
