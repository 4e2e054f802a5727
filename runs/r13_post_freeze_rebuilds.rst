==========================================
R13 and R14 Rebuilds after the RTL changes
==========================================

1 Purpose
=========

Three RTL changes followed R12 (R04, table 2): the host bus opens one edge
after reset release, the BIST controllers run the March table of the
specification, and the elastic buffer reports a lost input clock. Each
changes the netlist, so the chip was built again from an empty build folder.
R13 built the first two changes (commit f26a183) in a fresh clone, to see
early how the flow met a changed netlist. R14 was the first release
candidate: ``make signoff`` in a fresh clone at commit 0b87504, which holds
all three changes and the new bench checks.

2 Flow figures
==============

Table 2.1 gives each stage. Setup and hold are the flow's own figures at the
slow and fast corner; the route row is the extraction that the ECO reads,
the ECO row the extraction after its reroute.

Table 2.1 Stage figures

============  ====================  ====================  ============
Stage         R13 setup / hold      R14 setup / hold      R14 time
============  ====================  ====================  ============
synthesis     45,406 cells          45,576 cells          43 s
placement     -2.13 ns / --         -2.12 ns / --         396 s
clock tree    +0.11 / +0.05 ns      +0.23 / -0.01 ns      176 s
global route  +0.27 / -0.05 ns      +0.12 / +0.08 ns      769 s
route         +0.024 / -0.095 ns    -0.262 / +0.066 ns    1,820 s
ECO           -0.39 / +0.05 ns      -0.30 / +0.07 ns      963 s
============  ====================  ====================  ============

Global routing had no overflow in either run (23.4% and 23.8% of the
resources used), and detailed routing and both ECOs ended with 0 markers and
0 antenna violations. The flow's worst ECO path in R13 is the scan enable
into the host registers under the flow's own constraints, which no sign-off
mode times; its worst sign-off path is below.

3 Sign-off slack
================

The sign-off command's slack check ran alone on each finished layout
(``--only parasitics,slack,electrical``).

.. code-block:: text

   R13  fail output_setup/func/slow_1p08V_125C: -0.043973 ns, _77268_/Q to rout_data[13]; 1 of 52 endpoints miss
   R14  fail setup/func/slow_1p08V_125C: -0.16797 ns, _70405_/Q to _77042_/D; 30 of 25266 endpoints miss, by 1.894 ns in all

R13's miss is the ring output bit 13. Its delay chain ended 150 um from the
pad, so the chain's last cell (a dlygate4sd1_1) drove 78 fF of wire and gave
the pad an input slew of 0.49 ns against 0.16 ns on the forwarded clock's
pad. The pad's delay at the board load rises by 0.65 ns between those two
slews. A trial that moved every chain to the core edge at its pad in the
clock tree stage (on R13's placed database) read the ring outputs 0.02 to
0.1 ns worse on the placement estimate, where the pad wire is not seen, and
was not kept. R14's ring outputs all passed.

R14's miss is a core path whose worst stages are two gates without a larger
size on routed wire:

.. code-block:: text

   1    0.10    1.93    1.63    6.16 ^ _42372_/Y (sg13g2_a221oi_1)
   1    0.07    0.97    0.81    8.50 ^ _42719_/Y (sg13g2_a22oi_1)

The ECO's repair_timing stalled at -0.180 ns on this endpoint for 100
iterations. Rebuffering failed on each net of the path (RSZ-0075, 1,001
warnings), and both slews lie inside the Liberty limit, so repair_design left
them. Hold was +0.088 ns at the fast corner.

4 Fix
=====

The ECO now gives every gate on a path within its 0.25 ns setup margin whose
output slew exceeds 0.5 ns a buf_8 beside it that takes over its loads, and
turns a smaller buffer there into a buf_8 (commit 8fc2fdd). The ECO stage
alone was run again on R14's routed database in a scratch folder.

.. code-block:: text

   eco: 304 paths within 0.25 ns, 7 drivers over 0.5 ns: 1 buffers resized, 6 buffers inserted
   eco: 464 touched nets rerouted, 0 more whose wires the router would misread
   eco: 0 violations after detailed routing

Table 4.1 gives the result.

Table 4.1 R14's routed layout, ECO before and after the fix

=====================================  ============  ============
Figure                                 ECO of R14    ECO, fix
=====================================  ============  ============
setup, flow extraction                 -0.30 ns      +0.26 ns
hold, flow extraction                  +0.07 ns      +0.07 ns
setup, sign-off, slow, every mode      -0.168 ns     +0.233 ns
hold, sign-off, fast, every mode       +0.088 ns     +0.088 ns
endpoints missing setup (sign-off)     30            0
=====================================  ============  ============

The R14 run was stopped after its hand-off views, since its sign-off could
not pass. The whole sign-off and the own checks of R14 were not run; the
release run (R15) repeats the flow with the fix.
