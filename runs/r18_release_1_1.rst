==================================
R18 Release 1.1, the release run
==================================

R18 is the release run of 1.1: one ``make signoff`` in a fresh clone of
commit a756860 with an empty build folder, the second such run after a
first one of 8236052 stopped in make (section 3). It rebuilt the 1.0 layout, ran
the ECO, the BIST simulation and the hand-off views of the ECO layout, the
whole ``signoff run signoff/tringa_1_1.toml --record -j 15`` and the
project's own checks with their failing cases. The sign-off command's
verdict is SIGNOFF OPEN: the two open checks are the two pending ``tool:``
rows, and nothing else failed.

Before it, in the working checkout, the two ``tool:`` rows were tried
again, a capacitance miss of the 1.0 layout was found under one of them,
and the ECO script gained a step that mends it (section 2).

1 Pending rows tried again
==========================

The routing and electrical checks ran with the sign-off command at version
1.6d on the 1.0 layout (``build/tringa``, rebuilt in R17) and on the layout
of R17's trial 6. Both ``tool:`` rows failed as before:

.. code-block:: text

   fail top_layer: 86 nets above Metal5: clk on TopMetal2 at 105.000 2116.000 um, lb_ad[0] on TopMetal2 at 363.000 105.000 um, ... and 81 more
   fail capacitance/func/slow_1p08V_125C: 35 pins over; worst lb_ad[0] 9292 fF (at most 2400), lb_ad[10] 9292 fF (at most 2400)
   fail capacitance/func/typ_1p20V_25C: 32 pins over; worst lb_ad[0] 9284 fF (at most 2400), lb_ad[10] 9284 fF (at most 2400)

The 86 nets are the 86 signal ports on their TopMetal2 bond pads, and the
32 pins of the typical and fast corners are the ``lb_ad`` ports. The rows
stay pending.

2 A capacitance miss of 1.0
===========================

The slow corner counts 35 pins, three more than the ``lb_ad`` ports. The
sign-off command's capacitance report of the 1.0 layout gives them:

.. code-block:: text

   Pin                                        Limit         Cap       Slack
   _77744_/Q                             300.000000  316.875549  -16.875525 (VIOLATED)
   place21687/X                          300.000000  307.872253   -7.872229 (VIOLATED)
   place21678/X                          300.000000  301.187683   -1.187662 (VIOLATED)

``_77744_`` is the sdfrbpq_1 of ``u_core.queue_word_valid``, with loads
510 and 600 um away and a scan data pin beside it. ``place21687`` and
``place21678`` are buf_1 repair buffers on stream buffer read data bits 18
and 27, each driving one buf_8 640 um to the north on the way to the retry
stores. The item that holds them also holds the ``lb_ad`` ports, whose row
is pending, so the verdicts of R15 and R16 did not show them, and the R16
record counted 0 core capacitance misses. That count was wrong; the 1.0
layout is frozen with these three misses (design review, table 2.1, F9).

The ECO script now takes a spare buf_2 (600 fF limit) for each: nearest to
the point a quarter of the way from the driver towards its far loads, with
the far loads moved onto it and the old net's wire removed, since its
branches would otherwise stay on the driver as floating metal. In the
working checkout (trial 7, ``build/tringa_1_1g``) the ECO took 857 s and
used 38 spares; one antenna round loaded four nets, among them the new
``eco_capacity_0``. On its database the sign-off command passed antenna,
frozen (0 cells added, removed, moved or resized, 109 nets rerouted),
parasitics and slack (78 of 78, +0.233 / +0.088 ns), and electrical was
open only on the ``lb_ad`` rows: 32 pins at every corner.

3 The two release runs
======================

The first release run, a fresh clone of 8236052, rebuilt the 1.0 layout,
ran the ECO, its BIST simulation and its hand-off views, and then stopped
at 94 minutes:

.. code-block:: text

   make[1]: *** No rule to make target '/design.json', needed by 'eco-bist-rtl-checks'.  Stop.

The Makefile set ``ECO_DIR`` and ``ECO_SRC`` below the rules
``eco-bist-rtl-checks``, ``eco-own-checks`` and ``clock-trees``, and make
expands a rule's prerequisites when it reads it, so those three read them
empty. R17 had run their commands by hand. Commit a756860 sets the
variables at the top of the Makefile; a check of every rule's
prerequisites against the line that defines each variable found no other
case. The rest of the first run's steps ran by hand in its clone with the
fixed Makefile, while the second release run, a fresh clone of a756860,
ran from the start. Its steps all passed (sections 3 to 7).
Table 3.1 gives the time of each step of the second run. The first run's
remaining steps, run by hand in its clone during it, shared the machine
until 05:16.

Table 3.1 Step times, R18 (commit a756860)

=========================  ==========  ==============================================
Step                       Time        Note
=========================  ==========  ==============================================
tool check                 2 s         23 programs and folders found
1.0 synthesis              42 s
1.0 floorplan, grid        128 s
1.0 placement              353 s
1.0 clock tree             189 s
1.0 global route           882 s
1.0 detailed route         2,077 s
1.0 ECO stage              1,298 s
1.0 fill, seal ring, GDS   154 s
layout pictures            31 s
1.1 sources and synthesis  61 s         patches of eco/1.1 applied to the copy
1.1 ECO                    1,104 s     ``flow/eco_1_1.tcl``
1.1 fill, seal ring, GDS   138 s
1.1 BIST simulation        ~220 s      netlist build 3 min; bist 9 s, bist_abort 2 s
1.1 hand-off views         169 s       one corner a session
BIST bench on the RTL      ~80 s       March check and stuck cell
sign-off run               5,008 s     27 passed, 2 open (tool rows)
own checks, failing cases  2,563 s     all pass; every failing case fails
whole run                  242 min     03:07:36 to 07:09:26 UTC, exit 0
=========================  ==========  ==============================================

The 1.0 layout repeats R17's rebuild: its final DEF has the same content
hash,

.. code-block:: text

   9bd061ee0d0c0b0ca1e6164979d9111fec86817b3b94fefa087f9b54839add71  build/tringa/final.def

and its GDS differs from R17's only in the dates of the library and cell
records (BGNLIB, BGNSTR): a SHA-256 over every other record is
``9339079e...`` for both. The flow stages gave the figures of R16 and R17:
global route +0.12 ns and +0.08 ns, ECO stage +0.26 ns and +0.07 ns.

4 The ECO
=========

The ECO session (``build/tringa_1_1/logs/7_eco.log``):

.. code-block:: text

   eco_1_1: 34 spare cells used, 88 nets to reroute
   antenna round 1: spare_84_inv_2 loads u_core.read_request_tag[0] beside _43742_
   antenna round 1: spare_112_inv_2 loads net33018 beside _47668_
   antenna round 1: spare_91_inv_2 loads eco_generation_3 beside spare_91_mux2_1
   antenna round 1: spare_101_inv_2 loads eco_capacity_0 beside _33059_
   spares used: 38, nets rerouted: 90
   eco_1_1: 0 violations after detailed routing
   eco_1_1: 0 antenna violations
   worst slack max 0.26
   worst slack min 0.07

Spare cells used by group, from ``spares_used.txt``:

.. code-block:: text

   group 19:  buf_2                   group 84:  buf_2 inv_2
   group 31:  buf_2                   group 91:  a21oi_1 dfrbpq_1 inv_2 mux2_1 nor2_1
   group 70:  mux2_1                  group 92:  dfrbpq_1 inv_2 mux2_1
   group 71:  buf_2                   group 93:  a21oi_1 dfrbpq_1 nor2_1
   group 79:  mux2_1                  group 96:  a21oi_1 inv_2 mux2_1
   group 80:  a21oi_1 buf_2 mux2_1 nor2_1
   group 81:  a21oi_1 buf_2 dfrbpq_1 mux2_1 nor2_1
   group 82:  a21oi_1 buf_2 dfrbpq_1 mux2_1 nor2_1
   group 101: inv_2                   group 103: dfrbpq_1
   group 112: inv_2

That is 38 cells in 16 groups: 6 flops, 8 mux2, 5 nor2, 6 a21oi, 7 buf_2
and 6 inverters. The fix itself takes 31 (the 6 flops, the mux2, nor2 and
a21oi, 4 fanout buf_2 and 2 inverters); the buf_2 of groups 19, 31 and 80
split the three capacitance nets of section 2 (``eco_capacity_0`` to
``_2``), and four inverters are antenna loads. The six spare flops are
outside the scan chains.

Table 4.1 gives the figures before and after the ECO.

Table 4.1 ECO figures

==================================  ====================  ====================
Figure                              1.0 layout            1.1 layout
==================================  ====================  ====================
setup, sign-off, every mode         +0.233 ns             +0.233 ns
hold, sign-off, every mode          +0.088 ns             +0.088 ns
setup / hold, ECO session's own     +0.26 / +0.07 ns      +0.26 / +0.07 ns
extraction
worst path through a new net        --                    recovery +7.31 ns,
(ECO session)                                             removal +0.53 ns
wire length (sign-off)              5,463,347 um          5,471,232 um
cells added, removed, moved,        --                    0, 0, 0, 0
resized
nets rerouted (sign-off count)      --                    109 (goal at most 160)
core capacitance misses, slow       3                     0
==================================  ====================  ====================

The 1.0 figures are those of R16; the wire length and the capacitance
count are the sign-off command's on the 1.0 layout rebuilt in R17
(section 1). The frozen check counts more rerouted nets than the ECO
session's 90, since the router also moved wires of neighbouring nets. The
ECO session's own electrical report lists one fanout of 9 at
``fanout33897/X``, a net of 1.0 whose four antenna diodes OpenSTA counts
as loads; the sign-off command counts diodes as capacitance only, and its
fanout items pass.

5 Sign-off
==========

``signoff run signoff/tringa_1_1.toml --record -j 15`` in the release
clone, 5,008 s:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   25 of 37 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        78 of 78 items passed
   PASS  crossings    14 of 14 items passed
   PASS  clocks       44 of 44 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          45 of 45 items passed
   PASS  frozen       8 of 8 items passed
   PASS  coverage     5 of 5 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
   PASS  lvs          26 of 26 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed, 5006 s
   SIGNOFF OPEN tringa-1.1 (not signed off): 27 passed; open: routing, electrical; not applicable: lock, rebuilt, levels, faults, record

The open items are exactly the two ``tool:`` rows of ``signoff/pending``
(section 1). Electrical fails only the twelve capacitance items, each on
the 32 ``lb_ad`` ports and no other pin, at every mode and corner; slew
and fanout pass. The lock check had nothing to compare in the clone, which
has no locked folder beside it. The record check wrote the figures of
``tringa-1.1`` to ``runs/signoff.csv``.

Frozen figures: 0 cells added, removed, moved or resized, and 109 nets
rerouted (goal at most 160), with the base layers, ports, pins and outline
of the 1.0 layout and the layers TopVia1 to TopMetal2 unchanged. Slack over
every mode and corner: setup +0.233 ns at the slow corner and hold
+0.088 ns at the fast one, equal to 1.0's. Bench 18 of 18 items, lines
96.86%, branches 94.64%, mutants 28 of 30 and control mutants 19 of 20.
Static IR drop 1.03% (12.3 mV) at 120.54 mW (1.0: 120.50 mW).

6 The first run's remaining steps
=================================

In the first run's clone, with the fixed Makefile, ``make
eco-bist-rtl-checks`` passed and ``signoff run signoff/tringa_1_1.toml
--record -j 7`` passed DRC (3 of 3, 4,754 s), LVS 26 of 26, equivalence
6 of 6, rtl 6 of 6, gate simulation 24 of 24, frozen 8 of 8, antenna,
bench, coverage and mutants. Its timing checks (crossings, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
power, ir) could not run and failed:

.. code-block:: text

   error run: openroad exited with 1: Error: build/tringa_1_1/src/flow/sdc/tringa_func.sdc:6: couldn't read file "/var/cache/tringa/rel11/build/tringa_1_1/src/flow/sdc/tringa.sdc": no such file or directory

The clone had been moved to another folder to free its name for the
second run, and the copy's SDC files source each other by absolute path
(``eco-source`` writes that path), so they pointed into the new clone,
which had no copy yet. This is a weakness of the copy: it cannot be moved
once made. Its own checks then all passed, with every failing case
failing as expected. The verdict of section 5 is the release's.

7 Own checks and clock trees
============================

``make eco-own-checks`` and the failing cases, in the release clone:

.. code-block:: text

   SCAN SHIFT PASS
   X CHECK PASS: 29600 samples
   check_floorplan: 135 passed, 0 failed
   PAD CHECK PASS
   SPARE CHECK PASS (968 cells, 38 used, 930 remaining, worst distance 160.4 um)
   peak: test=bist draws 103.17 mW on the core supply, 28.9% above test=workload
   BASE LAYER CHECK PASS: 18 layers below Metal1 identical, 10.3 s
   check-bad, pads-bad, pad-table-bad, spares-bad, spares-used-bad, power-bad,
   bist-gate-bad, march-check-bad, base-layers-bad, scan-shift-bad: failed as expected

The six spare flops are outside the scan chains, so the scan shift check
covers the 11,845 chain flops in 16 chains, as in 1.0.

Table 7.1 gives the clock trees, measured by ``scripts/clock_tree_report.tcl``
(``make clock-trees``) in the functional mode with no OCV derate. The 1.0
figures use the flow's own extraction at its corner scale (no hand-off
SPEF in that build), the 1.1 figures the ECO hand-off's SPEF, so part of a
difference of a few picoseconds is extraction. Registers include the 17
SRAM clock pins of ``clk_core``, which arrive first; flop skew leaves them
out. The first run's clock trees (section 6) gave the same figures.

Table 7.1 Clock trees, 1.0 and 1.1 layout (ns)

=========  ======  ======  =====  ======  =====  ======  ========  ======  =====  =========
Clock      Corner  Layout  Regs   Macros  Bufs   Levels  Earliest  Latest  Skew   Flop skew
=========  ======  ======  =====  ======  =====  ======  ========  ======  =====  =========
clk_core   slow    1.0     10914  17      3093   18      2.064     3.148   1.085  0.542
clk_core   slow    1.1     10920  17      3093   18      2.064     3.149   1.085  0.539
clk_core   fast    1.0     10914  17      3093   18      0.879     1.397   0.518  0.287
clk_core   fast    1.1     10920  17      3093   18      0.879     1.398   0.519  0.287
clk_host   slow    1.0     727    0       222    15      2.718     3.270   0.553  0.553
clk_host   slow    1.1     727    0       222    15      2.706     3.259   0.553  0.553
clk_host   fast    1.0     727    0       222    15      1.159     1.446   0.286  0.286
clk_host   fast    1.1     727    0       222    15      1.154     1.440   0.286  0.286
clk_tck    slow    both    129    0       80     7       1.525     1.603   0.078  0.078
clk_tck    fast    both    129    0       80     7       0.641     0.676   0.034  0.034
clk_rin    slow    both    314    0       61     4       1.085     1.111   0.026  0.026
clk_rin    fast    both    314    0       61     4       0.446     0.465   0.019  0.019
=========  ======  ======  =====  ======  =====  ======  ========  ======  =====  =========

The six new ``clk_core`` loads moved its latest arrival by 1 ps and its
skew by 1 ps or less at both corners.

8 Open
======

* The two ``tool:`` rows (section 1) stay pending. They were tried again
  with the sign-off command at version 1.6d and failed as before.
* The 1.0 layout keeps its three core capacitance misses (section 2); it
  is frozen, and release 1.1 mends them.
* Existing nets keep their wires in the ECO, so where a load moved to a
  new net the old net keeps its wire up to that pin's place as a stub,
  unless the router removed it. Wire length rose by 7,885 um; how much of
  it is such stubs was not measured. LVS, DRC and antenna pass.
* The patched copy under ``build/tringa_1_1/src`` sources its SDC files by
  absolute path and breaks if its folder is moved (section 6).
