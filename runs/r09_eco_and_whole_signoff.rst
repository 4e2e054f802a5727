=================================================
R09 Correlated parasitics, ECO and whole sign-off
=================================================

1 Purpose
=========

R08 left setup at -4.17 ns on the sign-off extraction and an ECO stage that
stopped in its reroute. This run put the wire parasitics of placement and
repair on the extraction's footing, made the ECO reroute complete, took the
chip to a finished GDS and made the first whole ``signoff run --record``
(commit 25dbc24, layout of that commit; finish fix 8eef301).

2 Wire parasitics fitted to extraction
======================================

scripts/rc_correlation.py fits, for each routing layer, the extracted
resistance and capacitance of the routed nets of R08 against their length
on that layer (least squares over 29,090 nets). The technology LEF gives
about half the fitted capacitance (0.09 fF/um on Metal3 against 0.17), so
every estimate before extraction saw long nets too light. The fit is held
in flow/parasitics.tcl and used by placement, the tree, global route and
the ECO's new nets.

=========================================  ==========
Setup at the slow corner, R08 layout       WNS
=========================================  ==========
placement estimate, LEF values             +0.41 ns
placement estimate, fitted values          -2.76 ns
sign-off extraction                        -4.17 ns
=========================================  ==========

3 Flow figures of this run
==========================

The same RTL as R08 (f5919a4), 8 pinned threads a stage.

==================  ===========  ==========  =======  =====================================
Stage               Setup        Hold        Util.    Note
==================  ===========  ==========  =======  =====================================
placement           -2.25 ns     --          56%      ideal clocks
clock tree          +0.10 ns     +0.06 ns    61%      33 trunk registers moved to leaves
global route        -0.24 ns     +0.03 ns    62%      TNS -6.3 ns, 0 overflow, two repairs
detailed route      --           --          --       2,203 s, 0 markers
ECO (one round)     -0.37 ns     +0.01 ns    --       flow extraction, TNS -12.45 ns
==================  ===========  ==========  =======  =====================================

Detailed route: 5,496,069 um of wire (Metal2 1.27 m, Metal3 2.01 m,
Metal4 1.26 m, Metal5 0.96 m), 517,072 vias, 0 markers.

The ECO (1,150 s) read the route stage's extraction (setup -0.684 ns),
added 82 buffers and 6 hold buffers, and rerouted 305 touched nets and the
2,542 nets whose wires hold an extended point. It left 0 router markers and
0 antenna violations.

Why the extended points are rerouted: both R08 ECO runs stopped on DRT-1010
(non-orthogonal wire) on 72 nets whose wires are orthogonal in the
database. The router's wire reader joins the segment before a turn onto a
point with a wire extension to the point after it, and so reads a diagonal.
Destroying those nets' wires and routing them again with the touched ones
removed the error; no wire of the result is diagonal.

4 Whole sign-off run
====================

``signoff run signoff/tringa.toml --record -j 15 --out build/signoff/tringa``
on the finished layout of 25dbc24; runs/signoff.csv holds the figures that
it recorded.

Passed: lock, design, size, placement, bench, antenna, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, macros, lvs, power (122.53 mW),
corners, parasitics, sdc, constrained, exceptions and goals.

Failed or open, each then written into signoff/pending with its figure:

.. code-block:: text

   slack        setup -0.207 ns at the slow corner in func and bist, 6 of 25,301 endpoints, TNS -0.49 ns
                hold +0.013 ns (met in every mode)
   electrical   35 slew misses at SRAM address pins at the slow corner, worst 1.23 ns against 0.595;
                the bidirectional bus ports: a drive-8 board driver (2.4 pF limit) on the 10 pF board load
   clocks       port skew 1.58 ns against 1.2 in shift and capture, 29 of 122 port registers
   drc          fill channel pieces: M2Fil.a1 375, M2Fil.b 178, M3Fil.a1 194, M3Fil.b 64, fewer on Metal4/5;
                M2Fil.h in 2 and M3Fil.h in 1 800 um window under 25%
   routing      top_layer: the 86 chip ports on the bond pads (TopMetal2)
   grid, ir     404 supply pins of the 202 dont_touch ring-port delay cells on no net

The grid and IR misses were fixed in the finish stage (8eef301: the kept
cells' supplies are connected explicitly, since global_connect passes over
dont_touch cells); ``signoff run --only grid,power,ir`` on that layout then
passed grid and found power and IR within their limits.

5 Own checks on the final netlist and layout
============================================

=========================================  ======================================================
Check                                      Result
=========================================  ======================================================
scan shift, 16 chains                      PASS; the shortened chain fails as expected
four-state reset (29,600 samples)          PASS
floorplan and scan plan                    135 of 135 items
pads                                       PASS; the misplaced ring fails as expected
spares                                     PASS: 968 spares in 121 groups (1.38%), farthest cell
                                           159.1 um from a group; the bad groups fail as expected
peak power workloads                       FAIL: the Verilator build of final.v failed (bond pad
                                           stubs declared inout on input ports), so its bad case
                                           failed for the wrong reason
=========================================  ======================================================

6 What followed
===============

- Fill: rule-clean channel pieces (R10).
- Peak-power check: bond-pad stubs as inputs (R10).
- Setup and SRAM pin slew: a second ECO round on the first round's own
  extraction (R10).
- Scan-mode port skew: the test clock multiplexer's core input moved from a
  core-tree leaf to a trunk net whose latency matches (R10).
