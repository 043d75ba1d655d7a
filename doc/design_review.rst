Fosston-VCS design review
=========================

The plan was reviewed twice before design work, each time by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it and reported
the faults they could show. The table keeps each finding with its failing case, the fix taken into
the plan and the test or run that covers it. Findings R2-1 to R2-5 come from the second round.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Credit FIFO empty at pointers 9 and 9. ``rst_core_n`` clears the write pointer to 0 while
       the fabric side still holds 9, so the Gray compare sees 9 entries and old credits are sent
       again. The mirror case replays status words and whole configuration packets.
     - high
     - Each FIFO is reset by a handshake. The side entering reset keeps its pointer until the
       other side has stopped, cleared and acknowledged. The minimum reset length covers the
       round trip.
     - Testbench runs ``reset_core``, ``reset_fab``, ``reset_both`` and ``reset_phase`` (each reset
       alone in mid-traffic, at the minimum length, together and at each release phase) at the
       seeds that ``design.json`` names (``reset_core`` and ``reset_both`` 1 to 3, ``reset_fab``
       1, 21, 53, 90, 98 and 113, ``reset_phase`` 1, 2, 25, 100, 116 and 140), which pass in the
       sign-off of release 1.3 (runs R17s and R17f: ``bench`` 16 of 16), and sweeps of ``reset_fab`` over seeds 1 to
       300, ``reset_phase`` over 1 to 1,000 and ``reset_core`` and ``reset_both`` over 1 to 100 at
       depth 8, in which none failed. Before the bench booked a fabric reset's losses from the
       cycle in which ``stat_ready`` must be low, ``reset_fab`` failed at 6 and ``reset_phase`` at 4
       of seeds 1 to 200 (run V1). The crossing unit test covers the handshake as well.
   * - DR-2
     - A row holds one source, whose empty status clears its bit. The scheduler reads the zero
       row, a new source's set lands, and the zero-detect then clears the row-active flag. The
       new source is never offered again.
     - high
     - Each pick in flight carries a "row was set" bit from its read cycle to its flag update.
       The clear happens only if that bit is low, and a set wins in the same cycle.
     - Testbench run ``hazard`` (a set at each offset around the clear), and an RTL assertion that
       a row with any bit set keeps its flag once the pick retires. ``make assertions-bad`` runs
       ``hazard`` on a copy whose clear ignores the in-flight set, and the assertion fires there.
   * - DR-3
     - A packet's start word is lost and its data words look like status messages, writing
       random VOQs. A lost end word swallows the status words that follow.
     - high
     - A word is transferred only when valid and ready are both high, so a stall loses nothing.
       Framing follows every transfer. A start inside a packet ends the old one bad, an
       over-long packet ends bad, and after a fabric reset the receiver drops words until an end
       or a start tag.
     - Testbench runs ``config`` and ``reset_fab`` (truncation by ``rst_fab_n``, start inside a
       packet, stray end, resynchronization), with canary VOQs that only packet words name, and
       the receiver unit test.
   * - DR-4
     - Init clears every weight to 0. With a quantum of weight times status, a class-7 VOQ is
       picked forever without a credit and its port's lower classes starve.
     - high
     - The quantum is ``(weight + 1)`` times the status factor, with the credit cost chosen so
       that a normal VOQ of weight 0 earns one credit a visit.
     - Testbench run ``schedule``: credits straight after init, with no weight written, on every
       active VOQ.
   * - DR-5
     - 16 x 400e9 / 16,384 = 390.6 M/s, 13% under the goal of 450 M/s, so port-rate pacing can
       never reach the goal.
     - high
     - The pacer's rate reaches a credit per core cycle and has an unpaced setting. The credit
       figure is measured with pacers above port rate, and a separate run checks 390.6 M/s.
     - Testbench runs ``workload`` (``credit_mps``) and ``paced`` (390.4 M credits/s).
   * - DR-6
     - A status request delays one pick's bank read by a cycle, so two picks on different banks
       finish in the same cycle. The slot reservation holds a slot but not a write cycle.
     - medium
     - A three-entry result queue per bank, no new result-producing read while it could overflow,
       and a round-robin merge into the credit FIFO.
     - RTL assertions on the reservation count and the credit FIFO, and the testbench run
       ``hazard`` with back-pressure (no credit lost or duplicated). ``make assertions-bad`` runs
       ``hazard`` on a copy in which a pick reserves no slot, and the reservation assertion fires
       there.
   * - DR-7
     - Counting the bank read like the bitmap read gave 10 stages, or a stage 5 near 920 of
       1,111 ps.
     - medium
     - Rotate and find-first-set share stage 4, and the bank read gets two stages.
     - RTL assertion of at most 9 cycles from pick to credit FIFO write without conflicts
       (``make assertions-bad`` lowers the bound to 8 and sees it fire in run ``workload``), and setup at SS in sign-off (release 1.3, run R17:
       +16.5 ps on the routed block; release 1.1, run R13: +13.7 ps).
   * - DR-8
     - Every flop grows from 0.2916 to 0.3645 um2 after the scan swap, so 9,000 flops add 656 um2
       and push 52% to about 54%.
     - medium
     - The outline is sized from the area after the swap, with the hold buffers counted in.
     - Floorplan check of the utilization after the swap (release 1.1, run R13: 51.7% of the L;
       release 1.3, run R17: 54.0%, since its RTL adds cells to the frozen outline).
   * - DR-9
     - Flop clock-to-output of about 44 ps against a macro hold of 55 ps plus 8 ps of
       uncertainty. About 880 macro input pins need two or more buffers each.
     - medium
     - Macro clock pins on a tap about 40 ps early, and room in the area budget for two hold
       buffers a macro input.
     - FF hold after the clock tree, with the hold-buffer count in the run record (release 1.3,
       run R17: 3,705 hold buffers at the tree, 286 at global route and 68 in the ECO stage, FF
       hold slack +1.7 ps in sign-off; release 1.1, run R13: 3,192 and 225, +2.6 ps).
   * - DR-10
     - The gaps between reserved tracks (0.224 um on M7, 0.288 um on M6) admit only minimum-width
       straps. At an assumed pitch the bitmap's M7 segments alone drop 10 of 14 mV.
     - low to medium
     - M6 and M7 straps under every M8 strap with stacked vias, and an M8 pitch of at most 6.3 um
       over the macros.
     - Static IR drop with the stated macro powers, and the rule report showing no strap on a
       reserved track. Run R1 had single straps and dropped 4.6% and 4.9%. With bundles of
       minimum-width wires under the M8 and M9 straps, the routed block of release 1.3 (run R17)
       drops 1.18% on VDD and 0.88% on VSS (an estimate, since the macros draw only their stated powers; release 1.1,
       run R13: 1.10% and 0.97%), and no strap lies on a reserved track.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Bank B's result queue is empty while two status writes hold its macro. Picks arrive for B,
       B, A, C, B. B reads picks in consecutive cycles while the merge serves A and C, and a
       result meets a full queue. The credit is lost and its port stops for good.
     - high
     - A result-producing read issues only when the queued results plus those in flight leave a
       free entry. Configuration reads follow the same rule.
     - Directed bank unit test (picks held behind two status writes), which fails on a copy
       whose issue rule ignores results in flight, an RTL assertion that no result reaches a
       full result queue, and testbench run ``merge_load`` (each bank's result queue filled while
       the merge serves the other banks), which fails at the ports on a copy whose bank 1 issues
       without the bound.
   * - R2-2
     - One bank reads row A (a status write), row B and row A again (a pick) in cycles 0, 1 and
       2. In cycle 4 the loop register and the pending write both hold B, and A's new value
       written in cycle 3 is missed. The pick writes back the old status.
     - high
     - The row written in the previous cycle is kept one more cycle as a third forwarding source,
       the newest match first. The write is at t+3.
     - Directed bank unit test with exactly this sequence, which fails on a copy without the
       third source, and an RTL assertion that the row fed to the loop equals the row last
       written to that address.
   * - R2-3
     - ``rst_fab_n`` is pulsed alone in mid-packet. The framing state returns to "outside a
       packet" and the sender's remaining packet words are taken as status messages.
     - high
     - After a fabric reset the receiver drops words up to and including the first end tag, or up
       to a start tag. A sender sends one end-tagged word before status traffic after a reset.
     - Testbench run ``config`` (``rst_fab_n`` in mid-packet, the sender then finishing the old
       packet) and the receiver unit test.
   * - R2-4
     - ``stat_ready`` is low for three cycles while the sender holds a packet data word. A receiver
       that follows every ``stat_valid`` counts the held word as lost and drops a good packet.
     - medium
     - A transfer is valid and ready both high. The sender holds a stalled word, framing and CRC
       advance only on transfers, and ``stat_ready`` falls before the FIFO can overflow.
     - Testbench run ``config``: a good packet whose words are held against ``stat_ready`` low
       under a one-bank status load is applied.
   * - R2-5
     - ``rst_core_n`` is asserted alone. The core enters reset first and only then asks the fabric
       side to stop, so about three words are accepted while the logic behind the port is in
       reset.
     - medium
     - The core raises its request first and enters reset only after the fabric side has lowered
       ``stat_ready`` and acknowledged. The minimum reset length includes this round trip.
     - Testbench run ``reset_core`` and the crossing unit test (no word accepted while the logic
       behind the port is in reset).

Release 1.2 review
------------------

The plan for the ``PORT_STOP`` ECO (specification, section Release 1.2: port stop ECO) had the
same kind of review before the ECO was written. Findings E-1 to E-4 come from it.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Stop flops stitched next to each other form a scan hop with no cell between them, the path
       that missed hold at FF by 1.2 ps in the third routed pass. The flow's hold repair with its
       10 ps guard runs before routing and never sees the ECO's cells.
     - serious
     - After the edits the ECO stage repairs hold in the functional and shift modes with the
       ECO guard (2 ps), then routes the changed nets.
     - ``slack`` at FF in both modes on the ECO database (run K4, 36 of 36); the ECO log's
       slack lines before and after the repair (run K2: hold -15.0 ps before, +2.4 ps after).
   * - E-2
     - "Release 1.1's routed database" named two databases. Release 1.1's own ECO stage added a
       hold buffer after routing, so an ECO started from the routed stage drops it, and a
       ``[frozen]`` start at the final database then counts it removed.
     - serious
     - The ECO starts from release 1.1's final database, the one its sign-off judged, in a build
       folder of its own, and the ``[frozen]`` start is that same database.
     - ``frozen`` of ``fosston_vcs_port_stop`` (passed in run K4; on run K2's database, cells
       added 93, removed 0, moved 0).
   * - E-3
     - A bound counted from the write's own cycle cannot be seen at any port, because that cycle
       depends on the status FIFO's fill and the update stalls, and a read response may leave
       before the stopped port's last credit.
     - serious
     - The bound is stated against a read: after the response to a ``PORT_STOP`` read that
       follows the write in one packet, at most one more credit of each newly stopped port
       appears on the credit link.
     - Testbench run ``port_stop`` of the patched copy: a watch armed at the response of the
       ``PORT_STOP`` read fails on a second credit of a stopped port (run B1).
   * - E-4
     - Commands execute one a cycle, so a stop and a resume in one packet are in force for one
       cycle and can cost the port its turn in the round robin.
     - minor
     - The interface specification states that a stop is in force from the cycle after its write
       command executes, commands in order, and lists the lost turn as an outcome.
     - Testbench run ``port_stop``: a stop and a resume in one packet, with and without a read
       between them (run B1).

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Case
     - Outcome
     - Covered by
   * - Padding that counts LEF supply pins would pad every NAND2.
     - Padding counts signal pins only.
     - Floorplan check.
   * - Clock pins below the trunk layers would start the root net on the wrong layers.
     - Clock pins go on M7 between reserved tracks.
     - Floorplan check of pin layers.
   * - The entry tag has only four codes.
     - Header match and CRC verdict ride in payload bits of the start and end entries.
     - Testbench configuration run.
   * - Configuration read responses could be dropped at a full credit FIFO.
     - They reserve a slot like picks do.
     - Testbench configuration run.
   * - After ``rst_fab_n`` alone a partial packet may sit in the configuration buffer.
     - A new start entry or the FIFO reset discards it.
     - Testbench reset runs.
   * - Words that arrive between a core reset and ``stat_ready`` falling.
     - Words accepted before ``stat_ready`` falls are lost with the FIFO contents. The interface
       specification states the window of at most 10 ``clk_fab`` cycles.
     - Testbench core reset runs.
   * - Picks without a credit load the banks too.
     - Every pick is counted in the bank load, and the testbench reports bank utilization.
     - Testbench workload run.
   * - Core insertion delay was estimated at 270 to 300 ps against 350 ps, with little margin.
     - Measured after the clock tree.
     - Clock-tree run.
   * - At ``BANK_QUEUE_DEPTH`` 8 two engines may not fit a 14 um channel.
     - Checked at first synthesis and placement.
     - Placement run.
   * - A start and an end on the same word is a packet too short.
     - It ends bad as a framing error.
     - Testbench configuration run.
