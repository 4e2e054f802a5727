=============================
R24 Release 1.5 RTL and bench
=============================

Release 1.4 was driven at its ports against the chip interface and the
specification, at ``STREAMS`` 4 and with the core at 12. One serious defect
was found in both configurations: a late or redelivered read response was
taken as the answer to a later request of its tracker, and a host read
returned a word of another line. R24 mends it in the RTL and the ring
protocol, adds bench steps that fail on the release 1.4 RTL, and starts the
layout from the RTL. The layout did not finish in this run, so the last
finished layout is still that of release 1.4 (R23, commit c84029a).

1 Defect and mend
=================

The read engine matched a READ_RESPONSE to a tracker by TAG alone. It was
not given the response's SOURCE, and TAG held one generation bit at
``STREAMS`` 4 and none above, cleared by ``rst_n``. A response to a request
that was no longer outstanding (reported lost, issued before a chip or core
reset of the node, or before a restart of the peer) therefore completed the
slot of the next request of the same tracker. Table 1.1 gives the mend. The
design review lists it as P29 in its table 7.1.

Table 1.1 Mend of release 1.5

=========================  ===============================================================
Part                       Change
=========================  ===============================================================
requester                  a response word or end counts for tracker TAG only if its
                           SOURCE is the node of the tracker's request and its OLD bit
                           (T symbol bit 15) is 0 (``tringa_rx.sv``,
                           ``tringa_read_engine.sv``)
pair restart               every retry-limit restart and every reset notice taken ends the
                           tracker requests to that node that have entered retry store 0,
                           answered with the error bit; held read requests leave
                           afterwards with TAG 15 and held responses with OLD 1 (a flag per
                           slot, ``tringa_retry_control.sv``, ``tringa_tx.sv``)
responder                  a 6-bit request epoch per source node, cleared by ``rst_n``
                           alone and advanced by each pair restart and each core reset
                           (``tringa_request_epoch.sv``), goes into every read-request
                           entry (EPOCH, header bits 27:22); the host writes it back in
                           RESP_HEADER bits 17:12, and a response whose epoch is not the
                           current one at its commit leaves with OLD 1
tag                        TAG is the tracker index; the generation bit is removed
=========================  ===============================================================

Every way in which a late response can arrive goes through a pair restart
of its pair: a loss report is always followed by one, a core or chip reset
of the node restarts every pair, and a peer's restart reaches the node as a
reset notice. The restart ends the requests that the responder will no
longer answer as current, and the responder marks every answer to a
request from before it, whether it held the answer or builds it later from
its queue. The SOURCE check also holds against a peer of an earlier release,
which never sets OLD. The three cases in which a late response is still
taken are in the specification, section 2.4.

The first bench run of the mended RTL showed every epoch at 1 after
``rst_n``: the release of the core reset that ``rst_n`` itself causes was
counted as a core reset. The epoch block now skips the first release after
a chip reset (da7e628).

The mend costs 3,196 cells at synthesis (52,636 against 49,440), most of it
the epoch table: 64 six-bit counts and two 64-way lookups, one for the
receive-queue entry and one for the response's commit.

2 Bench
=======

The new steps run at the end of the reset_chip run, because every bench run
counts against the sign-off command's limit of twelve, and alone as
``+test=late_responses``. Each prints a named PASS or FAIL line. The ring
model's nodes now behave as release 1.5 nodes, with a switch per node for
release 1.4 behaviour. Table 2.1 gives the steps on both RTLs with the bench
of cbbd835.

Table 2.1 The late-response steps on the release 1.4 RTL and on 1.5

=======================  ============================================  ===========================
RTL                      ``STREAMS`` 4                                 ``STREAMS`` 12
=======================  ============================================  ===========================
1.4 (c84029a)            16 named checks fail                          17 named checks fail
1.5 (da7e628)            pass; bench 18 of 18                          pass (``make
                                                                       late-responses-12``)
=======================  ============================================  ===========================

On the 1.4 RTL the failures are the three cases of the defect, its
LINE_ARRIVED variant, the loss report with a peer of release 1.4, the core
reset, and the behaviour new in 1.5 (ended requests, TAG 15, OLD on held
responses and EPOCH). The loss report with the next request to the same node
fails on 1.4 only at 12 trackers, because at 4 the generation bit drops it.
The first lines at ``STREAMS`` 4:

.. code-block:: text

   36702000 ERROR late_responses: FAIL chip reset: read 94016ee0 of node 20 returns 54005bb8, not 4c000db8 of node 12's late line 940036c0 (answered 4c000db8, then 4c000db8 after 0 pending)
   58015000 ERROR late_responses: FAIL chip reset in mid-traffic: read 107f0fa4 of node 12 returns 4c1fc3e9, not 4c03ebd9 of A's line 100faf40 from before the reset (answered 4c000db9, then 4c000db9 after 0 pending)
   128402000 ERROR late_responses: FAIL loss report: read 940111ec of node 20 returns 5400447b, not 4c0001eb of node 12's late line 94000780 (answered 4c0001eb, then 4c0001eb after 0 pending)

``make late-responses-bad`` runs the steps on a read engine that takes
responses marked OLD, and they fail on the mid-traffic chip reset and on the
loss report with the next request to the same node, as they must.

The pre-layout checks at 2962656 (``signoff run --only
lock,design,bench,coverage,mutants``) passed: bench 18 of 18, coverage 5 of
5, mutants 2 of 2 with the survivors of earlier releases (2, 5 and 101).
With every run at ``STREAMS`` 12, 15 of 18 bench items pass; the reset_core
run (its reads assume four-line groups), the polling run (its LINE_ARRIVED
check assumes four trackers) and one step of the errors run ("held response
left 78 cycles before the notice") fail, as they did on 1.3 and 1.4.

3 Layout
========

The layout started from an empty build folder in the working checkout at 8
threads a stage. Table 3.1 gives the starts.

Table 3.1 Starts of the layout

=======  ===========================  ==========================================================  ================================
Start    RTL                          Stopped at                                                  Mend
=======  ===========================  ==========================================================  ================================
1        1.5 before the epoch fix     global route: GRT-0116 after repair, one track of           Metal5 reserve 0.10 for the
         (working tree)               overflow on Metal5 in two cells beside ``u_pad_lb_ready_n``  route after repair, 45b93cc
2        da7e628                      global route: GRT-0232 (routing congestion too high) in     Metal3 reserve 0.40 (section 4)
                                      the electrical repair's incremental routing, after 100
                                      minutes
=======  ===========================  ==========================================================  ================================

Start 1 reached the global route's repair with setup +0.062 ns and hold
+0.081 ns, and its fresh route after repair left this overflow:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:24 usage:25 overflow:1
     bbox = (1389.6000, 2419.2000) - (1396.8000, 2426.4000) on Layer -
   Metal5          1146651        205618           17.93%             1 /  0 /  2

Both cells lie in the gap between the core's top edge (y 2396.5 um) and
the pad ring, where horizontal detours of gather-slot nets and repair
buffers meet. Metal5 carries 18% of its capacity, so its reserve is lowered
from 0.15 to 0.10 for that route alone.

Start 2 ran the RTL of da7e628 with the global-route script of 45b93cc,
at 8 threads:

.. code-block:: text

   1_synth: done in 65 s          52,636 cells
   2_floorplan: done in 167 s
   3_pdn: done in 6 s
   4_place: done in 606 s         worst slack max -2.16, tns -41.54, 2,376,157 um2 (60%)
   5_cts: done in 176 s           setup -0.11, hold -0.02, 2,570,029 um2 (64%)
   6_1_grt: first route 0 overflow, setup -2.76 before repair

Its electrical repair on the global route ran far longer than in start 1
and then stopped the stage:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 281 GRT-0232

Stack samples showed the repair in fanout repeater insertion, where each
buffer makes the incremental global router reroute the touched nets. The
first route of the stage had needed its extra iterations to end without
overflow. The congestion estimate of the clock-tree database (``flow/report.tcl``,
picture ``r24_cts_congestion.png``) shows one hot spot: the top of the
north arm of the cross of logic, between the receive queue and the first
stream buffer, at x 1330 to 1370 um and y 2190 to 2340 um, on gather-slot
nets running horizontally. Start 1's overflow lay just above it, in the gap
to the pad ring. The 384 flops of the epoch table sit at the centre of the
cross (x 1230 to 1563 um, y 1342 to 1569 um), not in the hot spot.
Whether the 3,196 added cells push the gather logic north was not checked.

4 Trials at the global route
============================

Three trials ran in a scratch copy, each on start 2's databases or from its
placement, with one change each. Table 4.1 gives them.

Table 4.1 Global-route trials on start 2

===========================================  ==============================================================
Change                                       Result
===========================================  ==============================================================
electrical repair moved before the           the same slow fanout repair, stopped by hand after 25 minutes
incremental global route
routability-driven global placement          the congestion estimate of its clock-tree database has 55
                                             overflows against 3, in the same hot spot; stopped in the
                                             global route
Metal3 reserve 0.40 instead of 0.50 in the   first route without overflow after 17 extra rounds (start 2:
global route                                 46); electrical repair done in about 10 minutes (245
                                             buffers); fresh route after repair 0 overflow; setup
                                             -1.764 ns on the fresh route, -0.582 ns (TNS -32.4 ns, 83
                                             endpoints) after the second setup repair; the antenna
                                             repair inserted 48 diodes, and its incremental reroute still
                                             ran 30 minutes later, when the trial was stopped
===========================================  ==============================================================

The Metal3 reserve removes the congestion stop of the electrical repair,
so the flow takes it for every stage that routes globally
(``flow/config.tcl``). It does not remove the hot spot: the antenna
repair's reroute thrashed in the same way, the setup left after the global
route is far worse than in R23 (+0.11 ns), and the fresh route after repair
loses 1.8 ns against the repair's own estimate. Those paths were not read.
The hot spot needs room at the top of the north arm (placement or
floorplan), which no trial tried. Start 3, from the RTL with the new
reserve at 20a4416, was in the global route when this record was written.

5 Not done
==========

- The layout of release 1.5 did not finish, so neither the sign-off command
  nor the own checks ran on it. The figures of the README and of
  ``runs/signoff.csv`` are still those of release 1.4 (R23, c84029a).
- The critical paths of the Metal3 trial (-0.58 ns after the global route)
  were not read, and no start ran with the new reserve from the RTL.
- The bench's older assumptions of four trackers (reset_core, polling and
  one errors step) were not changed.
