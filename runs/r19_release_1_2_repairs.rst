===========================================
R19 Release 1.2 RTL repairs and their bench
===========================================

R19 is the bench work of release 1.2. Release 1.1 was driven at its ports
against the chip interface and the specification, and twenty defects were
found (design review, table 4.1, P1 to P20). Each repair came with a bench
step, written from the documents apart from the repair, that fails on the
release 1.1 RTL and passes on 1.2. The steps sit at the end of existing
runs, since the bench already has the sign-off command's twelve runs. The
workload run now measures at the reset value of every register (P21).

1 Steps against both RTLs
=========================

Table 1.1 gives, for each finding, the run and step and the first line that
the step prints on the release 1.1 RTL (commit 1999236, whose RTL is that
of release 1.1 without its ECO patches applied to it as a copy). On the
release 1.2 RTL every step passes.

Table 1.1 Steps on the release 1.1 and 1.2 RTL

====  ===========================================  ==========================================================================================
Tag   Run, step                                    Release 1.1 RTL
====  ===========================================  ==========================================================================================
P1    ordering, strict_read_ordering               STRICT read of 30014480 after 8 words to 30000484: the read request reached the node ahead of 6 of the 8 packets written before it
P2    polling, refetch_after_change                read of 090001dc after the node changed it: read 001801dc returned 4c400077, expected 0f2d0002
P3    receive, response_restart                    RESP_HEADER after 1 words: response TAG 11 LINE 2 with 0 of the 16 words written after the second header
P4    polling, pending_without_tracker             no read request for 0a800180 within 4000 cycles of a tracker becoming free, after its read was answered pending
P4    polling, pending_behind_busy_engine          no read request for 0a800500 within 4000 cycles of the output resuming, after its read was answered pending
P5    reset_rin, drop_meets_new_writes             drop with new writes: write 24 of 26 delivered 2 times
P6    reset_rin, acknowledge_before_notice         5 writes acknowledged 8 idles before a notice: write 0 delivered 2 times
P7    errors, echo_outside_window                  ECHO_ACK0 14 for node 12, newest sent 4: the lost write was delivered 0 times
P8    errors, acknowledgements_back_to_back        four acknowledgements one idle apart: 2 writes resent
P9    fairness, echo_ahead_of_queued_packet        due echo, round 0: a new packet to node 20 started 609 cycles after the acknowledgement was due
P10   fairness, starved_write_turn                 1439 idles with GO at 0 in the ring turn after a starved write (FAIR_WAIT 60, RING_TURN 1500)
P11   fairness, rout_second_idles                  rout ran 7448 symbols without two idles in a row, above 2500
P11   bypass, rout_second_idles_fast_upstream      rout ran 3610 symbols without two idles in a row, above 2500
P12   reset_rin, acknowledge_during_resend         acknowledgement during a resend: 1 gaps at the far node
P13   receive, notices_against_handoffs            notice from node 12 43 cycles after one write to node 20: not answered
P14   reset_core, echo_after_piggyback             ECHO_ACK1 27 left 165 cycles after line 2 of a request, with two responses waiting and ECHO_DELAY 1500
P15   reset_chip, reserved_commands                CRC_COUNT 24 after 28 packets with reserved commands and a good CRC
P16   reset_chip, broadcast_forwarded              broadcast line write taken into the receive queue
P17   errors, retry_limit_range                    RETRY_LIMIT 16 reads back 16: write to an absent node sent 1 times, expected 17
P18   bist_abort, bist_running_flag                BIST_RUN bit 9 reads 1 after an abort by Test-Logic-Reset after 100 cycles
P19   bist_abort, bist_in_write_traffic            Assertion failed in tringa_tb.dut.u_core.u_tx.u_retry0.quiesce_held
P20   ordering, strict_on_gather_line              STRICT write on the open gather line, window 61: 1 packets
====  ===========================================  ==========================================================================================

The busy-target block of the receive run failed on the repaired transmitter
for a reason of its own. It wrote six lines to a busy node whose slot limit
is four, and the fifth and sixth passed only because the limit report came
late in the sweep. The repaired transmitter moved the report by 8 cycles,
and the last words of the sixth line were dropped at dispatch, as the chip
interface, section 5.2, allows. The same failure appears on the 1.1 RTL
when the block starts 3 to 10 cycles later. The block now writes four
lines, which fill the limit exactly.

2 Line rate at the reset values
===============================

The workload run used to write FAIR_WAIT and RING_TURN at 64. At the reset
values (256 and 800) it gives the same figures, because its own packets
start about once in 1,800 cycles, further apart than either timer:

.. code-block:: text

   FAIR_WAIT RING_TURN  window  packets in/out  rin  rout
       64        64      18382     479/479       39   39
      256       800      18382     479/478       39   39

The interleaved pattern of one line write after each line read, which the
R03 record gave as 42 and 41 at 64 and 64, gives 40 and 40 at the reset
values. It also lets one echo wait about 1,500 cycles behind the ring turn,
and the bench's far node, whose retry time is 1,500 cycles against the
chip's 2,048, resends one response. The bench keeps the grouped pattern.

3 Bench, coverage and mutants
=============================

At commit 5072f0a the sign-off command's bench passes 18 of 18 items, with
13.3 s of run time for the twelve runs. Coverage and mutants were run at
commit f391051 plus the read engine repair (the bench then lacked only the
read engine and write-gather steps):

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 356 s

Lines 97.45%, branches 95.43%, mutants 27 of 30 and control mutants 18 of
20. Survivors 2 and 5 are those of release 1.0. Survivor 101 is the gather
staging under the BIST quiesce, survivor 100 of earlier draws. Survivors 6
(echoes during a restart) and 100 (busy target tracking) are new code of the
retry store. Two bench steps in the errors run now catch them (design
review, P23 and P24). Mutant 101 changes nothing at the ports: the quiesce
ends only with a core reset, which also clears the staging, and a staging
started under the mutant is never handed off. At commit 7d62560, with the
release 1.1 changes in the sources and the two new steps:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 70 s
   PASS  coverage     5 of 5 items passed, 71 s
   PASS  mutants      2 of 2 items passed, 422 s

Lines 97.71%, branches 95.81%, mutants 28 of 30 and control mutants 19 of
20 (survivors 2, 5 and 101), with 20.0 s of bench run time.

4 Layout trial
==============

A trial of the flow at commit c7ce5d1 (repairs of the retry store,
transmitter, receiver and write-gather unit, without the read engine's)
ran to the clock tree, to see the cost of the repairs before the release
run:

.. code-block:: text

   1_synth: done in 82 s        chip area 3,430,950 um2 (3,409,751 for 1.1)
   4_place: 62,580 cells, 2,281,158 um2, 57% utilization (59,614 and 57% for 1.1)
   5_cts:   worst slack max 0.06, min 0.08 (0.23 and -0.01 for 1.1 on this machine)

The retry store grows most, by about 1,070 cells a store, from the compare
of every echo with all 24 slots. The trial was stopped in global routing
once the release run was ready to start.

5 Not checked
=============

The bench runs with ``STREAMS`` at 4, as the chip is built. With 12 trackers
the workload, polling and errors runs fail on the release 1.1 RTL as well,
because their expectations follow four trackers, so the repairs are not
checked at that size. A second timed-out read while the one-line record of
the read engine is taken is not a bench step.
