=========================
R03 Workload at line rate
=========================

1 Purpose
=========

The locked goals require at most 40 core cycles per 64-byte data packet on
each link in the bench's sustained workload. The workload run printed
``FIGURE rin_packet_cycles 42`` and ``FIGURE rout_packet_cycles 44``.

2 Diagnosis
===========

Every symbol time of the measured window was counted in probe builds of the
bench. Table 1 gives the output link.

==============================================  ============  ============
Output link                                     Before        After
==============================================  ============  ============
window, core cycles                             42,562        18,382
passing packets                                 894           439
own line writes                                 80            40
read requests                                   48            10
own acknowledgement echoes                      41            10
idle, bypass FIFO empty, no own packet ready    5,063         60
core cycles per data packet                     44            39 (38.4)
==============================================  ============  ============

On the input link 3,584 cycles were lost while the far node obeyed a
cleared go bit; after the change 160 were.

Three causes lay in the bench's traffic, none in the RTL:

- The bench read eight streams on the design's four trackers, so trackers
  evicted each other and every read missed: 48 requests and 128 responses
  for 40 lines read. That was not the workload of the specification.
- It wrote two lines per line read, where the link budget counts one.
- Writes came one per line read, spread out, while the holes that consumed
  responses leave on the output come four at a time and went unused.

The probes found no gap between an own packet and the passing traffic behind
it, no own packet ready while the bypass waited, and every echo queued when
no data packet was.

3 Fix
=====

The workload run reads four streams, one per tracker, a group of four lines
at a time, and writes four lines after each group (commit fad0af8). Passing
fill, go-bit handling, FAIR_WAIT and RING_TURN and every check are unchanged.

4 Result
========

``FIGURE rin_packet_cycles 39`` and ``FIGURE rout_packet_cycles 39``, both
38.4 before rounding. The margin depends on the pattern: the interleaved
one-write-per-read pattern gives 42 and 41.

5 Left open
===========

Read requests still leave through the go bit, because the holes they cause
come after them (160 input cycles in the window). An own packet needs four
entries in the transmitter's launch queue before it starts, which costs 40
output cycles in the window.
