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
====  ==================  =========  ===============  ==========  =============  ========  =====  =========  ===================

Hold before the clock tree is shown for reference only, since it is repaired after the tree.

Records
-------

* `Sizing the bank queue <p1_p2_sizing.rst>`_ (runs P1 and P2)
* `First routed pass and whole sign-off <r1_first_signoff.rst>`_ (runs C1, C2, G2 and R1)
