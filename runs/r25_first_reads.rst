============================
R25 First read after a reset
============================

A one-line fault of the release 1.5 read engine passed every test of the
continuous integration: the reset value of its flush request set to 1
instead of 0. R25 finds what the fault does at the ports, adds the bench
step that shows it, and sees the step fail on the fault. The RTL is that
of release 1.5 (da7e628), unchanged. The design review lists the gap as F16
in its table 2.1.

1 What the fault does
=====================

The read engine raises its flush request in its commit cycle and drops it
when the write-gather unit reports the flush done. Raised by reset, the
request stays up until the first read after the reset reaches its flush
state. Until then the gather unit runs one flush after another for the
commit registers' reset address (node 0, line 0), holding writes while each
sweeps, and reports each done. The first read's plan then changes the
flush address while one of those sweeps may already have passed the slots.
If the read engine reaches its flush state just as such a sweep reports
done, the read request leaves ahead of an open slot that holds a write to
its line (specification, section 2.5), and the far node answers with the
line as it was before that write.

The fault has two more effects, which no bench step looks for: a gathered
write to node 0's first four lines (page 0, bytes 0 to 255) is closed by
the next sweep instead of taking later writes, and posted writes are held
during each sweep. The bench uses no node 0, and it
did not measure the local bus's wait states after a reset. No bench step
wrote a line and read it as the first read after a reset.

2 Bench step
============

The first-read steps run at the end of the reset_chip run, after the
late-response steps, and alone as ``+test=first_reads``. After each of 12
chip resets and 12 core resets, the node is brought up, one word is posted
into a GATHER window of node 12 0 to 11 core cycles after the bring-up, and
the word is read back at once; at the end every word must be at the far
node. The write stays in its open slot for GATHER_TIMEOUT (300 cycles)
unless the read's flush closes it, so a read that leaves ahead of it
returns the far node's old word. Under the fault the failing delays after
a core reset repeat after ten core cycles (1 and 11, table 2.1), so twelve
delays meet every phase of that pattern once or more.

Table 2.1 The first-read steps with the bench of 2d8dc61

=============================================  ======================================
RTL                                            Result
=============================================  ======================================
1.5 (da7e628), ``STREAMS`` 4                   pass; reset_chip run and
                                               ``+test=first_reads``
1.5, ``STREAMS`` 12 (core and bench copies)    pass; reset_chip run and
                                               ``+test=first_reads``
1.5 with the flush request set by reset        fail: chip reset at delays 7 and 8,
(``make first-reads-bad``)                     core reset at delays 1, 2 and 11
=============================================  ======================================

The first lines of the failing run:

.. code-block:: text

   61462000 ERROR first_reads: first read after a chip reset, write 7 cycles after the bring-up: read 002d01c0 returned 4c014070, expected f12d0007
   69742000 ERROR first_reads: first read after a chip reset, write 8 cycles after the bring-up: read 002d0200 returned 4c014080, expected f12d0008
   107122000 ERROR first_reads: first read after a core reset, write 1 cycles after the bring-up: read 002d0340 returned 4c0140d0, expected f12d0101

The words did reach the far node later, when the gather timeout closed
their slots, so the final memory check passes on the fault too; the read
data is what shows it.

3 Pre-layout checks
===================

``signoff run --only lock,design,bench,mutants,coverage`` at 2d8dc61, at 8
threads, 6 minutes 23 seconds:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 87 s
   PASS  coverage     5 of 5 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 382 s

The mutant draw's survivors are those of earlier releases (2, 5 and 101).
With the steps the reset_chip run ends at 842 us of simulated time and
takes 1.3 s.
``make first-reads-bad`` is in ``make ci``.

4 Not done
==========

The layout of release 1.5 is as R24 left it: not finished. No layout or
sign-off run was made in R25.
