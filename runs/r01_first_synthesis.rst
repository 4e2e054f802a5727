=====================================
R01 First synthesis and stream count
=====================================

1 Purpose
=========

The first synthesis of the complete RTL counts the cells that each unit
needs, so that the number of prefetch streams (``STREAMS``, 4 to 12) can be
set to bring the chip nearest the planned 32,000 cells.

2 What was run
==============

Yosys 0.69 with ``read_slang --keep-hierarchy --ignore-assertions``, then
``synth``, ``dfflibmap`` and ``abc`` against the slow-corner sg13g2 standard
cell Liberty, and ``stat`` per module. Pads and SRAM macros are black boxes
read from their Liberty. The RTL is the integrated core at commit 2fd5377
with the transmitter after its first area rework (a279139) and the write
gather at a63269e. The same netlist was also synthesized flat by
``make synth`` (flow/synth.tcl) at ``STREAMS`` = 8.

3 Results
=========

Table 1 gives the mapped cells of the largest units at both stream counts.

==========================  ===========  ===========  =======
Unit                        STREAMS = 8  STREAMS = 4  Planned
==========================  ===========  ===========  =======
Retry control (two)              11,108       10,844
Transmitter, other logic          4,142        4,087    4,000
Write gather                     10,220        9,844    4,500
Read engine                       9,564        5,426    9,000
Sequence checker                  4,031        4,103
BIST controllers (nine)           2,731        2,731    3,200
Clock-crossing FIFOs (two)        2,111        2,111
Registers                         1,576        1,576    1,500
Window decoder                    1,412        1,412      800
Bypass FIFO control               1,237        1,237
Elastic buffer                    1,099        1,099
All units                        52,851       48,069   32,000
==========================  ===========  ===========  =======

The flat synthesis at ``STREAMS`` = 8 gave 63,385 cells, of which 4,567 are
buffers, 13,840 are flip-flops, 109 are pads and macros.

The transmitter had been reworked once before this count. Its first version
mapped to 26,009 cells (39,198 generic Yosys cells), mostly in the retry
control, whose per-slot fields were written from many indices and whose
64-entry next-number table sat in flip-flops. The rework reads the slot
fields through one pointer that visits a slot per cycle and keeps the
next-number table in spare words of the retry store (12,134 cells after).

4 Decision
==========

Four streams come nearest the planned size, so ``STREAMS`` is 4 (commit
a949140). Every count lies far above the plan's 32,000, which is an
estimate, and under the locked bar of 1.5 times 64,000 synthesized cells.
The excess lies in three units whose plan figure omitted their state:

- The write gather keeps a 64-bit byte-valid mask for each of 32 slots in
  flip-flops (2,048), as the specification requires, plus the slot address
  compare for flushes and the hand-off multiplexer.
- The retry control keeps per-slot header fields for 24 slots in each of two
  classes, and the sequence checker a 128-entry table of expected numbers.
- The read engine's trackers compare all streams in one cycle.

Area passes on the gather, read engine and ring units follow; their commits
give the counts before and after.

5 Not checked
=============

Timing was not run on these netlists. The counts are Yosys mapped cells
before placement; buffering, the clock tree and scan add to them.
