Fosston-VCS specification
=========================

Fosston-VCS is the egress VOQ credit scheduler of the fabric-attached packet processor. Ingress
devices report the status of their virtual output queues, and the block turns those reports into
credits for 8,192 VOQs (16 egress ports, 8 classes and 64 source devices). There is one scheduler
per chip, serving 16 ports of 400GbE. The block is one flat level, ``fosston_vcs``, in ASAP7 on an
L-shaped outline, with the core at 900 MHz and the fabric links at 625 MHz.

What is seen at the ports, the message formats, the registers and the scheduling rules are given
in the Fosston-VCS interface specification. This document covers how the block is built: units,
pipelines, memories, clocks and resets, floorplan, power and the sizes and margins behind them.

Overview
--------

Status words arrive on the status link, on ``clk_fab``. The receiver frames them, checks
configuration packets and writes one entry per accepted word into a two-clock FIFO. On the core
side the update pipeline reads one entry a cycle. A status entry sets or clears the source's bit in
the active bitmap and sends the new status to the VOQ's flow-state bank in the same cycle.
Packet entries go to the configuration unit.

The scheduler side runs on its own. The class scheduler picks a port and a class in every core
cycle, the flow scheduler reads that row of the bitmap and finds the next active source, and the
VOQ's bank updates its deficit and decides whether a credit is due. Results are merged into a
16-entry two-clock credit FIFO, which the fabric side drains onto the credit link.

RTL freeze
----------

The RTL is frozen at commit 04bf6cc, and so is the outline given under Floorplan. A later RTL
change needs a cause from a report, a review finding or a failing test, and its commit message
names that cause.

Units
-----

==================  ====================  =====  =====================================================
Unit                Module                Clock  Function
==================  ====================  =====  =====================================================
Status receiver     ``fvs_rx``            fab    registers the link, framing, CRC-32, header match,
                                                 ``stat_ready``, dropped-word count
Status FIFO         ``fvs_status_fifo``   both   64 x 64 on the regfile macro, Gray pointers
Update pipeline     ``fvs_update``        core   bitmap write and status request to the bank
Configuration       ``fvs_config``        core   packet buffer, registers, counters, read responses
Port pacer          ``fvs_pacer``         core   16 token buckets
Class scheduler     ``fvs_class_sched``   core   port round robin, strict priority, WRR
Flow scheduler      ``fvs_flow_sched``    core   bitmap read, rotate and find-first-set,
                                                 round-robin pointers, row-active flags
Bank crossbar       ``fvs_bank_xbar``     core   requests to the 8 banks, result merge
Flow-state bank     ``fvs_bank`` (x8)     core   request queue and read-modify-write on its macro
Credit output       ``fvs_credit_out``    both   message format, slot reservation, 16-entry FIFO
Init                ``fvs_init``          core   clears banks and bitmap after a core reset
Reset control       ``fvs_core_reset``,   both   reset synchronizers and the handshake between
                    ``fvs_fab_reset``            the domains
==================  ====================  =====  =====================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``fvs_sram_256x64``,
``fvs_sram_128x64``, ``fvs_sram_64x64``, ``fvs_clock_gate`` and ``fvs_sync``.

VOQ mapping
~~~~~~~~~~~

A VOQ's flow state is 16 bits: status [15:14], weight [13:10] and deficit [9:0]. Four VOQs share
one 64-bit bank row. The VOQ ``{port, class, source}`` lives in

* bank ``source[2:0] ^ class[2:0] ^ port[2:0]``,
* row ``{port, class, source[5]}`` of that bank,
* slot ``source[4:3]`` of the row.

The exclusive OR spreads the 64 sources of one bitmap row over all eight banks, eight in each,
and also spreads the 128 VOQs of one source. The mapping is one to one, because ``source[2:0]``
can be recovered from the bank, the class and the port. For example VOQ 0x0A45 (port 1, class 2,
source 5) is in bank 5 ^ 2 ^ 1 = 6, row 0x14, slot 0.

Scheduler pipeline
------------------

From a port and class pick to the credit in the credit FIFO takes at most 9 core cycles when the
pick meets no bank conflict.

=====  ================================================================  =====================
Stage  Work                                                              Unit
=====  ================================================================  =====================
1      port and class pick, slot reservation, in-flight flag set         class scheduler
2      bitmap row address into the macro                                 flow scheduler
3      bitmap row data registered                                        flow scheduler
4      rotate by the row's pointer and find-first-set                    flow scheduler
5      bank mapping, crossbar into the bank queue or its wait place      crossbar
6      bank read address (issue)                                         bank
7      bank data registered                                              bank
8      flow-state loop                                                   bank
9      result merge into the credit FIFO, bank write                     crossbar, bank
=====  ================================================================  =====================

A port has at most one pick in flight. Its round-robin pointer and its VOQs' deficits therefore
never have two updates racing in the scheduler, and the per-port credit order is fixed by the
rules of the interface specification alone. The scheduler can start a pick in every core cycle,
so 16 ports with 9 cycles each keep up to 16 picks in flight.

A pick ends early, at stage 5, when its bitmap row reads empty. It then leaves no trace: the
pointer is unchanged, the slot is released, the port's WRR turn and count are restored from a copy
taken at the pick, and the port is free again. A pick whose bank queue has no room waits in the
crossbar instead, in a place of its port (a port has one pick in flight, so 16 places serve). Each
bank takes its waiting picks round robin over the ports, and a new pick for a bank that has
waiting picks joins them. Under a steady overload of one bank every port loading it therefore gets
an equal share, and no pick is spent on a full bank. Status requests are never turned away. The
update pipeline waits for room instead.

Row-active flags
~~~~~~~~~~~~~~~~

The class scheduler offers a class only when that row's flag is set, so that it does not spend
picks on empty rows. Every set-write of the update pipeline sets the flag. Only a scheduler read
can show that a row has become empty, and that read can be overtaken by a newer set. Each pick in
flight therefore carries a "row was set" bit, which any set-write to its row raises from its
bitmap read cycle (stage 2) up to its flag update (stage 5). The flag is cleared only when the row
read was all zero and that bit is low. A set and a clear in the same cycle leave the flag set.
The regfile returns the old row when a row is read and written in one cycle, which the window
covers because it starts at the read cycle.

Flow-state banks
~~~~~~~~~~~~~~~~

Each bank holds 2,048 VOQs in one ``fakeram_256x64``. Requests enter a queue of
``BANK_QUEUE_DEPTH`` entries in arrival order. A status request and a pick can arrive in the same
cycle, and the status request is placed first. A configuration request enters only in a cycle with
no other arrival.

A read-modify-write takes the single-port macro twice. The read issues at cycle t, the macro data
is registered at t+1, the flow-state loop runs at t+2 and the row is written at t+3. Writes take
the macro before reads, so no read issues in the cycle in which an earlier read's row is written.
When a request issues, its row is compared with the two reads still in flight (issued at t-1 and
t-2). In the loop cycle the forward mux then takes, newest first:

#. the modified-row register, when the read at t-1 was the same row,
#. the row written in the previous cycle, when the read at t-2 was the same row,
#. the registered macro data.

The second source is needed because the row of the read at t-2 was written at t+1, after our read
at t, and has already left the modified-row register. For example, reads of rows A, B and A in
cycles 0, 1 and 2 have their loops in cycles 2, 3 and 4. In cycle 4 the modified-row register
holds B, and A's new value, written in cycle 3, comes from the second source.

The loop itself is the one-cycle path of the block: forward mux, 10-bit deficit update and
eligibility test, from the modified-row register back into itself.

Each bank has a three-entry result queue. A read that returns a result (a pick or a configuration
read) issues only when the queued results plus the result-producing reads in flight leave a free
entry. Without that rule a bank whose picks read in consecutive cycles while the merge serves other
banks would receive a result into a full queue, and lose a credit and its port's in-flight flag for
good. Three entries let a bank read three picks in cycles t to t+2 and write their rows back in
t+3 to t+5, so a stream of picks into one bank keeps its macro busy in every cycle, at one
read-modify-write every two core cycles. With two entries the third read would wait for the
first result to leave, and such a bank would reach only two read-modify-writes in five cycles. The crossbar merges the eight result queues and the configuration unit's
register reads into the credit FIFO round robin, one per cycle.

Credit FIFO slots
~~~~~~~~~~~~~~~~~

A pick reserves its credit FIFO slot at stage 1, and a configuration read reserves one before it
starts, so nothing is dropped at the FIFO. A pick is started only when the entries in use, as the
core side sees them, plus the reserved slots stay below 16. The slot becomes a write when the
credit is merged, or is released when the pick ends without a credit.

Update pipeline and configuration
---------------------------------

The update pipeline pops at most one status FIFO entry per core cycle. A status entry writes the
bitmap bit (set for any status but empty) and enqueues the status request to its bank in the same
cycle, and both wait while that bank's queue is full. The bitmap and the flow state therefore see
status changes in one order.

Start, data and end entries go to the configuration unit, which buffers up to eight commands of
the open packet. On an end entry with a good verdict and a matching header it carries out the
commands in order, one at a time. A ``FLOW`` write or read waits for its bank, where it enters the
queue only in a cycle with no other arrival, and a read reserves a credit FIFO slot before it
starts. While a packet executes, the update pipeline holds every entry, status entries included,
so that a later status can never overtake the packet's commands. Any other end, a start while a
packet is open, and a fabric reset discard the buffer. Data and end entries with no open packet
are dropped, and such an end is counted only when its verdict is a framing error, which is how a
one-word packet arrives.

A configuration request takes its bank from a stage-5 pick of the same cycle, and that pick waits
in the crossbar as it does for a full queue. Configuration reads write their row back unchanged,
and every bank request counts once in ``RMW_CNT`` when it is written back. Picks that end at
stage 5 cost no read-modify-write.

The counters run one cycle behind their events, which no read inside a packet can see, and the
counter increments are registered to keep the 32-bit adders off the long paths.

Pacer
~~~~~

Each bucket counts in units of 1/65,536 credit and is capped at two credits. It gains the rate in
every cycle while its port is paced, is checked when a pick starts and is charged one credit when
the port's credit is merged. A charge never takes the bucket below zero, because a port picked
while unpaced can be charged from an empty bucket. A port whose charge is still on its way needs
two credits in its bucket to be picked again. At reset the WRR turn is class 5 with a count of 0,
and the port pointer and every per-row source pointer are 0.

Fabric reset and the core
~~~~~~~~~~~~~~~~~~~~~~~~~

While the fabric side is in reset (``core_flush``) the core starts no pick and no configuration
read and stops popping the status FIFO. Picks in flight finish in their banks, so their state
updates stand, but write no credit. A ``FLOW`` write still waiting for its bank is dropped, and a
read that already holds its slot finishes with its response dropped at the merge. Once nothing is
in flight the core clears its FIFO pointers and acknowledges.

Clock gating
~~~~~~~~~~~~

Clock gates serve the bank queue entries, the bank's three 64-bit row registers, the bitmap data
register, the round-robin pointers (one gate per port), the configuration command buffer, the
``PACE`` and ``WRR`` registers, the response register and the credit FIFO entries. Each gate serves
eight or more flops, and its test enable is ``scan_en``.

Throughput
----------

The link brings 625 M status words per second, which is 0.694 per core cycle. The update
pipeline reads one entry per core cycle and so has 44% headroom. The goal for credits is 450 M/s,
one every two core cycles, against 390.6 M/s needed for 16 x 400 Gb/s at 2 KB credits.

Every status report and every pick costs one read-modify-write, which holds a bank's macro for two
cycles, so the eight banks serve 4 RMW per core cycle, or 3,600 M/s. At the goals, with about one
pick in ten ending without a credit, the load is 625 + 1.1 x 450 = 1,120 M/s, or 31% of the bank
capacity. The workload run of the testbench reports the measured bank utilization.

The status FIFO's 64 entries cover 64 / 0.694 = 92 core cycles of update stall before
``stat_ready`` falls. The credit FIFO's slot loop is the pick latency (9 cycles) plus the fabric
read and the Gray pointer's return (about 6 core cycles), so 0.5 credits per cycle need about 8
slots. The 16 entries give twice that.

The sizing parameter is ``BANK_QUEUE_DEPTH``, accepted from 2 to 8. It was planned at 4, and
after the first synthesis it is set to 8, the depth that comes nearest the estimate of about 50,000
instances (44,978 placed, against 41,396 at depth 4). The workload is run at 2, 4 and 8 by the depth
sweep script, which records the status and credit rates at each. In run S15 every depth gave
625.0 M/s of status and 623.1 M/s of credits, the link rate, at 37.3% bank use.

Clocks
------

=============  ==========  ===================  =====================  ==========================
Clock          Port        Period               Uncertainty (setup)    Domain
=============  ==========  ===================  =====================  ==========================
``clk_core``   clk_core    1,111 ps (900 MHz)   33 ps                  everything between the FIFOs
``clk_fab``    clk_fab     1,600 ps (625 MHz)   48 ps                  receiver, FIFO write side,
                                                                       credit FIFO read side
shift          both ports  10 ns (100 MHz)      as above               scan shift
=============  ==========  ===================  =====================  ==========================

Hold uncertainty is 8 ps on every clock. The two functional clocks are asynchronous. Every crossing
goes through one of the two FIFOs (Gray pointers through two-stage synchronizers, data held
stable until the pointer says it may be read) or through a listed two-stage synchronizer: the
reset handshake levels, ``core_ready`` and the Gray-coded ``RX_DROP`` count. In timing, each
crossing is bounded by a maximum delay of less than one period of the faster clock, so a Gray
pointer never changes twice within a sample.

The port budgets are 720 ps for status inputs, 800 ps for ``crd_ready`` and 640 ps for credit
outputs and ``stat_ready``, all against the mean clock arrival at the port registers. Every output
is driven from a flip-flop.

The functional modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1
and both clock ports carry the 10 ns shift clock. Chains never mix the two domains, so no lockup
latches are needed.

The block is one flat level, so there is no timing across a hierarchy to add up.

The flow repairs hold with 10 ps of margin after the tree and again at global route, in both modes
and at both corners. Extraction took 6.1 ps from scan inputs that a 5 ps margin had met at global
route, and a chip-level analysis with both netlists usually reads hold inside a block a few ps
worse than the block alone.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous at the pins. ASAP7 scan flops have
no asynchronous reset, so every functional flop has a synchronous reset taken from a two-stage
synchronizer in its own domain. In ``test_mode`` the synchronizer and the handshake are bypassed, so
the reset pin controls the reset during capture.

A reset of either domain empties both FIFOs by a handshake of levels, which converges from any
start state and with both resets asserted together:

* Core reset. The core side synchronizes the pin and raises ``core_request`` while its logic keeps
  running and stops touching the FIFOs. The fabric side lowers ``stat_ready`` and ``crd_valid``,
  holds its FIFO pointers at 0 and acknowledges. Only then does the core logic enter reset, which
  also clears the core's FIFO pointers. No status word is therefore accepted while the logic behind
  the port is in reset. After release, ``fvs_init`` clears the banks and the bitmap (256 cycles)
  before the core reports ready and ``stat_ready`` can rise.
* Fabric reset. The fabric side resets its framing, lowers ``stat_ready`` and ``crd_valid`` at once
  and raises ``fab_request``, keeping its FIFO pointers. The core stops reading status, starts no
  pick or configuration read, lets the picks in flight finish without writing their credits,
  clears its own pointers and acknowledges. Only then does the fabric side clear its pointers.

In both cases the side that enters reset keeps its pointer until the other side has stopped,
cleared and acknowledged, so a FIFO never compares a cleared pointer with a live one. Without that
a credit FIFO left at pointers 9 and 9 would see 9 new entries once the core cleared its side to 0,
and send old credits again.

Because the fabric side cannot know where the sender was, after a fabric reset the receiver drops
words until the first end-tagged word (inclusive) or the first start-tagged word, as the interface
specification states. Configuration words that follow a reset are therefore never taken as status.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The minimum assertion of either reset is 128 ``clk_fab`` cycles (204.8 ns). A synchronizer needs up
to three cycles of its clock to pass a level (two stages, plus one when the first stage resolves
late), and each handshake level is registered once more before it crosses. With Tc = 1.111 ns and
Tf = 1.6 ns the worst cases are:

=============================================================  ===================  ==========
Step                                                           Cycles               ns
=============================================================  ===================  ==========
``rst_core_n`` asserted to ``stat_ready`` and ``crd_valid``     4 Tc + 4 Tf          10.8
low
``rst_core_n`` round trip to the core's pointers cleared       9 Tc + 4 Tf          16.4
``rst_fab_n`` asserted to ``stat_ready`` and ``crd_valid``      4 Tf                 6.4
low
``rst_fab_n`` round trip to the fabric pointers cleared        8 Tf + (5 + D) Tc    18.4 + D Tc
``rst_fab_n`` released to ``stat_ready``                       9 Tf + 4 Tc          18.8
``rst_core_n`` released to ``stat_ready`` (init included)      265 Tc + 8 Tf        307
=============================================================  ===================  ==========

D is the drain time of the core after ``core_flush``: picks in flight finish in their banks,
queued requests (up to eight per bank at two macro cycles each) are served, and up to 16 results
are merged one per cycle, which bounds D by about 40 core cycles. The fabric round trip is then at
most 63 ns, and the minimum of 204.8 ns keeps more than three times that. The whole handshake
therefore completes while the pin is still asserted, and 128 cycles would still cover a drain of
up to 160 core cycles.

Memories
--------

==================  ======================  =====  ============  =================================
Use                 Macro                   Count  Size (um)     Ports
==================  ======================  =====  ============  =================================
Flow state          ``fakeram_256x64``      8      16.72 x 42.0  single port
Active bitmap       ``fakeregfile_128x64``  1      8.36 x 33.6   1R1W, bit write mask, clk_core
Status FIFO         ``fakeregfile_64x64``   1      8.36 x 28.0   1R1W, write clk_fab, read clk_core
==================  ======================  =====  ============  =================================

The macros have typical-only Liberty (218 ps clock to output, 50 ps setup and hold), so timing
derates them by 10% and every figure that rests on them is an estimate. Every macro output is
registered before any logic. The shipped regfile simulation models have the wrong ports, so the
testbench uses models of our own with the LEF's pin names. A read and a write of the same bitmap
row in one cycle return the old row.

Floorplan
---------

The outline is an L in a 2:1 bounding box, with the northeast corner (40% of the width and half
the height) notched out for the fabric interface block. It was sized at 52% starting utilization
from the cell area after the scan swap, which grows every flop from 0.2916 um2 (DFFHQNx1) to
0.3645 um2 (SDFHx1), with room for two hold buffers on each macro input. The first synthesis at
``BANK_QUEUE_DEPTH`` 8 gave 5,418 um2 of cells and 6,133 um2 of macros, which set the box at
248.40 x 124.20 um (30,851 um2) and the notch at 99.36 x 62.10 um. This outline is frozen. The
floorplan script states it as fixed numbers, the floorplan check holds every placed database to
it, and the specification's limits hold the box to 30,852 um2. The RTL at freeze synthesizes to
5,513 um2 of cells, which puts the starting utilization at 51.7% (run R2).

The banks stay away from the notch, in the west part, in two rows of four: one row flush with the
south edge and one with the north edge. Each row is two mirrored pairs whose pin edges face a
shared channel of about 14 um, in which both banks' read-modify-write engines sit, so the 64-bit
data stays local and only narrow requests and results cross the crossbar. The bitmap sits in the
band between the rows with its pins toward the flow scheduler. The status FIFO macro sits just west
of the notch's west-facing edge with its pins toward the receiver. The credit FIFO sits under the
notch's south-facing edge beside the credit pins. The pacer, class scheduler and configuration unit
fill the southeast arm. Every macro is R0 or MY.

Status pins go on the notch's west-facing edge on M4. Credit, clock and reset pins go on the
notch's south-facing edge on M5, with the clocks on M7 next to the inner corner, in the order of
the committed pin-order file. Test pins go on the west edge of the outline.

Rules
-----

One rule set serves every block on the die. A script generates it from the installed kit at build
time, and it only adds blockages and restrictions, so the kit's decks apply unchanged.

* Every fourth M7 track and every fifth M6 track, counted on the kit's track grid from the die
  origin, carry a routing blockage over the whole outline, for signal, clock and supply alike.
* Clock nets from the root to the last-level drivers route on M6 and M7 only. Leaf nets are free.
* Scan flops and cells with five or more signal pins get one site of padding on each side. Supply
  pins are not counted, or every NAND2 would be padded.
* Signals use M1 to M7. M8 and M9 carry only supply.

A project script reads the routed database and writes the rule report for integration.

Power grid
----------

The block is fed through its M9 straps, which are its supply pins. Below them run wide M8 straps,
bundles of minimum-width M6 and M7 wires, M5 straps and the M1 and M2 rails of the rows. VDD and
VSS alternate on every layer. The static drop limit is 2% of 0.7 V, or 14 mV, on each rail, with
4 mW for each bank, 3 mW for the bitmap and 2 mW for the status FIFO macro.

======  ==========================================  =========================  =================
Layer   Wires                                       Pitch of one net           Cuts to the layer
                                                                               below
======  ==========================================  =========================  =================
M9      1.6 um straps, the block pins               10.24 um                   196 V8 a stack
M8      1.6 um straps                               6.08 um                    10 V7 a stack, 70 over
                                                                               a macro
M7      one 0.032 um wire under each M9 strap, 7    with M9                    1 V6 a stack, 70
        over a macro                                                           over a macro
M6      one 0.032 um wire under each M8 strap, 10   with M8                    1 V5 a crossing, 10
        over a macro                                                           over a macro
M5      0.12 um straps                              5.4 um, 1.44 um on macros  V4 stacks to M2,
                                                                               or to macro rails
M1, M2  0.018 um rails                              every row                  V1
======  ==========================================  =========================  =================

A stack is the crossing of an M8 and an M9 strap of one net, one every 62 um2. The reserved tracks
leave gaps of 0.288 um on M6 and 0.224 um on M7, in which only minimum-width wire fits. M8 straps
are centred on M6 tracks of index 1 mod 5 and M9 straps on M7 tracks of index 1 mod 4, and all
pitches are whole multiples of the reserved period, so every strap covers the same pattern. The M6
wires run the full width of the core, so that every M5 strap crosses them. The M8 pitch keeps
five or more M8 straps of each net over each regfile macro.

A single M6 and M7 wire under each strap is too weak for the macros (run R1 measured 4.6% and
4.9%). Over each macro the wire becomes a bundle of minimum-width wires on every second track
under the strap, reserved tracks left out, cut to the macro's box. Over the logic the single wire
stays. Bundles there would take the clock trunk's room on M6 and M7, since half the trunk pins lie
under an M8 strap and a pin inside a bundle finds no landing of its own. Bundles over the whole
core fixed the drop on the placed block (runs I1 and I2), but global routing of the double-spaced
trunk nets then did not converge and the router dropped the trunk rule of net after net (runs R2a
and R2b). With the bundles over the macros only it converged with every trunk net on M6 and M7
(run G5).

Bundle wires stand two tracks apart, so V6 goes on every crossing of an M6 and an M7 wire. The
deck keeps V7 45 nm apart against 64 nm of M8 track pitch, so V7 goes on every other M8 track
along each M7 wire, which also keeps the 46 nm of the technology LEF. V5 sits 36 nm beside the M5
centre. A cut is placed only where its metal lies
inside both wires, so each V7 keeps its 11 nm of line-end enclosure where an M7 wire ends at the
last M8 strap. Each macro M5 strap ends inside the macro's M4 rails, so every crossing of a macro
strap and rail carries a V4 pair.

Current and drop
~~~~~~~~~~~~~~~~

At 0.2 transitions per core cycle on every signal the cells draw 20 mW, and with the macros the
block draws 57 mW, or 82 mA on each rail. Logic draws about 1.3 uA per um2, but a regfile draws
10 to 15 uA per um2, so the regfiles set the grid. The bitmap's 4.3 mA leave through the six stacks
of each net over it, about 0.7 mA a stack, and the status FIFO puts about 0.6 mA on each of its five.
M9 is the pin and carries no drop, and M8 and M7 carry current only inside a stack, because V7 and
V8 sit only there. The drop is therefore spent on the way to the stack: along the M5 straps to
the nearest M6 bundle (at most 3 um away), through V5 and along the M6 bundle to the stack (at most
5 um away), and down V6, V7 and V8.

The table follows one stack over the bitmap at 0.7 mA, with the kit's resistances (M6 0.38 ohm and
M5 0.46 ohm a square, 11.8 ohm a V5 cut, 8.2 ohm a V6 or V7 cut, 6.3 ohm a V8 cut). The grid of
run R1 had one wire under each strap and pdngen's vias, and this grid has the bundles over the
macro and the vias placed by hand.

==========================  ===========  ==========  ==========
Part of the path            Budget (mV)  R1 grid     This grid
==========================  ===========  ==========  ==========
M1 and M2 rails, V1 to V4   2            0.1         0.1
M5 straps, V4 on the macro  3            0.5         0.5
V5 and M6                   4            10          1.0
V6, M7 and V7               2            6           0.3
V8 and M8                   1            0.02        0.02
Margin                      2
==========================  ===========  ==========  ==========

The hand figures take the current as spread evenly over the macro. Runs I1 to I3, OpenROAD's
static analysis on the placed database (not sign-off), put the same load on the real layout, with
the nets fed over the M9 pins, TT cells and placement parasitics. On the grid of run R1 they found
about twice the hand figures, because a few stacks take most of a macro's current. Making one
group of layers ideal at a time shows where the drop sat (the savings overlap, so they do not add
up):

======  ====================================  ==================  ==================  ==================
Rail    Grid of run R1 (I1)                   Full bundles (I1)   Every second track  Over the macros
                                                                  (I2)                only (I3)
======  ====================================  ==================  ==================  ==================
VDD     32.2 mV (4.60%) at the status FIFO    8.1 mV (1.16%)      7.4 mV (1.06%)      10.4 mV (1.48%)
        macro. Ideal V5 and M6 save 13 mV,
        ideal V6 to V7 save 10 mV.
VSS     34.2 mV (4.89%) at the bitmap         3.7 mV (0.53%)      4.8 mV (0.68%)      7.3 mV (1.04%)
        macro. Ideal V5 and M6 save 26 mV,
        ideal V6 to V7 save 13 mV.
======  ====================================  ==================  ==================  ==================

With the bundles, the worst VDD point is the top row of cells under bank 7 (90.7, 79.1 um), whose
rail lies above the last via stack of the M5 straps (they end 0.5 um short of the macro halo), so
the rail is fed sideways from the channels. On the full bundles, ideal M1 and M2 rails saved 4.5
mV of the 8.1 there. That is over the rails' share of the budget, and that row is the first place
to mend if the load grows. Sign-off measures the drop again on the routed block.

Clock trees
-----------

The ``clk_core`` pin sits next to the notch's inner corner, the point nearest to the whole L. A
trunk of placed buffers on M6 and M7 runs west along the middle band and south into the arm, and
the tree builder makes the leaves below it. Skew must stay within 80 ps in each domain and the core
insertion delay within 350 ps. ``clk_fab`` serves a small region by the two notch edges.

The trunk runs from the clock pin to the last-level drivers, which are the cells whose nets reach
clock sinks. A sink is a register, macro or clock gate clock pin, since the gate's latch is clocked
there and the library treats it as a register clock. A trunk net routes on M6 and M7 only. The one
exception is pin access: the via stack from one of the net's own cell pins up to M6, with its
landing pads, all within 0.25 um of that pin. The rule report counts every other trunk wire below
M6 as a violation. Each macro clock pin has a last-level driver of its own (a BUFx4f beside the
macro), so a macro pin never hangs on a trunk net. Every trunk net carries the double-spacing
non-default rule, because the global router keeps only such clock nets on the clock layers.

Macro taps
~~~~~~~~~~

The macros' Liberty is typical only and gives 50 ps of hold on every input at every corner, so at
FF the hold check is an estimate that takes the typical figure as it stands. With the 8 ps of hold
uncertainty, data from a register must reach a macro input at least 58 ps after the macro's clock
edge. A register's clock to output is about 30 ps at FF, so a macro clock that arrived together
with its launching registers would need about 28 ps of hold buffering on each of its 878 inputs.
Each macro's driver therefore taps the tree where its pin sees the clock about 40 ps before the
mean arrival at the registers that drive its inputs. Any lead from 30 to 100 ps is acceptable. The
flow aims at 45 ps on placement estimates, because the leads grew by 2 to 23 ps from the tree to
sign-off in one pass. The BUFx4f takes about 60 ps into a macro clock pin at SS, and a long wire
from the source adds up to 45 ps more, so the flow times the best few sources for each pin with
the buffer in place and keeps the nearest. The status FIFO's write clock can reach its lead only
from the ``clk_fab`` port net, because that tree has a single level. The lower end leaves hold to the register's own delay, and the upper end still leaves more than 900
ps at SS for the register to macro path. The macro outputs are
registered, and their clock to output of 218 ps (240 ps with the 10% derate) gains the lead. The
clock report lists each macro's lead, and sign-off checks hold on every macro input at FF.

Scan and test
-------------

Synthesis maps flops to DFFHQN and inserts clock gates with their test enable on ``scan_en``. After
the floorplan an odb script swaps every flop to SDFH, and after global placement it stitches the
chains by location: one ``clk_fab`` chain on ``scan_in[0]`` and seven ``clk_core`` chains. No chain
ends on a synchronizer's first stage. SDFHx1 has only QN, so each chain inverts between flops.

Port stop register
------------------

``fvs_config`` holds the 16 ``PORT_STOP`` flops (interface specification, sections Registers and
Port stop), written like ``CONTROL`` by a register write to 0x0002 and read through the 0x000x
group of the read mux. ``fvs_class_sched`` takes the stop vector and clears a stopped port's
``eligible``. The stop flops change only on a register write, so the stop term sits beside the
pacer's ready term and off the row-active path to the grant.

Release 1.2 added the register as a functional ECO on release 1.1's final database: 87 cells
mapped by hand, with the RTL, model and testbench changes as patches. Release 1.3 carries it in
the RTL and builds the block from synthesis. The ECO's script, patches and level configuration
stay under ``eco/port_stop`` and run at commit a0682bc (``make eco-port-stop`` and ``make
signoff-port-stop``), and the run record of runs K2 to K4 describes the mapping.

Verification
------------

The reference model (``model/fvs_model.sv``) and the self-checking testbench (``tb/fvs_tb.sv``)
follow the interface specification. ``signoff`` runs the bench on the RTL, on the synthesized
netlist and on the final netlist, in the twelve runs that ``design.json`` lists. A run can chain
tests (``+test=config:schedule:turns``) and seeds (``+seed=21:1:90``), and every random draw of the
bench follows ``+seed``, so each run repeats exactly. Only the first seed of a chain gives the
stimulus of a run of its own at that seed, because the later ones start at another phase between
the two clocks. The twelve runs take about 17 s together.

=============  ====================================================================================
Test           What it checks
=============  ====================================================================================
workload       link rate status traffic on uniformly random VOQs, the throughput figures, credit
               order against the model, and that no active VOQ is passed over while another source
               of its class earns more than four credits; a second run stops ports 0, 4, 5, 10 and
               11 under load (``+port_stop=0c31``), its figures prefixed ``stopped_``
config         configuration packets, bad and foreign packets, drops, counters, read responses, and
               a packet held against ``stat_ready`` low
schedule       strict priority, WRR and DRR order per port against the model
turns          WRR turns of all 16 ports while picks wait for a bank flooded with status words,
               class 6 ahead of the WRR classes, class 7 taking over and going empty
paced          16 ports at port rate (390.6 M credits/s)
hazard         row-active flag windows, forced bank slips and slot reservations
port_stop      ``PORT_STOP`` reset value, read back in command order, a stop under load (at most
               one more credit of a stopped port once the stop is read back), status still
               reaching a stopped port, a stopped paced port's bucket and its resume, every port
               stopped, ``CONTROL[0]`` = 0 with ports stopped, a stop and a resume in one packet,
               writes in dropped packets, and the register across each reset
reset_core,    each reset alone and both together in mid-traffic, at the minimum length, and an
reset_fab,     access in the first cycle after each reset ends, at three seeds each (``reset_fab``
reset_both     at six)
reset_phase    the resets at every cycle offset of a transfer between the clocks, at six seeds
wrr_lower      a WRR weight lowered below the picks a class has had in its turn, also while
               ``CONTROL[0]`` is 0: at most one more pick of the class in a row (two with the pick
               in flight)
one_bank       16 ports whose VOQs all map to one bank: at least 450 M credits/s unpaced, and
               24.42 M credits/s for each port paced at 1,778, at classes 0 and 5 and shifted sources
starve         one bank loaded beyond its rate by 16 ports, at once and at random gaps, and twelve
               ports in one bank with four elsewhere: every port gets at least half the mean
               credits of the ports that share its bank
merge_load     eight ports on slow VOQs in one bank and eight in the other seven, for each bank in
               turn: the loaded bank's result queue fills while the merge serves the others, and
               every port keeps its credit order
same_row       a burst of 68 status words to the four VOQs of one row, for each bank, released one
               a cycle behind a packet so that the bank reads the row in consecutive cycles: FLOW
               holds the last status sent to each VOQ, and the rows then give credits in order
=============  ====================================================================================

Every run also checks that ``stat_ready`` stays low for the 256 clearing cycles after a core
reset, and that no port with work goes 512 core cycles without a credit while the other ports
take 64 (16 ports at one credit every two cycles, with a margin of 16). The watch is off while a
test floods one bank with status words, because status requests go ahead of picks. ``make
bench-depths`` builds the bench at ``BANK_QUEUE_DEPTH`` 2 and runs ``wrr_lower``, ``one_bank``,
``starve``, ``merge_load`` and ``same_row`` there, and ``make bench-seeds`` sweeps one test over a
range of seeds. In run R17f the runs reach 99.1% of the RTL's lines and 98.8% of its branches. The
lines not reached are the flush of the configuration buffer and a case default in ``fvs_config``.
The mutant check runs the bench with the RTL assertions off, so a mutant is caught only at the
block's ports. In run R17f it catches 30 of 30 mutants over all modules and 20 of 20 in control
logic. ``merge_load`` and ``same_row`` catch the two that survived before them, bank 1's
result-room bound held true and bank 4's forwarding flag from the modified row held at 0.

A bank row's slot is written under an explicit compare of the slot number. Written as a variable
part-select, Yosys turns it into a shift by a negative amount, and Verilator misreads the Verilog
that Yosys writes for that shift, so the netlist simulations lost every update to slots 1 to 3.

Known weakness: the RTL assertions in ``fvs_credit_out`` are disabled by the core clear, which is a
register. From a random start state they can fire in the first nanosecond, before the reset has
acted. Sign-off's bench runs on the RTL do not start from a random state and are not affected,
and the netlist simulations carry no assertions.
