=======================================
R15 Release run at commit 4183742
=======================================

1 What was run
==============

Release 1.0 was to be made from one ``make signoff`` in a fresh clone of
commit 4183742 with an empty build folder: the flow to GDS, the BIST
simulation of the final netlist, the hand-off views, the BIST bench of the
RTL, the whole ``signoff run --record -j 15`` and the project's own checks.
The flow stages up to detailed routing repeat R14 exactly (same RTL and
scripts at 8 threads); the ECO carries the weak-driver buffers of 8fc2fdd
(R13 record, section 4). The run took 166 minutes and stopped after the
sign-off command, which failed.

Table 1.1 gives the time of each step. The CI run and a logic check on R14's
layout shared the machine during the flow.

Table 1.1 Step times

=====================  ==========  =============================================
Step                   Time        Note
=====================  ==========  =============================================
synthesis              60 s        45,553 cells
floorplan, grid        140 s
placement              370 s       -2.12 ns with ideal clocks, 57%
clock tree             198 s       +0.23 / -0.01 ns
global route           1,017 s     +0.12 / +0.08 ns, no overflow
detailed route         2,133 s     0 markers, 0 antenna violations
ECO                    1,058 s     7 weak drivers buffered; +0.26 / +0.07 ns
finish                 103 s       fill, seal ring, final GDS
BIST gate simulation   about 3 min ``BIST GATE PASS``
hand-off views         152 s       three corners, one session each
BIST bench of the RTL  about 1 min March check and stuck cell pass
sign-off run           78 min      DRC 74 of them
=====================  ==========  =============================================

2 Verdict
=========

.. code-block:: text

   SIGNOFF FAIL tringa (not signed off): 25 passed; failed: drc; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail rule/M5Fil.b: 2 of 'Min. Metal5:filler space = 0.42' at (1156.73, 1217.94) in tringa_chip, (1156.73, 1217.95) in tringa_chip

Every other check passed, and the two open checks are the two 'tool:' rows
of signoff/pending (the ``lb_ad`` board-driver limit and the ports on the
TopMetal2 bond pads). The lock check had nothing to compare in the clone,
which has no locked folder beside it. ``signoff lock`` in the project's own
checkout passed, with signoff/ unchanged since 4183742. The record check
wrote the run's figures to runs/signoff.csv.

Table 2.1 gives the main figures against R12.

Table 2.1 Sign-off figures

=====================================  =================  =================
Figure                                 R12 (faf921e)      R15 (4183742)
=====================================  =================  =================
setup, slow corner, every mode         +0.022 ns          +0.233 ns
setup, typical / fast                  +1.209 / +1.849    +1.347 / +1.950
hold, fast corner, every mode          +0.009 ns          +0.088 ns
hold, slow / typical                   +0.192 / +0.078    +0.290 / +0.165
slew and core capacitance misses       0                  0
bench runs                             17 of 18           18 of 18
lines / branches covered               not measured       96.7% / 94.5%
mutants caught, all / control          not measured       26 of 30 / 19 of 20
gate simulation                        22 of 24           24 of 24
power, BIST workload                   121.17 mW          120.50 mW
IR drop                                0.95%              1.03% (12.3 mV)
standard-cell area                     1,459,130 um2      1,460,948 um2
wire length                            5.56 m             5.46 m
DRC markers                            0                  2 (M5Fil.b)
LVS                                    26 of 26           26 of 26
=====================================  =================  =================

Mutants 2, 18 and 22 (ring input reset synchronizers), 5 (the BIST failing
address, caught only in the BIST bench, which the sign-off bench may not
include) and 100 (gather staging under quiesce, not visible at the ports)
survive.

3 DRC cause and fix
===================

The two markers are one pair of shapes of the project's own metal fill. A
Metal5 channel piece at (1156.805, 1216.85) to (1159.5, 1217.89) um has its
top left corner 0.155 um across and 0.11 um down from the bottom right
corner of a 1.0 um fill square at (1155.65, 1218) to (1156.65, 1219), so
0.19 um apart against the 0.42 um fill space. The squares keep a margin
that holds edges apart but not corners, and the channel pieces were checked
only against each other.

Commit 7a2e1e8 also checks the pieces against the layer's squares and drops
any piece that comes too close. The finish stage, run again on R15's ECO
database in a scratch folder, drops exactly that piece:

.. code-block:: text

   R15     fill: Metal5: 12753 channel pieces (9 split into 0 rectangles, 0 dropped), 0.061 mm2
   fixed   fill: Metal5: 12752 channel pieces (9 split into 0 rectangles, 1 dropped), 0.061 mm2

The sign-off command's DRC check alone on that GDS (``signoff run --only
drc``, 74 minutes) passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4451 s

This is a check of the fix on R15's database in a scratch folder, not a
release run: the other checks were not run again on that GDS, which differs
from R15's only in one Metal5 fill piece.

4 Own checks
============

``make signoff`` stops when the sign-off command fails, so the own checks
did not run in it. They were run by hand in the same clone on R15's final
netlist and database, with the bad cases of ``make signoff``:

Table 4.1 gives the results.

Table 4.1 Own checks on R15

==========================  ======================================  ========
Check                       Result                                  Bad case
==========================  ======================================  ========
scan shift, 16 chains       SCAN SHIFT PASS, 0 mismatches           fails
four-state reset            X CHECK PASS, 29,600 samples            fails
floorplan and scan plan     135 passed, 0 failed                    fails
pads and pad table          PAD CHECK PASS                          fails
spares                      968 cells, 1.37%, worst 160.4 um        fails
peak power                  BIST 103.14 mW against 79.98 mW         fails
BIST on the final netlist   BIST GATE PASS, March check included    fails
BIST bench of the RTL       March check and stuck cell pass         fails
==========================  ======================================  ========

The first peak-power run stopped when the C++ compiler crashed with a bus
error while the DRC shared the machine; the second run passed. Its bad case
first ran beside it in the same work folder and failed for that reason, and
passed its expectation when run alone afterwards.

5 Hand-off
==========

The hand-off folder of R15 holds every view of the manifest: GDS, abstract
LEF, both netlists, Liberty and SPEF at slow, typical and fast, the SDC of
the four modes, the pad table (checked against the specification's pad
order), the spare map, the scan chains and the BIST log. The manifest
names commit 41837427. The hand-off's own extraction, one corner a session,
read setup +0.21 ns at the slow corner and hold +0.07 ns at the fast one.
Its GDS carries the two fill markers of section 3.

6 Release
=========

Release 1.0 is not made: its run failed on the fill markers, so no tag was
placed. It needs one ``make signoff`` from a fresh clone of a commit that
holds 7a2e1e8.
