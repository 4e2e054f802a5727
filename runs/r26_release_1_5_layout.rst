=============================================
R26 Release 1.5: late answers, echoes, layout
=============================================

The RTL of release 1.5 (da7e628) was driven at its ports again, with the
chip at ``STREAMS`` 4 and the core at 12. The late-response mend of R24
held, and two defects were found: the 6-bit request epoch let a late answer
through after 64 restarts of its pair (design review P30, serious), and a
pair restart cancelled a due acknowledgement echo to another node that was
loaded in its cycle (P31, minor). R26 mends both in the RTL, adds bench
steps that fail on the RTL before the mends, and lays the result out from
the RTL.

1 Mends
=======

Table 1.1 gives the changes of commit 5ad82d4.

Table 1.1 RTL changes of R26

=========================  ===============================================================
Part                       Change
=========================  ===============================================================
answer positions           11-bit counts of the read-request lines taken into the receive
                           queue, of the lines whose entries the host has read whole, and
                           of the responses committed (``tringa_request_epoch.sv``,
                           ``tringa_rx.sv``, ``tringa_rx_queue.sv``, ``tringa_tx.sv``)
restart records            each pair restart records the taken count for its node, each
                           core reset the read count for all nodes; a response committed
                           at a position below a record leaves with OLD 1, as does one
                           whose epoch is not current; a sweep of one node a cycle clears
                           records that the answers have passed
refusal                    read requests are refused with a busy echo while 1,536 lines
                           are unanswered, which keeps every record within half the range
restart in the same cycle  the echo register, the pending acknowledgement records, the
                           retry-request table and the busy-peer table compare the node
                           that they hold after the cycle of a restart; a tracker that
                           commits in that cycle keeps its new request
                           (``tringa_sequence_checker.sv``, ``tringa_retry_control.sv``,
                           ``tringa_read_engine.sv``)
=========================  ===============================================================

The position rule rests on the host rule that was already in the chip
interface (section 6.1): read requests are answered in queue order, one
response a line. A core reset empties the queue, so the taken count falls
back to the read count, and lines that the host had not read whole are
never answered. A host that skips an answer makes later answers look
older than they are, which can only mark a current answer old; a host that
answers a line twice breaks the rule and is not covered.

The same cause as P31, a register cleared at a restart by comparing the
node that it held before the cycle in which it was loaded, was found by
reading every comparison with the restart node in the RTL. Table 1.2 lists
the places.

Table 1.2 Comparisons with the restart node

==============================  ==================================================  ===========
Register                        Loaded in the restart's cycle by                     Mended
==============================  ==================================================  ===========
echo request register           a due acknowledgement echo to another node          yes
pending acknowledgement record  a packet from another node taking a free record     yes
retry-request table entry       a busy, retry or probe event or a timeout for       yes
                                another node
busy-peer table entry           a busy echo from another node                        yes
tracker restart                 the tracker's commit of a request to another node   yes
current lookup copy             (the lookup's own stale flag covers it)             not needed
==============================  ==================================================  ===========

The mends cost 3,681 cells at synthesis (56,317 against 52,636), nearly all
of them the 64 records of 11 bits and their lookup.

2 Bench
=======

The new steps run inside existing bench runs, since the sign-off command
allows twelve: the late-epoch steps at the end of the reset_chip run and the
echo-restart steps at the end of the receive run, and each alone as
``+test=late_epoch`` and ``+test=echo_restart``. Each case prints a named
PASS or ERROR line.

The late-epoch steps make the chip the responder. A ring-model node sends a
read request with TAG 6, the bench's host takes the entry and holds its
answer, and the node restarts the pair N times by reset notices (N = 64, 65
and 128, with the entry taken by the host; 64 with the entry left in the
receive queue; 60 notices and 4 core resets). The node then asks again with
the same TAG, and the host answers both requests in queue order, each with
its entry's EPOCH. The first answer must leave ``rout`` with OLD 1, the
second with OLD 0 and the new line's data. The 65-notice case passes on the
RTL before the mends (its epoch differs by one) and serves as a control.
The sign-off command's mutation check on 5ad82d4 with these steps left two
new survivors: ``mark_valid_q[56]`` stuck at 0 (mutant 13) and the sweep
stuck below node 32 (mutant 91). Two cases were added for them. The
64-notice case also runs from nodes 0, 33, 56 and 63. In the next mutation
run mutant 91 was caught and mutant 13 survived: the netlist's packed bits
count the RTL's elements from the top, so bit 56 is the record of node 7,
and node 7 was added to the list. In the passed-records
case, nodes 50 and 13 (which differ in every bit of the node number) each
have a record made and passed, 800 lines are answered, each node asks
again while 1,400 lines wait behind it, and the new answers must leave with
OLD 0. A record left by a broken sweep then lies within the unanswered
window of the 11-bit count. On copies of the RTL with each fault (the
record of node 7 never kept, the sweep stuck below 32), the only errors
were:

.. code-block:: text

   ERROR late_epoch: 64 notices from node 7, entry held by the host: the first of 2 answers to node 7's TAG 6 left rout with OLD 0, expected 1, and its data of line 000a0300
   ERROR late_epoch: passed records: 1 answers to node 50's new request, 1400 lines behind it, the first with OLD 1, expected 0, and its data

The late-epoch steps take 150,507 core cycles, and the reset_chip run now
ends at 2.35 ms of simulated time (watchdog 5 ms).

The echo-restart steps make a node Y send an unsolicited READ_RESPONSE with
TAG 15, which no tracker takes, so that only its acknowledgement is owed,
while a restart with a node X falls near the cycle in which the due echo to
Y is loaded. Before each case X is sent a response and its lone
acknowledgement, so that the echo register and the free pending record last
served X. The notice sweep ends X's reset notice at Y's end plus ECHO_DELAY
plus d, for d from -12 to +12 core cycles. The retry-limit sweep sets
RETRY_LIMIT 1, lets X acknowledge nothing, and places Y's response so that
the chip's notice to X reaches the ring 28 to 69 cycles after it (42
targets, each tried up to three times; a target never hit is an error),
which covers both the due-echo point (57) and the point at which a new
pending record is taken (40). Each case checks that ECHO_ACK1 with Y's
number reaches the ring within ECHO_DELAY plus 40 cycles, and that Y sent
its response once.

The ring model's nodes, as release 1.5 responders, now count the pair
restarts with the chip without wrapping and mark OLD on every answer to a
request from before one. Table 2.1 gives the results.

Table 2.1 The new steps before and after the mends

==========================  ==============================================  ======================================
RTL                         ``STREAMS`` 4                                   ``STREAMS`` 12
==========================  ==============================================  ======================================
before the mends (c531b86)  4 late-epoch cases and 3 echo-restart cases     the same 7 cases fail
                            fail; the other 10 runs pass
after the mends (5ad82d4)   pass; bench 18 of 18                            pass
==========================  ==============================================  ======================================

The failing lines at ``STREAMS`` 4:

.. code-block:: text

   ERROR late_epoch: 64 notices, entry held by the host: the first of 2 answers to A's TAG 6 left rout with OLD 0, expected 1, and its data of line 000a0000
   ERROR late_epoch: 128 notices, entry held by the host: the first of 2 answers to A's TAG 6 left rout with OLD 0, expected 1, and its data of line 000a0100
   ERROR late_epoch: 64 notices, entry left in the receive queue: the first of 2 answers to A's TAG 6 left rout with OLD 0, expected 1, and its data of line 000a0180
   ERROR late_epoch: 60 notices and 4 core resets, entry held by the host: the first of 2 answers to A's TAG 6 left rout with OLD 0, expected 1, and its data of line 000a0200
   ERROR echo_restart: X's notice ends 1 cycles after Y's response plus ECHO_DELAY: no ECHO_ACK1 13 to Y within 56 cycles of the response's end, and Y sent the response 2 times
   ERROR echo_restart: X's notice at the retry limit reaches the ring 40 cycles after Y's response: no ECHO_ACK1 37 to Y within 56 cycles of the response's end, and Y sent the response 2 times
   ERROR echo_restart: X's notice at the retry limit reaches the ring 57 cycles after Y's response: no ECHO_ACK1 54 to Y within 56 cycles of the response's end, and Y sent the response 2 times

``make late-epoch-bad`` applies a patch that takes the answer positions out
of the OLD decision, and ``make echo-restart-bad`` one that makes the echo
register compare the node that it held before the cycle. Both see their
steps fail, and both are part of ``make ci``, as is ``make
late-responses-12``, which now runs the new steps at 12 trackers as well.
The retry-limit window was placed where the failures fell on the RTL before
the mends, so a timing change elsewhere can move the failing point; the
sweep's margin of 12 cycles on each side is the guard.

3 Layout
========

The layout ran in a build folder of its own at 8 threads a stage, each
start from the stage that its change touched. Table 3.1 gives the starts
and what each stopped on; every mend is a commit of its own.

Table 3.1 Starts of the layout

=====  ========================  ==============================================================  ===============================
Start  Stopped at                Seen                                                            Mend
=====  ========================  ==============================================================  ===============================
1      placement                 DPL-0036 on 344 cells: create_blockage ignores -soft when a     cap removed by its density
                                 density is given (ODB-1016), so the density cap stayed in for   before legalisation (5a99b58)
                                 legalisation
2      tree                      RSZ-3009 in hold repair on the core-side net of rin_data[3],    chain nets dont-touch during
                                 whose only load is a delay chain cell                           the hold repair (794e62f)
3      global route, hold        electrical repair on global-route parasitics: 276 buffers in    electrical repair on placement
       repair's legalisation     13 minutes; then DPL-0036 on two scan flops of the first        estimates and a fresh route
                                 stream buffer's read data at the east end of its pin channel    (92aadf9)
4      global route, antenna     DPL-0036 on the same two flops                                  east pin channels capped at
       repair                                                                                    60% (c7d9890)
5      global route, after the   EST-0104 (inconsistent parasitics state) at the incremental     a fresh route first (bfe3c34)
       antenna repair            route of the last repair
6      global route, after the   EST-0104 again, after the fresh route                           last route and repair in a
       antenna repair                                                                            session of their own (855a0b7)
7      global route, gate for    setup -3.65 ns (TNS -17.2 ns) after the last repair, from the   cap only the east end of the
       detailed routing          transmitter's idle count: its two-pin nets 0.5 mm apart were    first channel, at 70%
                                 routed over about 1.6 mm, after the caps had pushed the         (afb5422)
                                 channels' cells into the east side of the core
8      global route, gate for    the post-antenna route read -1.10 ns; after the last repair     resistance-aware last route
       detailed routing          and the incremental reroute of its nets, -3.06 ns and TNS       without repair (76c1a89)
                                 -178.4 ns: a buf_2 of the placement repair drove 0.71 pF and
                                 an inv_1 0.34 pF on that path
9      ECO stage, by hand        last session of 76c1a89 on start 8's antenna database:          --
                                 setup -0.21 ns, hold 0.00 ns, TNS -2.38 ns, 0 overflow; route
                                 stage 0 violations, 0 antennas, setup +0.49 ns by its report;
                                 the ECO read -9.84 ns and stopped on ``invalid command name
                                 "NULL"``
=====  ========================  ==============================================================  ===============================

A trial of the global-route script of 92aadf9 on start 3's tree database,
at 6 threads in a scratch copy, went through the hold repair but left setup at -7.31 ns after the antenna repair: its
reroutes had taken a nor3_1's net (four loads, one of them in the south-east
pin channel) round retry store 1, 0.38 pF. A new session on that database,
with a fresh route and a last electrical and setup repair, added 205 and 13
buffers in 9 minutes at 4 threads and left +0.07 ns. That is the sequence
of start 7.

The density caps took the top of the north arm, the hot spot of R24, from
the most used part of the core to one of the least used in the congestion
estimate of the placement, which has no overflow. At the east end of the
first stream buffer's pin channel (x 2,000 to 2,374 um), cells, 398
antenna guards, 172 tie cells and repair buffers had filled 89% of the
sites with padding in that trial.

Start 8 ran from the placement with the caps of afb5422: placement
setup -2.04 ns (TNS -163.9 ns), 2,458,046 um2 (60%); tree +0.17 ns, hold
-0.12 ns; global route, first route -5.78 ns, after the electrical repair
on placement estimates and a fresh route -7.44 ns, after the setup repair
on incremental routes +0.10 ns, then the hold repair and the antenna
repair. Its last session reads -1.10 ns on a fresh route with the diodes
and -3.06 ns (TNS -178.4 ns, 2,703,295 um2, 66%) after its repair, whose
nets the incremental route took round again. Every global route of this
release reads setup 3 to 7 ns worse on a route than on the incremental
routes that repair saw, and the repair's own nets come out longest.

Trials of start 8's last session on its own antenna database, each a new
session in a scratch folder at 3 or 4 threads, gave table 3.2. A copy of
the flow with both east channels capped at 75% instead, run beside start 8
at 8 threads, read -1.53 ns on the fresh route of its last session and was
stopped.

Table 3.2 The last session of the global route on start 8's antenna database

==========================================================  ===========  ============
Last session                                                Setup (ns)   TNS (ns)
==========================================================  ===========  ============
route from scratch, as start 8                              -1.10        --
the same, repair on incremental routes, incremental end      -3.06        -178.4
the same, then one more route from scratch                  -1.29        --
route from scratch, top 20% of critical nets first          -1.38        -33.0
route from scratch, resistance-aware                        -0.21        -2.38
resistance-aware, repair, incremental end                    -4.95        --
the same, then one more resistance-aware route              -2.03        -117.5
==========================================================  ===========  ============

Every repair on incremental routes made the routes after it worse, and the
resistance-aware route alone came within the gate for detailed routing.
From 76c1a89 the last session routes resistance-aware and repairs nothing,
leaving the slack to the repairs after detailed routing, and the route
stage's guides are resistance-aware too. The global route is two make
steps with stamps of their own, so that a change to the last session does
not rerun the first.

Start 9 took start 8's antenna database (the first step of the global
route is unchanged since 855a0b7) and ran the last session of 76c1a89 by
hand, with the Makefile's command line at 8 threads, because the split of
the stage into two stamped steps gave the first a new stamp that would
have rerun it. Its log:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 9279741 um
   worst slack max -0.21
   worst slack min 0.00
   tns max -2.38
   Design area 2697210 um^2 66% utilization.

The route stage (flow/route.tcl of 76c1a89) then ran by hand the same way
on that database, in 69 minutes at 8 threads. Its detailed route went from
29,407 violations in the first pass to 0; the antenna check found 52
violations, which the repair brought to 0, and the reroute of the diodes'
nets ended with 0 violations again. On the flow's extraction:

.. code-block:: text

   route: 0 violations after detailed routing, 0 antenna violations
   worst slack max 0.49
   worst slack min -0.02
   tns max 0.00
   tns min -0.03
   Design area 2704554 um^2 66% utilization.

The ECO stage (flow/eco.tcl), run by hand on that database, read setup
-9.84 ns, hold -0.05 ns and 389 slew, capacitance and fanout violations in
the core before its repair, far from the route stage's own +0.49 ns; the
cause of the difference was not examined. Its repair left setup violations
(RSZ-0062), and the stage stopped after its hold repair with ``invalid
command name "NULL"`` in its reroute block (eco.tcl, line 582), without a
database:

.. code-block:: text

   eco: before, setup -9.839 ns, hold -0.047 ns, 389 slew, capacitance and fanout violations in the core
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Error: eco.tcl, 582 invalid command name "NULL"

The closure and finish stages, the GDS and the sign-off command have not
run. The build folder's stamps do not cover start 9's two
steps, so the next ``make`` reruns the global route from its first step;
at 8 threads it is deterministic and gives the same databases.

4 Sign-off
==========

The sign-off command's pre-layout checks (``signoff run signoff/tringa.toml
--only lock,design,bench,mutants,coverage``) ran on the RTL of 5ad82d4 with
the bench of da2858c and again with that of d9290a2. Table 4.1 gives both.

Table 4.1 Pre-layout checks of 1.5

=========  ===================  ==========================  ===============================
Bench      Bench                Coverage                    Mutants
=========  ===================  ==========================  ===============================
da2858c    18 of 18             5 of 5                      2 of 2; survivors 2, 5, 13, 102
d9290a2    18 of 18             lines 97.85%, branches      93.3% and 95.0%; survivors 2,
                                96.01%                      5, 102
=========  ===================  ==========================  ===============================

Mutant 102 is the gather staging mutant that earlier draws numbered 101.
The whole sign-off waits for the layout.
