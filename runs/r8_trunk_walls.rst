Walled trunk pins (runs R7 and R8, window runs W1 to W7)
========================================================

The clock trunk rule is the block's last open target: release 1.0 (runs R5 and R6) has 1,103
trunk segments below M6 outside pin access. This record classifies them, describes the fix
taken at their cause (trunk cells placed clear of the supply, walls round each trunk pin for
detailed routing), and gives what the window runs and the full-size run R8 measured.

Where the segments come from
----------------------------

``runs/trunk_classes/classify.py`` read R6's routed database with the rule report's own test
(a trunk wire below M6 that leaves its pin's box grown by 0.25 um) and, for each segment, looked
at the pin it belongs to (the net's nearest pin). The 393 trunk nets have 1,430 pins, and 671 of
them carry at least one segment::

    trunk nets 393, trunk pins 1430, segments 1103, pins with segments 671
    pins under M6 supply 122 (66 with segments), under an M5 strap 194 (106 with segments)
    layer: M5 324, M4 275, M3 252, M2 252
    level: last-level driver input 612, intermediate 473, root 12, tap 6
    driver: BUFx12f_ASAP7_75t_L 786, ICGx1_ASAP7_75t_L 258, BUFx4_ASAP7_75t_L 47, BUFx16f_ASAP7_75t_L 10, port 2
    length: under 0.5 um 719, 0.5 to 1 um 250, 1 to 2 um 101, 2 to 5 um 32, 5 um and more 1

Each segment was given the first of these obstacles that applies at its pin:

==========================================================================  ========
Obstacle at the segment's pin                                               Segments
==========================================================================  ========
M6 supply over the pin (grown by 0.04 um), so no M6 landing straight up     94
M5 strap within 0.06 um of the pin                                          166
Another pin of the same net within 0.3 um of the segment (a direct hop)     118
A pin of another trunk net on another cell within 1.5 um                    568
The other trunk pin of the same cell (a buffer between two trunk nets)      15
None of these                                                               142
==========================================================================  ========

Crowding by other trunk cells is the largest class, then the supply over the pin. Both arise
where the tree builder leaves its buffers: clustered, and on whatever site the legaliser gave
them. The fix therefore starts in placement. Note that the classes name what stood near the
pin, which is where the router bent the stack; they do not prove that the obstacle forced it.

The fix
-------

After the tree (``flow/clock.tcl``), ``flow/trunk_cells.tcl`` moves every trunk cell whose
trunk pins lack a free M5 column (0.07 um clear of the straps) or a free M6 track over their
row (clear of supply, reserved tracks and the tracks beside them, which the trunk rule's double
spacing takes) to the nearest free place within 40 sites and 4 rows where they have both, at
least two sites from any fixed or trunk cell. Every trunk cell is then locked, and a placement
blockage two sites wide on each side keeps the later legalisations from abutting it. The route
stage takes the blockages out ahead of fill.

``flow/trunk_walls.tcl`` then gives each trunk pin a window, its box grown by 0.15 um across and
its row grown by 0.02 um, cut back half way to any other signal pin in the row, and a ring of
minimum-width obstructions on M2 to M5 round it, for detailed routing only (the route and ECO
stages remove them before writing the database). Inside the window the trunk net can only climb
to M6, and every part of it stays within the rule's 0.25 um of its pin. Below M6 the trunk rules
keep the default spacing, since the windows are too narrow for the doubled one.

Window runs
-----------

The window is x 90 to 120 um, y 60 to 120 um, cut by ``runs/trunk_window/crop_window.py`` with
every net whose pins all lie inside (65 trunk nets, 191 trunk pins), then routed globally and in
detail in one session on 3 or 4 threads. W1 started from R3's global route, the others from R6's
clock-stage database, with the trunk cells moved as above (W3 without the moves). For the window
runs the moves were made on the finished clock-stage database, where the flow makes them ahead
of the tree's repair. Markers are the
router's count after each pass; segments are the rule report's trunk segments on the database
written after the walls were taken out.

====  ============================================  ===============================  ========
Run   Walls                                         Markers after each pass          Segments
====  ============================================  ===============================  ========
W3    none, trunk cells not moved (baseline)        820, 121, 99, 2, 2, 0            169
W5    none, trunk cells moved                       885, 115, 76, 0                  151
W1    0.04 um, window 0.10 um and row plus 0.03 um  4,979, 2,681 (stopped)           n/a
      cut in both axes, R3's placement
W2    as W1, trunk cells moved                      5,271, 1,873, 1,668 (stopped);   67
                                                    a copy stopped after two passes
W4    0.04 um, window 0.15 um and row plus 0.02     5,579, 1,661, 1,339, ... 716     n/a
      um, cut only in the row, default spacing      after 14 passes (stopped)
      below M6
W6    as W4 with minimum-width walls                3,536, 974, 737, 429, 291, ...   306
                                                    121 after 21 passes
W7    as W6, the trunk nets routed alone first      323, 223, 237, 167, ... 120      130
                                                    after 11 passes
====  ============================================  ===============================  ========

W1 and W2 ran ``flow/trunk.tcl`` of commit 503e809, W4 ``flow/trunk_walls.tcl`` of commit 8400b83,
and W6 and W7 that of commit 8d939ab. ``runs/trunk_walls/`` holds the window scripts
(``run_window.sh``, ``route_window.tcl``, ``trunk_first.tcl`` and ``markers.py``), copies of what
ran with its scratch paths turned into environment variables, not run again as they stand.

W2's report after its second pass showed the trunk nets against their own walls in 1,165 of the
1,873 markers, nearly all within 0.1 um of the pin. On M4 and M5 a shape 0.025 um wide or more is
wide metal and wants 0.072 um of spacing, so the 0.04 um walls squeezed every stack; minimum-width
walls (W6) cut the first-pass markers from 5,579 to 3,536, but the router then converged slowly
and the walls did not hold. A copy of W6 stopped after its second pass (W6b) had 159 trunk
segments, and W6 itself, after 21 passes and 7,571 s, had 306, nearly twice the baseline, with
121 markers still open. W7, with nothing but the trunk nets to route, still had 130 segments
after eleven passes. A typical case from W7, a trunk net whose load buffer sits three rows above its
driver::

    pin A of clkbuf_1_1__f_gen_bank[5]...entry_clk  x 101.106 to 101.162, y 75.364 to 75.566
    window on M2 to M5                              x 100.956 to 101.312, y 75.310 to 75.620
    route: V1 on the pin, M2 west to x 101.052, M3 south from y 75.384 to 74.934, through the
    bottom wall (y 75.292 to 75.310), towards the driver

The router took a short through the obstruction, which it prices as one more marker, rather than
the vias up to M6 and back down. It repairs such markers only slowly, pass by pass, and in no
run did it treat the walls as hard. The moves alone (W5) took the window from 169 to 151
segments and converged in 1,335 s against W3's 3,081 s, a small gain. The walled scheme therefore
misses the target on the window already, and the full-size run below shows its cost.

Full-size runs
--------------

R7 was a clean build of commit 503e809 (first version of the scheme) on 8 threads. Its clock
stage moved 309 of the 1,185 trunk cells (63.3 um in all) and left one,
``clkbuf_2_2__f_clk_core_trunk_centre_north_out_regs``, for want of a clear place within reach.
Global routing then had no overflow and met timing as R6 did (``6_global_route_timing.txt``)::

    R6  slow max clk_core wns_ps -0.3   clk_fab 48.9   fast min clk_core 10.0   clk_fab 10.4
    R7  slow max clk_core wns_ps  0.8   clk_fab 44.9   fast min clk_core 10.0   clk_fab 10.0

R7 was stopped at the start of detailed routing when W2 showed the wide walls. R8 was a clean
build of commit 8400b83, identical up to global routing, whose detailed routing was started
again from commit 8d939ab (minimum-width walls) in the same build folder, the earlier stages
kept by their content stamps. Its detailed routing on 8 threads gave:

======  ====================  ======================
Pass    Markers (R8, walled)  Markers (R6, no walls)
======  ====================  ======================
0       30,954                13,303
1       5,177                 1,517
2       4,171                 904
3       1,572                 22
======  ====================  ======================

R8 was stopped in its fifth pass, 1 h 48 min into detailed routing, since the window runs had
shown by then that the walls raise the trunk count rather than clear it. R6 needed seven passes
and 2 h 15 min in all.

What failed or went unchecked
-----------------------------

* The scheme misses: no run reached zero trunk segments, and R8 did not finish detailed
  routing, so it has no trunk count, DRC or timing at full size.
* W7's second session (the other nets around the held trunk) crashed with a segmentation fault
  at its start, so the two-session variant has no joined result.
* With ``TRUNK_SCHEME=0`` (the default) the flow's scripts skip every trunk step. Run G7, a clean
  build of commit 55ad5ee through global routing, wrote every report and the global-routed
  database byte for byte as R6 did. Detailed routing and the later stages of the default flow
  were not run at that commit.

Next
----

The router must be kept off M2 to M5 near the trunk pins by something it cannot price away.
Two attempts follow from this record: via stacks drawn by script and held as fixed shapes of
another net while the trunk nets route only between M6 landings, then joined; and a tree whose
gated branches need no trunk net between a clock gate and buffers placed next to it, which
removes the short trunk nets where the direct hops and the crowding arise (the nets driven by
the 146 clock gates carry 258 of the 1,103 segments).
