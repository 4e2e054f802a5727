==========================
Tringa-SMA protocol model
==========================

The retry and ordering rules of the ring (Tringa-SMA specification, section
3) are checked in two Murphi models before the transmitter, receiver and
sequence checker RTL is written. The message model runs the rules of three
nodes as whole packets on a ring and checks ordering, loss, starvation and
deadlock. The pipeline model runs the sequence checker cycle by cycle with
its tables and checks that it does exactly what the message-level rules
say. Both are explicit-state models checked by rumur.

1 Running the models
====================

``make -C model model`` generates each verifier with rumur into
build/model/, compiles it with ``cc -std=c11 -O2 -mcx16 ... -lpthread``
and runs it with 4 threads under a limit of 300 s. A run passes only when
the verifier exits with status 0 and reports ``No error found``. An error,
a crash or the time limit fails the target. The models are not run in CI.

Table 1.1 gives the figures of the ``make -C model model`` run on the
committed models (rumur 2025.02.02, 4 threads).

Table 1.1 Model runs

====================  ==========  ===========  ========  ======
Model                 States      Rules fired  Run time  Result
====================  ==========  ===========  ========  ======
ring_messages.m        1,901,408    2,692,455  29 s      pass
sequence_checker.m     1,471,316   50,312,556  57 s      pass
====================  ==========  ===========  ========  ======

Rumur's deadlock check is set to ``stuck``. It finds nothing in these
models, because the tick and cycle rules are always enabled, so deadlock
and livelock are checked by the liveness properties of section 2.4.

2 Message model
===============

2.1 Ring and traffic
--------------------

Nodes 0, 1 and 2 form the ring 0 to 1 to 2 to 0. Nodes 0 and 1 send class-0
writes to node 2, which answers with echoes. Node 0 is upstream of node 1
and can fill the link that node 1 must insert into, so node 1 is the starved
node. Node 0 has CONTROL.SCRUB set.

One rule fires a tick, in which every link moves by one unit. A unit is a
packet together with the idle that follows it, or a lone idle (a gap). Every
unit carries the GO bit of its idle. Each node, in one tick, takes the unit
on its input, consumes it if it is addressed to the node, queues it in its
bypass FIFO if it passes, and drops a gap while its bypass FIFO holds a
unit. It then sends its bypass FIFO head, or its own packet if the FIFO was
empty at the start of the tick, or a gap. Own packets go in the order
resync answer, reset notice, echoes, retransmission, new packet.

Table 2.1 gives the sizes.

Table 2.1 Model sizes

==================================  ===========  ===========
Size                                Fairness     Faults
==================================  ===========  ===========
Sequence numbers per class          8            4
Retry-store slots, node 0           4            2
Retry-store slots, node 1           2            0 (silent)
Payload identities (ghost)          9            5
Packets that force an echo          1 (node 0)   2
                                    2 (node 1)
RETRY_LIMIT                         1            1
FAIR_WAIT, RING_TURN                1, 4 ticks   not used
Faults in one run                   1            3
==================================  ===========  ===========

The sequence number ranges follow the chip's rule scaled down. A source
never holds more than half the numbers, so a gap and a duplicate stay
apart. Node 0 acknowledges packet by packet in the fairness scenario
because it stands for every upstream source, and with four slots it can
then fill its link.

2.2 Scenarios
-------------

Two start states split the run, because the fault combinations and the
fairness counters together exceed five minutes.

* Fairness. Node 0 streams, node 1 waits for gaps, and the fairness go bit
  and the starvation bound are checked. The only fault is the loss of one
  packet of node 1, which gives it a retransmission to wait with.
* Faults. Node 1 stays silent and forwards. Up to three faults of any kind
  hit node 0's traffic, its echoes and node 2.

2.3 Events
----------

Table 2.2 lists the events. Any of them can fire between two ticks.

Table 2.2 Events

==========================  ====================================================
Event                       Effect
==========================  ====================================================
packet corrupted            a unit on a link fails its CRC; its target drops it
target field corrupted      the target field names no member; the unit
                            circulates until the scrubbing node removes it
receive queue fills         node 2 answers ECHO_BUSY until the queue drains
node 2 is reset             node 2's sequence state is cleared and its reset
                            handshake starts
echo delay expires          node 2 acknowledges a source that is owed one
retry timer expires         the source resends from its oldest held packet, or
                            gives up at the retry limit
backoff expires             the source may resend after a busy echo
notice timer expires        a reset notice or a restart notice is repeated
==========================  ====================================================

Timers expire only when the ring holds no packet of the source, no echo to
it and no answer it owes. This stands for RETRY_TIME above the echo wait and
the life of a packet (specification, section 3.7). A reset of node 2 is one
step, since the packets that it would drop while in reset are the same as
packets lost on its input link.

2.4 Properties
--------------

Every packet carries a ghost payload identity that the sources number in
order. Table 2.3 lists the checks.

Table 2.3 Message model checks

========================================  ======================================
Check                                     Holds when
========================================  ======================================
delivery out of order or duplicated       every payload that reaches node 2's
                                          host is the next one after the last
                                          delivered or reported lost
delivery from a peer before its resync    node 2 delivers nothing from a peer
                                          that is not in step
no loss without a report                  every payload freed from a retry
                                          store was delivered or reported lost
numbering agrees                          while both ends are in step, node 2
                                          expects the number that the source
                                          gave its next payload
packet circulates without end             no packet is forwarded more than six
                                          times (two turns)
starved node gets its turn                node 0 sends at most 5 new packets
                                          while node 1 has a packet waiting
                                          and sends none
node 0 delivers (liveness)                from every state a delivery from
                                          node 0 can still be reached
node 1 delivers (liveness)                the same for node 1
unexpected command                        a node that gets a command it never
                                          expects stops the run with an error
========================================  ======================================

The bound of 5 is the largest count the model reaches with FAIR_WAIT at one
tick and RING_TURN at four. Without the go bit the count has no bound.

2.5 What the message model leaves out
--------------------------------------

* Class 1, read requests and responses, piggybacked acknowledgements, line
  slots and their tags. The tags are checked in the pipeline model.
* Packets of different lengths. Every unit takes one tick.
* A reset of nodes 0 and 1, a reset of the ring input alone, and more than
  one target.
* Early timer expiry. Every timer is taken to be longer than the echo wait.
* The busy limit of four slots, and more than one busy target per class.
* The specification's forms of some source rules. The model resends on a
  retry echo whose number is at or after the resend point, does not take a
  retry or busy echo as an acknowledgement of the number before it, and
  answers a duplicate with an echo at once.

3 Sequence checker model
========================

3.1 Pipeline
------------

One rule fires a core cycle. The input is the symbol stream of packets for
this node after the destination compare, with any number of idles between
packets, including none where the elastic buffer deleted the only idle.
Table 3.1 gives the stages.

Table 3.1 Sequence checker stages

=====  ===========  =========================================================
Stage  Cycle        Work
=====  ===========  =========================================================
R      S1           capture kind, source, number and tag
T      S1 + 1       read the source's entry and the tag's line slot
C      S1 + 2       classify the number (accept, duplicate, gap, not in step)
W      CRC + 1      write the entry and the line slot, or drop on a CRC error
=====  ===========  =========================================================

Read responses are modelled with 5 symbols (S0, S1, tag, one data word,
CRC), the length of the shortest numbered packet, and reset notices and
resyncs with 3. For a 5-symbol packet W comes at S1 + 4, and the next
header's table read at S1 + 6 at the earliest. For a 3-symbol packet W
waits for C, at S1 + 3, and the next read is again later. So T never reads
an entry that a W still has to write, and the pipeline needs no bypass from
W to T.

3.2 Tables and their writers
----------------------------

The model has two sources, class 1, four sequence numbers and two line
slots. Table 3.2 gives the tables and every writer.

Table 3.2 Tables

============  ===================================  ===============================
Table         Contents                             Writers
============  ===================================  ===============================
entry         expected number, blocked, in step    W; transmitter clear of a pair
                                                   it restarts
line slot     idle, pending, discard, valid        W; host request, host write,
                                                   host read of a held line
============  ===================================  ===============================

A message-level copy of both tables is updated with the rules of the
specification, section 3, in the cycle in which each packet ends. W must
reach the same verdict as the rules for every packet, and when no packet is
in the pipeline the tables must equal the copy.

3.3 What the pipeline model leaves out
--------------------------------------

Class 0 and the receive queue, acknowledgements carried in S0 and echo
generation, the retry-from echo after a CRC error, and the data path of
the line buffers.

4 Counterexamples and the rules they led to
===========================================

Each counterexample below was found with the rule as it first stood. The
model was then changed to the rule in the last column, and it passes.
Table 4.1 lists them.

Table 4.1 Counterexamples

===  ==========  =================================  ==========================================
No.  Model       Failing case                       Rule
===  ==========  =================================  ==========================================
1    message     a node whose only waiting packet   fairness counts every own packet that
                 is a retransmission never clears   waits (echo, retransmission or new);
                 GO and waits without bound         GO still holds only new packets
2    message     a node leaving reset accepts an    drop every packet from a peer until it
                 old-numbered packet; the peer      is in step
                 renumbers it and it is delivered
                 twice
3    message     a packet dropped at the retry      at the retry limit drop every packet
                 limit leaves the target in a       held for that target and class, report
                 permanent gap                      each lost, and restart the pair with
                                                    the reset handshake
4    message     the answer to a notice of an       an answer counts only after the node
                 earlier incarnation lets a peer    has sent its own notice, and only the
                 in; its later notice renumbers     answer to the latest notice
                 delivered packets
5    message     a busy echo at the retry limit     a busy echo at the limit stops
                 drops packets still in the ring,   resending; the drop waits for the retry
                 which are then delivered after     timer
                 being reported lost
6    message     the specification's form of 3      as 3; see section 6
                 (drop one, renumber the rest)
                 delivers a packet twice after
                 lost acknowledgements
7    pipeline    a transmitter clear between T and  a clear is forwarded into the T and C
                 W is overwritten by W              registers of a packet from that source
8    pipeline    a slot update between T and W is   host slot updates are forwarded into the
                 lost by W                          T and C registers of a response with
                                                    that tag
===  ==========  =================================  ==========================================

Each earlier rule was put back into the committed model once, and the run
was seen to fail. Table 4.2 gives those runs.

Table 4.2 Failing runs of the earlier rules

===  ========================================  ========  =====
No.  Check that failed                         States    Steps
===  ========================================  ========  =====
1    starved node gets its turn                     129     15
2    delivery out of order or duplicated            933      5
3    numbering agrees                            28,904     12
4    numbering agrees                            16,433     10
5    delivery out of order or duplicated         50,679     14
6    numbering agrees                            87,868     17
7    table differs from the rules                11,889      7
8    line slots differ from the rules            27,652      6
===  ========================================  ========  =====

With the go bit removed the starvation check fails in the same way (111
states, 13 steps).

5 Bench tests
=============

Each counterexample becomes a directed test of the testbench, with the
bench acting as the rest of the ring. Registers, packet fields and commands
are those of the chip interface.

1. Retransmission under a saturated input. The bench streams passing line
   writes back to back into ``rin``, each followed by one idle with GO at 1,
   and corrupts the CRC of one line write that the node sends to the bench,
   so that the node must resend it. Expected: once the resend has waited
   FAIR_WAIT cycles, the idles on ``rout`` carry GO at 0. When the bench
   holds its next new packet, the resend appears on ``rout`` within the
   bound of the specification, section 3.7, and the idles then carry GO at
   1 for RING_TURN cycles. The same run with an owed ECHO_ACK instead of a
   resend gives the same result.
2. Data from a peer before its resync. The host writes two lines to the
   bench's window and the bench withholds acknowledgement. The host then
   sets and clears RESET_CTRL.CORE and re-enables the node. Before it
   answers the node's RESET_NOTICE, the bench sends a read response and a
   line write numbered 0. Expected: RQ_COUNT stays 0 and the read is not
   answered. After the bench answers ECHO_RESYNC and resends from 0, each
   packet is delivered exactly once.
3. Retry limit. The host writes two lines to the bench's window. The bench
   takes the line writes into its memory model but sends no echo. Expected:
   after RETRY_LIMIT resends STATUS.LOST_REQUEST is set, LOST_COUNT is 2,
   LOST_INFO names the bench and class 0, and the node sends RESET_NOTICE.
   After the bench answers ECHO_RESYNC, the next host write leaves with
   SEQ 0, and neither of the two lines reported lost leaves again.
4. Stale resync. The bench delays its ECHO_RESYNC to the node's first
   notice. The host resets the core (RESET_CTRL.CORE) again, and the bench
   sends the delayed ECHO_RESYNC right after the node is enabled, before
   the node's new notice. Expected: the node sends its notice, drops the
   bench's data packets until the bench answers that notice, and then
   accepts them from SEQ 0.
5. Busy at the retry limit. The bench answers every line write from the node
   with ECHO_BUSY0. Expected: after the busy echo that reaches RETRY_LIMIT,
   ``rout`` carries no packet to the bench for RETRY_TIME cycles. The node
   then reports every held write lost and sends RESET_NOTICE, and no write
   reported lost appears on ``rout`` afterwards.
6. Lost acknowledgements at the retry limit. As test 3, but the bench
   delivers the lines and its echoes are corrupted on the way back.
   Expected: no line is written twice into the bench's memory model after
   the restart, and every line not acknowledged is reported lost.
7. Restart during a response. The bench stops answering the node's line
   writes so that the retry limit is reached, and times a read response
   from the bench to arrive in the four cycles before the node gives up.
   Expected: after the restart the node drops every bench packet until the
   bench's ECHO_RESYNC, and a response that the bench then renumbers from
   0 is delivered once.
8. Host write against an arriving response. The host reads a remote line,
   and the bench delays the response. The host writes a word of that line
   so that the write reaches the read engine while the response's header
   is between its table read and its CRC. Expected: the next host read of
   that word does not return the old data. It returns the written value
   after a new demand read on ``rout``. The same test with a new request
   for the slot instead of the write checks the request path.

6 Decisions
===========

The models forced the following decisions. Each is written into the
specification, section 3, or listed in section 7 where it is still open.

* Fairness counts every own packet that waits for the bypass FIFO to empty
  (specification, section 3.6).
* At the retry limit the source drops every packet held for the target and
  class and reports each lost (specification, section 3.3). Keeping the
  other packets and renumbering them delivers a packet twice when the
  acknowledgements were lost (counterexample 6).
* A loss report means that delivery is not known. A packet whose
  acknowledgements were lost can be reported lost and still have arrived.
* After a reset of the target, delivery restarts at the source's oldest
  unacknowledged packet. A packet that the target's earlier incarnation
  delivered without acknowledging is delivered again.
* A busy echo counts as a resend toward RETRY_LIMIT.
* The echo generator serves sources in turn, so one busy source cannot
  hold back the acknowledgements of another.
* A node may insert its own packet into the idle that follows a passing
  packet when its bypass FIFO is empty. The next passing packet then waits
  in the FIFO.
* A node forwards GO from the idle it receives, unless it clears or forces
  it. A consumed packet leaves a gap that drains the bypass FIFO.
* A node that receives a reset notice clears the expected number and the
  blocked flag of that peer, and keeps its own handshake state.
* The sequence checker writes its tables in the cycle after the CRC symbol
  and reads them before that cycle's writes. Clears from the transmitter and
  slot updates from the host side are written after W in the same cycle and
  forwarded into the T and C registers.

7 Open points
=============

* A tracker slot is reused once its request is reported lost or ended by a
  pair restart, and a response to that request can still arrive, because a
  loss report does not prove that the request was lost. The responder marks
  such a response with OLD and the requester checks its SOURCE
  (specification, section 2.4). Neither model has tags, epochs or the OLD
  bit, so neither checks these rules. The testbench covers them in the
  errors, reset_core and reset_chip runs.
* The specification's retry-echo rule (no new resend while one is queued or
  running), the acknowledgement carried by retry and busy echoes, and the
  duplicate that draws no echo of its own are not in the message model.
* Early timer expiry is not checked, so the models rely on the echo wait of
  the specification, section 3.7, staying below RETRY_TIME.
* The CRC-error rule of the specification, section 3.1 (one retry echo to
  the source named in S1), is not in the pipeline model.
