Fosston-VCS interface specification
===================================

Fosston-VCS receives VOQ status words from the fabric interface on the status link and returns
one credit message for each credit it grants on the credit link. Both links run on ``clk_fab``.
The block also takes configuration packets in band on the status link and answers their reads on
the credit link. This document gives everything that is seen at the ports: signals, message
formats, registers, scheduling rules, and the outcome wherever two requests can meet on one
address or resource. The implementation behind it is described in the Fosston-VCS
specification.

A VOQ is named by a 13-bit identifier ``{port[3:0], class[2:0], source[5:0]}``, so VOQ 0x0A45
is port 1, class 2, source 5.

Ports
-----

=================  =========  =====  =========  ===============================================
Port               Direction  Width  Clock      Function
=================  =========  =====  =========  ===============================================
``clk_core``       in         1                 core clock, 900 MHz
``clk_fab``        in         1                 fabric clock, 625 MHz, asynchronous to the core
``rst_core_n``     in         1      async      core domain reset, active low
``rst_fab_n``      in         1      async      fabric domain reset, active low
``stat_valid``     in         1      clk_fab    status link word valid
``stat_sof``       in         1      clk_fab    word is the first of a configuration packet
``stat_eof``       in         1      clk_fab    word is the last of a configuration packet
``stat_data``      in         64     clk_fab    status link word
``stat_ready``     out        1      clk_fab    block can take a word in this cycle
``crd_valid``      out        1      clk_fab    credit link message valid
``crd_data``       out        64     clk_fab    credit link message
``crd_ready``      in         1      clk_fab    fabric interface takes the message
``scan_en``        in         1      shift      scan shift enable, 0 in functional mode
``test_mode``      in         1      shift      test mode, 0 in functional mode
``scan_in``        in         8      shift      scan chain inputs
``scan_out``       out        8      shift      scan chain outputs
=================  =========  =====  =========  ===============================================

``scan_in[0]`` and ``scan_out[0]`` belong to the ``clk_fab`` chain and the other seven to
``clk_core`` chains. All outputs are driven from flip-flops.

Both links use a valid and ready handshake. A word or message is transferred in a ``clk_fab``
cycle in which valid and ready are both high. A sender that raises valid must hold the word
unchanged until it is transferred. Nothing happens on a cycle without a transfer, so a word
that waits while ``stat_ready`` is low is neither lost nor counted.

Status link
-----------

Every word carries bits [63:62] as reserved. The sender drives them to 0 and the block ignores
them everywhere: the header match and the CRC take them as 0. A header word with a reserved bit
set therefore still matches, and its packet fails the CRC check if the sender's CRC covered the
set bit. A transferred word is classified by its tags and the framing state:

=============  =============  ===============  ============================================
``stat_sof``   ``stat_eof``   Framing state    Word is
=============  =============  ===============  ============================================
0              0              outside          a status message
1              0              any              the first word of a configuration packet
0              0              inside           a packet data word (a command)
0              1              inside           the last word of a packet (the CRC word)
1              1              any              a packet that is too short (bad, see below)
0              1              outside          a stray end, dropped and counted
=============  =============  ===============  ============================================

Status message
~~~~~~~~~~~~~~

=========  ============  ==================================================
Bits       Field         Meaning
=========  ============  ==================================================
[12:0]     ``voq``       VOQ identifier
[17:16]    ``status``    0 empty, 1 slow, 2 normal, 3 fast
others     reserved      ignored
=========  ============  ==================================================

A status message sets the VOQ's status. A status other than empty marks the VOQ active, so it
is offered to the scheduler. Status empty makes it inactive and clears its deficit.
The block takes one status message in every ``clk_fab`` cycle while it is not stalled, so the
link's full rate of 625 M messages per second is accepted.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a header word, zero to eight command words and a CRC word. Its header follows the
hardware header of the reference document on packet framing (Ethernet adapter checkpoint,
section 4.1, Figure 3): the destination address and the protocol field must match fixed values,
and the source address, which a point-to-point link does not need, is left out.

=====  =============  =======  =========================================================
Word   Tags           Bits     Content
=====  =============  =======  =========================================================
0      ``stat_sof``   [63:16]  destination address, must be 48'h0022_680D_9248
                      [15:0]   protocol, must be 16'h0800
1..n   none           [61:60]  opcode: 0 no operation, 1 write, 2 read, 3 no operation
                      [59:48]  reserved: sent as 0, ignored by the command, covered by the CRC
                      [47:32]  register address
                      [31:0]   write data (ignored for a read)
last   ``stat_eof``   [31:0]   CRC-32 over words 0 to n
=====  =============  =======  =========================================================

The CRC is the Ethernet frame check sequence of the reference document (section 5.1): CRC-32
with the polynomial 0x04C11DB7, bit-reflected, initial value 0xFFFFFFFF and the result
complemented. Each word is taken as eight bytes, least significant byte first, so a packet's CRC
equals ``zlib.crc32`` over the little-endian bytes of its header and command words. As a check
value, the CRC of the ASCII bytes ``123456789`` is 0xCBF43926. Bits [63:32] of the CRC word are
ignored.

A packet is applied only when all of these hold: its header matches, its CRC matches, and it
was framed correctly. Its commands are then carried out in order. Any other packet is dropped
before any of its commands takes effect, and one counter records why:

==============================================  ===========================
Packet                                          Counted in
==============================================  ===========================
good (applied)                                  ``PKT_GOOD``
framing error: more than eight commands, a      ``PKT_FRAME``
start and an end on one word, a start while
a packet is open (the open packet is counted)
header does not match (any CRC)                 ``PKT_FOREIGN``
header matches, CRC does not                    ``PKT_CRC``
==============================================  ===========================

A framing error takes precedence over a foreign header, which takes precedence over a bad CRC.
A start word while a packet is open ends the open packet as a framing error and opens the new
one. A word with both tags while a packet is open therefore adds two to ``PKT_FRAME``: one for the
open packet and one for the packet that is too short. ``PKT_GOOD`` counts a good packet when it
starts to execute, so a packet without commands is counted, and a read of ``PKT_GOOD`` inside a
packet includes that packet. A packet of more than eight commands stays open until its end word and is then counted as
a framing error. Packet data words are never taken as status messages.

After ``rst_fab_n`` the block cannot know whether the sender was inside a packet. It therefore
drops every word up to and including the first word with ``stat_eof``, or up to the first word
with ``stat_sof``, which opens a packet as usual. Dropped words are counted in ``RX_DROP``.
A word with both tags also ends the resynchronization, as a packet that is too short
(``PKT_FRAME``, not ``RX_DROP``).
A sender that was reset as well, or that has no packet open, sends one word with ``stat_eof``
alone (a resynchronization word) before it sends status messages.

Credit link
-----------

Two message types share the link. Bits [63:62] give the type.

=========  ==========  ====================================================
Type       Bits        Content
=========  ==========  ====================================================
credit     [63:62]     2'b01
           [12:0]      VOQ identifier; one credit of 2,048 bytes
           others      0
response   [63:62]     2'b10
           [47:32]     register address of the read
           [31:0]      read data
           others      0
=========  ==========  ====================================================

``crd_valid`` stays high until the message is taken, except when a reset empties the credit
path (section Resets), in which case it falls without a transfer.

Registers
---------

Addresses are 16-bit words. Reads of unlisted addresses return 0 and writes to them are ignored.
Bits outside a register's listed fields read 0 and ignore writes.
Counters are 32 bits, count up, wrap, are read only and are cleared by ``rst_core_n``, except
``RX_DROP``, which is cleared by ``rst_fab_n``.

================  ================  ======  =======  ==============================================
Address           Name              Access  Reset    Content
================  ================  ======  =======  ==============================================
0x0000            ``ID``            RO      see      32'h4656_5301
0x0001            ``CONTROL``       RW      0x1      [0] scheduler enable
0x0002            ``PORT_STOP``     RW      0x0      [15:0] one bit per port: 1 stops new picks
                                                     of the port
0x0010 + port     ``PACE``          RW      0x0      [16] paced, [15:0] rate, credits per core cycle
                                                     in units of 1/65,536
0x0020 + port     ``WRR``           RW      0x0      [4c+3:4c] weight of class c, for c = 0 to 5
0x0040            ``STATUS_CNT``    RO      0        status messages applied
0x0041            ``PKT_GOOD``      RO      0        packets applied
0x0042            ``PKT_CRC``       RO      0        packets dropped for a bad CRC
0x0043            ``PKT_FRAME``     RO      0        packets dropped for a framing error
0x0044            ``PKT_FOREIGN``   RO      0        packets dropped for a foreign header
0x0045            ``RX_DROP``       RO      0        status link words dropped (stray ends and
                                                     words before resynchronization), 16 bits
0x0046            ``CREDIT_CNT``    RO      0        credit messages (not responses) written to the FIFO
0x0047            ``PICK_CNT``      RO      0        picks started by the scheduler
0x0048            ``RMW_CNT``       RO      0        read-modify-writes done by all flow-state banks
0x2000 + voq      ``FLOW``          RW      0x0      read: [15:14] status, [13:10] weight,
                                                     [9:0] deficit; write: [3:0] weight, and status
                                                     and deficit are kept
================  ================  ======  =======  ==============================================

``RX_DROP`` crosses from the fabric clock. A read counts every word dropped before its packet's
start word, and may count words dropped after it. ``CREDIT_CNT`` can run
ahead of the credits seen on the link by the up to 16 messages held in the credit FIFO.

``PORT_STOP`` was added in release 1.2. In release 1.1 its address is unlisted, so it reads 0 and
a write to it is ignored.

Scheduling
----------

Each port is a token bucket, a round robin over its classes and a deficit round robin over the
sources of each class.

**Ports.** A port is eligible when it has at least one active class, no pick of its own in
flight, its ``PORT_STOP`` bit at 0, and either its ``PACE[16]`` is 0 (unpaced, the reset value)
or its bucket holds at least one credit. The bucket gains ``PACE[15:0]`` / 65,536 credits in every core cycle, holds at most
two credits, and pays one credit for each credit message of the port. The bucket fills only while the port is
paced and never goes below zero. A rate of 1,778 paces a
port to 24.42 M credits/s, just above 400 Gb/s at 2 KB credits. The scheduler starts at most one
pick in each core cycle, taking eligible ports round robin. It starts none while ``CONTROL[0]``
is 0.

A pick whose VOQ's flow-state bank has no room in its queue waits for the bank and stays in
flight. A bank takes its waiting picks round robin over the ports, ahead of any new pick for it,
so a waiting pick enters its bank before at most 15 picks of other ports do. Every port with work
therefore keeps an equal share of a bank that several ports load beyond its rate.

**Port stop.** Setting a port's ``PORT_STOP`` bit stops that port's credits, for example while
its egress link is down, and clearing it resumes them with the port's pacing as it was. Commands
execute in order, one at a time, and a ``PORT_STOP`` write is in force from the core cycle after
it executes. A pick of the port that started before then completes and may send its credit.
A port has at most one pick in flight, so a stop lets at most one more credit of the port out
after it is in force. Nothing else stops with the port: status messages still update its VOQs
and bitmap rows, a paced port's bucket keeps filling to its cap of two credits, and the port's
round-robin pointers and WRR turn keep their state. The bucket is why a paced port can send two
credits in a row when it resumes, after which it runs at its rate again.

**Classes.** In the chosen port, class 7 goes first if active, then class 6 (strict priority).
Otherwise classes 5 to 0 share by weighted round robin: a class gets ``WRR weight + 1`` picks in a
row, then the turn moves to the class below (5 after 0), and each pick serves the first class at
or below the turn that is active at that pick, so an inactive class loses its turn. Picks that reach the VOQ's bank are counted here, whether or not
they earn a credit. A pick that ends early because its row turned out empty is not counted.

**Sources.** Each port and class keeps a round-robin pointer over its 64 sources. A pick takes
the first active source at or after the pointer. The VOQ's state is then updated with its
quantum, ``(weight + 1)`` times a factor of its status (slow 8, normal 16, fast 32). A credit
costs 16 deficit units, so a normal VOQ of weight 0 earns one credit a visit.

==========================================  ==================================================
Step                                        Rule
==========================================  ==================================================
status empty                                no credit, the pointer moves past the source
deficit below 16                            deficit += quantum
then deficit 16 or more                     one credit message, deficit -= 16
then deficit still 16 or more               the pointer stays on the source
otherwise                                   the pointer moves to the next source
==========================================  ==================================================

The deficit never exceeds 15 + 512 = 527, inside its 10 bits. A fast VOQ of weight 3 therefore
sends eight credits in a row, and a slow VOQ of weight 0 sends
one credit every second visit. After reset every weight is 0, so every active VOQ earns credits
without any configuration. Reset also sets every source pointer to 0, the WRR turn of every
port to class 5 with a count of 0, and the port round robin to port 0.

Ordering and conflicts
----------------------

=====================================================  =======================================
Case                                                   Outcome
=====================================================  =======================================
A status message and a pick on one VOQ                 Both updates take effect, in the order
                                                       they reach the VOQ's flow-state bank.
                                                       A pick that comes second sees the new
                                                       status. Either order can happen.
A status message that clears the last active source    The class stays offered until a pick
of a class while a pick of that class is in flight     finds it empty. A status that sets a
                                                       bit at any time before that keeps it
                                                       offered.
A ``FLOW`` weight write and a pick in flight on        Both take effect. The pick uses the old
one VOQ                                                or the new weight; the order is free.
A ``PACE`` or ``WRR`` write while picks run            Takes effect from the next pick.
A ``WRR`` write that sets the weight of the class in   The class's next pick ends its turn, and
turn below the picks it has had in that turn           the pick after it goes to the class
                                                       below. This holds also when the write
                                                       executes while ``CONTROL[0]`` is 0.
Credits and read responses                             Share the credit FIFO. Responses of one
                                                       packet leave in command order. Their
                                                       order against credits is free.
Several reads in one packet                            One response each, in command order.
A write and a read of one register in one packet       The read returns the written value.
A status word and a packet                             Status messages sent after a packet's
                                                       end word are applied after its
                                                       commands.
A ``PORT_STOP`` write while a pick of the port is in    The pick completes and may send its
flight                                                 credit. No new pick of the port starts
                                                       from the cycle after the write executes.
A ``PORT_STOP`` write, then a ``PORT_STOP`` read, in    The read returns the written value.
one packet                                             After its response appears on the credit
                                                       link, at most one more credit of each
                                                       port that the write stopped appears.
A stop and a resume of one port in one packet          Each is in force from the cycle after
                                                       its own command executes, so the port is
                                                       stopped for at least one core cycle and
                                                       can lose its turn in the round robin.
A stopped port that is paced                           Its bucket keeps filling to two credits.
                                                       On resume it can send two credits in a
                                                       row, then credits at its rate.
``PORT_STOP`` and ``CONTROL[0]`` = 0                   No port starts a pick, and both
                                                       registers keep their values. Once
                                                       ``CONTROL[0]`` is 1 again, only ports
                                                       whose stop bit is 0 are served.
A ``PORT_STOP`` write in a packet with a bad CRC or    No effect, as for every command of a
a foreign header                                       dropped packet.
=====================================================  =======================================

Resets
------

Each reset is asserted asynchronously and released at any time. Both clocks must run while
either reset is asserted. A reset must be held for at least 128 ``clk_fab`` cycles
(204.8 ns), which covers the synchronizers and the handshake between the two domains; the
Fosston-VCS specification, section Resets, derives this length.

``rst_core_n`` alone clears the flow state of every VOQ (status empty, weight 0, deficit 0),
the active bitmap, the round-robin state, the pacers' buckets, every register and counter
except ``RX_DROP`` (so ``PORT_STOP`` is 0 and every port may run), and both FIFOs. Status words already accepted and credits not yet taken are
lost. ``stat_ready`` falls within 10 ``clk_fab`` cycles of the assertion, before the core logic
enters reset, and ``crd_valid`` falls at the same time. After release the block clears its
memories for 256 core cycles and raises ``stat_ready`` within 400 ns of the release. A packet
that was open is not applied. Its remaining words are dropped by the core, and its end word is
counted only if it is a framing error (``PKT_FRAME``). A start word that ends it counts nothing
for it. The receiver's framing continues.

``rst_fab_n`` alone clears the receiver's framing state and ``RX_DROP`` and empties both FIFOs.
``stat_ready`` and ``crd_valid`` are low from 4 ``clk_fab`` cycles after the assertion until
after the release. The core keeps its flow state, bitmap, registers (``PORT_STOP`` among them)
and counters. Picks in
flight are completed without sending their credits, so those credits are lost, and a packet
that was open is not applied. Words still in the status FIFO are lost and counted nowhere, whole
packets among them. A packet whose commands are being carried out stops: the commands already
carried out stand, and the rest, with the responses of its reads, are dropped. After release the receiver resynchronizes as described under
Configuration packets. ``stat_ready`` rises within 32 ``clk_fab`` cycles of the release.

Both resets together act as ``rst_core_n`` and ``rst_fab_n`` alone, in either order of release.

No word is accepted, and no credit is sent, from the time ``stat_ready`` and ``crd_valid`` fall
until they rise again. A word offered in the first cycle in which ``stat_ready`` is high again
is accepted normally.
