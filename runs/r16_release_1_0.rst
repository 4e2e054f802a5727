=======================================
R16 Release 1.0 at commit d8144c0
=======================================

1 What was run
==============

Release 1.0 was made from one ``make signoff`` in a fresh clone of commit
d8144c0 with no build folder: the flow to GDS, the BIST simulation of the
final netlist, the hand-off views, the BIST bench of the RTL, the whole
``signoff run --record -j 15`` and the project's own checks with their bad
cases. The commit holds the fill fix 7a2e1e8 on top of R15's scripts and
RTL. The run took 174.5 minutes and ended with every step passing.

Table 1.1 gives the time of each step. A sign-off run of the electrical and
routing checks alone on R15's layout (section 5) and a bench run of a later
commit shared the machine during the flow.

Table 1.1 Step times

=====================  ==========  =============================================
Step                   Time        Note
=====================  ==========  =============================================
synthesis              49 s        45,553 cells
floorplan, grid        147 s
placement              389 s       -2.12 ns with ideal clocks
clock tree             166 s       +0.23 / -0.01 ns
global route           832 s       +0.12 / +0.08 ns, no overflow
detailed route         1,783 s     0 markers
ECO                    1,076 s     -0.262 ns before; 6 buffers inserted, 1
                                   resized; +0.26 / +0.07 ns
finish                 108 s       fill (1 Metal5 channel piece dropped), seal
                                   ring, final GDS
BIST gate simulation   192 s       ``BIST GATE PASS``
hand-off views         151 s       three corners, one session each
BIST bench of the RTL  60 s        March check and stuck cell pass
sign-off run           69.4 min    DRC 4,163 s, the other checks beside it
own checks             22.3 min    with every bad case
=====================  ==========  =============================================

The routed database of R16 is identical to R15's (same RTL and scripts at 8
threads). The layouts differ only in the one Metal5 fill piece that 7a2e1e8
drops.

2 Verdict
=========

.. code-block:: text

   SIGNOFF OPEN tringa (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4163 s
   PASS  lvs          26 of 26 items passed, 1776 s
   PASS  slack        78 of 78 items passed, 174 s
   OPEN  electrical   25 of 37 items passed, 162 s
   OPEN  routing      5 of 6 items passed, 761 s

The two open checks are exactly the two 'tool:' rows of signoff/pending:
the capacitance of the 32 ``lb_ad`` ports, held to the board driver's limit
of 2.4 pF against the 9 pF board load, and the 86 ports whose pins sit on
the TopMetal2 bond pads. Nothing else failed. The lock check had nothing to
compare in the clone, which has no locked folder beside it; ``signoff lock``
in the project's own checkout passed (``LOCK PASS``, 0 of 1 locked files
missing or changed). The record check wrote runs/signoff.csv, which is
identical to R15's.

Table 2.1 gives setup and hold at each corner. Shift and capture share the
hold figures, and their setup is +4.343 ns at the slow corner.

Table 2.1 Slack by corner, func and bist modes

==================  ==========  ==========
Corner              Setup       Hold
==================  ==========  ==========
slow, 1.08 V 125 C  +0.233 ns   +0.290 ns
typ, 1.20 V 25 C    +1.347 ns   +0.165 ns
fast, 1.32 V -40 C  +1.950 ns   +0.088 ns
==================  ==========  ==========

Table 2.2 gives the main figures against R15.

Table 2.2 Sign-off figures

=====================================  =================  =================
Figure                                 R15 (4183742)      R16 (d8144c0)
=====================================  =================  =================
setup, slow corner, every mode         +0.233 ns          +0.233 ns
hold, fast corner, every mode          +0.088 ns          +0.088 ns
slew and core capacitance misses       0                  0
DRC markers                            2 (M5Fil.b)        0
LVS                                    26 of 26           26 of 26
bench runs                             18 of 18           18 of 18
lines / branches covered               96.7% / 94.5%      96.7% / 94.5%
mutants caught, all / control          26 of 30 / 19/20   26 of 30 / 19/20
gate simulation                        24 of 24           24 of 24
power, BIST workload                   120.50 mW          120.50 mW
IR drop                                1.03% (12.3 mV)    1.03% (12.3 mV)
standard-cell area                     1,460,948 um2      1,460,948 um2
instances                              70,650             70,650
wire length                            5.46 m             5.46 m
=====================================  =================  =================

The DRC notes 1,134 markers of the kit's recommended pad metal-exit rule
(Pad.fR) inside the I/O cells, which it does not count. Mutants 2, 18 and
22 (ring input reset), 5 (the BIST failing address) and 100 (gather staging
under the BIST quiesce) survive at d8144c0.

3 Own checks
============

Table 3.1 gives the project's own checks, each followed in ``make signoff``
by its bad case, which failed as expected.

Table 3.1 Own checks on R16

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

With the pad supply counted, the traffic workload draws more than BIST
(142.58 mW against 114.47 mW). The sign-off power figure uses BIST, the
core supply's peak.

4 Hand-off
==========

``make handoff`` wrote the views below into build/tringa/handoff/, and its
manifest names commit d8144c0 for each, except the BIST log. That log is
written by ``make bist-gate``, another target, so the manifest gives its
writer but no commit; in R16 it came from the same ``make signoff`` at
d8144c0. The hand-off's own extraction, one corner a session, read setup
+0.21 ns at the slow corner and hold +0.07 ns at the fast one (typical
+1.33 / +0.13, fast setup +1.93, slow hold +0.23).

.. code-block:: text

   file                           bytes  written by                     commit
   bist_gate.log                   4558  make bist-gate                 not recorded
   scan_chains.txt              1343089  copy of scan_chains.txt        d8144c02d056
   spare_cells.txt               100184  copy of spare_cells_final.txt  d8144c02d056
   tringa_chip.gds            166074998  copy of final.gds              d8144c02d056
   tringa_chip.lef                14492  flow/handoff.tcl               d8144c02d056
   tringa_chip.v                9432622  flow/handoff.tcl               d8144c02d056
   tringa_chip_pg.v            11559461  flow/handoff.tcl               d8144c02d056
   tringa_chip_slow.lib           44342  flow/handoff.tcl               d8144c02d056
   tringa_chip_typ.lib            44298  flow/handoff.tcl               d8144c02d056
   tringa_chip_fast.lib           44300  flow/handoff.tcl               d8144c02d056
   tringa_chip_slow.spef       78400997  flow/handoff.tcl               d8144c02d056
   tringa_chip_typ.spef        78167725  flow/handoff.tcl               d8144c02d056
   tringa_chip_fast.spef       78449403  flow/handoff.tcl               d8144c02d056
   tringa_chip_func.sdc           36734  flow/handoff.tcl               d8144c02d056
   tringa_chip_bist.sdc           36734  flow/handoff.tcl               d8144c02d056
   tringa_chip_shift.sdc          34440  flow/handoff.tcl               d8144c02d056
   tringa_chip_capture.sdc        34440  flow/handoff.tcl               d8144c02d056
   tringa_chip_pads.txt           11235  scripts/pad_table.py           d8144c02d056

The BIST log gives all nine controllers done with no failure, both address
orders on every port, and a run time of 307.37 us for the 1,024- and
512-word macros and 153.77 us for the 256-word ones at a 10 MHz TCK.

5 The 'tool:' rows tried again
==============================

Both 'tool:' rows were tried again before the release run, with the
sign-off command at version 1.6d, on R15's layout (``--only
parasitics,electrical,routing``). Both failed as before: capacitance at the
32 ``lb_ad`` ports (9,292 fF against 2,400 fF at the slow corner) and 86
nets above Metal5, each a port on its bond pad. They stay open.

6 After the release
===================

Commit 608be6e, after the release, adds to the chip interface the rule that
HSTATUS.RIN_IN_RESET stays 1 while ``rin_clk`` is stopped, with a bound on
its release, and a check of it in ``+test=reset_rin``. It changes no RTL,
constraint or flow script, so the layout and every layout figure above
stand. Its bench, coverage, mutant and gate-simulation runs are in section
6.1.

6.1 Bench and netlist runs of 608be6e
-------------------------------------

The sign-off command's bench, coverage, mutant and gate-simulation checks
ran at 608be6e on R16's final netlist (``--only
bench,coverage,mutants,gatesim -j 8``, 334 s). All passed, and mutants 18
and 22 are now caught by ``+test=reset_rin``:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 35 s
   PASS  coverage     5 of 5 items passed, 36 s
   PASS  gatesim      24 of 24 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 333 s
   mutant 18: ERROR reset_rin: RIN_IN_RESET read 0 in 20 of 20 reads with rin_clk stopped, first 170 ns after the request ended
   mutant 22: ERROR reset_rin: RIN_IN_RESET read 0 in 20 of 20 reads with rin_clk stopped, first 170 ns after the request ended

Table 6.1 gives the figures that changed.

Table 6.1 Bench figures

=====================================  =================  =================
Figure                                 R16 (d8144c0)      608be6e
=====================================  =================  =================
lines / branches covered               96.7% / 94.5%      96.7% / 94.5%
mutants caught, all                    26 of 30           28 of 30
mutants caught, control                19 of 20           19 of 20
surviving mutants                      2, 5, 18, 22, 100  2, 5, 100
=====================================  =================  =================

Mutant 2 releases the elastic buffer's write side one ``rin_clk`` edge
early. Under a ring input reset the capture stage is still held, and under
a core reset the early edge is the same as a release at another phase of
the asynchronous ring clock, so no port shows it. It stays listed. The new
check waits a fixed 20 ns ``lclk`` period from the bench and bounds the
release loosely, since the host reads HSTATUS a few ``lclk`` cycles into a
read. A copy of the RTL that held RIN_IN_RESET 8 ``rin_clk`` periods longer
still passed it; one that held it 16 periods longer failed.

These runs were not recorded in runs/signoff.csv, which keeps the release
run's figures.

6.2 Commit of the BIST log
--------------------------

Commit fb23637 writes the checkout's commit into the BIST log's header, and
the manifest takes a file's commit from that header when another target
wrote it. ``scripts/bist_gate_sim.py`` ran at fb23637 on R16's final netlist
into a scratch copy of the hand-off folder (160 s, ``BIST GATE PASS``), and
the manifest script then listed the log with that commit:

.. code-block:: text

   bist_gate.log                   4607  make bist-gate                 fb2363765b14aef9068cd619b4b74d55dc64104e

A log whose commit line is malformed is listed as not recorded. In that
scratch manifest the other views also carry fb23637, since the script was
run by hand there; they were written at d8144c0. No ``make handoff`` has
run at fb23637.
