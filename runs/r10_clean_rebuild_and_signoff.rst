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
pinned threads a stage (finish and hand-off 4). The stages before the ECO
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

See section 7, written when the run had ended.

6 Own checks on the final netlist and layout
============================================

See section 7.
