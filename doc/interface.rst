=========================
Tringa-SMA chip interface
=========================

The chip has three functional interfaces: the local bus to the host, the
ring input and the ring output. The local bus carries both the remote memory
window and the register window. The test interface (TAP, scan and test mode)
shares pads with the local bus. This document gives what can be seen at the
pins and in the registers. The units behind them, the protocol rules and the
timing budgets are in the Tringa-SMA specification. The document describes
release 1.5 and notes where earlier releases differ.

1 Pins
======

The chip has 86 signal pins. Table 1.1 lists them with the clock that times
each one. Pad cells and sides are given in the specification, section 10.

Table 1.1 Signal pins

============================  ====  ========  ==========================================
Pin                           Dir   Clock     Function
============================  ====  ========  ==========================================
``clk``                       in    --        core clock, 100 MHz (25 MHz in scan)
``rst_n``                     in    async     chip reset, active low
``lclk``                      in    --        local bus clock, 50 MHz
``lb_ad[31:0]``               io    lclk      multiplexed address and data
``lb_be_n[3:0]``              in    lclk      byte enables, active low
``lb_ads_n``                  in    lclk      address strobe, active low
``lb_blast_n``                in    lclk      last data phase, active low
``lb_wr``                     in    lclk      1 write, 0 read
``lb_ready_n``                out   lclk      data phase complete, active low
``lb_int_n``                  out   async     interrupt, active low level
``rin_clk``                   in    --        ring input clock, forwarded by upstream
``rin_data[15:0]``            in    rin_clk   ring input symbol data
``rin_flag``                  in    rin_clk   ring input symbol flag
``rout_clk``                  out   --        ring output clock, copy of ``clk``
``rout_data[15:0]``           out   rout_clk  ring output symbol data
``rout_flag``                 out   rout_clk  ring output symbol flag
``tck``                       in    --        test clock, 10 MHz
``tms``                       in    tck       test mode select
``tdi``                       in    tck       test data in
``tdo``                       out   tck       test data out, changes on falling ``tck``
``test_mode``                 in    static    1 selects scan
``scan_en``                   in    clk       1 shifts the scan chains
============================  ====  ========  ==========================================

Every input and output is sampled or launched on the rising edge of its
clock, except ``tdo``. ``test_mode`` must be 0 in functional operation and
in memory BIST, and ``scan_en`` must then be 0 as well. With ``test_mode``
at 1 the local bus pads carry the scan chains (section 11.3).

2 Local bus
===========

2.1 Cycles
----------

The local bus is synchronous to ``lclk``. A cycle has one address phase and
one to sixteen data phases.

* Address phase. The host drives ``lb_ads_n`` low for exactly one cycle,
  with the byte address on ``lb_ad``, ``lb_wr`` and the byte enables of the
  first data phase on ``lb_be_n``.
* Data phases. The first data phase starts in the cycle after the address
  phase. A data phase ends at the rising edge of ``lclk`` at which
  ``lb_ready_n`` is sampled low. The chip drives ``lb_ready_n`` low for
  exactly one cycle per data phase and keeps it high at all other times.
* Writes. The host drives the data on ``lb_ad`` and its byte enables on
  ``lb_be_n`` throughout every data phase.
* Reads. The chip drives ``lb_ad`` only in the cycle in which it drives
  ``lb_ready_n`` low. The host must not drive ``lb_ad`` during read data
  phases, and it must leave one idle cycle after the last data phase of a
  read before it drives ``lb_ad`` again.
* Bursts. The host holds ``lb_blast_n`` low throughout the last data phase.
  The address increments by 4 for each data phase, and a burst never crosses
  a 64-byte boundary.

The chip may insert any number of wait states, but every data phase ends no
later than HOLD + 2 cycles after it starts (HOLD is a host-domain register,
section 3). A data phase that has not completed normally by then completes
as a refused write or a timed-out read (section 2.3).

Table 2.1 shows a two-phase write burst with no wait state in the first
phase and one in the second. Each column is one ``lclk`` cycle, and the
values are those sampled at the rising edge that ends the cycle.

Table 2.1 Write burst

==============  ======  ======  ======  ======  ======
Signal          0       1       2       3       4
==============  ======  ======  ======  ======  ======
``lb_ads_n``    0       1       1       1       1
``lb_ad``       A       D0      D1      D1      --
``lb_wr``       1       --      --      --      --
``lb_be_n``     BE0     BE0     BE1     BE1     --
``lb_blast_n``  1       1       0       0       1
``lb_ready_n``  1       0       1       0       1
==============  ======  ======  ======  ======  ======

Table 2.2 shows a single read with two wait states, followed by the turnaround
cycle.

Table 2.2 Single read

==============  ======  ======  ======  ======  ======
Signal          0       1       2       3       4
==============  ======  ======  ======  ======  ======
``lb_ads_n``    0       1       1       1       1
``lb_ad``       A       Z       Z       Q       Z
``lb_wr``       0       --      --      --      --
``lb_blast_n``  1       0       0       0       1
``lb_ready_n``  1       1       1       0       1
==============  ======  ======  ======  ======  ======

2.2 Address decode
------------------

Byte address bit 26 selects the window. Bits 31:27 are ignored.

Table 2.3 Address decode

=============  ============================================================
Bit 26         Window
=============  ============================================================
0              remote memory window. Bits 25:16 select one of 1,024 windows
               of 64 KB, and bits 15:0 are the offset within the window.
1              register window. Bits 25:0 are the register offset
               (sections 3 and 4).
=============  ============================================================

In the register window every access is a whole word. ``lb_be_n`` and address
bits 1:0 are ignored. In the remote window a read
returns the whole word, and a write changes only the enabled bytes. A remote
write data phase with no byte enabled has no effect.

2.3 Completion
--------------

Every data phase is handled on its own. The host interface turns each data
phase into one command for the core, and the commands are executed in the
order of the data phases. Table 2.4 gives how each kind of data phase ends.

Table 2.4 Data phase completion

=========================  ===================================================
Data phase                 Completion
=========================  ===================================================
write, any window          Posted. The phase ends as soon as the command is
                           queued. If the queue stays full for HOLD cycles,
                           the phase ends, the data is dropped and
                           HSTATUS.WRITE_REFUSED is set.
read, core register or     The phase ends with the data when the core
remote window              answers. If no answer has come after HOLD cycles,
                           the phase ends with all ones and
                           HSTATUS.READ_TIMEOUT is set. The late answer is
                           discarded when it arrives.
host-domain register       Answered by the host interface without the core.
any, core unavailable      While HSTATUS.CORE_IN_RESET is 1, reads end with
                           all ones, writes are dropped and HSTATUS.REFUSED
                           is set. Host-domain registers are not affected.
=========================  ===================================================

A read data phase issues its command only after the previous read data phase
has ended, so at most one read is in the core at any time. Writes may be
queued ahead of it, up to the queue depth of 8 commands.

Note that a timed-out read still executes in the core when it reaches the
head of the queue. A timed-out read of RQ_DATA therefore removes a word from
the receive queue that the host never sees. Software that can have remote
writes waiting on the ring should read RQ_COUNT before RQ_DATA and treat
HSTATUS.READ_TIMEOUT after an RQ_DATA read as a lost receive-queue word.

2.4 Interrupt
-------------

``lb_int_n`` is low while ``(HSTATUS & HINT_ENABLE) != 0`` or
``(STATUS & INT_ENABLE) != 0``. It follows a change of HSTATUS or
HINT_ENABLE within three ``lclk`` cycles. The core term is synchronized into
the host domain, so it follows STATUS by up to three ``lclk`` cycles, also
while memory BIST holds the core. During a core reset the core term is 0.

3 Host-domain registers
=======================

The host-domain registers are answered by the host interface and work
whatever the state of the core and the ring. Table 3.1 gives them. Offsets
are within the register window. Only ``rst_n`` resets them.

Table 3.1 Host-domain registers

======  ===========  ======  =====  =============================================
Offset  Name         Access  Reset  Fields
======  ===========  ======  =====  =============================================
0x000   HSTATUS      mixed   0      REFUSED [0] W1C, WRITE_REFUSED [1] W1C,
                                    READ_TIMEOUT [2] W1C, CORE_IN_RESET [8] RO,
                                    RIN_IN_RESET [9] RO
0x004   RESET_CTRL   RW      0      CORE [0], RIN [1]
0x008   HOLD         RW      64     HOLD [9:0], bus hold limit in ``lclk`` cycles
0x00C   HINT_ENABLE  RW      0      HINT_ENABLE [2:0], bit i enables HSTATUS bit i
                                    onto ``lb_int_n``; bits 31:3 read 0
======  ===========  ======  =====  =============================================

CORE_IN_RESET is 1 while the core is held in reset, while it is leaving
reset and has not yet been seen out of it by the host domain, and while
memory BIST holds the core (section 11.2). It is 1 after ``rst_n`` until the
core reset has been released. RIN_IN_RESET is 1 while RESET_CTRL.RIN is 1
or ``rst_n`` is low, and until the ring input has left reset and the host
domain has seen it. The ring input leaves reset on rising edges of
``rin_clk``, so RIN_IN_RESET stays 1 while ``rin_clk`` is stopped. With
``rin_clk`` running, it reads 0 at most three ``rin_clk`` periods and three
``lclk`` periods after the request ends. When ``rin_clk`` starts again after
the request has ended, it reads 0 within three ``rin_clk`` periods and three
``lclk`` periods of the first rising ``rin_clk`` edge. The value read is the
one that the chip presents at the rising ``lclk`` edge at which it signals
ready (``lb_ready_n`` low) for the HSTATUS read, and the bound is taken to
that edge. A HOLD of 0 acts as 1.

4 Core registers
================

4.1 Register map
----------------

The core registers sit in the core clock domain and are reached through the
command queue. Table 4.1 gives them. Every register is reset by ``rst_n``
and by RESET_CTRL.CORE. A read of an unlisted offset returns 0 and a write
to it is ignored.

Table 4.1 Core registers

===============  ===============  ==========  ==========  =====================================
Offset           Name             Access      Reset       Fields
===============  ===============  ==========  ==========  =====================================
0x100            ID               RO          0x54524E47  "TRNG"
0x104            CONTROL          RW          0           NODE_ID [5:0], ENABLE [8], SCRUB [9]
0x108            STATUS           W1C         0           table 4.2
0x10C            INT_ENABLE       RW          0           [10:0], bit i enables STATUS bit i
0x110            MEMBERS_LO       RW          0           node present, nodes 31..0
0x114            MEMBERS_HI       RW          0           node present, nodes 63..32
0x118            READ_WAIT        RW          80          core cycles before a read is answered pending
0x11C            ECHO_DELAY       RW          160         core cycles before a lone echo is sent
0x120            RETRY_TIME       RW          2048        retry timer, core cycles
0x124            FAIR_WAIT        RW          256         fairness wait limit, core cycles
0x128            RING_TURN        RW          800         core cycles with GO set again
0x12C            GATHER_TIMEOUT   RW          64          core cycles from a slot's first write
0x130            BACKOFF          RW          256         first busy backoff, core cycles
0x134            RETRY_LIMIT      RW          8           [3:0], resends of a packet before loss
0x140            CRC_COUNT        RO, WC      0           packets for this node with a CRC error
0x144            RETRY_COUNT      RO, WC      0           packets resent
0x148            LOST_COUNT       RO, WC      0           packets reported lost
0x14C            LINK_DOWN_COUNT  RO, WC      0           link-down events
0x150            RQ_COUNT         RO          0           committed words in the receive queue
0x154            RQ_DATA          RO, pop     --          next receive-queue word (section 6.1)
0x160            RESP_HEADER      WO          --          TARGET [5:0], LINE [7:6], TAG [11:8], EPOCH [17:12]
0x164            RESP_DATA        WO          --          response data word (section 6.2)
0x170            LOST_INFO        RO          0           NODE [5:0], CLASS [8] of the last lost packet
0x10000-0x10FFC  TABLE[i]         RW          --          translation entry i = offset[11:2]
===============  ===============  ==========  ==========  =====================================

WC marks a counter that is cleared by any write. The timer registers are 16
bits wide, except RETRY_LIMIT with 4 bits, the counters 32 bits, and unused
bits read as 0. The translation
table is not reset. Software must write every entry that it uses, and an
entry is valid only after it has been written with VALID set.

Table 4.2 gives the STATUS bits. Every bit except RQ_NONEMPTY is sticky and
is cleared by writing 1 to it. RQ_NONEMPTY is 1 while RQ_COUNT is not 0.

Table 4.2 STATUS bits

===  ==============  ===================================================
Bit  Name            Set when
===  ==============  ===================================================
0    LINE_PENDING    a remote read is answered pending (section 5.2)
1    LOST_REQUEST    a packet is reported lost, and its delivery is not
                     known (specification, section 3.3)
2    CRC_ERROR       a packet for this node fails its CRC
3    LINK_DOWN       the ring input is in reset, the elastic buffer runs
                     empty or its input stops for 8 core cycles, or
                     memory BIST quiesces the node. The ring input
                     starting after a chip or core reset is not a
                     link-down, and one outage of ``rin_clk`` counts once
                     in LINK_DOWN_COUNT, however long
4    BUSY_SEEN       a busy echo arrives
5    NO_TRANSLATION  a remote access finds its window invalid, not
                     writable for a write, or the node not enabled
6    PEER_RESET      a reset notice arrives from another node
7    SCRUBBED        the scrubbing node removes a packet
8    RQ_NONEMPTY     level, RO
9    LINE_ARRIVED    a line that a read answered pending waited for has
                     arrived
10   WRITE_DROPPED   a remote write is refused at dispatch (section 5.2)
===  ==============  ===================================================

Table 4.3 gives a translation entry.

Table 4.3 Translation entry

=======  ========  ===============================================
Bits     Field     Meaning
=======  ========  ===============================================
31       VALID     the window is mapped
29:24    NODE      remote node
20       PREFETCH  reads prefetch ahead in sequential streams
19       GATHER    writes gather into 64-byte packets
18       WRITABLE  writes are allowed
17       STRICT    writes and reads are not merged or reordered
15:0     PAGE      remote address bits 31:16
=======  ========  ===============================================

The remote byte address of an access is {PAGE, local address [15:0]}.

4.2 Normal operation
--------------------

After reset the node forwards passing packets and sends nothing of its own.
Software writes CONTROL.NODE_ID, MEMBERS, the translation entries it uses and
any timer it changes, and then sets CONTROL.ENABLE. The node then performs the
reset handshake with every node in MEMBERS (specification, section 3.4).
ENABLE is set once after each core reset. To take a node out of service and
back, software resets the core.

While ENABLE is 0 the node takes no packet and sends nothing of its own (no
request, response, echo or notice). Packets addressed to NODE_ID are forwarded
like passing packets, and every remote access is handled as one to an
invalid window.

5 Remote memory window
======================

5.1 Writes
----------

A remote write to a valid and writable window goes to the write-gather unit.
Table 5.1 gives the packet that it produces.

Table 5.1 Write hand-off

==============================  ============================================
Window attributes               Packet
==============================  ============================================
GATHER = 1, STRICT = 0          Writes to one line merge into one gather
                                slot. The slot is sent when all 64 bytes are
                                written (line write), when the next remote
                                write goes to another line, GATHER_TIMEOUT
                                cycles after its first write, or when a
                                read request flushes it (specification,
                                section 2.5). A slot that is not full leaves
                                as a masked write.
GATHER = 0, STRICT = 0          Every data phase is sent at once as its own
                                masked write. A data phase to the line of
                                the open gather slot merges into that slot,
                                and the slot is sent at once.
STRICT = 1                      Every data phase is sent at once as its own
                                masked write, alone. The open gather slot is
                                sent first.
==============================  ============================================

A write also discards any copy of its line held by the read engine (section
5.2). Packets of class 0 to one node leave in the order in which they are handed
over, and the target delivers them to its host in that order.

5.2 Reads
---------

A remote read of a valid window is served by the read engine. A read of a
window that is invalid, or made while the node is not enabled, returns all
ones. A line slot
holds one 64-byte line of one remote node. A read that finds its word in a
held line returns it. Each word of a held line is returned at most once. A
read of a word that was already returned discards the line and fetches it
again. In a window without PREFETCH, or with STRICT, the line is discarded
once the read that fetched it has been answered. In a STRICT window a read
request also leaves only after every write dispatched before it.

A read that misses issues a demand read for its line, after any gather slot
of that line has been sent. In a PREFETCH window the stream tracker also
asks for the following lines, up to four lines in one read request
(specification, section 2.4). If the line has not
arrived after READ_WAIT core cycles, the read is answered with all ones and
STATUS.LINE_PENDING is set. The line still arrives and is held,
STATUS.LINE_ARRIVED is set when it does, and the next read of the word
returns it. A read answered pending before its line was requested, because
every tracker or the request engine was busy, has its line kept in a
record of one line, which is requested once a tracker and the request
engine are free. While the record is taken, a further such read is answered
pending and its line is not fetched, so the host repeats every read
answered pending when LINE_ARRIVED is set. A read of a line whose read request is reported lost is answered
with all ones, STATUS.LOST_REQUEST is set and LINE_PENDING is not. A read
whose request is ended by a restart of the pair with its node (specification,
section 2.4) is answered with all ones as well, with neither LINE_PENDING nor
LOST_REQUEST set by it. A line that a read answered pending waited for does
not arrive once its request has been ended in this way. Such a restart
follows a loss report or a reset notice from that node, which sets
STATUS.LOST_REQUEST or STATUS.PEER_RESET.

A read that misses is answered about READ_WAIT + 32 core cycles after its
data phase starts, counting the clock crossings and the decoder pipeline.
READ_WAIT + 32 core cycles must therefore stay below 2 x HOLD, so that the
answer arrives before the host interface times the read out. The defaults
(80 and 64) keep 16 cycles of margin, and software that raises READ_WAIT
must raise HOLD with it.

A remote write waits at dispatch while the write-gather unit cannot take
it, and while its target is a busy target at its slot limit (specification,
section 3.3). Once it has waited READ_WAIT / 2 core cycles it is dropped,
and so is every later remote write that cannot be taken at once. A dropped
write has no effect and sets STATUS.WRITE_DROPPED. The bound keeps a
register read that is queued behind stalled writes inside the host's HOLD
limit while the ring is stopped. A read behind a backlog of writes that the
unit takes slowly, and a read behind a RESP_DATA write that waits for a free
response slot, can still time out (HSTATUS.READ_TIMEOUT).

6 Receive queue and response port
=================================

6.1 Receive queue
-----------------

Requests from other nodes (line writes, masked writes and read requests)
are placed in the 512-word receive queue, which the host reads one word at
a time from RQ_DATA. A packet is committed to the queue only after its CRC
has been checked, and RQ_COUNT counts committed words only. A read of
RQ_DATA with RQ_COUNT at 0 returns all ones and removes nothing. A request
that arrives without room for its whole entry is refused with a busy echo,
and so is a read request while 1,536 lines of read requests are unanswered.
Table 6.1 gives the entry.

Table 6.1 Receive-queue entry

======  ==========================================================
Word    Contents
======  ==========================================================
0       header: CMD [31:28], EPOCH [27:22], SOURCE [21:16],
        COUNT [13:12], TAG [11:8], LENGTH [4:0], other bits 0
1       remote byte address, bits 5:0 zero
2, 3    masked write only: byte mask [31:0], [63:32]
rest    write only: 16 data words
======  ==========================================================

CMD is the packet command (table 7.2). LENGTH is the number of words that
follow the header: 1 for a read request, 17 for a line write and 19 for a
masked write. COUNT, TAG and EPOCH are 0 except in a read request, where
COUNT is the number of lines less one, TAG identifies the request at its
requester and EPOCH is the request epoch of the source when the request was
taken (specification, section 2.4). Data word k holds bytes 4k to 4k+3 of
the line, little endian. Bit i of the byte mask enables byte i of the line.

In a read request from this chip TAG is the index of the stream tracker that
made it, so TAG [3:2] is 0 with ``STREAMS`` at 4 or fewer. A request that
retry store 0 holds at a restart of the pair with its target carries TAG 15
in every later send, and TAG 15 names no tracker (specification, section
2.4). Releases 1.1 to 1.4 send a
request generation in TAG [2]. A responder returns TAG unchanged in every
response to the request, whatever its value.

The host must apply writes and answer read requests in queue order, so that
a read request sees every write that arrived before it from the same node,
and answer each read request with one response for each line. The node
tells a late answer by its place in that order (section 6.2).

6.2 Response port
-----------------

The host answers a read request with one response for each line, built in
the response port. A write to RESP_HEADER starts a response and discards any
response that was not completed. Sixteen writes to RESP_DATA give the data
words in order (word k = bytes 4k to 4k+3), and the sixteenth commits the
response to the transmitter. A RESP_DATA write without a started response is
ignored. Table 6.2 gives the header.

Table 6.2 RESP_HEADER

=====  ======  =================================================
Bits   Field   Value
=====  ======  =================================================
5:0    TARGET  SOURCE of the read request
7:6    LINE    line index within the request, 0 to COUNT
11:8   TAG     TAG of the read request
17:12  EPOCH   EPOCH of the read request's entry
=====  ======  =================================================

Line i of a request is at its address + 64 * i. The second RESP_DATA write
waits in the command queue until a response slot is free, which is at most
until an earlier response is acknowledged or reported lost. A
response to a node that is not in step is dropped and reported lost
(specification, section 3.3).

The n-th response that the sixteenth RESP_DATA write commits answers the
n-th line of the read requests taken into the receive queue. A response is
sent with OLD = 1 (table 7.4), and a requester of release 1.5 drops it, when
a pair restart with its TARGET or a core reset of this node came after its
request was taken into the queue (specification, section 2.4), whatever the
number of restarts. The host must also write back the EPOCH of the request's
entry unchanged, and a response whose EPOCH differs from the current
request epoch of its TARGET is sent with OLD = 1 as well. Host software of earlier
releases writes 0 in these bits, so its responses carry OLD = 1 whenever the
epoch of their TARGET is not 0, as it is after the first restart of the pair
or core reset of this node.

7 Ring link
===========

7.1 Symbols
-----------

The ring link carries one 17-bit symbol per clock: ``rout_data``/``rout_flag``
change on the rising edge of ``rout_clk``, and ``rin_data``/``rin_flag`` are
captured on the rising edge of ``rin_clk``. The flag is 1 on every symbol of
a packet and 0 on idles. An idle carries the fairness bit:
``data = {15'b0, GO}``. Every packet is followed by at least one idle.

7.2 Header symbols
------------------

Every packet starts with the target symbol S0 and the source symbol S1.
Table 7.1 gives their fields.

Table 7.1 Header symbols

======  =======  ======  ================================================
Symbol  Bits     Field   Meaning
======  =======  ======  ================================================
S0      15       PASSED  set by the scrubbing node, taken as 0 by the CRC
S0      14       ACKV    S0 carries an acknowledgement
S0      13       ACKC    class acknowledged
S0      12:7     ACKSEQ  acknowledged sequence number
S0      6        BCAST   reserved, sent as 0
S0      5:0      TARGET  destination node
S1      15:12    CMD     command (table 7.2)
S1      11:6     SEQ     sequence number
S1      5:0      SOURCE  sending node
======  =======  ======  ================================================

With ACKV set, S0 acknowledges every packet of class ACKC that TARGET sent
to SOURCE, up to and including number ACKSEQ. Only data packets (CMD 1 to
4) carry it. Echoes and reset notices are sent with ACKV at 0, and with ACKV
at 0 the receiver ignores ACKC and ACKSEQ. A node takes a packet when
S0[6:0] equals {0, NODE_ID} and CONTROL.ENABLE is set, and forwards every
other packet unchanged except for PASSED. A packet with BCAST set is
forwarded whatever its target, and is neither taken nor answered.

Table 7.2 gives the commands. The class of a request is 0 and that of a
response 1. An echo names the class it is about.

Table 7.2 Commands

====  =============  =====  =======  ==============================
CMD   Name           Class  Symbols  SEQ
====  =============  =====  =======  ==============================
1     LINE_WRITE     0      37       packet number
2     MASKED_WRITE   0      41       packet number
3     READ_REQUEST   0      5        packet number
4     READ_RESPONSE  1      36       packet number
5     RESET_NOTICE   --     3        notice round
6     ECHO_ACK0      0      3        last number accepted
7     ECHO_ACK1      1      3        last number accepted
8     ECHO_BUSY0     0      3        number refused
9     ECHO_BUSY1     1      3        number refused
10    ECHO_RETRY0    0      3        number expected
11    ECHO_RETRY1    1      3        number expected
12    ECHO_RESYNC    --     3        round of the notice answered
====  =============  =====  =======  ==============================

Other CMD values are reserved. A packet for this node with a reserved
command and a good CRC is dropped at any length, and no counter or status
bit records it.

7.3 Packet formats
------------------

Table 7.3 gives the symbols of each packet in the order they are sent.

Table 7.3 Packets

=============  =======  ===================================
Packet         Symbols  Layout
=============  =======  ===================================
line write     37       S0 S1 AH AL D0..D31 CRC
masked write   41       S0 S1 AH AL M0..M3 D0..D31 CRC
read request   5        S0 S1 AH AR CRC
read response  36       S0 S1 T D0..D31 CRC
echo           3        S0 S1 CRC
reset notice   3        S0 S1 CRC
=============  =======  ===================================

Table 7.4 gives the symbols after the header.

Table 7.4 Payload symbols

======  ==========================================================
Symbol  Contents
======  ==========================================================
AH      remote byte address [31:16]
AL      remote byte address [15:0], bits 5:0 zero
AR      {address [15:6], COUNT [1:0], TAG [3:0]}. COUNT is lines - 1.
        TAG is the tracker, or 15 in a request sent again after a
        restart of the pair with its target.
T       {OLD, 9'b0, TAG [3:0], LINE [1:0]}
M0..M3  byte mask [15:0], [31:16], [47:32], [63:48]
D2k     data word k [15:0]
D2k+1   data word k [31:16]
======  ==========================================================

OLD is 1 in a response that answers a request from before a restart of the
pair, and the requester then drops the response (specification, sections
2.4 and 3.3). A node of an earlier release sends OLD as 0 and ignores it.

7.4 CRC
-------

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF,
no reflection and no final inversion. It covers every symbol from S0 to the
one before the CRC, with PASSED taken as 0, each symbol fed as 16 bits, most
significant bit first. The CRC symbol is the final register value. This is
the same result as the byte-wise CRC of the symbols sent high byte first.
Table 7.5 gives two reference packets.

Table 7.5 CRC examples

===================================================  ===========================  ======
Packet                                               Symbols before CRC           CRC
===================================================  ===========================  ======
ECHO_ACK0, SEQ 5, from node 2 to node 1              0x0001 0x6142                0xE36D
READ_REQUEST, SEQ 0, node 0 to node 3, address       0x0003 0x3000 0x1234 0x0075  0x07A8
0x12340040, 4 lines, TAG 5
===================================================  ===========================  ======

7.5 Link behaviour
------------------

The rules that govern sequence numbers, acknowledgements, retries, the reset
handshake, scrubbing, fairness and passing traffic are given in the
specification, section 3. At the pins the following hold:

* A passing packet leaves ``rout`` with its symbols unchanged, except that
  the scrubbing node sets PASSED.
* The latency of a passing symbol that meets no contention is fixed. The
  six-cycle part from the elastic buffer read to the output register is
  given in the specification, section 2.7.
* The output never deletes the idle that follows a packet. Further idles
  between passing packets are not kept in number, and every idle leaves
  with the node's own GO bit. The elastic buffer deletes at most one idle in
  5,000 symbols, and only when the upstream clock is the faster one.
* The two ring clocks may differ by up to 100 ppm from nominal each. The
  elastic buffer deletes only the second of two idles, so the ring input
  must carry two idles in a row at least once in every 2,500 symbols.
* The node's output keeps to the same bound. After 1,024 symbols without
  two idles in a row it starts no packet of its own until two idles have
  left. This holds while its input carries, beyond the idle after each
  packet, at least 48 idles in every 1,400 symbols, as any ring at or below
  the line rate does (70 at the line rate).

8 Reset behaviour
=================

Four resets act on the chip: ``rst_n``, RESET_CTRL.CORE, RESET_CTRL.RIN and
the TAP's Test-Logic-Reset. Table 8.1 gives what each one does at each port
while it is asserted. No port accepts a transfer while the logic behind it
is in reset.

Table 8.1 Ports during reset

===========  ==============================  =============================  ===========================  ===================
Port         ``rst_n`` low                   CORE = 1                       RIN = 1                      Test-Logic-Reset
===========  ==============================  =============================  ===========================  ===================
local bus    ``lb_ready_n`` high, ``lb_ad``  host-domain registers work;    no change                    no change
             released, ``lb_int_n`` high,    other cycles refused
             cycles ignored                  (section 2.3)
ring input   ignored                         symbols dropped                symbols dropped, LINK_DOWN   no change
ring output  idles with GO = 1               idles with GO = 1              own packets continue,        no change
                                                                            nothing passes
TAP          Test-Logic-Reset                no change                      no change                    BIST aborted
===========  ==============================  =============================  ===========================  ===================

A packet that is on ``rout`` when a core reset or a ring input reset begins
is cut, and the next node drops it as a CRC error.

Table 8.2 gives the state after each reset and the first access that is
accepted after it.

Table 8.2 Release

=================  ==========================================================
Reset              Release
=================  ==========================================================
``rst_n``          An address phase sampled at the fourth rising edge of
                   ``lclk`` after ``rst_n`` rises, or later, is taken. One
                   sampled earlier is ignored. Core registers and
                   the remote window are refused until
                   HSTATUS.CORE_IN_RESET reads 0. All registers hold their
                   reset values, RESET_CTRL is 0 and CONTROL.ENABLE is 0.
CORE               Writing 0 to RESET_CTRL.CORE releases the core. Both
                   command and response queues and the elastic buffer's read
                   side are empty, so no command from before the reset is
                   executed and no answer from before it is returned. The
                   first data phase after CORE_IN_RESET reads 0 is executed
                   normally. Every unacknowledged packet, gather slot, held
                   line and receive-queue word is lost. The request epoch
                   of every node advances by one. The node sends reset
                   notices once ENABLE is set again.
RIN                Writing 0 to RESET_CTRL.RIN releases the ring input. The
                   elastic buffer restarts at a fill of 6 and discards every
                   symbol up to the first idle, so a packet whose first
                   symbol arrives before that idle is dropped and recovered
                   by its sender's retry. Sequence state is kept.
Test-Logic-Reset   The TAP holds IDCODE in its instruction register. A BIST
                   that was running is aborted and its results are lost.
=================  ==========================================================

A CORE reset resets the core side of every crossing, and the host halves of
the command and response queues and the write side of the elastic buffer
through synchronized copies. A RIN reset resets the ring input and, through a
synchronized copy, the read side of the elastic buffer. There is no reset of
the host domain alone.

9 Where requests meet
=====================

Table 9.1 gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, the table says so.

Table 9.1 Outcomes

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Read of a line with a gathered write pending
     - The gather slot is sent first (specification, section 2.5), and the
       read request is issued only after the write has reached the
       transmitter. Both are class 0 to the same node, so the target applies
       the write first and the read returns the written bytes. A read of a
       STRICT window does the same for every gathered write, to any node.
   * - Host write to a line whose prefetch is valid
     - The held line is discarded when the write is dispatched. The next
       read misses and fetches the line after the write has been sent, so it
       returns the written bytes.
   * - Host write to a line whose prefetch is pending
     - The line slot is marked discard. Its response is dropped on arrival
       and the slot is reused only after that, or after the request is
       reported lost. A read of the line in the meantime issues a new demand
       read behind the write.
   * - Two writes to a line whose fill is pending
     - As for one write. The discard mark stays set, and the stale response
       is dropped, whatever the number of writes.
   * - Table write followed by lookups of the same window
     - Commands are executed in order. Every access queued before the table
       write uses the old entry, and every access after it uses the new one.
       Data gathered before the change still go to the old node.
   * - Two streams on one line
     - A line is held or pending in at most one slot. A request fetches no
       line that another tracker holds or awaits. Both streams hit that
       slot. A word is returned once, and a second read of the same word
       fetches the line again. Which stream is served first follows the
       order of the data phases.
   * - Receive-queue pop while the receiver writes
     - A pop reads only committed words. The packet being written becomes
       visible all at once when its CRC has been checked. A packet with a
       bad CRC is never visible.
   * - Echo that arrives after its packet was retried
     - The first acknowledgement that covers a number frees its slot. An
       acknowledgement, busy or retry echo whose number is outside the
       window of unacknowledged packets is ignored, and so is a retry echo
       that meets a resend already under way (specification, section 3.3).
       The retried copy reaches the target as a duplicate, is dropped, and
       is counted into the cumulative acknowledgement.
   * - Polling a remote word
     - Each word of a held line is returned to the host at most once. The
       second read of the word fetches the line again and sees the remote
       memory as the target's host has left it.
   * - BIST entry during traffic
     - The packet on ``rout`` is completed, then only idles are sent. Input
       is dropped, STATUS.LINK_DOWN is set, and local bus cycles are
       refused as under a core reset. Commands queued before entry may be
       executed or discarded, and every read among them ends within the bus
       hold limit. The node returns to service only through a core reset.
   * - Each reset alone, and the first access after it
     - Table 8.2.
   * - Read and write of one remote word by the host of the target and by
       a remote node
     - The order is free. The target's host sees the remote write when it
       applies the receive-queue entry.
   * - Requests from two nodes to one target
     - The order between sources is free. Packets from one source and
       class are delivered in sequence order.
   * - Read responses and requests on one link
     - Responses use their own retry store and never wait behind requests.
       The order between the classes is free.
   * - Late response to a read request reported lost, or delivered again
       after a restart of the pair or a reset of either node
     - The requester has ended the request, at the pair restart that
       follows every loss report and every reset notice that it takes, or by
       clearing its trackers at its own reset. The late response arrives
       with OLD = 1, or from another node than the tracker's current
       request, and is dropped. It writes no word, makes no line ready and
       does not set LINE_ARRIVED, and a read of the tracker's new line
       returns the new line's data. With host software that follows
       section 6, no late response is taken, whatever the number of
       restarts since its request. A responder of an earlier release sends
       OLD = 0 (specification, section 2.4).
   * - Tracker request and a restart of the pair with its target
     - A request that has entered retry store 0 is ended, and a read
       waiting on it is answered with all ones. A held copy is sent again
       with TAG 15. A request that the tracker has committed but retry
       store 0 has not yet taken is not ended and leaves after the restart
       with the tracker's TAG, also when the tracker commits it in the cycle
       of the restart.
   * - Restart of one pair in the cycle in which an echo, an acknowledgement
       record or a resend request for another node is loaded
     - The restart clears the sequence state of its own peer only. The
       echo, record or request for the other node is kept, and a due
       ECHO_ACKc to it leaves at the next gap.

10 Response and acknowledgement timers
======================================

Table 10.1 gives the timers that a testbench can see at the ring pins. All
are in core cycles, with the register defaults.

Table 10.1 Timers

=====================  ==========  ===============================================
Timer                  Default     Started by
=====================  ==========  ===============================================
echo delay             160         the oldest unacknowledged packet from a source
                                   and class; an echo also leaves when 4 packets
                                   are pending, and at once for busy or gap
retry time             2048        the last send of each unacknowledged packet
                                   (specification, section 3.3)
notice round           2048        the last notice of the previous round
                                   leaving, while a member is out of step
                                   (RETRY_TIME)
backoff                256         a busy echo, before the refused packet is
                                   resent, longer for a repeated busy echo
                                   (specification, section 3.3)
fair wait              256         any own packet (new, resent, echo or
                                   notice) waiting, cleared when one starts
ring turn              800         the starved packet leaving, GO set in idles
gather timeout         64          the first write to a gather slot
=====================  ==========  ===============================================

11 Test access
==============

11.1 TAP
--------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, which captures 0b0001. Data registers shift least significant bit
first. Table 11.1 gives the instructions.

Table 11.1 TAP instructions

====  ===========  ===  ==================================================
IR    Name         DR   Contents
====  ===========  ===  ==================================================
0x1   IDCODE       32   0x1054D001
0x2   BIST_RUN     10   run mask [8:0]; bit 9 captures 1 from the update
                        that starts a run, quiesce included, until every
                        started controller has finished or been aborted, and
                        is ignored on update
0x3   BIST_STATUS  18   done [8:0], fail [17:9], read only
0x4   BIST_ADDR    14   macro select [3:0] on update; first failing
                        address [13:4] of the selected macro on capture
0xF   BYPASS       1    bypass
====  ===========  ===  ==================================================

Every other instruction selects BYPASS. Test-Logic-Reset selects IDCODE.

11.2 Memory BIST
----------------

Update-DR of BIST_RUN with a non-zero mask starts the controllers whose mask
bits are set and clears their done and fail bits. A mask of 0 aborts every
running controller. Table 11.2 gives the macro of each mask bit.

Table 11.2 BIST macro index

=====  ===================  ===========
Index  Memory               Words x bits
=====  ===================  ===========
0      translation SRAM     1024 x 32
1      line buffer 0        256 x 32
2      line buffer 1        256 x 32
3      stream buffer 0      256 x 32
4      stream buffer 1      256 x 32
5      retry store 0        512 x 32
6      retry store 1        512 x 32
7      bypass FIFO          256 x 16
8      receive queue        512 x 32
=====  ===================  ===========

Before the controllers start, the node is quiesced: the packet in progress on
``rout`` is completed, the ring input is dropped and the local bus refuses
cycles, as in table 9.1. Each controller runs March C- with a read of the
same address right after every write, first in the address orders of the
algorithm and then with every order reversed. On a two-port macro it tests
port A and then port B. A controller sets its done bit when it finishes, and
its fail bit at the first mismatch, whose address it keeps for
BIST_ADDR. After BIST the memories hold test data, and the node stays out of
service until the core is reset. An abort, by a mask of 0 or by
Test-Logic-Reset, clears the done bit of every controller that was running.
A controller that had finished keeps its done and fail bits.

11.3 Scan
---------

With ``test_mode`` at 1 the chip is in scan. ``clk`` clocks every scanned
register, ``lclk`` and ``rin_clk`` are not used, and every memory is
disabled. Table 11.3 gives the pins of the 16 chains.

Table 11.3 Scan pins

=================  ========================================================
Pin                Use in scan
=================  ========================================================
``lb_ad[15:0]``    input; chain i enters at ``lb_ad[i]``
``lb_ad[31:16]``   output; chain i leaves at ``lb_ad[16 + i]``
``scan_en``        1 shift, 0 capture
``clk``            scan clock, 40 ns period
``rst_n``          asynchronous reset of every scanned register
=================  ========================================================

The TAP registers are not scanned, and the TAP remains usable in scan. The
number of registers in each chain is given in the integration notes
(section 6) and in the hand-off's scan chain list.

11.4 Test pin timing
--------------------

The tester changes ``tms`` and ``tdi`` at the falling edge of ``tck``, and
the chip samples them at the next rising edge. ``tdo`` changes at the
falling edge of ``tck``. In scan the tester changes ``scan_en`` at the
falling edge of ``clk``. Table 11.4 gives the windows, taken from the rising
edge of the clock at its pin.

Table 11.4 Test pin timing

=================  =====  ======  ==============================  =======================================
Pins               Clock  Period  Change                          Taken
=================  =====  ======  ==============================  =======================================
``tms``, ``tdi``   tck    100 ns  48.0 to 52.0 ns after the       next rising edge of ``tck``
                                  rising edge
``tdo``            tck    100 ns  at the falling edge, settled    next rising edge of ``tck``, by the
                                  20 ns before the next rising    tester
                                  edge
``scan_en``        clk    40 ns   18.0 to 22.0 ns after the       next rising edge of ``clk``, at every
                                  rising edge                     scan flop and test-enabled clock gate
=================  =====  ======  ==============================  =======================================

Release 1.0 was constrained for ``tms`` and ``tdi`` settled 20 ns after the
rising edge of ``tck``, and it held ``scan_en`` constant in every mode.
