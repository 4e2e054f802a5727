=============================================
R17 Release 1.1 ECO trials on the 1.0 layout
=============================================

R17 rebuilt the 1.0 layout from an empty build folder and ran the release
1.1 ECO on it six times, with the whole sign-off of the third trial. It is
a development run in the working checkout, not the release run of 1.1,
which must be one ``make signoff`` in a fresh clone. The ECO layout of R17
is not signed off: two nets break the antenna rule and two drivers are over
the fanout limit (section 5).

1 Start: the 1.0 layout
=======================

``make gds`` ran from an empty build folder at commit bc8d032, whose stage
inputs are those of release 1.0 (d8144c0). Stage times at 8 threads:

.. code-block:: text

   1_synth: done in 49 s
   2_floorplan: done in 93 s
   3_pdn: done in 5 s
   4_place: done in 296 s
   5_cts: done in 178 s
   6_1_grt: done in 817 s
   6_route: done in 1964 s
   7_eco: done in 1050 s
   8_finish: done in 121 s

The final layout's content hashes are the reference of the ECO's start.
The record of R16 gives none, so equality with the 1.0 layout rests on the
unchanged stage inputs (each stage's content stamp), on the flow
repeating exactly at a fixed thread count, as R15 and R16 showed, and on the
stage figures, which equal R16's: global route +0.12 ns setup and +0.08 ns
hold, ECO stage +0.26 ns and +0.07 ns, 2,495,668 um2 (63%).

.. code-block:: text

   9bd061ee0d0c0b0ca1e6164979d9111fec86817b3b94fefa087f9b54839add71  build/tringa/final.def
   c5683c40cd7f894acfcc415d67e7b75dd78d35fa2d223b5ab3bb0972cc912403  build/tringa/final.gds

2 Bench
=======

The two new steps, ``late_response_after_loss`` in the run ``errors`` and
``redelivery_after_core_reset`` in ``reset_core``, fail on the 1.0 RTL:

.. code-block:: text

   386722000 ERROR errors: read 00131500 after a lost request of its tracker returned 4c800500, the data of line 00131400 (tag 2) reported lost
   595422000 ERROR reset_core: read 00150500 after a core reset returned 4cc000a0, the data of line 00150280 read before it (tag 0)

On the patched RTL the sign-off command's bench passes 18 of 18 items, with
lines 96.86%, branches 94.64%, mutants 28 of 30 and control mutants 19 of 20
(survivors 2, 5 and 100, as in 1.0). The twelve runs took 37.3 s of bench
time against the 40 s allowed. The tighter reset_rin check fails on a copy
of the RTL with two more ``lclk`` stages on the RIN_IN_RESET path:

.. code-block:: text

   348722000 ERROR reset_rin: HSTATUS 00000200 with RIN_IN_RESET in a read answered 98.4 ns after rin_clk restarted, bound 90.0 ns

3 ECO trials
============

Table 3.1 gives the four trials. Each started from the same 1.0 final
database; the figures are the ECO session's own extraction.

Table 3.1 ECO trials

=====  ======  =====  =========  =======  =======  ==================================================
Trial  Spares  Nets   Antenna    Setup    Hold     Result and cause
=====  ======  =====  =========  =======  =======  ==================================================
1      23      58     0          +0.26    -0.08    23 new nets left unrouted; spare flops on a clock-
                                                   gate leaf missed hold; rst_n straight into the
                                                   flops failed crossings; 4 tie cells left empty
2      31      74     4 nets     +0.26    +0.07    sign-off without DRC: antenna 4 nets, fanout 4
                                                   pins, 5 cells counted removed
3      39      85     2 nets     +0.26    +0.07    whole sign-off, this run's layout (section 4)
4      32      80     3 nets     +0.26    +0.07    fanout buffers beside the old pins, test_mode from
                                                   its nearest branch: not kept
5      32      81     1 net      +0.26    +0.07    as 4, wires of existing nets kept: routing and
                                                   frozen pass
6      33      81     0          +0.26    +0.07    as 5, a full net first hands a load to its
                                                   fanout buffer: antenna, fanout,
                                                   routing, frozen and slack pass
=====  ======  =====  =========  =======  =======  ==================================================

Trial 1 built the new nets before ``global_route -start_incremental``, so
the incremental route gave them no guides and the router left them open,
with 0 violations reported. The sign-off command found them (routing opens
23, LVS opens 23, parasitics missing on 23 nets). Its hold miss was

.. code-block:: text

   spare_92_dfrbpq_1/CLK  0.82 ns (clkbuf_leaf_8_clk_pad)
   _71295_/CLK            1.32 ns (clkbuf_leaf_422_clk_pad_regs)
   slack -0.08 ns at the fast corner, generation flop to end_stage_tag[2]

Trial 2 starts the incremental route first, takes leaves of the register
tree, releases the generations through two spare flops, and hands the new
loads of nets over eight loads to a spare buf_2. Sign-off without DRC then
passed rtl, equiv, frozen, LVS, crossings, slack and gate simulation. Four
rerouted nets broke the antenna rule, and the four tie cells whose nets
lost every load counted as removed cells.

Trial 3 keeps each tie net loaded with an unused spare input of its group.
``repair_antennas -jumper_only`` inserted nothing on the routed database
(GRT-0121), so the ECO instead adds the input of an unused spare inverter
beside each failing pin, 0.48 um2 of gate, and routes the net again. Three
rounds took the antenna count from 4 to 2. The inverters on ``net19501`` and
``u_core.read_request_tag[1]`` then pushed their drivers over eight loads.

Trial 4 placed the fanout buffers beside the old pins and took the select
of the synchronizer's bypass from the nearest branch of ``test_mode``. It
left 3 antenna nets, on ``read_request_tag[0]``, ``read_request_tag[1]``
and ``net19501``, whose drivers had no room for an inverter. It was not
kept.

Trial 5 is trial 4 with the wires of existing nets kept: only the new nets
and the tie nets are routed again, and the router joins each new pin of an
existing net to its old wire. The sign-off command's routing, antenna and
frozen checks on its ECO database found no open net (routing open only for
the top-layer ``tool:`` row), frozen 8 of 8, and one antenna miss:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: u_core.read_request_tag[0] on Metal3 at _43742_/A (ratio 289.97, at most 200.00)

Trial 6 adds one step to the antenna rounds: a net with eight loads first
moves its load nearest to its fanout buffer onto the buffer, and then takes
the antenna inverter. Its one round loaded ``read_request_tag[0]`` and a
``test_mode`` branch. The sign-off command on its ECO database:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  frozen       8 of 8 items passed
   OPEN  routing      5 of 6 items passed (top-layer tool row only)
   OPEN  electrical   25 of 37 items passed (the lb_ad tool rows only)
   PASS  slack        78 of 78 items passed (setup +0.233 ns, hold +0.088 ns)
   PASS  parasitics   3 of 3 items passed
   frozen figures: 0 cells added, removed, moved or resized, 93 nets rerouted

Its other checks (DRC, LVS, equivalence, gate simulation and the rest) did
not run. The layout of trial 3 is the one signed off below and is kept in
the build folder; ``flow/eco_1_1.tcl`` of commit 8ab9679 made it. The
script of trial 6 is the one now in ``flow/eco_1_1.tcl``.

4 Sign-off of trial 3
=====================

``signoff run signoff/tringa_1_1.toml --record -j 11`` on the layout of
trial 3.

.. code-block:: text

   SIGNOFF FAIL tringa-1.1 (not signed off): 27 passed; failed: antenna, electrical; open: routing; not applicable: rebuilt, levels, faults, record

The routing check is open only for the pending ``tool:`` row of the top
layer, and the electrical check fails on the pending ``tool:`` rows of the
``lb_ad`` ports and on two fanout misses, which are not pending:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst place19501/X 11 (at most 8), _67980_/Q 9 (at most 8)
   fail nets: 2 nets break an antenna rule (net19501 at spare_82_buf_2/A, test_mode_core at spare_92_mux2_1/S)

Every other check passed: DRC 3 of 3 with seal ring and fill (4,784 s),
LVS 26 of 26, equivalence with the patched synthesis 6 of 6, the RTL check
6 of 6, gate simulation 24 of 24, crossings 14 of 14, clocks 44 of 44,
static IR drop 1.03% at 120.54 mW (1.0: 1.03% at 120.50 mW), and the goals 8
of 8. The run wrote the figures of ``tringa-1.1`` to ``runs/signoff.csv``.

Frozen figures: 0 cells added, removed, moved or resized, and 99 nets rerouted (goal at most 160). The frozen check keeps the base layers,
ports, pins and outline of the 1.0 layout and the layers TopVia1 to
TopMetal2. The ECO rerouted on Metal1 to Metal5 and their vias.

Slack on the sign-off extraction: setup +0.233 ns and hold +0.088 ns, the
worst over every mode and corner, equal to 1.0's. No worst path runs
through the ECO's cells. Wire length rose from 5,463,350 to 5,473,380 um,
mostly on long existing nets that the ECO routed again whole. The hand-off views of the
ECO layout, one corner a session, read setup +0.21 ns and hold +0.07 ns at
their own extraction, as in R16.

Spare cells used by group, from ``spares_used.txt``:

.. code-block:: text

   group 70:  buf_2 mux2_1            group 91:  a21oi_1 dfrbpq_1 mux2_1 nor2_1
   group 71:  buf_2                   group 92:  dfrbpq_1 inv_2 mux2_1
   group 79:  mux2_1                  group 93:  a21oi_1 dfrbpq_1 inv_2 nor2_1
   group 80:  a21oi_1 mux2_1 nor2_1   group 94:  inv_2
   group 81:  a21oi_1 dfrbpq_1 mux2_1 nor2_1
   group 82:  a21oi_1 buf_2 dfrbpq_1 inv_2 mux2_1 nor2_1
   group 84:  inv_2                   group 96:  a21oi_1 buf_2 inv_2 mux2_1
   group 103: dfrbpq_1 inv_2          group 104: inv_2
   group 22:  inv_2                   group 24:  inv_2

That is 39 cells in 17 groups: 6 flops, 8 mux2, 5 nor2, 6 a21oi, 4 buf_2
and 10 inverters, of which 8 are antenna loads. Groups 22 and 24 lie far
from the read engine, beside a buffer of the ``test_mode`` tree that the
reroute of that net put over the antenna limit.

5 Own checks
============

Each ran on the ECO layout by hand, with the commands of ``eco-handoff`` and
``eco-own-checks``, because the ECO script had been edited for trial 4 and
make would have rebuilt the layout. Then every failing case ran through
make:

.. code-block:: text

   BIST GATE PASS (bist 8 s, bist_abort 2 s, on the ECO netlist)
   bist-rtl-checks: March check and stuck cell passed (patched RTL)
   SCAN SHIFT PASS
   X CHECK PASS: 29600 samples
   check_floorplan: 135 passed, 0 failed
   PAD CHECK PASS
   SPARE CHECK PASS (968 cells, 39 used, 929 remaining)
   peak: test=bist draws 103.17 mW on the core supply, 28.9% above test=workload
   BASE LAYER CHECK PASS: 18 layers below Metal1 identical, 10.1 s
   check-bad, pads-bad, pad-table-bad, spares-bad, spares-used-bad, power-bad,
   bist-gate-bad, march-check-bad, base-layers-bad, scan-shift-bad: failed as expected

The six spare flops are outside the scan chains, so the scan shift check
covers the 11,845 chain flops as in 1.0.

Table 5.1 gives the clock trees, measured by ``scripts/clock_tree_report.tcl``
in the functional mode with no OCV derate. The 1.0 figures use the flow's
own extraction (no hand-off SPEF in that build), the 1.1 figures the ECO
hand-off's SPEF, so part of a difference of a few picoseconds is extraction.

Table 5.1 Clock trees, 1.0 and ECO layout

=========  ======  ======  =====  ======  =======  ========  ========  =======  ==========
Clock      Corner  Layout  Regs   Buffer  Levels   Earliest  Latest    Skew     Flop skew
=========  ======  ======  =====  ======  =======  ========  ========  =======  ==========
clk_core   slow    1.0     10914  3093    18       2.064     3.148     1.085    0.542
clk_core   slow    1.1     10920  3093    18       2.064     3.149     1.084    0.540
clk_core   fast    1.0     10914  3093    18       0.879     1.397     0.518    0.287
clk_core   fast    1.1     10920  3093    18       0.879     1.397     0.518    0.286
clk_host   slow    1.0     727    222     15       2.718     3.270     0.553    0.553
clk_host   slow    1.1     727    222     15       2.707     3.259     0.551    0.551
clk_tck    slow    both    129    80      7        1.525     1.603     0.078    0.078
clk_rin    slow    both    314    61      4        1.085     1.111     0.026    0.026
=========  ======  ======  =====  ======  =======  ========  ========  =======  ==========

Registers include the 17 SRAM clock pins of ``clk_core``, which arrive
first; flop skew leaves them out. The six new ``clk_core`` loads moved its
skew by no more than 2 ps.

6 Tool check
============

``make signoff`` with a PATH that hides ``xvfb-run`` stopped in 2.6 s,
before the first stage:

.. code-block:: text

   scripts/check_tools.sh
   check_tools: xvfb-run not found on PATH
   make: *** [Makefile:450: tools] Error 1

With the normal PATH the check reports 23 programs and folders found in
2.2 s.

7 Open
======

* Antenna: two nets of the trial 3 layout break the rule. In trials 1 to 4
  the misses sat on long existing nets that the ECO routed again whole,
  often at pins far from the new cells (a ``test_mode`` buffer, a
  transmitter gate). Trial 5 keeps those wires and leaves one miss, and
  trial 6 clears it by making room on the full net. The whole sign-off of
  the trial 6 script has not run.
* Fanout: in trial 3 ``place19501`` drives 11 loads and ``_67980_`` 9
  after the antenna inverters. Trials 4 to 6 add no antenna load to a net
  with eight loads, and trial 6 has no fanout miss.
* The release run of 1.1 (one ``make signoff`` in a fresh clone) has not
  run.
