Sizing the bank queue (runs P1 and P2)
======================================

The specification sizes the block at about 50,000 instances and leaves ``BANK_QUEUE_DEPTH`` free
between 2 and 8. We synthesized the full RTL at 2, 4 and 8 and placed it at 4 and 8 with the same
flow, on 8 threads.

=====  =================  =====  =================  =========================  ==================
Depth  Synthesized cells  Flops  Cell area (um2)    Placed instances           Setup WNS at SS
=====  =================  =====  =================  =========================  ==================
2      38,054             6,967  4,803              not placed
4      39,621             7,236  5,012              41,396                     met, both clocks
8      43,103             7,783  5,418              44,978                     +33.1 / +140.3 ps
=====  =================  =====  =================  =========================  ==================

Cell areas exclude the 6,133 um2 of macros. The placed count of run P2 breaks down as 41,426
standard cells (1,756 buffers and 3,806 inverters among them), 3,542 taps and 10 macros, with no
SLVT cells. Its floorplan report reads::

    box_um 248.40 x 124.20
    notch_um 99.36 x 62.10
    core_area_um2 23880.9
    start_utilization 0.516

Each step of the depth adds about 870 cells, almost all of them queue entries in the eight banks.
Depth 8 comes nearest to the estimate, so the design's default is 8. It still places about 5,000
instances under the estimate of 50,000. The clock tree and hold repair will add a few thousand
more, but the design is not padded to reach the estimate, and the figure is listed as off the
estimate in the README.

The worst placed setup path at depth 8 runs from the merge pointer of the crossbar through the
completion select into a round-robin pointer of the flow scheduler::

    Startpoint: u_bank_xbar.pointer_q[2]$_SDFFE_PP0P_
    Endpoint: u_flow_sched.gen_pointer[0].pointer_q[32]$_SDFFE_PP0P_
                            1054.5   data required time
                            -1021.4   data arrival time

That is 33 ps of slack with ideal clocks. The path is the first candidate for an RTL change if the
clock tree takes the margin away. The two engines of a bank pair fit their 14 um channel at depth 8,
and the placement check passed all 13 of its items. Not yet run on these databases: the clock tree,
routing and every sign-off check that needs them.
