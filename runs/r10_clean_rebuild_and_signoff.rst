=====================================================
R10 Full run from a clean checkout and whole sign-off
=====================================================

1 Purpose
=========

The build folder of R09 was gone, so the chip was rebuilt from an empty
build folder by make, from synthesis to the finished GDS, with four changes
over R09: the ECO moves the test clock multiplexer's core input and repairs
the slew that repair_design leaves, the fill of Metal2 and Metal3 is cut
from the free area, the peak-power check builds the final netlist, and make
writes the hand-off views. The whole ``signoff run --record`` then ran on
the result.

2 Rebuild
=========

``make place``, ``make route``, ``make gds image route-image handoff``, 8
pinned threads a stage (finish and hand-off 4). These are the steps of
``make signoff``, run one at a time so that work could go on between them;
the sign-off command then ran with ``--record`` and the own checks by their
``make signoff`` commands. The stages before the ECO
have the same inputs as in R09 and gave the same figures, to the via:

==================  ===========  ==========  =======  ========  ===================================
Stage               Setup        Hold        Util.    Time      Note
==================  ===========  ==========  =======  ========  ===================================
synthesis           --           --          --       38 s      45,353 cells
placement           --           --          56%      312 s
clock tree          +0.10 ns     +0.06 ns    61%      158 s     33 trunk registers moved to leaves
global route        -0.24 ns     +0.03 ns    62%      1,261 s   TNS -6.33 ns, 0 overflow
detailed route      --           --          62%      1,975 s   0 markers, 0 antennas, 517,072 vias
ECO                 -0.38 ns     +0.01 ns    62%      1,082 s   flow extraction, TNS -12.60 ns
finish              --           --          --       107 s     seal ring and fill
hand-off views      -0.38 ns     +0.10 ns    --       106 s     slow and fast, each its own session
==================  ===========  ==========  =======  ========  ===================================

3 ECO
=====

Before: setup -0.684 ns and hold -0.012 ns on the route stage's extraction,
223 slew, capacitance and fanout violations in the core. The test clock
multiplexer's A1 pin moved from the core-tree leaf clknet_leaf_2_clk_pad
(2.448 ns) to the trunk net clknet_0_clk_pad, 0.236 ns from the target of
0.907 ns that the core registers' mean arrival (3.328 ns) less the host
tree behind the multiplexer (2.421 ns) gives. repair_design inserted 82
buffers in 114 nets, repair_timing resized 28 cells up, and hold repair
added 6 buffers; the slew still over a limit after that was repaired on 24
nets (10 buffers made buf_8, 14 buf_8 inserted). 348 touched nets and the
2,530 nets with extended points were rerouted: 0 router markers, 0 antenna
violations. After, on the flow's extraction: setup -0.38 ns (TNS
-12.60 ns), hold +0.01 ns.

Two trials of a second ECO round, on the first round's own extraction,
were made in a separate build folder and in the stage: they took setup from
-0.350 to -0.95 ns and to -0.876 ns. Each round reroutes some 2,500 nets
with extended points besides the touched ones, and the new routes of the
worst path carried up to three times the estimated capacitance (buf_1
cells driving 0.18 to 0.24 pF). The flow runs one round; a second one is
kept only if it is no worse (``ECO_ROUNDS=2``).

4 Fill
======

On the routed layout, before the ECO, with the fill of this run, the kit's
density deck (density.drc, 3 threads, 611 s) reported no violation:

==========  ========  ======================
Layer       Global    Limits
==========  ========  ======================
Activ       38.85%    35 to 55%
GatPoly     17.89%    at least 15%
Metal1      44.58%    35 to 60%
Metal2      40.98%    35 to 60%
Metal3      52.05%    35 to 60%
Metal4      50.34%    35 to 60%
Metal5      53.43%    35 to 60%
TopMetal1   31.81%    25 to 70%
TopMetal2   32.08%    25 to 70%
==========  ========  ======================

The worst 800 um windows, measured by the project's own density script on
the same layout: Metal2 34.0% and Metal3 31.0% (22.7% and 24.7% with the
square grids of R09), Metal4 28.1%, Metal5 35.4%; no fill piece under
1.0 um wide or closer than 0.42 um to another.

5 Whole sign-off run
====================

``signoff run signoff/tringa.toml --record -j 15 --out build/signoff/tringa``
on the finished layout of commit 154a033, 71 minutes. The tool's verdict
and its open items:

.. code-block:: text

   SIGNOFF OPEN tringa (not signed off): 26 passed; open: routing, slack, electrical
   OPEN  slack        setup/func/slow_1p08V_125C: -0.18115 ns (at least 0), _71276_/Q to _71242_/D;
                      6 of 25301 endpoints miss, by 0.4517 ns in all (bist alike)
   OPEN  electrical   slew/func/slow_1p08V_125C: 24 pins over; worst
                      u_core.u_rx.u_bypass.u_fifo.g_256x16.u_macro/A_ADDR[5] 1.339 ns (at most 0.5952)
                      capacitance/func/slow_1p08V_125C: 78 pins over; worst lb_ad[0] 1.029e+04 fF (at most 2400)
   OPEN  routing      top_layer: 86 nets above Metal5: clk on TopMetal2 at 105.000 2116.000 um, ...
   PASS  drc          3 of 3 items passed, 4268 s
   PASS  lvs          26 of 26 items passed, 1889 s
   PASS  clocks       44 of 44 items passed
   PASS  ir           drop/VDD 0.9055 % (at most 1.6), drop/VSS 0.713 %
   figures: setup_slack_ns=-0.18115 hold_slack_ns=0.0107 power_mw=122.53 wire_length_um=5.5079e+06
            cell_area_um2=1.4495e+06 synth_cells=45353

gatesim ran all twelve bench runs on the final netlist from four seeds
each. In ``+test=bist`` all nine BIST controllers report done and none a
failure; each controller runs March C- in both address orders on every port
of its macro, as the specification's memory BIST section sets out.

Passed: lock, design, size, placement, structure, bench, antenna, equiv,
crossings, parasitics, coverage, corners, grid, constrained, clocks,
exceptions, sdc, gatesim, macros, power, mutants, ir, rtl, lvs, drc, goals.
Not applicable: frozen, rebuilt, levels, faults, record.

Against R09: setup -0.207 to -0.181 ns, scan-mode port skew closed (clocks
passes), DRC closed (the maximal deck reports 0 errors and the density deck
none), slew misses at the slow corner 35 to 24.

The worst setup path (slow corner, func; sign-off's own report) runs
through weak drivers whose routed loads are large:

.. code-block:: text

   Fanout  Cap(fF)  Slew    Delay   Time
     2     183.5    1.156   1.120    4.484 ^ _71276_/Q (sg13g2_sdfrbpq_1)
     3     173.5    0.559   0.790    5.274 ^ fanout31526/X (sg13g2_buf_2)
     8     231.2    1.454   1.282    6.556 ^ fanout33230/X (sg13g2_buf_1)
     8     184.1    1.126   1.411    7.968 v _56575_/Y (sg13g2_a21oi_2)
     6      78.2    0.223   0.644    8.612 v place18050/X (sg13g2_buf_2)
     1      35.9    0.987   0.919   10.820 ^ _57161_/Y (sg13g2_nor4_1)
   ... to _71242_/D; slack -0.181

The worst slew pin is driven by wire33209, a buf_1 that repair_design put on
the SRAM address net in this ECO, sized on the estimated load; the routed
net carries 0.145 pF.

The signal-bus capacitance item is the bidirectional bus pins: the locked
limits give every port a drive-8 board driver and a 10 pF board load, and on
an inout port both meet on one pin, where the driver's limit is 2.4 pF. The
limit misstates the requirement; the item stays pending.

The DRC run's back-end deck also wrote 1,134 markers of the kit's
recommended rule Pad.fR (Metal2 to TopMetal2 exit of at least 7 um from the
pad opening) at the 100 bond pads; sign-off's drc check passes with them.
The I/O cell's pad pin reaches 3 um past the bond pad before the cell's own
I/O supply bus, so every pad has a 3 um exit. Meeting the recommendation
would take bond pads set outward with a strap in every metal, a floorplan
change; it is listed here as a weakness.

The routing top-layer item is the 86 chip ports on the kit's bond pads in
TopMetal2; no core net is above Metal5 (own floorplan check). It stays a
'tool:' row; it was tried again in this run.

6 Own checks on the final netlist and layout
============================================

=========================================  ======================================================
Check                                      Result
=========================================  ======================================================
scan shift, 16 chains                      PASS; the shortened chain fails as expected
four-state reset (29,600 samples)          PASS; the netlist without resets fails as expected
floorplan and scan plan                    135 of 135; the bad floorplan fails on every fault
pads                                       PASS (north 25, south 24, west 25, east 26); the
                                           misplaced ring fails on every fault
spares                                     PASS: 968 cells, 1.38% of 69,981 instances, worst
                                           159.1 um; the bad groups fail on every fault
peak power workloads                       PASS: BIST 103.95 mW against traffic 80.87 mW on the
                                           core supply (28.5% above); with the pads the traffic
                                           run draws more (149.11 against 116.35 mW); the
                                           smaller workload as the peak fails as expected
=========================================  ======================================================

The bad cases of the four-state and floorplan checks were run as make
targets, those of the pads and spares likewise; the peak-power bad case was
run with its make target's command directly, since make would have rebuilt
the ECO stage while a trial's database stood in the build folder.

7 Trials not kept
=================

- A second ECO round (ECO_ROUNDS=2), twice: setup -0.350 to -0.95 and
  -0.876 ns on the flow's extraction.
- One ECO round that also repaired slew on the extracted parasitics before
  repair_design and made every new buffer on a macro input a buf_8 (68
  nets before repair, 5 after, 2 macro-input buffers): the worst SRAM input
  slew fell to 0.64 ns on the flow's extraction, but setup fell to -0.46 ns
  (TNS -13.87 ns) and hold to -0.06 ns (a removal check at the fast corner),
  and a clock leaf took a ninth load. The flow was left as in R10, and
  ``make gds`` ran the ECO again (957 s): its database came out identical
  to the one of R10, so make did not run the finish stage again, and
  final.gds kept its content (SHA-256 fe1806e1...).
