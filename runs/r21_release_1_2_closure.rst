=====================================
R21 Closure stage on the 1.2 layout
=====================================

R20 laid release 1.2 out from the RTL and ended with three sign-off misses:
setup on ``rin_data[14]``, output hold on ``rout_data[7]`` and the
``clk_host`` port skew (R20 record, section 3). R21 adds a scripted stage
on the routed database that mends each cause by a rule, tries it on R20's
ECO database in a scratch folder, and then runs ``make signoff`` again in
R20's release clone at commit ab93992. The stage's inputs had changed, so
make began at the new stage; every stage before it kept its content stamp
and was not run again.

1 Causes
========

The three misses lie where the resizer of the ECO stage does not reach.

``rin_data[14]``. The bit's six delay cells are kept (dont_touch) from the
tree stage on. Two of them were legalised 235 um north of the other four,
and the chain's register lies 480 um south of the pad. The chain walked
1,042 um more than the direct path from the pad pin to the register, and
each cell drove 0.06 to 0.09 pF (0.9 to 1.2 ns at the slow corner, against
0.79 ns on a short net).

``rout_data[7]``. The ring outputs are timed against the forwarded clock
``rout_clk`` one corner a session, and the multi-corner stages set them
false, so the output hold at the fast corner is balanced only by the tree
stage's delay chains. On the ECO database, the flow's own one-corner reports
gave these slacks (ns), setup at the slow corner against hold at the fast
one:

.. code-block:: text

   rout_data[2]  0.665 / -0.002    rout_data[7]   0.776 / -0.012
   rout_data[3]  0.664 /  0.004    rout_data[9]   0.687 /  0.030
   rout_data[4]  0.702 / -0.000    rout_data[10]  0.776 /  0.059
   rout_data[5]  0.808 /  0.002    rout_flag      0.523 /  0.047
   rout_data[6]  0.788 /  0.005

Sign-off read the same ports within 10 ps (``rout_data[7]`` -0.004 ns).

``clk_host`` port skew. Seven ``lb_ad`` input registers sat on two leaf
buffers fed by one level-5 net, ``clknet_5_31_0_lclk_core``, whose driver
stands at (1,078, 1,780) um and whose far loads at (2,273, 2,158) and
(1,564, 2,378) um. The net carried 0.55 pF and 0.48 ns of wire delay at the
slow corner. Of all clock-tree nets, the next longest wire delay was
0.24 ns:

.. code-block:: text

   clknet_5_31_0_lclk_core      0.483 ns to clkbuf_leaf_107_lclk_core, fanout 3
   clknet_3_1_1_clk_pad         0.235 ns to clkbuf_leaf_6_clk_pad, fanout 5
   clknet_8_112_0_clk_pad_regs  0.215 ns to clkbuf_leaf_324_clk_pad_regs, fanout 5

2 Closure stage
===============

``flow/closure.tcl`` (``make closure``) reads ``7_eco`` with its extraction
and writes ``7_closure``, which the finishing stage now reads. It applies
three rules:

1. An input delay chain (kept ``*_delay_*`` cells, each the only load of
   the net before it besides antenna diodes) whose walk from the pad pin to
   its sink exceeds the direct path by more than 100 um, and whose port
   keeps under 1 ns of setup, is placed again evenly along the L-shaped
   path from the pad pin to its sink. Each cell's antenna diode moves with
   it. The bus-control chains, which keep about 10 ns of setup and exist
   for test-mode hold, stay where they are.
2. The last delay cell of each ring output with under 0.1 ns of setup or
   hold becomes the delay cell (dlygate4sd1, sd2 or sd3) that leaves the
   larger of the two slacks. ``flow/ring_output_cells.tcl`` reads each
   candidate on every port in a session of its own corner.
3. A clock-tree net with more than 0.3 ns of wire delay at the slow corner
   gets a buf_16 repeater at the midpoint between its driver and its far
   loads (those with more than half the worst wire delay), which take it
   over.

Unchanged cells are locked during legalisation, and only nets whose pins
changed or moved are routed again.

A trial ran the stage on a copy of R20's ``7_eco`` database and extraction
(commit ab93992's scripts, 8 threads). The release clone then ran it in
``make signoff`` (618 s):

.. code-block:: text

   closure: u_pad_rin_data_14 chain of 6 cells detours 1042 um; placed along 634 um from the pad pin to its sink
   closure: u_pad_rin_data_15 chain of 6 cells detours 208 um; placed along 746 um from the pad pin to its sink
   closure: rout_data[7] sg13g2_dlygate4sd1_1 leaves -0.012 ns (setup 0.776, hold -0.012); sg13g2_dlygate4sd3_1 leaves 0.155 ns
   closure: rout_flag sg13g2_dlygate4sd1_1 leaves 0.047 ns (setup 0.523, hold 0.047); sg13g2_dlygate4sd3_1 leaves 0.113 ns
   closure: clock net clknet_5_31_0_lclk_core has 0.483 ns of wire delay; a repeater at (1506, 2026) takes clkbuf_leaf_107_lclk_core/A, clkbuf_leaf_106_lclk_core/A
   closure: u_pad_rin_data_14 chain now walks 667 um, 33 um over the direct path
   closure: u_pad_rin_data_15 chain now walks 851 um, 106 um over the direct path
   closure: 40 touched nets routed again
   closure: 0 violations after detailed routing
   closure: 0 antenna violations
   closure: setup -0.806 ns, hold 0.041 ns before; setup 0.079 ns, hold 0.041 ns after
   Design area 2538068 um^2 64% utilization.

Twelve ring outputs took a new last cell: ``rout_data[0]``, ``[1]`` and
``[8]`` a dlygate4sd2, ``rout_data[2]`` to ``[7]``, ``[9]``, ``[10]`` and
``rout_flag`` a dlygate4sd3. On the stage's extraction every ring output
keeps at least 0.110 ns of setup (``rout_flag``) and 0.131 ns of hold
(``rout_data[1]``). The trial gave the same placement and cell choices;
its worst setup on its own extraction was 0.143 ns.

The input chains, from the pad to the register at the slow corner in the
functional mode, on the flow's extraction before and after the stage, and
the hold at the fast corner in the shift mode:

.. code-block:: text

   port           setup before  setup after  shift hold before  shift hold after
   rin_data[13]       1.323        1.282          0.329              0.341      (not moved)
   rin_data[14]      -0.806        0.940          0.917              0.404
   rin_data[15]       0.762        0.672          0.501              0.492

Spreading the ``rin_data[15]`` chain cost it 0.09 ns: evenly spaced, each
of its six cells drives about 120 um of wire, where the compact chain
beside the pad put the whole wire on its last cell. A compact chain is the
better shape for a chain whose cells stay together; the rule spreads a
chain only when it has already been pulled apart.

The repeater brought the ``clk_host`` registers behind it 0.37 ns earlier
on the flow's extraction; the other clocks' port registers did not move.

3 Sign-off
==========

The sign-off command ran at ab93992 with 15 jobs on the final layout of
the closure stage:

.. code-block:: text

   SIGNOFF OPEN tringa-1.2 (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  slack        78 of 78 items passed, 212 s
   PASS  clocks       44 of 44 items passed, 320 s
   PASS  drc          3 of 3 items passed, 4317 s
         note: not counted: 1134 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   PASS  lvs          26 of 26 items passed, 2025 s
   OPEN  electrical   25 of 37 items passed (capacitance, the 32 lb_ad ports, tool row)
   OPEN  routing      5 of 6 items passed (top layer, the 86 ports on bond pads, tool row)

The items that failed in R20:

.. code-block:: text

   setup/func/slow_1p08V_125C                  0.32545 ns (at least 0), _82424_/Q to _79311_/D
   output_setup/func/slow_1p08V_125C           0.1319 ns (at least 0), _83218_/Q to rout_flag
   output_hold/func/fast_1p32V_m40C            0.12415 ns (at least 0), _83213_/Q to rout_data[11]
   hold/func/fast_1p32V_m40C                   0.050686 ns (at least 0), _83693_/Q to u_core.u_read_engine.u_line_buffer0.g_256x32.u_macro/A_BIST_REN
   port_skew/func/slow_1p08V_125C/clk_host     0.32255 ns (at most 0.6), _78398_/CLK at 3.134, mean 2.811; 0 of 90 port registers over

Every other check passed as in R20: design 14/14, size 2/2, placement 3/3,
structure 7/7, antenna 1/1, bench 18/18, grid 11/11, equiv 6/6,
parasitics 3/3, crossings 15/15, corners 18/18, coverage 5/5 (lines
97.71%, branches 95.82%), macros 19/19, exceptions 3/3, sdc 45/45,
constrained 33/33, gatesim 24/24, power 6/6, mutants 2/2 (28 of 30 and 19
of 20; survivors 2, 5 and 101), ir 2/2 (0.91% on VDD, 0.78% on VSS), rtl
6/6, goals 3/3. Wire length is 6,048,229 um, about 1,900 um less than R20, and
power 121.34 mW. The run wrote its figures to ``runs/signoff.csv`` (rows
``tringa-1.2``). The two ``tool:`` rows, tried again at version 1.6d,
fail as before.

The hand-off views were written from the final database, one corner a
session. Their extraction gave setup +0.11 ns at the slow corner and hold
+0.03 ns at the fast one, a little more pessimistic than sign-off.

4 Own checks
============

``make signoff`` ran the own checks and their failing cases after the
sign-off command:

.. code-block:: text

   SCAN SHIFT PASS                  16 chains, 11,813 scan flops
   X CHECK PASS: 29600 samples
   check_floorplan: 135 passed, 0 failed
   PAD CHECK PASS
   SPARE CHECK PASS                 968 cells, 1.30% of 74,470 instances, worst 164.9 um
   POWER WORKLOADS PASS             bist 103.59 mW core, workload 80.29 mW core
   capacitance slow: PASS           85 violators, 32 lb_ad ports and 53 output pads under the board load
   capacitance typ: PASS            the same
   capacitance fast: PASS           the same
   BIST GATE PASS

The clock trees on the hand-off extraction (``make clock-trees``):

.. code-block:: text

   clock     corner registers macros buffers  gates  levels earliest_ns latest_ns skew_ns flop_skew_ns
   clk_core  slow       10883     17    3066     93      18       2.163     3.367   1.205        0.723
   clk_tck   slow         131      0      68      0       7       1.419     1.510   0.091        0.091
   clk_host  slow         727      0     228      1      16       2.675     3.197   0.522        0.522
   clk_rin   slow         314      0      59      1       4       1.121     1.145   0.024        0.024
   clk_core  fast       10883     17    3066     93      18       0.912     1.489   0.577        0.362
   clk_tck   fast         131      0      68      0       7       0.593     0.630   0.038        0.038
   clk_host  fast         727      0     228      1      16       1.140     1.378   0.239        0.239
   clk_rin   fast         314      0      59      1       4       0.459     0.479   0.020        0.020

The repeater added one buffer and one level to ``clk_host``, whose latest
arrival at the slow corner fell from 3.542 to 3.197 ns (R20 record,
section 4).

Every failing case failed as it should: check-bad, pads-bad,
pad-table-bad, spares-bad, power-bad, bist-gate-bad, march-check-bad,
scan-shift-bad, x-check-bad and capacitance-bad. ``make signoff`` ended
without error about two hours after it started the closure stage.

5 Rebuild from an empty folder
==============================

To check that the release layout follows from the committed files alone,
``make gds`` ran in a fresh clone of ad42af1 (the flow of ab93992; the
commit adds only documents and run records) with an empty build folder, at
8 threads a stage, in 6,826 s. Every stage printed the figures of R20 and
R21: global route -0.10 ns setup, -0.18 ns hold and -3.89 ns TNS, route 0
violations, the ECO stage's repair from -1.101 ns, and the closure stage's
40 nets and the same cell choices. The databases of the route, ECO and
closure stages and ``final.def`` are byte for byte those of R21. The GDS
files differ in 4,746 bytes, all of them inside the creation and
modification dates of the library and of its 790 structures:

.. code-block:: text

   6_route.odb 7_eco.odb 7_closure.odb final.def   identical
   final.gds   records 15489872, date records 791, differing bytes 4746, outside date fields 0

The sign-off command was not run on this copy; its layout is R21's.

6 Not done
==========

- The chain rule spreads a chain evenly, which is not the best shape for
  every chain (section 2, ``rin_data[15]``).
- The two ``tool:`` rows stay open; the own capacitance and floorplan
  checks stand in for them.
