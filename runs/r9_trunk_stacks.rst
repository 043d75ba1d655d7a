Stacked clock trunk (run R9, window runs W8 to W12)
===================================================

The second full-size attempt at the clock trunk rule (after the walled pins of R8) routes the
trunk apart from the other nets, so that the router never has the choice of bending a trunk
stack on M2 to M5. It is in the flow as ``TRUNK_SCHEME=2`` (``flow/trunk_stacks.tcl`` and
``flow/trunk_stacks_route.tcl``); the default flow is unchanged.

Why a two-pin stub
------------------

Runs T5 to T7 and W7 showed that the detailed router bends a trunk net's stacks even with no
other net on the die: it routes the whole net from pin to pin and treats M2 to M5 inside a
pin's global-routing cell as ordinary resource. A net with only two pins, a cell pin and a pin
on M6 right above it, has no such choice, since its cheapest route is the stack itself. Window
run W8 tried that first: every one of the window's 191 trunk pins became a two-pin net from the
cell pin to a block pin on a free M6 track above it (every other net special and without
guides). All 191 stubs stayed inside the rule's pin access, with no marker, in 31 s on 4
threads.

The scheme
----------

After fill, the routing stage writes a scratch copy of its database and runs two sessions on it:

1. **Stubs.** Each trunk pin gets a landing: a box 0.2 um long on the nearest M6 track within
   0.25 um of the pin's centre that is clear of reserved tracks, M6 supply and other landings.
   A two-pin net joins the cell pin to a block pin on the landing. Every other net is special
   and without guides. Global routing gives the stubs their guides, which then grow to every
   global-routing cell within 0.25 um of the pin, and the stubs are routed alone.
2. **Tops.** The landings become block pins of their trunk nets, and the trunk nets are routed
   on M6 and M7 only (``set_routing_layers -signal M6-M7``), each from landing to landing.
3. **Join.** Each trunk net's wiring becomes its tops, its stubs and its landings, drawn as M6
   metal (to the router a landing was a pin, not metal).

The routing stage then copies the joined wiring into its database and holds it while it routes
every other net: the trunk nets are special and without guides, and their shapes from V1 up
stand in as obstructions. The router drops the wires of special nets, so the joined wiring is
copied in again afterwards. The ECO stage holds the trunk the same way around its own detailed
routing. Each session must end without a marker, or the stage fails.

Two settings changed on the way. The tops take the default width and spacing: with the trunk
rule's double spacing the router left 134 markers round the landings after six passes on the
window, where it cleared them in two without it. And the trunk nets lose that rule in the
routing stage, so that the database says what the wiring holds (the insertion delay rose by
11.2 ps at SS, see below).

Window runs
-----------

Same window as W1 to W7 (x 90 to 120 um, y 60 to 120 um, R6's clock stage with the trunk cells
moved, 65 trunk nets, 191 trunk pins), on 4 threads:

====  =================================================  ==========================  ========  =====
Run   What ran                                           Markers after each pass     Segments  Time
====  =================================================  ==========================  ========  =====
W8    stubs alone                                        0                           0         31 s
W9    tops of W8's stubs, then the join                  128, 0                      0         72 s
W10   every other net around W9's trunk, held            754, 133, 75, 5, 1, 0       0         343 s
W11   W10 again with every net regular (check session,   43, 26, 26, 15              0         188 s
      3 passes)
W12   the flow's scripts: stubs, tops, then the routing  0; 117, 0; 805, 106, 79, 0  0         32 + 83
      stage's side (copy, hold, route, copy)                                                   + 328 s
====  =================================================  ==========================  ========  =====

W3, the same window routed by the default flow, had 169 trunk segments and needed 3,081 s on 3
threads. ``runs/trunk_stacks/trunk_connect.py`` found every trunk net of W9, W10 and W12
connected; on W9's first join, in which the landings were not yet drawn as metal, it found 57
of 65 trunk nets open. W11 shows that a session in which the trunk nets are ordinary nets finds
markers around them (mostly end-of-line keep-out between trunk shapes) that the held sessions do
not see; the flow therefore never routes with the trunk unheld. Whether those markers stand in
the joined wiring or come from the check session's own rerouting was not settled on the window:
the platform's KLayout deck on W10's window did not finish in 75 minutes (the cropped window
keeps the whole supply grid) and was stopped.

Full size: run R9
-----------------

R9 took R8's global-routed database (the clock stage of ``TRUNK_SCHEME=1`` and 2 is the same,
with the trunk cells moved clear of the supply) and ran the routing stage of commit 3024122
with ``TRUNK_SCHEME=2`` on 8 threads (cores 0 to 7), then the ECO and finishing stages, the
GDS, the project's layout checks and the sign-off command (``--out build/signoff/r9``).

=====================================  ==================================  ====================
Step                                   R9                                  R6 (release 1.0)
=====================================  ==================================  ====================
Stubs session                          1,430 stubs, 2 markers then 0,      n/a
                                       about 11 min
Tops session                           393 trunk nets, 386, 1, 0 markers,  n/a
                                       about 11 min
Detailed routing of the other nets     12,693, 716, 10, 0 markers; 38 min  13,303, 1,517, 904,
                                                                           22, ... ; 2 h 15 min
Whole routing stage                    63 min                              about 2 h 20 min
ECO at its start (extracted)           setup +15.9 ps, hold -1.1 ps;       setup +22.8 ps, hold
                                       2 cells added, 24 min               +3.3 ps; nothing to
                                                                           repair
Clock report (SS)                      skew 55.9 ps, insertion 301.9 ps    55.4 ps, 290.7 ps
Rule report                            28 trunk segments below M6          1,103
=====================================  ==================================  ====================

The sign-off command (all checks up to ``routing``; it was stopped there, so ``drc``, the
bench, the mutants and the rest did not run on R9) passed lock, placement, size, structure,
grid, design, equiv, parasitics, electrical, corners, crossings, clocks, constrained,
exceptions and sdc, and failed three:

* ``slack``: setup at SS +15.9 ps (R6 +22.8), hold at FF -3.1 ps on one endpoint in ``func``
  and ``shift`` (R6 +3.3 ps);
* ``lvs``: 4 shorts, each between the trunk nets on the two sides of one buffer;
* ``routing``: 148 router markers, 104 of them between trunk nets on M6 and V6 and 44 between a
  trunk net and another net on M4 and M5 (R6: none).

The project's rule report found 28 trunk segments below M6 (R6: 1,103) and passed every other
rule; the clock report and the cell report passed. R9 therefore misses: it is the second
full-size attempt beyond T2 to T8 and F1, after R8.

What R9 left, and the fixes
---------------------------

Four probes at full size ran on R9's scratch database (the stubs session alone, or the tops
session alone, of the stated version) on 3 or 4 threads beside R9 (cores 8 to 14):

====  =====================================================  =======================================
Run   Change                                                 Result
====  =====================================================  =======================================
F3    stubs: guides grown to every global-routing cell       2 stubs astray (6 segments), 0 markers,
      within 0.25 um of the pin                              10.7 min on 3 threads
F4    as F3, landings 0.5 um long                            4 markers left after four passes;
                                                             stopped
F5    as F3, 0.12 um of free track kept at each end of       the same 2 stubs astray; 1,427 of 1,430
      each landing                                           V5 vias beside the landing (903 west,
                                                             523 east), 4 under it
F6    F5's stubs, the 2 astray ones routed again inside a    0 astray, 0 markers after 4 passes
      ring of obstructions just within the reach
F7    tops on F5's stubs, each landing one box widened over  0 shorts between trunk nets, 1 trunk
      its stub's M6                                          net open, 6 segments (F5's 2 stubs)
====  =====================================================  =======================================

* **28 segments.** All sit on 11 stubs of cells beside an M5 strap pair, which climbed to M6
  0.4 um off their pin. The router keeps to its guides where it can, and a pin near the edge of
  its global-routing cell had its only free M5 column inside the guide beyond the straps, with
  free columns within reach in the next cell. Growing the guides (F3) left 2; the other two, a
  macro clock buffer's input under the end of a VDD strap and a clock gate's output under a VDD
  strap with the next trunk cell's stack beside it, did not yield to longer landings (F4) or free
  track at the landings' ends (F5), and were kept in by a second routing inside a ring (F6).
  Commit f3a93b1 grows the guides and routes astray stubs again so; a stricter test of the trunk
  cells' placement (a free M5 track 0.084 um from the straps within 0.15 um of the pin) found
  every pin of R9 clear already, so the placement is unchanged.
* **4 shorts and 104 router markers between trunk nets.** The stubs climb to M6 beside their
  landings and run into them along the track (F5). Those pieces of M6 were not part of the pin
  that the tops session saw, so the tops crossed or came too near them: the four shorts of
  ``lvs`` (each between the trunk nets on the two sides of one buffer, as
  ``runs/trunk_stacks/trunk_shorts.py`` finds on R9's joined trunk) and the 104 markers of
  ``routing`` between trunk nets on M6 and V6. F7 widened each landing into one box over its
  stub's M6, which removed the shorts but drew one landing between two tracks (one open net);
  commit d158477 adds the stub's M6 and M7 metal to the landing's pin as further shapes instead.
* **44 router markers between a trunk net and another net on M4 and M5** (end-of-line keep-out
  and spacing), several of them at the long M4 jogs of the astray stubs. The held trunk stands
  in as obstructions, and the router keeps the plain spacing from an obstruction but not the
  end-of-line and corner rules of a wire. How many of these remain without the astray stubs is
  what run R10 measures.
* **Hold, 1 endpoint, -3.1 ps** at FF in both modes, a scan path between two banks
  (``gen_bank[5]...macro_data_q[54]`` to ``gen_bank[6]...macro_data_q[48]/SI``), left by the ECO
  stage, which repairs with a 2 ps guard on the routed parasitics.
* **The ECO stage rerouted the trunk.** The copied trunk wires carried the database's
  wire-altered flag, so the first ECO run rerouted all 393 trunk nets in global routing and
  crashed in the hold. The copy now clears the flag, and the ECO stage copies the trunk wiring
  from the routed database before it holds it (commit f3a93b1). R9's figures come from the
  second ECO run, with that change.

Run R10
-------

R10 repeated R9 from R8's global-routed database with the scheme of commit d158477 (guides
grown, the second routing of astray stubs inside the stubs process, the stubs' M6 and M7 metal
added to the landings' pins, the wire-altered flag cleared, the ECO stage copying the trunk
before it holds it), on 8 threads (cores 0 to 7). Its routing stage started from commit f3a93b1;
the clone was brought to d158477, which changes only ``flow/trunk_stacks_route.tcl``, before the
tops session began. The sign-off command ran only ``routing``, ``lvs``, ``slack`` and ``drc``
(``--only``, ``--out build/signoff/r10``).

=====================================  ==================================  ====================
Step                                   R10                                 R9
=====================================  ==================================  ====================
Stubs session (with the second         0 markers; 2 stubs astray before    2, 0 markers; 11
routing)                               and after the second routing;       astray
                                       9.5 min
Tops session and join                  455, 6, 3, 0 markers; 0 shorts      386, 1, 0; 4 shorts,
                                       between trunk nets, every trunk     every trunk net
                                       net connected                       connected
Detailed routing of the other nets     12,823, 1,175, 631, 5, 0; 35.7 min  12,693, 716, 10, 0;
                                                                           38 min
Whole routing stage                    57 min                              63 min
ECO at its start (extracted)           setup +8.2 ps, hold +2.6 ps, scan   +15.9, -1.1, -1.1 and
                                       hold -1.0 ps, shift hold +7.0 ps;   +7.2 ps; 2 cells,
                                       1 cell added, 25 min                24 min
Clock report (SS)                      skew 60.5 ps, insertion 306.7 ps    55.9 ps, 301.9 ps
Rule report                            6 trunk segments below M6           28
=====================================  ==================================  ====================

The second routing of the astray stubs did nothing inside the stubs process: the router gave
back the wires of its first run. Run as a process of its own on R10's stub database (F8), it
left no stub astray, and commit ed172e2 makes it a phase of its own (``TRUNK_PHASE=retry``).
That phase has run at full size only as F8, on its own, not yet inside a routing stage.

The sign-off command passed ``lvs`` (no short, no open) and ``slack`` (setup +8.2 ps at SS, hold
+2.6 ps at FF; R6 +22.8 and +3.3 ps) and failed two:

* ``routing``: 62 router markers (R9 148), all at the trunk: 40 between a trunk net and another
  net on M4 and 4 on M5 (end-of-line keep-out, end-of-line spacing, corner spacing), 17 corner
  spacing markers between two trunk nets on M6, and 1 cut spacing marker on V6;
* ``drc``: the deck found 8 markers of M4.S.2 and 1 of V6.S.1-2-3 on its 65 windows, at the
  same places as router markers (for example x 140.65, y 55.55 um).

The rule report found 6 trunk segments (the 2 astray stubs), and the clock and cell reports
passed. R10 therefore misses as well. What limits the scheme now is the hold: the other nets are
routed around obstructions that stand in for the trunk's wires, and the router keeps the plain
spacing from an obstruction but not the end-of-line, corner and cut rules that it keeps from a
wire; the trunk nets on M6 likewise meet the other trunk nets' landings only as pin shapes. The
next step is a hold that carries those rules (the trunk's metal grown by the end-of-line and
corner keep-outs where a wire ends, or the trunk kept as wiring that the router sees and may not
move), judged with the router's checker on the window before a full-size run.

Scripts and excerpts
--------------------

``runs/r9_r10_excerpts.txt`` holds the sign-off command's check lines, the rule and clock
reports and the ECO stage's lines of R9 and R10. No new layout picture was made.

``runs/trunk_stacks/`` holds the window scripts (``landings_window.tcl``, ``stubs_window.tcl``,
``tops_window.py``, ``others_window.py``, ``check_window.py``, ``route_window.tcl``), the checks
``stub_reach.py`` (stub wires below M6 outside the pin's reach), ``trunk_connect.py`` (every pin
of each trunk net joined through its wire) and ``trunk_shorts.py`` (metal of two trunk nets
overlapping), and ``drc_window.sh`` (the platform's deck on a window). They are the scratch
copies that ran, with their paths made the repository's; they were not run again as they stand.
``trunk_connect.py`` was seen to fail on W9's first join (57 open nets) and ``trunk_shorts.py``
on R9's joined trunk (4 shorts).
