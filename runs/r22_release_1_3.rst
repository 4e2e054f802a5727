=========================
R22 Release run of 1.3
=========================

Release 1.2 was driven at its ports against the chip interface and the
specification, with the chip at its default configuration (``STREAMS`` 4)
and the core at ``STREAMS`` 12, and two defects were found in both. A
STRICT read request left ahead of a gathered write to another node, and a
packet first sent by a resend run counted that send as a resend, so it was
reported lost one send early. R22 repairs both in the RTL, with a bench step
for each that fails on the release 1.2 RTL, and a third case of the first
that a probe found while the layout ran. The chip is laid out again from
the RTL by ``make signoff`` in a fresh clone. Its first sign-off pass
missed hold in the test modes by 0.024 ns, and a fourth rule of the
closure stage mends that on the routed database.

1 Repairs
=========

Table 1.1 gives each repair with its bench step. The design review lists
them in its section 5, table 5.1.

Table 1.1 Repairs of release 1.3

====  ==========================================  ===========================================================
Tag   Defect                                      Repair
====  ==========================================  ===========================================================
P25   a STRICT read flushed only the gather       the flush of a STRICT read sweeps the gather slots of every
      slots of its own node                       node (``tringa_gather.sv``), c5447d5
P26   the first send of a packet marked sent      a per-slot flag, set when the new-packet queue marks a
      was counted as a resend                     packet sent and cleared by any take, keeps that send out of
                                                  the count (``tringa_retry_control.sv``), c5447d5
P27   a STRICT read request overtook a write to   the STRICT attribute travels with the read request to the
      another node that was marked sent and       retry store, which holds the request at the head of its
      waited for its target's resend run          new-packet queue while a marked-sent packet to another
                                                  target is unsent, f16481f
====  ==========================================  ===========================================================

P27 came from a probe of 263 trials on the RTL of c5447d5, each with an
ECHO_RETRY or retry-timer resend to node X, a write to X carried by the
resend run, and a STRICT read of node Y in the next bus cycle. In 48 trials
the read request left up to 392 cycles before the write. The gather flush
of P25 had already dispatched the write, but the retry store had marked it
sent behind X's resend, so it waited for the run while the read to Y went
out as a new packet. With the hold, none of the 263 trials failed.

The bench steps were run on three RTLs with the bench of 570d93c
(``signoff run --only bench``, 18 runs). Table 1.2 gives the first lines
they print.

Table 1.2 Bench steps on the release 1.2 RTL and before the STRICT hold

==========================================  ==============  ======================================================================
Run, step                                   RTL             First error
==========================================  ==============  ======================================================================
ordering, strict_read_other_node            1.2 (ab93992)   STRICT read after 1, 3 and 8 gathered words to another node: READ_REQUEST started on rout 84, 80 and 70 cycles before the MASKED_WRITE
errors, first_send_in_resend_run            1.2 (ab93992)   24 of the 24 packets of the second loss left other than 1 + RETRY_LIMIT times (seq 40: 1 time, expected 2)
ordering, strict_read_behind_resend         1.2 (ab93992)   8 of 9 trials, READ_REQUEST to node 20 started 17 to 98 cycles before the write to node 12
ordering, strict_read_behind_resend         c5447d5         7 of 9 trials, READ_REQUEST to node 20 started 17 to 102 cycles before the write to node 12
all three                                   570d93c         pass, bench 18 of 18
==========================================  ==============  ======================================================================

The first lines of the 1.2 RTL in the ordering and errors runs:

.. code-block:: text

   123775000 ERROR ordering: STRICT read of 30200048 at node 20 after 1 gathered words to 30100040 at node 12: READ_REQUEST started on rout 84 cycles before the MASKED_WRITE
   407595000 ERROR errors: resend run: line 0e002b00 (seq 40) left 1 times before the RESET_NOTICE and 0 times after, expected 2 (1 + RETRY_LIMIT 1) and 0
   407595000 ERROR errors: resend run: 24 of the 24 packets of the second loss left other than 1 + RETRY_LIMIT times

The step ``strict_read_behind_resend`` passed on the mended RTL at every one
of 24 start offsets of its trials in a scratch copy of the bench, so it does
not hang on one phase of the resend. Its failure on c5447d5 does depend on
the phase: two of its six echo trials pass there.

With ``STREAMS`` at 12 the ordering run passes on the 1.3 RTL and the
errors run fails one step that also fails on the 1.2 RTL at that size
("held response left 78 cycles before the notice, not inside the restart").
The new step of the errors run passes at 12. The bench runs at 4, as the
chip is built.

The pre-layout checks of 570d93c (``signoff run --only
lock,design,bench,coverage,mutants``) passed, with the surviving mutants of
1.2 (2, 5 and 101). A fresh clone with an empty HOME ran ``.ci/run`` in
1,061 s and passed.

2 Starts
========

The release run took four starts, the last resumed at a later commit.
Table 2.1 gives each.

Table 2.1 Starts of the release run

=======  ===========  ========================================================  ====================================
Start    Commit       Stopped at                                                Mend
=======  ===========  ========================================================  ====================================
1        c5447d5      stopped by hand before detailed routing, when the probe   STRICT hold, f16481f
                      found P27
2        f16481f      synthesis: slang refused ``intake_strict_q``, used in     declaration moved, 1d265cb
                      the retry store ahead of its declaration
3        1d265cb      ECO stage: the machine was shut down with the working     --
                      session, and the build folder was lost
4        570d93c      first sign-off pass: test-mode hold -0.024 ns             closure rule 4, 80a6b70
4, on    80a6b70      end of the run                                            --
=======  ===========  ========================================================  ====================================

Start 1 reached global route with setup +0.26 ns and hold +0.02 ns at
48,672 cells. Start 3 advanced its clone to 570d93c, which changes only the
bench, before the sign-off command, and reached the ECO stage. Start 4 ran
in a fresh clone of 570d93c from an empty build folder. Its stages up to
detailed routing repeated start 3's figures exactly, as the inputs and the
thread count (8) were the same:

.. code-block:: text

   1_synth      49,340 cells                        (sta  rt 3: 49,340)
   4_place      worst slack max -2.12, tns -76.99   (start 3: -2.12, -77)
   6_1_grt      setup +0.24, hold -0.74             (sta  rt 3: +0.24, -0.74)
   6_route      0 violations, setup +2.69, hold -0.01  (start 3: the same)

Verilator accepts a use before the declaration, so the bench of f16481f
had passed. The synthesis stage reads the RTL with slang, which refuses it.

3 Layout
========

Stage times of start 4 at 8 threads:

.. code-block:: text

   1_synth: done in 72 s          49,340 cells
   2_floorplan: done in 182 s
   3_pdn: done in 8 s
   4_place: done in 533 s         setup -2.12 ns, TNS -76.99 ns, 2,301,726 um2 (58%)
   5_cts: done in 172 s           setup +0.32 ns, hold -0.03 ns, 2,489,214 um2 (62%)
   6_1_grt: done in 1168 s        setup +0.24 ns, hold -0.74 ns, 0 overflow, 2,527,610 um2 (63%)
   6_route: done in 2062 s        0 violations, setup +2.69 ns, hold -0.01 ns
   7_eco: done in 1366 s          setup +0.01 ns, hold +0.07 ns, 2,533,970 um2 (64%)
   7_closure: done in 811 s       setup +0.01 ns, hold +0.07 ns
   8_finish: done in 157 s

The global route stage ends with hold misses on the test inputs
(``scan_en`` to the host registers, -0.40 ns at the fast corner), which the
route stage's test-mode repair takes first (137 hold buffers, -0.81 to
+0.09 ns on the placement estimate). The ECO stage began at setup
-0.234 ns and hold -0.671 ns on the extraction of the routed layout, and
moved the test clock multiplexer's core input:

.. code-block:: text

   test clock: core registers 3.186 ns, host registers 2.228 ns after lclk at A0; A1 on clknet_leaf_0_clk_pad at 2.310 ns, target 0.958 ns
   test clock: A1 moves to clknet_0_clk_pad, 0.051 ns from the target

The closure stage placed the ``rin_data[15]`` chain (detour 132 um) along
its 652 um path and chose a new last cell for the ring outputs whose margin
was under 0.1 ns. Its worst setup path on the flow's extraction is the
enable of the gather unit's spill clock gate, +0.010 ns, and sign-off read
+0.129 ns of setup over every mode.

4 First sign-off pass
=====================

The layout was first read by the sign-off command's slack and clock checks
alone (``signoff run --only slack,clocks``) while the hand-off views were
written. Clocks passed 44 of 44 items. Slack failed in both test modes at
the fast corner, on three register pairs:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.023812 ns (at least 0), _80030_/Q to _80272_/D; 3 of 24067 endpoints miss, by 0.03877 ns in all
   fail hold/capture/fast_1p32V_m40C: -0.023812 ns (at least 0), _80030_/Q to _80272_/D; 3 of 36071 endpoints miss, by 0.03877 ns in all

Each pair is a bit of a host FIFO's Gray pointer (``lclk_core`` tree) and
the first stage of its synchronizer (``clk_pad_regs`` tree), with no logic
between them. In the functional modes the crossing has only its 10 ns
maximum delay. In shift and capture ``clk`` drives both trees, and the
launch came 0.24 ns before the capture. The route stage repairs test-mode
hold, but the ECO stage then moves the test clock multiplexer's core input
to balance the host tree against the mean of the core registers, and no
test-mode hold check follows that move.

The closure stage has a fourth rule for it. Each register data pin under
0.05 ns of hold in shift or capture, read at the slow and the fast corner
in a session of its own (``flow/test_hold.tcl``), gets a delay cell in
front of it that covers the shortfall, where its functional setup keeps
1 ns. Both test modes run ``clk`` at 25 MHz. A trial on a copy of R22's ECO
database gave, on the flow's extraction:

.. code-block:: text

   closure: test hold _80272_/D from _80030_/Q -0.055 ns (shift, fast), functional setup 9.250398; sg13g2_dlygate4sd2_1 in front
   ...
   closure: test hold _80274_/D from _80032_/Q -0.009 ns (shift, fast), functional setup 9.087976; sg13g2_dlygate4sd1_1 in front
   closure: 37 touched nets routed again
   closure: 0 violations after detailed routing
   closure: 0 test-mode hold endpoints under 0.05 ns after

Seven endpoints took a cell, six sd2 and one sd1. The two ring outputs
under the margin in shift (``rout_data[9]`` and ``rout_data[12]``, 0.015
and 0.019 ns) are left to the ring output rule, whose new last cells
cleared them.

The full sign-off command of start 4 went on in its clone at lower priority
while the new closure stage ran, so the checks other than slack and clocks
were also read on the layout before rule 4 (section 5). Start 4 was then
resumed at 80a6b70 in a fresh clone with a copy of its build folder: the
closure stage's inputs had changed, and every stage before it kept its
content stamp and was not run again.

5 Sign-off
==========

The sign-off command ran at 80a6b70 with 15 jobs, 5,602 s for its longest
check (DRC):

.. code-block:: text

   SIGNOFF OPEN tringa-1.3 (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  slack        78 of 78 items passed
         output_setup/func/slow_1p08V_125C   0.12924 ns,   _85028_/Q to rout_data[13]
         setup/func/slow_1p08V_125C          0.17779 ns,   _84239_/Q to u_core.u_gather.u_spill_gate.u_gate/GATE
         hold/shift/fast_1p32V_m40C          0.089656 ns  , _76408_/Q to _85625_/SCD
         output_hold/func/fast_1p32V_m40C    0.1053 ns,   _85017_/Q to rout_data[2]
   PASS  clocks       44 of 44 items passed
         port_skew/func/slow_1p08V_125C/clk_host: 0.2459 ns (at most 0.6)
         port_skew/func/slow_1p08V_125C/clk_core: 0.28049 ns (at most 0.5)
         slew/func/typ_1p20V_25C: 137.9 ps (at most 150), _80201_/CLK
   PASS  ir           drop/VDD 0.89617 % (at most 1.6), drop/VSS 0.72442 %
   PASS  drc          3 of 3 items passed, 5602 s
         note: not counted: 1134 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   PASS  lvs          26 of 26 items passed
   OPEN  electrical   25 of 37 items passed (capacitance, the 32 lb_ad ports, tool row)
   OPEN  routing      5 of 6 items passed (top layer, the 86 ports on bond pads, tool row)

The other checks passed: design 14 of 14, size, placement, structure,
antenna, bench 18 of 18, equivalence 6 of 6, coverage (lines 97.73%,
branches 95.84%), crossings 15 of 15, parasitics, grid 11 of 11, corners
18 of 18, exceptions, constrained 33 of 33, sdc 45 of 45, gate simulation
24 of 24, macros 19 of 19, power (120.9 mW at the typical corner over the
BIST window), mutants (28 of 30 and 19 of 20, survivors 2, 5 and 101),
rtl 6 of 6 and goals. The two ``tool:`` rows were tried again with the
sign-off command at version 1.6d and fail as before. The figures are the
``tringa-1.3`` rows of ``runs/signoff.csv``.

Test-mode hold against the first pass (fast corner, sign-off extraction):

.. code-block:: text

                              first pass (570d93c)    after rule 4 (80a6b70)
   hold, shift and capture    -0.024 ns, 3 misses     +0.090 ns
   hold, func and bist        +0.090 ns               +0  .090 ns
   setup, every mode          +0.129 ns               +0  .129 ns

The first-pass checks that ran to the end in the clone of start 4 before it
was stopped (every check but DRC) gave the same results as the release
pass, with slack failed as above. Its DRC was stopped after 74 minutes.

6 Own checks
============

``make signoff`` ran the own checks and their failing cases after the
sign-off command, in the release clone:

.. code-block:: text

   SCAN SHIFT PASS                  16 chains of 744 and 745, 11,912 scan flops
   X CHECK PASS: 29600 samples
   floorplan and scan plan          135 of 135 (utilization 50.4% at synthesis in the core set by the pad ring)
   PAD CHECK PASS
   SPARE CHECK PASS                 968 cells, 1.30% of 74,706 instances, worst 161.7 um
   POWER WORKLOADS PASS             bist 103.68 mW core, workload 80.35 mW core
   capacitance slow: PASS           85 violators, 32 lb_ad ports and 53 output pads under the board load
   capacitance typ: PASS            the same
   capacitance fast: PASS           the same
   BIST GATE PASS                   30,722 and 15,362 BIST_EN cycles, abort run passed

The clock trees at the slow corner, on the hand-off extraction:

.. code-block:: text

   clock     registers macros buffers  gates  levels earliest_ns latest_ns skew_ns flop_skew_ns
   clk_core      10982     17    3090     93      19       2.037     3.379   1.342        0.705
   clk_tck         131      0      74      0       6       1.492     1.560   0.068        0.068
   clk_host        727      0     212      1      14       2.565     2.972   0.406        0.406
   clk_rin         314      0      57      1       4       1.055     1.070   0.016        0.016

Every failing case failed as it should: check-bad, pads-bad,
pad-table-bad, spares-bad, power-bad, bist-gate-bad, march-check-bad,
scan-shift-bad, x-check-bad and capacitance-bad. The resumed ``make
signoff``, from the closure stage to the last failing case, took 169
minutes.

7 Not done
==========

The closure stage's setup margin is thin on one path: the enable of the
gather unit's spill clock gate keeps +0.010 ns on the flow's extraction
(+0.178 ns in sign-off), and neither the ECO stage nor the closure stage
repairs setup above zero. The clock-pin slew of 138 ps at the typical
corner (limit 150 ps) is on a ``clk_host`` leaf and was not looked into.
A ``make gds`` from an empty folder at 80a6b70 was not run; the stages
before the closure stage ran at 570d93c, whose inputs to them are the same.
The bench still runs with ``STREAMS`` at 4; at 12 the errors run fails one
older step, as it does on the 1.2 RTL.
