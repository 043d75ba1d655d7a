Release run R6 and the walled trunk window run T8
=================================================

Run R6: the release run of commit 3b1c87b
-----------------------------------------

Run R6 is ``make signoff THREADS=8`` on a clean checkout of commit 3b1c87b with an empty build
folder, on cores 0 to 7, started at the beginning of the session and never stopped. It passed no
flags to the sign-off, so the ``record`` check held the run to the figures in
``runs/signoff.csv`` (written by run R5). Commit 3b1c87b has the flow, constraints and RTL of
run R5 (flow of commit c922b21, frozen RTL of commit 04bf6cc) and R5's views under ``views/``;
it differs from the commit that R5's sign-off ran from (ef6c6cc) only in documents, run records,
``signoff/pending`` and ``runs/signoff.csv``.

Every stage repeated R5 exactly: the timing, cell and marker reports of placement, clock tree,
global routing, detailed routing and the final database are byte for byte equal to R5's
(``cmp`` of ``reports/6_global_route_timing.txt``, ``6_global_route_cells.txt``,
``5_clock_timing.txt``, ``6_route_timing.txt``, ``6_route_drc.rpt``, ``7_final_timing.txt``,
``7_final_cells.txt`` and ``7_final_worst.txt``). Detailed routing again ended with no marker
after seven passes (13,303, 1,517, 904, 22, 3, 3, 0), in 2 h 15 min.

Beside the whole run there ran only the window runs below, on 4 threads on cores 8 to 11 and
3 threads on cores 12 to 14. ``rtl`` ended last, 3,326 s after the start. Its last line::

    SIGNOFF PASS fosston_vcs: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed (20 of 20 items) against R5's figures, ``rebuilt`` held the committed LEF and
models equal to the ones R6 wrote (3 of 3), and the figures line repeats R5's (setup slack
0.022756 ns, hold slack 0.003305 ns, 78.947 mW, 6,676 um2 of cells, 42,558 synthesized cells).
The project's own reports are byte for byte R5's: clock report PASS, cell report PASS, rule
report FAIL on ``clock_trunk_layers`` alone (1,103), scan shift 8 of 8 chains, four-state reset
check pass, view readback pass, and each report rejected its bad input. ``make signoff`` ended
with exit status 1, from the rule report alone, and left the checkout clean (``git status``), so
the views it rebuilt equal the committed ones. Release 1.0 is this commit.

Walled trunk routing on the window (run T8)
-------------------------------------------

Runs T1 to T7 showed that the router bends a trunk net's via stacks on M2 to M5 even with no
other net on the die, because nothing tells it that those layers are closed to the net away from
its pins. Run T8 tells it with obstructions. It ran on the window of runs T1 to T7 (R3's
global-routed block, x 90 to 120 um, y 60 to 120 um, 3,652 nets, 65 trunk nets, global routing
again with the settings of T1 to T7), on 4 threads (cores 8 to 11) beside R6, in three steps:

1. The trunk nets are coloured into groups so that no two nets of a group have pin windows (the
   pin's box grown by 0.25 um, the rule report's pin access) within 0.06 um of each other: seven
   groups of 17, 13, 15, 8, 9, 2 and 1 nets. Each group is routed in a session of its own, with
   every other net special and without guides, the nets of earlier groups held (see below), and
   obstructions on M2 to M5 over a 1.5 um zone round each of the group's pins, less the group's
   own pin windows. The group is routed globally again inside those walls (no overflow), then in
   detail with ``-droute_end_iter 3``.
2. Every other net is routed around the trunk wiring, which is held, and the trunk wiring is put
   back afterwards from the database of step 1.
3. A repair session with every net regular again (``-droute_end_iter 1``) shows what the router
   finds in the joined wiring.

Three things had to be found on the way:

* Each router session stores pin access points in the database, and a later session that saw a
  different set of routed pins crashed in its write-back (``dbITerm::setAccessPoint``, the fourth
  session). Destroying every stored access point before each session cured it.
* A net held as special wiring (its wires copied into special wires, the net marked special)
  is not an obstacle to the router: the repair session of the first join found 878 markers, 230
  of them shorts between other nets and the trunk stacks on M2 and M3, although the session that
  routed the other nets had ended with no marker. Holding the trunk wiring as obstructions
  (every shape from M2 up, grown by the trunk rule's extra spacing; the cuts as they are) made
  the router keep clear of it.
* A trunk net whose two pins lie within 0.5 um of each other joins them directly on M3 through
  the merged windows; 4 of the first join's hits are such hops.

=====  =======================================  =============  ============  ===================================
Run    Holding of routed trunk nets             After the      After the     Repair session (every net regular)
       (groups / other nets)                    groups         other nets
=====  =======================================  =============  ============  ===================================
T8a    special wires / special wires            4              4             879 markers, then 878
T8b    special wires / obstructions             4              4             354 markers twice: 222 trunk to trunk, 89
                                                                             trunk to supply, 43 trunk to others
T8c    obstructions / obstructions              13             not reached   not reached
=====  =======================================  =============  ============  ===================================

T8c's second step was stopped in its 47th pass after about 100 minutes on 3 threads, with 11 markers
left that the router could not clear (921, 194, 110, 39 and 7 after its first five passes), so it
has no join to count. The seven group sessions of T8a took 1,032 s of detailed routing, those of T8c
1,112 s; the other nets took 396 s around special wires (T8a) and 1,637 s around obstructions (T8b,
most of it in 60 passes on 2 markers that the router could not clear), against 2,481 s in T5. The 4
trunk segments of T8a and T8b are hops on M3 between two pins of one net closer than 0.5 um, which
the walls leave open because the two pin windows merge. In T8a and T8b the groups had been held as
special wires, which the router ignored, so later groups ran through earlier ones (the trunk to
trunk markers). T8c holds them as obstructions, which the later groups see: its groups ended with 7,
13, 16, 33, 25, 2 and 10 markers (T8a: 7, 4, 6, 3, 1, 0 and 2), and its 13 segments are the same 4
hops and 9 wires of 0.2 to 0.8 um on M2 to M5 at clock gate outputs. The markers against the supply
lie on M5 beside the VDD and VSS straps over trunk pins, most likely where no free M5 track lies
inside the pin's window. Neither join is clean (T8c has none), so T8 shows that the walls keep the
trunk stacks at the pins, not yet a routable flow: the supply conflicts need the trunk cells placed
off the M5 straps, the merged windows a wall between a net's own pins, and the repair session a way
to keep the trunk wires it reroutes inside their windows.

Scripts
-------

``runs/trunk_window/`` holds the scripts of T8: ``crop_window.py`` (the window),
``trunk_common.py`` (trunk nets, groups, walls, holding), ``trunk_group.py`` (step 1, one group a
session), ``others_around.py`` (step 2), ``repair.py`` (step 3) and ``run_window.sh``. They are the
scratch copies that ran, renamed, with the window's global-routing settings written inline; this
copy has not been run as it stands.

Full-size probe (run F1)
------------------------

The first two groups of step 1 ran on R5's global-routed block (393 trunk nets, seven groups of
111, 135, 70, 48, 21, 7 and 1 nets), on 3 threads (cores 12 to 14) beside R6. Group 0 took
2,621 s (the first two passes over the whole die 17 and 24 minutes, 9.3 GB), and its 111 nets
left 19 trunk segments below M6 and 34 markers: 27 against the walls, 7 against VDD or VSS
straps, as on the window. Group 1's
first pass took 27 minutes and was stopped. At that rate the seven groups would add about three
hours on 3 threads to the routing stage, against 2 h 15 min for the whole detailed routing on 8
threads, so the scheme needs a cheaper session for each group before it can join the flow.
