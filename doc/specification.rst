========================
Tringa-SMA specification
========================

1 Overview
==========

Tringa-SMA is a shared-memory cluster adapter. It sits on a PCI card behind
the card's PCI-to-local-bus bridge and joins up to 64 hosts in a
unidirectional ring. The local bus sees 1,024 windows of 64 KB, and each
window is mapped onto the memory of another node. Remote loads are served
from 64-byte lines that the chip prefetches in sequential streams, and
posted writes are gathered into 64-byte packets. Requests from other nodes
are queued for the local host, which applies writes and answers reads
through a response port.

The chip is built in IHP SG13G2 as one flat core with nine SRAM macros
inside a 100-pad ring. The top module ``tringa_chip`` holds the pads, clock
and reset structures and the test-mode pad sharing, and instantiates the
core ``tringa_core``. The core runs at 100 MHz, the local bus at 50 MHz and
the ring input on the 100 MHz clock forwarded by the upstream node. Each ring
link moves one 64-byte data packet every 40 core cycles.

The pins, registers, packet formats and reset behaviour at the ports are
given in the Tringa-SMA chip interface. The design has 4 prefetch streams
(parameter ``STREAMS``, 4 to 12). The plan sized it at 8 streams and about
32,000 cells, and ``STREAMS`` was set to the value whose first synthesis came
nearest that count. The counts at both values are given in the run record
R01 First synthesis and stream count, section 3.

2 Units and pipelines
=====================

2.1 Data flow
-------------

A local bus data phase becomes one command in the host command FIFO. The
window decoder looks the command up in the translation SRAM and dispatches
it to the read engine, the write-gather unit or the core registers. The read
engine and the write-gather unit hand packets to the transmitter, which
keeps a copy of each in a retry store until it is acknowledged. The receiver
takes symbols from the ring input, passes packets for other nodes through
the bypass FIFO to the transmitter, and sorts packets for this node into
responses (to the read engine), requests (to the receive queue) and echoes
(to the sequence checker). Table 2.1 lists the units.

Table 2.1 Units

======================================  =====  ==================================
Unit                                    Clock  Memory
======================================  =====  ==================================
host interface, command and response    host   none
FIFOs, host-domain registers
window decoder                          core   translation SRAM, 1P 1024x32
core registers, response port           core   none
read engine, ``STREAMS`` trackers       core   line buffers 0 and 1, 2P 256x32
write-gather unit                       core   stream buffers 0 and 1, 2P 256x32
transmitter, CRC, echoes, retry         core   retry stores 0 and 1, 2P 512x32
receiver, elastic buffer, sequence      rin,   bypass FIFO, 2P 256x16
checker                                 core
receive queue control                   core   receive queue, 2P 512x32
TAP, nine BIST controllers              tck,   all nine
                                        core
======================================  =====  ==================================

Every SRAM read is registered in a flop placed at the macro's output pins
with no logic between them. A read address presented at clock edge t gives
data in that register after edge t + 2.

2.2 Host interface
------------------

The host interface runs the local bus protocol on ``lclk``. Each data phase
is pushed into the command FIFO (8 entries of {write, address [26:2],
byte enables, data, tag [2:0]}), and each read waits for its entry in the
response FIFO (4 entries of {data, pending, error, tag}). Both FIFOs use
Gray-coded pointers and flop storage. A response whose tag is not the one
awaited is discarded. The host-domain registers and the bus hold timer (HOLD)
sit in this unit, and no local bus cycle waits on the core or the ring
longer than HOLD cycles.

2.3 Window decoder
------------------

The window decoder is a four-stage pipeline. Table 2.2 gives its stages.

Table 2.2 Window decoder stages

=====  ============================================================
Stage  Work
=====  ============================================================
A      command from the FIFO into the address register
B      translation SRAM read with address [25:16], or table write
C      SRAM output register
D      decode and dispatch
=====  ============================================================

A table write takes the SRAM port in stage B, in order with the lookups, so a
lookup behind a table write sees the new entry. Stage D dispatches in order
and stalls while its target is not ready. A remote read goes to the read
engine. A remote write goes to the write-gather unit and, as a snoop, to the
read engine. A register access goes to the core registers, which answer a
read at once. Every read command produces exactly one response, in order.

2.4 Read engine
---------------

The read engine has ``STREAMS`` stream trackers. Each holds a node, the next
line address, a direction, and ``SLOTS`` line slots (4 when ``STREAMS`` is 8
or fewer, otherwise 2). The line buffers have room for 32 lines, and with 4
trackers of 4 slots 16 of them are used. Line buffer 0 holds the slots of the
first half of the trackers and line buffer 1 the rest. The receiver writes
port A and the host reads port B.

Reads are handled one at a time. A host read compares its line with every
slot in one registered cycle, and a hit is answered 6 cycles after the read
is accepted. Each word of a held line is returned at most once. A read of a
word that was already returned drops every copy of the line and fetches it
again, so a poll sees the remote memory afresh. A miss takes the least
recently used tracker whose request is not outstanding and issues a read
request for up to ``SLOTS`` lines, after the write-gather unit has handed
over the writes of those lines (section 2.5). Before it commits, the request
is compared with every tracker's slots. If another tracker holds or awaits
a line of the request's group, only the first line is requested, and if it
holds or awaits that line, no request is made and the read is served from
that slot (a prefetch then ends its stream). A request stays inside one
aligned group of ``SLOTS`` lines, and a prefetch never crosses a 64 KB page
of the remote node. Each tracker has at most one request outstanding, and
the request carries the tracker's index as its tag (below). Line slots carry
a discard flag. A host write to a pending line
sets the flag, and the response for it is dropped on arrival. A slot is
reused only after its response has arrived or its request has been reported
lost or ended by a pair restart (below).

In a window without PREFETCH or with STRICT a request fetches one line, which
is discarded after the read that asked for it has been answered. A read that
waits more than READ_WAIT cycles is answered pending with all ones, and
STATUS.LINE_ARRIVED is set when a line that such an answer waited for
arrives. A read answered pending before any request for its line was made
has that line recorded, if the one-line record is free. The record is
requested as a single line when the request engine is idle and a tracker
has no request outstanding, behind a waiting demand and ahead of
prefetches. A core reset clears it. A read whose request is reported lost
is answered with all ones and the error bit, not as pending.

The read request carries TAG = tracker index (chip interface, section 6.1),
so TAG [3:2] is 0 with ``STREAMS`` at 4 or fewer. TAG 15 names no tracker,
because ``STREAMS`` is at most 12. A response is taken by tracker TAG only if
TAG is below ``STREAMS``, its OLD bit (chip interface, table 7.4) is 0, its
SOURCE is the node of the tracker's request and the line slot that LINE
names is filling. Any other response writes none of its words, and its end
makes no slot ready and does not set STATUS.LINE_ARRIVED. The packet itself
is accepted and acknowledged by the sequence rules as any other (section
3.1). A loss report names the tracker by TAG, and a loss report of tag 15
ends no tracker.

Note that a loss report does not prove that the request was lost (section
3.3), and a peer can still answer a request that this node has given up. A
pair restart with node x is a restart of x at a retry limit (section 3.3) or
a reset notice from x that this node takes (section 3.4). A core or chip
reset of this node clears every tracker. At every pair restart with x, every
tracker request to x that has entered retry store 0 is ended as if it were
reported lost. Its filling slots are emptied, and a read waiting on it is
answered with all ones and the error bit. LOST_COUNT and
STATUS.LOST_REQUEST are not changed by this. A request that a tracker has
committed but retry store 0 has not yet taken is not ended. It enters the
store after the restart and leaves normally. Read requests that retry store
0 holds for x at the restart are sent again with TAG 15 (section 3.3), so
their answers reach no tracker.

A responder marks with OLD = 1 every response that answers a request from
before a restart of its pair with the requester (section 3.3). It tells
them apart by the response's position. The host answers read requests in
queue order with one response for each line (chip interface, section 6), so
the n-th response that it commits answers the n-th line of the read
requests taken into the receive queue. Each node counts the lines taken,
the lines whose entries the host has read whole, and the responses
committed. Every pair restart with x records the count of lines taken so
far for x, and every core reset records the count read so far for all
nodes. A response to x committed at a position below either record answers
a request from before the restart. This holds whatever the number of
restarts since the request. The counts are 11 bits wide. While 1,536 lines
are unanswered, a read request is refused with a busy echo (section 3.1),
so that no record is ever mistaken for a later one. A core reset empties
the receive queue, and the lines whose entries the host had not read whole
leave the count with it.

Each node also keeps a 6-bit request epoch for each source node, which the
read-request entry carries and the host writes back (chip interface,
section 6.2). The epoch of node x advances by one at every pair restart
with x, and the epochs of all nodes advance by one at every core reset. A
response whose epoch is not the current one is marked OLD as well. The
counts, records and epochs are cleared by the chip reset (``rst_n``)
alone. Their reset is released through a two-stage synchronizer of its own
on ``clk_core``, which test mode bypasses as it does the others (section 5).

Host software must copy EPOCH from the receive-queue entry into
RESP_HEADER, answer read requests in queue order with one response for each
line, and not answer a read request that it took from the queue before a
chip reset. Within these rules no late response reaches a tracker of this
release. A node of an earlier release sends every response with OLD = 0, so
a late response from it is dropped only when it comes from another node
than the tracker's current request or answers a request sent with TAG 15.

A node of an earlier release returns every tag unchanged, sends OLD = 0 and
ignores the OLD bit of the responses that it receives, so it works with
nodes of release 1.5 both as requester and as responder. As a requester it
keeps the weaknesses of its own release.

2.5 Write-gather unit
---------------------

The stream buffers hold 32 gather slots of 64 bytes, which are used as a
ring. At most one slot is open at a time. A write to the node and line of
the open slot merges into it, using the macro's bit mask for its byte
enables, and a byte-valid mask of 64 bits per slot is kept in flops. A write
through a STRICT window never merges. It closes the open slot and takes a
slot of its own. The open slot is closed when it is full, when the next
remote write goes to another line or comes through a STRICT window,
GATHER_TIMEOUT cycles after its first write, at once in a window without
GATHER or with STRICT, and when a read request needs it. Closed slots
are handed to the transmitter in ring order. A full slot becomes a line write
and a partial slot a masked write with its byte mask. When the oldest slot
not yet handed over is closed, it is offered to the transmitter 9 cycles
later, because its byte mask is staged into the hand-off register one byte a
cycle. Slots are freed in ring order, when the transmitter has copied them
into a retry store.

Every read request, prefetches included, first flushes the gathered writes
of its aligned group of four lines, and a read of a STRICT window flushes
every gathered write, to any node. The flush sweeps the slots from the
oldest to the newest, one slot per cycle, and closes a matching open slot
when it reaches it. A flush can therefore take up to about 32 cycles, and
writes are held while it runs. The read engine issues the request only when
no matching slot remains to be handed over, so one flush serves a whole
prefetch.

2.6 Transmitter
---------------

The transmitter chooses, in this order, passing traffic from the bypass
FIFO, echoes, reset notices, retransmissions and new packets. An echo starts
straight from the echo queue, so the first gap that an own packet can use
carries an owed echo ahead of a packet already waiting in the launch queue.
The node's own packet starts only when the bypass FIFO is empty and no write
into it is pending. After 1,024 symbols on the output without two idles in a
row, no own packet starts until two idles have left (chip interface,
section 7.5). New packets of class 0 come from the write-gather unit and the read
engine, and those of class 1 from the response port. Retry store 0 holds
class 0 and retry store 1 class 1, so responses never wait behind requests.
Each store has 24 slots of 21 words, enough for the longest packet, and a
slot is freed as soon as its packet is acknowledged. A slot that is freed,
by an acknowledgement or by a drop at the retry limit, while the transmitter
still reads the packet it took from it is given to a new packet only after
the last body word of that read has returned. A packet therefore leaves with
the content of its number even when it was acknowledged after its take. The CRC is computed as
the symbols leave, so a header can be changed for a retransmission. The ring
output register is the merge point of the bypass path and the node's own
packets.

2.7 Receiver and bypass path
----------------------------

Symbols are captured on ``rin_clk`` and written into a 16-entry elastic
buffer of 17 bits, which the core reads. The read side starts when it sees 6
or more entries and discards symbols up to the first idle. The write side
deletes an idle only when it is the second of two idles and the write-side
fill is 13 or more, so the idle after a packet is never deleted. The read
side inserts an idle only after an idle and at a read-side fill of 3 or
less. On an idle ring these insertions hold the fill at 3 even after the
upstream clock has stopped, so the read side also watches the synchronized
write pointer. A buffer that runs empty, or whose write pointer stands still
for 8 core cycles, reports the link down and starts again as after a ring
input reset.

The destination compare takes S0 [6:0] against {0, NODE_ID}. Packets for
other nodes pass through the bypass FIFO, which stores the symbols of each
passing packet and exactly one idle after it. Every other idle is dropped at
the FIFO input, and the output sends idles with the node's current GO bit
whenever it has nothing else to send. The fill of the FIFO is held to 64 of
the macro's 256 words, and an assertion in the RTL checks that bound. Because
the node's own packet starts only with the FIFO empty (section 2.6), the
fill never exceeds the longest packet with its idle plus the slack of the
elastic buffer, which is well inside 64 words. Table 2.3 gives the bypass
pipeline, one register per cycle.

Table 2.3 Bypass pipeline

=====  =============================================  ==========
Cycle  Register                                       Place
=====  =============================================  ==========
0      elastic buffer read                            west edge
1      16-bit destination compare and bypass select   west
2      bypass FIFO write, port A                      centre
3      bypass FIFO read issued, port B                centre
4      FIFO output register at the macro              centre
5      transit register                               east half
6      ring output register, merge                    east edge
=====  =============================================  ==========

A symbol that meets no contention reaches the ring output register exactly
six cycles after the elastic buffer read. An assertion in the RTL holds this
for every such symbol, and the bypass run checks that the pin-to-pin latency
is fixed.
While the node sends its own packet, passing symbols wait in the FIFO, so
the latency grows by at most the length of that packet.

Packets for this node are checked for their CRC. Read responses go to the
read engine, requests to the receive queue and echoes to the sequence
checker. The receive queue write pointer moves only after a good CRC.

The sequence checker keeps the expected number of every source and class,
decides whether each packet is taken, keeps the pending acknowledgements,
sends busy and retry echoes, and passes the acknowledgements and echoes
that arrive to the transmitter. It reads the source's entry in the cycle
after S1, classifies the number in the next cycle, and writes the entry in
the cycle after the CRC symbol. A packet with a CRC error leaves the
expected number unchanged. The next header's read always comes after that
write, so the write needs no bypass to the read.

The entries of a peer are cleared in both classes when a reset notice from
it is taken and when the transmitter restarts it at a retry limit. A clear
waits for a cycle without a packet's table write. A clear of the source of
a packet that falls between that packet's table read and its table write
marks the lookup stale, and the packet is dropped without an echo or an
acknowledgement. This keeps the table right, and it also drops a packet
that the peer's earlier incarnation numbered 0. The pipeline model of the
Tringa-SMA protocol model (section 3) forwards the clear into the read and
classify registers instead. The read engine settles the line slot of a
response when the response ends, from the slot's state in that cycle, so a
host update made while the response arrives is not lost.

3 Ring protocol
===============

The retry and ordering rules are model-checked before the RTL that carries
them, and the models and what they leave out are described in the Tringa-SMA
protocol model. The packet formats are in the chip interface, section 7.

3.1 Sequence numbers
--------------------

Sequence numbers are 6 bits. A source numbers its packets per target and
class, and a target checks them per source and class. Class 0 holds the
requests (line writes, masked writes and read requests) and class 1 the read
responses. Both tables have 64 x 2 entries.

A target drops every packet from a source that is not in step with it
(section 3.4). A target that receives a packet of class c from a source s in
step with number n, and expects e, takes d = (n - e) mod 64 and acts as
table 3.1 gives. A source and class is blocked after a busy or a retry echo,
until the awaited number arrives.

Table 3.1 Target actions

==========  ===============================================================
d           Action
==========  ===============================================================
0           Accept if there is room and advance e. A request needs room in
            the receive queue for its whole entry, and a read request finds
            none while 1,536 lines are unanswered (section 2.4). A response
            always has
            room in its line slot, or it is dropped because its slot is
            marked discard. A request without room is dropped and answered
            with ECHO_BUSYc carrying n, e is unchanged, and s and c are
            blocked as for a gap.
1 to 31     Gap. Unless s and c are already blocked, send one ECHO_RETRYc
            carrying e. Drop this and every later packet of s and c until
            number e arrives.
32 to 63    Duplicate. Drop it and count it into the pending
            acknowledgement of s and c, which carries e - 1.
==========  ===============================================================

A packet for this node that fails its CRC is dropped and counted in
CRC_COUNT. If its CMD is a data command (1 to 4), the source named in S1 is
in step and its class is not already blocked, the target sends one
ECHO_RETRYc with the class c of CMD and SEQ set to e, to that source. It
then drops later packets of that source and class until e arrives, as for
a gap. A corrupted S1 can name the wrong source or class, and the echo then
causes at most a resend that its target drops as a duplicate.

3.2 Acknowledgements
--------------------

Acknowledgements are cumulative. A pending acknowledgement rides in S0 of
the next data packet to the same node. Echoes and reset notices carry none
and are sent with ACKV at 0. Without a data packet to carry it, ECHO_ACKc is
sent when four packets are waiting for acknowledgement or ECHO_DELAY cycles
after the oldest of them arrived. A packet that arrives in the cycle in
which its pending acknowledgement leaves starts the count and the wait
again from itself. An echo that is already queued leaves with its own
number, even if a later data packet carried a newer acknowledgement in
S0. A duplicate counts as a packet waiting for
acknowledgement and draws no echo of its own. Busy and retry echoes are sent
at once. The checker keeps four pending acknowledgements, and one for a
fifth source and class leaves at once as an echo.

The echo generator does not serve the sources strictly in turn. A busy or
retry echo, or an acknowledgement that finds no pending entry, replaces a
due acknowledgement that still waits behind a full echo queue. That
acknowledgement is not sent, and the source's retry timer recovers it. This
is a known weakness of the design. The Tringa-SMA protocol model (section 6)
takes the echo generator to serve the sources in turn.

3.3 Source rules
----------------

Retry store 0 holds class 0 and retry store 1 class 1, each in 24 slots. A
slot is freed when a cumulative acknowledgement covers its number. A read
request or a gather hand-off is accepted into retry store 0 only while a
slot is free and its target is in step, and otherwise waits. A response is
taken into retry store 1 whenever a slot is free, and one whose target is
out of step when it is committed is dropped and reported lost. A new packet
whose target is out of step, or has a resend queued or running, is marked
sent without going out, and the resend carries it in order. A read request
of a STRICT window waits at the head of the queue of new packets while a
packet to another target is marked sent and not yet carried, so that it
leaves after every write dispatched before it.

A read request taken into the receive queue carries in its entry the current
request epoch of its source (section 2.4), and the host writes that epoch
back with each response (chip interface, section 6.2). A response is sent
with OLD = 1 when, at its commit to retry store 1, its position lies below
the record of a later restart of the pair or core reset, or its epoch
differs from the current epoch of its target, because the pair has
restarted since the request was taken.

The source acts on echoes and timers as follows:

* ECHO_RETRYc with number r: acknowledge r - 1 and resend from r in order.
  While a resend to that target is queued or running, the echo only
  acknowledges r - 1 and starts no resend.
  A resend run carries every held number from its start to the newest, in
  order, and skips a number acknowledged meanwhile. A number acknowledged
  after the transmitter has taken it still leaves, with its own content.
* ECHO_BUSYc with number r: acknowledge r - 1 and treat the target as busy
  (below). The busy echo replaces any resend queued or running for that
  target.
* An acknowledgement, busy or retry echo counts only when its number is
  that of a packet of its class sent to that target and not yet
  acknowledged. Any other is ignored, and frees, resends and probes
  nothing. This includes a retry echo for the number after the newest sent,
  whose implied acknowledgement the retry timer then recovers. Every
  acknowledgement and echo is compared with all 24 slots in the cycle it
  arrives, so none is dropped or deferred at any arrival rate.
* Retry timer. The timer of each class works in steps of RETRY_TIME / 2, so
  a packet times out between 1 and 1.5 times RETRY_TIME after it was last
  sent. The source then resends from the oldest unacknowledged packet of
  that target, in order. The timer of a packet starts when the transmitter
  takes it for sending, which can be up to the wait for a gap in passing
  traffic before its S0 leaves on ``rout``. A timeout of a packet whose
  target has a resend queued or running takes effect when that resend
  ends.
* Retry limit. A packet that has already been resent RETRY_LIMIT times is
  not sent again. Instead every packet of that target and class that has
  been sent, or marked sent, is dropped and its slot freed. Each is reported
  lost on its own: STATUS.LOST_REQUEST is set, LOST_COUNT counts it,
  LOST_INFO names its target and class, and a read request's loss goes to
  its tracker (section 2.4). New packets of that class wait from the fetch
  that finds the limit until the restart has renumbered them. The pair is
  then restarted. Packets that were never sent are not dropped, and the
  restart renumbers them.

Every resend counts toward RETRY_LIMIT, the resend after a busy echo
included. A packet that was marked sent without going out is first sent
by a resend run, and that send is not counted, so the packet that
reaches the limit has left 1 + RETRY_LIMIT times. Packets dropped with it
can have left fewer times. When a busy echo brings a packet to the limit, nothing is resent,
and the drop waits for the retry timer, because packets of that target and
class may still be on the ring.

A loss report therefore means that delivery is not known. A packet whose
acknowledgements were lost can be reported lost and still have arrived.

A pair restart clears the sequence state for the peer in both directions
and both classes, renumbers from 0 in their order the packets still held
for it in both classes, and starts a new round of the reset handshake
(section 3.4). The resend from 0 of the renumbered packets waits until the
target is in step again, and new packets to the target follow it in order.
A restart of a peer whose drop is running starts when the drop ends, and
echoes from a peer are ignored while its restart runs.

Every pair restart, at a retry limit or by a reset notice that the node
takes (section 3.4), also acts on read traffic. It advances the request
epoch of the peer and ends the tracker requests to the peer that have
entered retry store 0 (section 2.4). The held packets keep their place in
the renumbering, but every later send of a held read request carries TAG 15,
so its answer reaches no tracker, and every later send of a held response
carries OLD = 1, so its requester drops it.

Up to four busy targets are tracked per class. On ECHO_BUSYc r from a
tracked target t, the source waits a backoff and then resends packet r
alone, as a probe. The backoff is BACKOFF for the first busy echo for r and
doubles for each further busy echo for the same r, up to 16 x BACKOFF. A
busy echo for another number starts again at BACKOFF. Target t stays busy
until an acknowledgement covers r, and while it is busy:

* a resend to t counts as queued, so new packets to t are marked sent
  without going out,
* an ECHO_RETRYc from t that does not cover r is ignored,
* only the retry timer of packet r counts, and when it expires the timer
  rule above resends from the oldest unacknowledged packet of t in order,
* new packets to t are held at four slots (below).

An acknowledgement below r does not end the busy state. An acknowledgement
a that covers r, carried by an echo or in S0, or implied as e - 1 by an
ECHO_RETRYc with number e, returns the backoff to BACKOFF, lifts the limit,
and resends at once, in order from a + 1, the rest held for t. If both
resend request entries of the class are taken at that moment, the retry
timer resends them instead.

A tracked busy target of class 0 that holds four slots is at its limit.
The retry store counts each busy target's slots over a turn of its sweep,
so the limit is reported up to about 48 cycles late. A read request to a
target at its limit waits. A remote write to it is held at window dispatch
and refused after READ_WAIT / 2 cycles, which sets STATUS.WRITE_DROPPED
(chip interface, section 5.2). A gather hand-off to it is accepted even at
the limit, because a slot closed before the limit was reported would
otherwise stop the gather ring for every node. A busy target can therefore
hold more than four slots, but only with slots closed before its limit was
reported.

A fifth busy target is not tracked. It keeps the plain rule: wait BACKOFF
and resend from r in order, with no doubling and no limit. The message model
of the Tringa-SMA protocol model (section 2.3) uses this rule for every busy
target and does not check the probe.

Note that a waiting probe holds one of the two resend request entries of
its class for up to 16 x BACKOFF. While two targets of a class are busy,
retries to other targets can therefore be delayed. This is a known weakness
of the design.

3.4 Reset handshake
-------------------

The notices are sent in rounds, and every notice carries the round number,
modulo 64, in SEQ. Round 1 starts when CONTROL.ENABLE goes to 1 after a core
reset and sends a RESET_NOTICE to each node in MEMBERS except this node. A
later round sends a notice to each member still out of step. It starts
RETRY_TIME cycles after the last notice of the previous round has left,
while a member is out of step, and at every pair restart at a retry limit
(section 3.3). A round takes the members in node order. A notice counts as
sent only when it leaves the launch queue, and the next member is picked
only then.

A peer answers a notice with ECHO_RESYNC carrying its round number. The
answer counts, and the peer is then in step, only if it carries the current
round number and arrives after this round's notice to that peer has left.
Every other answer is ignored, because a repeated notice may still be in
flight, and the peer's second restart would renumber data that the earlier
answer had let through.

A node that is not in MEMBERS gets no notice and is in step for sending and
receiving. Packets to it leave, the scrubbing node removes them (section
3.5), and they time out. After RETRY_LIMIT resends they are dropped and
reported lost as at any retry limit (section 3.3), so the packets behind
them move on.

A member that never answers is given up on. The members out of step are
marked as a group whenever no marked member is still out of step, and each
round start adds one to the group's count. When the round timer expires
with marked members still out of step and the count at or above
RETRY_LIMIT, those members are taken as in step and get no more notices.
Their packets then meet the retry limit as for a node outside MEMBERS. A
member that never answers therefore gets between RETRY_LIMIT and
2 x RETRY_LIMIT - 1 rounds, also when the members are out of step together
at ENABLE. A member given up on
goes back out of step only through a pair restart at a retry limit.

Until a peer is in step, the node drops every packet from it except a reset
notice or a resync, and sends it nothing but notices and resync answers.
Packets dropped in this way are recovered by retry after the handshake.

A node that takes a RESET_NOTICE from s restarts the pair. It sets its
sequence state for s to zero in both directions and both classes, renumbers
the packets that it holds for s from 0 in their order, sets
STATUS.PEER_RESET and answers ECHO_RESYNC, and it acts on read traffic as at
every pair restart (section 3.3). Delivery to s therefore restarts at the
oldest unacknowledged packet, and a packet that s had delivered without
acknowledging it is delivered again. A read response delivered again in
this way carries OLD = 1, and s drops it (section 2.4).
The notice does not change whether s is in step for this node, which
depends only on the answers to this node's own notices. A repeated notice
is answered again. A restart takes 53 core cycles whatever the number of
packets held, because its count and renumbering sweeps visit all 24 slots
of each store. The answer is queued in the cycle in which the notice is
taken. The answer to this node's own notice counts if its CRC symbol
reaches ``rin`` at most fill + 9 core cycles before the notice's S0 leaves
on ``rout``, where fill is the read-side fill of the elastic buffer. That is
16 cycles at the fill of 7 that equal clocks keep after a ring input reset,
and about 12 to 19 cycles over the fills of normal service. A notice that arrives while a restart of any peer is
running, while the retry store commits a packet, or with the echo queue
full waits in a one-entry hold, and the node acts on it as above once they
end. A further notice that arrives while one waits in the hold is dropped
before it changes any state, and is answered when its sender repeats it.

3.5 Passing traffic and scrubbing
---------------------------------

Packets not addressed to this node pass through the bypass path. Exactly one
node of a ring has CONTROL.SCRUB set. It sets PASSED in every packet that it
forwards and replaces with idles any packet that arrives with PASSED already
set, setting STATUS.SCRUBBED. A packet whose target is absent, or whose
target field was corrupted, therefore leaves the ring within two turns, and
the source's retry timer takes over.

The transmitter gives passing traffic priority (section 2.6), so passing
packets queued behind the node's own packet wait at most the length of that
packet. After each packet the node sends at least one idle. The bypass FIFO
keeps the idle that follows each passing packet, so every packet reaches the
next node with its idle, and each further idle on the input lets the FIFO
drain by one word.

3.6 Fairness
------------

Idles carry the GO bit, and a node forwards the GO bit that it receives
unless it clears or sets it as follows. Each node has a wait counter that
runs while any own packet (a new packet, a retransmission, an echo or a
reset notice) waits to start, and clears when one of them starts or when
none waits. A node whose counter has reached FAIR_WAIT is starved, and it
clears GO in the idles that it sends. A node that sees GO at 0 holds its
new packets unless it is starved itself. Any own packet that starts while
the node is starved makes the node set GO to 1 in the idles that it sends
for the next RING_TURN cycles. Echoes, reset notices and retransmissions
are never held by GO.

3.7 Echo wait
-------------

An echo that is owed leaves the target at most ECHO_DELAY cycles after the
oldest packet it covers has arrived, plus the wait for a gap. The node
inserts only with its bypass FIFO empty, so after its own packet of L
symbols the wait is at most L x p / (1 - p) cycles, where p is the share of
the output taken by passing traffic and its idles. For p up to 0.9 and the
longest packet (41 symbols) the echo leaves within 160 + 41 + 369 = 570
cycles. The round trip of a 64-node ring is then about 64 x 15 + 37 + 570 + 3
= 1,570 cycles, below the RETRY_TIME default of 2,048, the earliest time
at which a packet can time out, so a run without injected errors or busy
targets retransmits nothing at that load.

3.8 Model results
-----------------

Every counterexample that the protocol models find becomes a directed test
of the testbench, and a decision that a model forces is written into the
rules above.

4 Clocks
========

Four clocks enter the chip, and they are asynchronous to each other. Table
4.1 gives them.

Table 4.1 Clocks

============  ========  ==========  ================================================
SDC clock     Port      Period      Registers
============  ========  ==========  ================================================
clk_core      clk       10 ns       every core unit, all SRAMs, BIST controllers
                                    (40 ns in shift and capture)
clk_host      lclk      20 ns       local bus protocol, host halves of the FIFOs,
                                    host-domain registers
clk_rin       rin_clk   10 ns       ring input capture, elastic buffer write side
clk_tck       tck       100 ns      TAP and its data registers
clk_rout      rout_clk  as clk      none, generated on the output port
============  ========  ==========  ================================================

``rout_clk`` is ``clk_core`` taken from the clock tree branch that clocks the
ring output registers and sent through the clock mux ``u_rout_clk_mux`` to
its pad, so the clock and its data leave from the same branch. The next node
captures on the next rising edge.

Three structures cross clock domains: the command FIFO (8 entries) and the
response FIFO (4 entries), both with Gray pointers and flop storage, and the
elastic buffer (16 entries of 17 bits). The TAP reaches the BIST controllers
through level signals that are synchronized and held while they are read.
Single control bits cross through the two-flop synchronizer wrapper. Every
crossing is constrained with ``set_max_delay -ignore_clock_latency`` of at
most one period of the faster clock and ``set_false_path -hold``, never by a
clock group.

5 Resets
========

``rst_n`` asserts asynchronously, and each domain releases through its own
two-stage synchronizer. The host-domain register RESET_CTRL adds a reset of
the core (CORE) and of the ring input (RIN). A reset always clears both
halves of every crossing it touches, through synchronized copies, so no
pointer pair is left apart. No port accepts a transfer while the logic
behind it is in reset. Table 5.1 gives what each reset does alone, and the
chip interface, section 8, gives what the ports show.

Table 5.1 Resets

==================  ================================================================
Reset               Effect
==================  ================================================================
chip (``rst_n``)    Every domain and the TAP. Registers take their reset values,
                    CONTROL.ENABLE is 0, and the translation SRAM keeps its
                    contents but no entry is trusted until written.
core (CORE)         The core, the host halves of both FIFOs and the elastic
                    buffer. The host interface answers memory-window and
                    core-register cycles itself (reads all ones, writes dropped,
                    HSTATUS.REFUSED) until it sees the core out of reset. Every
                    packet held, line slot, gather slot and queue entry is lost.
                    The request epochs are kept, and each advances by one
                    (section 2.4). After release and ENABLE, the node runs
                    the reset handshake.
ring input (RIN)    The ring input capture and the elastic buffer. Symbols are
                    dropped, the core reads an empty buffer and counts
                    link-down. After release the reader starts at a fill of
                    6 and discards symbols up to the first idle. The core
                    keeps its sequence state, and lost packets are recovered
                    by retries.
TAP                 Test-Logic-Reset, entered by ``rst_n`` or five TCK edges
                    with TMS high. A running BIST is aborted and its
                    controllers return to idle.
==================  ================================================================

There is no reset of the host domain alone. In test mode the reset
synchronizers are bypassed and the RESET_CTRL bits are masked, so scan
controls every asynchronous reset from ``rst_n``.

6 Modes
=======

Table 6.1 gives the four modes. The timing constraints are written for each
mode.

Table 6.1 Modes

=======  =============  ===========  ===================  ==========================================
Mode     ``test_mode``  ``scan_en``  Clocks               Use
=======  =============  ===========  ===================  ==========================================
func     0              0            all four             normal operation
bist     0              0            all four             BIST controllers at 100 MHz, node quiesced
shift    1              1            clk at 40 ns, tck    scan load and unload
capture  1              0            clk at 40 ns, tck    stuck-at capture
=======  =============  ===========  ===================  ==========================================

In shift and capture the host and ring-input registers are clocked from
``clk`` through the clock muxes ``u_lclk_mux`` and ``u_rin_clk_mux``, and
every macro enable, ``BIST_EN`` included, is held low.

The capture constraints leave ``scan_en`` free and time it from the
tester's change at the falling edge of ``clk`` (chip interface, section
11.4), so the scan enable net to every scan flop and clock gate is checked
with the capture paths. The shift constraints hold it at 1.

7 Memories
==========

The nine macros are from the kit's SRAM library, each behind the wrapper
``tringa_sram_1p`` or ``tringa_sram_2p``. Table 7.1 gives them with their
uses.

Table 7.1 Memories

====  ================  ====================================  ===============================
BIST  Memory            Kit macro                             Ports
====  ================  ====================================  ===============================
0     translation SRAM  RM_IHPSG13_1P_1024x32_c2_bm_bist      window decoder, read and write
1     line buffer 0     RM_IHPSG13_2P_256x32_c2_bm_bist       A receiver write, B host read
2     line buffer 1     RM_IHPSG13_2P_256x32_c2_bm_bist       A receiver write, B host read
3     stream buffer 0   RM_IHPSG13_2P_256x32_c2_bm_bist       A gather write, B transmitter read
4     stream buffer 1   RM_IHPSG13_2P_256x32_c2_bm_bist       A gather write, B transmitter read
5     retry store 0     RM_IHPSG13_2P_512x32_c2_bm_bist       A packet write, B transmitter read
6     retry store 1     RM_IHPSG13_2P_512x32_c2_bm_bist       A packet write, B transmitter read
7     bypass FIFO       RM_IHPSG13_2P_256x16_c2_bm_bist       A receiver write, B transmitter read
8     receive queue     RM_IHPSG13_2P_512x32_c2_bm_bist       A receiver write, B host read
====  ================  ====================================  ===============================

The wrappers tie ``A_DLY`` and ``B_DLY`` high, drive the bit mask from the
byte enables (all ones in BIST), and hold every enable low while
``test_mode`` is 1. The BIST clocks of every macro are on ``clk_core``.

8 Memory BIST
=============

Each macro has its own controller, and all nine can run at once. A
controller runs March C- through the macro's BIST port, with a read of the
same address right after every write. Table 8.1 gives the elements of the
first pass. The second pass is the same with every address order reversed.

Table 8.1 March elements, first pass

=======  =====  =======================
Element  Order  Operations per address
=======  =====  =======================
1        up     w0 r0
2        up     r0 w1 r1
3        up     r1 w0 r0
4        down   r0 w1 r1
5        down   r1 w0 r0
6        up     r0
=======  =====  =======================

w0 and w1 write all zeros and all ones, and r0 and r1 read and compare. A
pass over N words takes 15N operations, so a port takes 30N and a two-port
macro, tested through port A and then port B, 60N.

BIST is started and read through the TAP (chip interface, section 11). Entry
is a handshake. The core finishes the packet in progress, reports link-down,
refuses local bus cycles as under a core reset, idles every port of the
macros and then raises the done signal of the quiesce. The transmitter
gives up every resend and starts neither a resend nor a new packet once the
quiesce is requested. Each controller holds
``MEN`` and ``BIST_MEN`` low for one cycle on each side of every change of
``BIST_EN``, abort included, and keeps the other port of a two-port macro
idle. BIST destroys the memory contents, so the quiesce holds until the core
is reset. BIST is simulated on the final netlist, and the result and the run
time of each controller are given in the BIST log of the hand-off
(``make bist-gate``).

9 Scan
======

Every register outside the ``tck`` domain is on one of 16 scan chains of
equal length, with inputs on ``lb_ad[15:0]`` and outputs on
``lb_ad[31:16]`` (chip interface, table 11.3). The chains are stitched by
placement, and a lockup latch is inserted where a chain changes from one
branch of the clock tree to another. The clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``tringa_clock_gate``, with the test
enable on ``scan_en``. The TAP and the other ``tck`` registers are not
scanned, so test control stays usable. The length of each chain is given in
the integration notes (section 6), and a shift simulation runs through every
chain.

10 Pads
=======

The ring has 100 pads: 86 signal and 14 supply. The ring input is on the
west side and the ring output on the east, so the board's ring connectors
are at opposite ends. The local bus is split between the north and south
sides in the order of the part that this chip replaces, and the clocks,
reset and test pins take the places left on the west and east. The north
side holds 25 pads, the south 24, the west 25 and the east 26. Every side
has one core supply pair (VDD, VSS), and every side except the west has one
I/O supply pair (IOVDD, IOVSS). The forwarded ring clocks sit in the middle
of their data, the I/O supplies among the switching outputs and the core
supplies near the quarter points.

Table 10.1 gives the order of the pads along each side. Position 1 is the
west end of the north and south sides and the south end of the west and
east sides. The order is set in the floorplan script (flow/floorplan.tcl),
which stops when the list and the pads of the netlist differ.

Table 10.1 Pad order

========  ==================  ==================  ==================  ==================
Position  North               South               West                East
========  ==================  ==================  ==================  ==================
1         ``lb_ad[16]``       ``lb_ad[0]``        ``scan_en``         ``tck``
2         ``lb_ad[17]``       ``lb_ad[1]``        ``test_mode``       ``tms``
3         ``lb_ad[18]``       ``lb_ad[2]``        VSS                 VSS
4         ``lb_ad[19]``       ``lb_ad[3]``        ``rin_data[0]``     ``rout_data[0]``
5         VSS                 VSS                 ``rin_data[1]``     ``rout_data[1]``
6         ``lb_ad[20]``       ``lb_ad[4]``        ``rin_data[2]``     ``rout_data[2]``
7         ``lb_ad[21]``       ``lb_ad[5]``        ``rin_data[3]``     ``rout_data[3]``
8         ``lb_ad[22]``       ``lb_ad[6]``        ``rin_data[4]``     IOVSS
9         ``lb_ad[23]``       ``lb_ad[7]``        ``rin_data[5]``     ``rout_data[4]``
10        IOVSS               IOVSS               ``rin_data[6]``     ``rout_data[5]``
11        ``lb_be_n[2]``      ``lb_be_n[0]``      ``rin_data[7]``     ``rout_data[6]``
12        ``lb_be_n[3]``      ``lb_be_n[1]``      ``rin_flag``        ``rout_data[7]``
13        ``lb_blast_n``      ``lb_ads_n``        ``rin_clk``         ``rout_flag``
14        ``lb_ready_n``      ``lb_wr``           ``rin_data[8]``     ``rout_clk``
15        ``lb_int_n``        IOVDD               ``rin_data[9]``     ``rout_data[8]``
16        IOVDD               ``lb_ad[8]``        ``rin_data[10]``    ``rout_data[9]``
17        ``lb_ad[24]``       ``lb_ad[9]``        ``rin_data[11]``    ``rout_data[10]``
18        ``lb_ad[25]``       ``lb_ad[10]``       ``rin_data[12]``    ``rout_data[11]``
19        ``lb_ad[26]``       ``lb_ad[11]``       ``rin_data[13]``    IOVDD
20        ``lb_ad[27]``       VDD                 ``rin_data[14]``    ``rout_data[12]``
21        VDD                 ``lb_ad[12]``       ``rin_data[15]``    ``rout_data[13]``
22        ``lb_ad[28]``       ``lb_ad[13]``       ``clk``             ``rout_data[14]``
23        ``lb_ad[29]``       ``lb_ad[14]``       VDD                 ``rout_data[15]``
24        ``lb_ad[30]``       ``lb_ad[15]``       ``rst_n``           VDD
25        ``lb_ad[31]``                           ``lclk``            ``tdi``
26                                                                    ``tdo``
========  ==================  ==================  ==================  ==================

Table 10.2 gives the pad cells.

Table 10.2 Pad cells

=================  ===============================  ============================================
Pins               Cell                             Instance
=================  ===============================  ============================================
``lb_ad[31:0]``    sg13g2_IOPadInOut16mA            ``u_pad_lb_ad_<bit>``
other outputs      sg13g2_IOPadOut16mA              ``u_pad_<port>``, ``u_pad_<port>_<bit>``
inputs             sg13g2_IOPadIn                   ``u_pad_<port>``, ``u_pad_<port>_<bit>``
core supply        sg13g2_IOPadVdd,                 ``u_pad_vdd_<side>``,
                   sg13g2_IOPadVss                  ``u_pad_vss_<side>``
I/O supply         sg13g2_IOPadIOVdd,               ``u_pad_iovdd_<side>``,
                   sg13g2_IOPadIOVss                ``u_pad_iovss_<side>``
=================  ===============================  ============================================

The drive of the ring output pads may be changed after timing, and the
choice is recorded in the run records. The west side has no I/O supply pad,
and its 23 input pads draw from the I/O rails of the ring, which are
continuous around the corners.

11 Floorplan
============

11.1 Die and core
-----------------

The die is set by the pad ring. Each I/O cell is 80 um wide and 180 um
deep, and the corner cells are 180 um square. A 70 um bond pad lies outside
each I/O cell, and a 70 um allowance for the seal ring lies outside the bond
pads. A supply pad never abuts another pad, so a 5 um I/O filler is placed
on each side of it that faces a neighbour. Table 11.1 gives the length of
pads that each side needs.

Table 11.1 Side lengths

=====  ====  ===========  ===================  ===========
Side   Pads  Supply pads  Fillers              Length (um)
=====  ====  ===========  ===================  ===========
north  25    4            8 x 5 um             2,040
south  24    4            8 x 5 um             1,960
west   25    2            4 x 5 um             2,020
east   26    4            8 x 5 um             2,120
=====  ====  ===========  ===================  ===========

The longer side of each pair sets the ring, and each corner adds 180 um, so
the outer edge of the I/O cells measures 2,040 + 2 x 180 = 2,400 um by
2,120 + 2 x 180 = 2,480 um. The bond pads and the seal-ring allowance add
140 um on every edge, which gives a die of 2,680 x 2,760 um. On the shorter
side of each pair the spare length is shared out evenly between the gaps
and the two ends. The interior of the pad ring is 2,040 x 2,120 um.

The core sits 40 um inside the pad ring, which leaves room for the core
power ring and the pad escapes, and its corners are rounded inwards to the
site and row grid. The core is 1,959.84 x 2,033.64 um (3.986 mm2) with its
lower-left corner at (360, 362.88).

The core must hold the starting utilization of 52%, that is an area of
(synthesized cell area + macro area) / 0.52. It takes the whole interior of
the pad ring as long as that is large enough, and only otherwise grows, each
side as far as it must, with the die around it. At the present netlist the
ring interior sets the core, and it does so while the synthesized cell area
stays below 0.52 x 3.986 - 1.035 = 1.037 mm2. Table 11.2 gives the macro
area from the macro sizes. The cell area of each netlist and the resulting
utilization are given in the run records of synthesis and floorplan.

Table 11.2 Macro area

==================  =====  ==================  ============
Macro               Count  Size (um)           Area (mm2)
==================  =====  ==================  ============
1P 1024x32          1      416.64 x 336.46     0.140
2P 256x32           4      702.83 x 136.97     0.385
2P 512x32           3      685.49 x 219.77     0.452
2P 256x16           1      419.95 x 136.97     0.058
total               9                          1.035
==================  =====  ==================  ============

11.2 Placement
--------------

The logic forms a cross. The ring arm runs across the middle of the core
and carries the ring path from the west pads to the east pads. The host arm
runs from the north pads to the south pads and carries the local bus to the
host interface, registers and window decoder at the centre. The macros fill
the four quadrants, the receiver's memories in the west and the
transmitter's in the east, and the bypass FIFO sits at the centre. Every macro has all its
signal pins on its long lower edge, which faces south in orientation R0 and
north in MX. Table 11.3 gives the placement as built by the macro script of
the floorplan stage (flow/macros.tcl).

Table 11.3 Macro placement

==========  ================  ==============================  ===========  =====================
Quadrant    Macro             Position                        Orientation  Pins face
==========  ================  ==============================  ===========  =====================
north-west  receive queue     north-west corner of the core   R0           south, channel
north-west  line buffer 0     below the receive queue         R0           south, ring arm
north-east  stream buffer 0   north-east corner of the core   R0           south, channel
north-east  retry store 0     below stream buffer 0           R0           south, ring arm
south-west  line buffer 1     south-west corner of the core   MX           north, channel
south-west  translation SRAM  above line buffer 1, at its     MX           north, ring arm
                              east end
south-east  stream buffer 1   south-east corner of the core   MX           north, channel
south-east  retry store 1     above stream buffer 1           MX           north, ring arm
centre      bypass FIFO       in the host arm, centred, with  R0           south, ring arm
                              its lower edge level with
                              line buffer 0
==========  ================  ==============================  ===========  =====================

The placement follows these rules:

* In each quadrant the macro with the heavier traffic faces the ring arm.
* The translation SRAM sits at the corner of both arms, next to the window
  decoder, because its lookup path has the least margin of all the macros
  (section 13.2).
* The bypass FIFO sits at the centre of the ring arm, which halves the
  longest stage of the bypass pipeline (section 13.3).
* The outer macro of each quadrant faces a channel of at least 140 um (two
  halos and 60 um of cells) between the two macros, which opens into the
  host arm.
* Every macro has a 40 um halo, and the rows are cut around it.

From the macro sizes the host arm is 1,959.84 - 2 x 702.83 = 554 um wide
between the line buffers and stream buffers. Beside the bypass FIFO it
narrows to passages of about 67 um to the west and 84 um to the east. The
ring arm is about 923 um high in the west and 1,040 um in the east, where
the south-east pair of macros is lower than the south-west pair.

Spare cells, at least 1% of the instances, are placed in tied-off groups
after global placement, with every standard cell within 200 um of a group.
Free row space takes decap cells and then filler.

12 Power
========

The core grid uses TopMetal1 and TopMetal2 for a core ring and a mesh, fed by
one core VDD and one core VSS pad on each side, with Metal5 stripes across
the Metal4 supply pins of each macro. Signals route on Metal1 to Metal5.

Static IR drop must stay within 2% per rail at 1.25 times peak power. Drop
is linear in current, so at the peak power itself the limit is
2% / 1.25 = 1.6%, which is 19.2 mV on the 1.2 V core supply. The chip is a
single level, so the whole limit belongs to it. Peak power is the larger of
two bench runs: the sustained workload (full-duplex line-rate traffic with
every stream prefetching and the bypass busy) and all nine BIST controllers
running at once. The power figures are given in the run records of the power
analysis.

13 Timing budgets
=================

13.1 Ports
----------

Table 13.1 gives the port budgets. All are taken at the pins against the
clock at its pin. Setup uncertainty is 300 ps and hold uncertainty 50 ps,
with 5% OCV, at the slow corner (1.08 V, 125 C) for setup and the slow and
fast corners for hold. Every input is driven by the board no stronger than
a drive-8 buffer, and every output is loaded with 9 pF. The kit's
bidirectional pad is characterized up to 10 pF in all, and the pad's own pin
(0.27 pF) and its wire add about 0.3 pF to the board's load, so 9 pF keeps
every pad pin inside its delay tables.

Table 13.1 Port budgets

=============================  ========  ==========  ==========  ============
Ports                          Clock     Input min   Input max   Output
=============================  ========  ==========  ==========  ============
``lb_*``                       lclk      2.0 ns      9.0 ns      0 to 8.0 ns
``rin_data``, ``rin_flag``     rin_clk   -0.5 ns     4.0 ns      --
``rout_data``, ``rout_flag``   rout_clk  --          --          0 to 6.5 ns
=============================  ========  ==========  ==========  ============

The ring output limit of the sign-off is 4.5 ns. That alone accepts data that
leaves up to 10 - 4.5 - 0.3 = 5.2 ns after ``rout_clk``, which with 0.5 ns of
skew between two chips reaches the next node 5.7 ns after its ``rin_clk``,
1.7 ns later than its 4.0 ns input budget. The project therefore constrains
``rout_data`` and ``rout_flag`` to a maximum output delay of 6.5 ns, so data
leaves within 10 - 6.5 = 3.5 ns of the clock and arrives within 3.5 + 0.5 =
4.0 ns. On the minimum side data leaves no earlier than the clock edge and
arrives no earlier than 0.5 ns before it, which is the -0.5 ns input minimum.
The 17 ring input registers need hold repair, and the pad drives are chosen
so that the rise and fall delays of pad and board edge stay inside these
windows at both corners.

13.2 SRAM outputs
-----------------

Every SRAM output goes straight to a flop at the macro's pins, so the
clock-to-output time of the macro sets the margin. Table 13.2 gives the
largest slow-corner clock-to-output time in each macro's Liberty table and
the margin left in a 10 ns cycle after 5% derate and 300 ps uncertainty,
before the flop's setup time.

Table 13.2 SRAM output margins

==========  ===============  ==========
Macro       Clock to output  Margin
==========  ===============  ==========
1P 1024x32  7.55 ns          1.77 ns
2P 512x32   6.86 ns          2.49 ns
2P 256x32   5.57 ns          3.85 ns
2P 256x16   5.39 ns          4.04 ns
==========  ===============  ==========

The translation SRAM has the least margin. Its BIST multiplexer is inside the
macro, so the BIST path adds nothing to the functional address path that
window decode drives at speed. Path slacks are given in the run records of
timing.

13.3 Bypass path
----------------

The bypass path crosses the die from west to east in six cycles (table 2.3).
The bypass FIFO sits at the centre on the ring arm, so the longest single
stage, from the west edge to the FIFO or from the FIFO to the east half,
spans about half the core width. Cycle 1 holds the 16-bit destination
compare and the bypass select, which must fit in one cycle together.

14 Link budget
==============

14.1 Symbols per packet
-----------------------

A link carries 40 symbols in 40 core cycles. One data packet takes 38 of
them (a 37-symbol line write and its idle, or a 36-symbol read response and
its idle with one to spare), which leaves 2 symbol times for everything
else that crosses the link. Table 14.1 gives the cost of that traffic per
data packet.

Table 14.1 Overheads per data packet

==============================  ======================  =====================
Traffic                         Symbols                 Per data packet
==============================  ======================  =====================
echo for four packets           3 + 1 idle              1
read request for four lines     5 + 1 idle              1.5
piggybacked acknowledgement     in S0                   0
==============================  ======================  =====================

The throughput is measured in the bench's workload run, in which the bench
acts as the second node of a two-node ring. The workload reads four streams,
one per tracker, each a group of four lines at a time, and writes four lines
after each group. The node's output carries its line writes (38) and its
read requests (1.5 per line read), which is 39.5 symbols per data packet.
The node also acknowledges the responses with echoes. The four-pending rule
(section 3.2) sends an ECHO_ACK1 at the fourth response of every four-line
request, before a read request is ready to carry the acknowledgement. Each
of these echoes leaves in a hole that a consumed response frees on the
output, so it takes no slot from passing traffic. The return link carries
the read responses (37) and one echo per four writes (1), which is 38
symbols. Both are under 40. The bench reports ``rin_packet_cycles`` and
``rout_packet_cycles``, the core cycles per data packet on each link over
the measured window with passing and own packets counted alike, and each
must be at most 40 with every register at its reset value. The figures of
each run are given in the run records of the bench.

Note that one host cannot source both directions at line rate. The local bus
moves at most 16 words in 17 ``lclk`` cycles, so 64 bytes take at least 34
core cycles whether written or read. The workload run therefore fills each
link to line rate with passing packets from the bench as well as the node's
own.

14.2 Larger rings
-----------------

On a ring of N nodes an echo travels the part of the ring that its data did
not cross. Take the pattern in which every node sends to the node h hops
downstream, with every link carrying one data packet every 40 cycles. Each
node then sends 1/h packets per 40 cycles.

* Writes. Every link carries 38 symbols of data and (N - h) / h echo symbols
  when no acknowledgement can ride back. Line rate needs 38 + (N - h) / h
  < 40, that is N < 3h. A two-node ring reaches it with h = 1 (39 symbols),
  and a three-node ring with h = 2 (38.5). Writes to the next node reach it
  only on two nodes.
* Reads. Responses cross N - h links and carry the acknowledgements of the
  requests. The requests and the ECHO_ACK1 sent for every four responses
  cross h links, 1.5 + 1 = 2.5 symbols per line. Line rate needs
  37 + 2.5h / (N - h) < 40, that is h < 6N / 11.
* Writes and reads between the same two nodes. Acknowledgements of writes
  and requests ride in the traffic the other way, the echoes for the
  responses leave in holes as in section 14.1, and every link stays at or
  below 39.5 symbols.

A single stream also needs its round trip to fit the 24 slots of its retry
store, which cover 24 x 40 = 960 cycles at line rate. The round trip is
N hops plus the 37-symbol packet, the echo delay of at most 160 cycles and
the 3-symbol echo. From the pipeline a hop takes about 15 cycles (capture,
the elastic buffer near its starting fill of 6 and the six bypass stages),
so a single stream keeps line rate up to about 50 nodes. The bypass run
reports the hop latency (``bypass_latency_cycles``).

A node can also take requests only as fast as its host drains the receive
queue, one word per register read. The patterns above reach line rate only
when every target drains at that rate.
