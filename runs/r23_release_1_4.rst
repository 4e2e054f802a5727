=========================
R23 Release run of 1.4
=========================

Release 1.3 was driven at its ports against the chip interface and the
specification, with the chip at its default configuration (``STREAMS`` 4)
and the core at ``STREAMS`` 12. The two repairs of 1.3 held, and one defect
was found in both configurations: a resend that the transmitter had taken
and that passing traffic held at the output left with the data words of
another packet, when its retry-store slot had been freed meanwhile by an
acknowledgement and given to a new write. R23 repairs it in the RTL, with a
bench step that fails on the release 1.3 RTL, and lays the chip out again
from the RTL.

1 Repair
========

Table 1.1 gives the repair with its bench step. The design review lists it
in its section 6, table 6.1.

Table 1.1 Repair of release 1.4

====  ==========================================  ===========================================================
Tag   Defect                                      Repair
====  ==========================================  ===========================================================
P28   a retry-store slot freed while the          the transmitter marks the slot it took (``read_hold``, per
      transmitter still read the packet taken     class, from the cycle after the take to the return of the
      from it went to the next commit at once,    last body word, ``tringa_tx.sv``), and both retry stores
      and a held resend left with the new         leave that slot out of their free-slot search
      write's data                                (``tringa_retry_control.sv``), 4521583
====  ==========================================  ===========================================================

Every path that frees a slot ends in the same free-slot search: the
cumulative acknowledgement in an echo or in S0, the acknowledgement implied
by a retry or busy echo, and the drop of a target's packets at the retry
limit. Renumbering changes only the stored number, and the bump of a number
writes a word that the transmitter does not send, so no other path rewrites
a slot that the transmitter reads. The hold adds 100 cells at synthesis
(49,440 against 49,340).

The bench step ``slot_refilled_during_resend`` of the errors run has four
cases, one for each way a slot is freed. The far node takes single-word
writes and withholds its acknowledgements; once the retry timer's resend
starts on ``rout``, dense passing traffic holds the next resend at the
output after the transmitter has taken it. Its slot is then freed by
ECHO_ACK0 for the newest number, by the acknowledgement implied by
ECHO_RETRY0 or ECHO_BUSY0, or by the drop at RETRY_LIMIT 1, and four writes
to another node are posted to take the free slots. The ring model requires
every later send under a number to repeat its first send from S1 to the
CRC. Table 1.2 gives the step on both RTLs with the bench of b00c63b
(``signoff run --only bench``).

Table 1.2 The new bench step on the release 1.3 RTL and on 1.4

=====================  ==============  ============================================================
Run                    RTL             Result of ``slot_refilled_during_resend``
=====================  ==============  ============================================================
errors                 1.3 (80a6b70)   4 of 4 cases fail; bench 17 of 18, the errors run ends
                                       BENCH FAIL (4 errors)
errors                 1.4 (4521583)   pass; bench 18 of 18
=====================  ==============  ============================================================

The first lines of the 1.3 RTL, one for each case:

.. code-block:: text

   447435000 ERROR errors: slot freed by ECHO_ACK0 during a resend: MASKED_WRITE 29 to node 12 left again at cycle 44299 with data word 1 a30003d1 where the first send had 5e600001, 16 of 16 data words differing (first send at cycle 42363)
   retry echo:      MASKED_WRITE 32, data word 1 a3000441 where the first send had 5e600011
   retry limit:     MASKED_WRITE 35, data word 1 ae0000a1 where the first send had 5e600021
   busy echo:       MASKED_WRITE 1,  data word 1 ae000151 where the first send had 5e600031

The errors run grows by 142 us of simulated time (797 to 939 us).

With ``STREAMS`` at 12 the new step passes on the 1.4 RTL and fails its
four cases on the 1.3 RTL. At that size three older checks fail on both
RTLs: the reset_core run (the bench generates requests for no more than
four streams, specification 2.4), the polling run (its LINE_ARRIVED check
assumes four trackers) and the errors run's "held response left 78 cycles
before the notice" step. The bench runs at 4, as the chip is built.

The specification's section 3.3 said that a retry echo for a target whose
resend is queued or running starts a resend. The RTL of every release
acknowledges ``r-1`` and starts no resend in that case; the sentence now
says so, and section 2.6 says that a slot freed while the transmitter
reads it is given out only after its last body word has returned.

The pre-layout checks of b00c63b (``signoff run --only
lock,design,bench,coverage,mutants``) passed: bench 18 of 18, coverage
lines 97.73% and branches 95.84%, mutants 28 of 30 and 19 of 20 with the
survivors of 1.3 (2, 5 and 101). A fresh clone with an empty HOME ran
``.ci/run`` and passed, at 39cb5c3 in 1,557 s beside the layout run and at
c84029a in 1,801 s beside the sign-off command.

2 Starts
========

The release run took two starts, the second resumed twice at a later
commit. Each resumption ran the stages whose inputs had changed, from the
closure stage on.
Table 2.1 gives each.

Table 2.1 Starts of the release run

=======  ===========  ========================================================  ====================================
Start    Commit       Stopped at                                                Mend
=======  ===========  ========================================================  ====================================
1        4521583      detailed routing: the machine was shut down with the      --
                      working session, and the build folder was lost
2        39cb5c3      stopped by hand in the closure stage: the ECO stage       closure rule 5, 044d0e1
                      left clk_core setup at -0.281 ns on its extraction
2, on    044d0e1      sign-off command stopped by hand: 33 pins over their      closure rule 6, c84029a
                      capacitance limit at the slow corner, the 32 ``lb_ad``
                      ports and ``place23449/X``
2, on    c84029a      end of the run                                            --
=======  ===========  ========================================================  ====================================

Start 2 ran in the working checkout from an empty build folder. The
commits between 4521583 and 39cb5c3 change only the bench and documents,
so its stages up to detailed routing repeated start 1's figures exactly,
at the same thread count (8):

.. code-block:: text

   1_synth      49,440 cells                              (start 1: 49,440)
   4_place      worst slack max -2.73, tns -106.01        (start 1: the same)
   5_cts        setup +0.17, hold +0.06                   (start 1: the same)
   6_1_grt      setup +0.11, hold -0.79                   (start 1: the same)
   6_route      0 violations after detailed routing       (start 1: 0, when it was cut off)

3 Layout
========

Stage times of start 2 at 8 threads, the closure stage and those after it
at c84029a:

.. code-block:: text

   1_synth: done in 74 s          49,440 cells
   2_floorplan: done in 212 s
   3_pdn: done in 8 s
   4_place: done in 544 s         setup -2.73 ns, TNS -106.01 ns, 2,310,644 um2 (58%)
   5_cts: done in 182 s           setup +0.17 ns, hold +0.06 ns, 2,498,195 um2 (63%), 104 hold buffers
   6_1_grt: done in 1854 s        setup +0.11 ns, hold -0.79 ns, 0 overflow, 2,539,052 um2 (64%)
   6_route: done in 2071 s        0 violations, setup +3.33 ns, hold -0.03 ns, 114 hold buffers
   7_eco: done in 1275 s          clk_core setup -0.28 ns, hold +0.04 ns, 2,546,778 um2 (64%)
   7_closure: done in 1366 s      clk_core setup +0.09 ns, hold +0.045 ns, 2,547,175 um2 (64%)
   8_finish: done in 130 s

As in R22, the global route stage ends with hold misses on the test inputs,
which the route stage's test-mode repair takes first (114 hold buffers).
The ECO stage began at setup -0.787 ns and hold -0.992 ns on the extraction
of the routed layout and moved the test clock multiplexer's core input:

.. code-block:: text

   test clock: core registers 3.349 ns, host registers 2.276 ns after lclk at A0; A1 on clknet_leaf_1_clk_pad at 2.647 ns, target 1.073 ns
   test clock: A1 moves to clknet_0_clk_pad, 0.180 ns from the target

Its repair ended at +0.050 ns of setup on its own estimate of the touched
nets (``RSZ-0062``, the margin is 0.25 ns), and the extraction after the
reroute of 280 nets read -0.281 ns at the enable of the gather unit's spill
clock gate, the path that kept +0.010 ns in R22:

.. code-block:: text

   _84509_/Q            sg13g2_sdfrbpq_1   3.79
   fanout36087/X        sg13g2_buf_2       0.22 pF, slew 0.69 ns, 0.56 ns
   place20407/X         sg13g2_buf_1       0.11 pF, slew 0.67 ns, 0.77 ns
   place20406/X         sg13g2_buf_1       0.06 pF, slew 0.40 ns, 0.58 ns
   _42574_/Y            sg13g2_o21ai_1     0.07 pF, slew 0.65 ns, 0.73 ns
   u_spill_gate/GATE    12.17 arrival, 11.89 required, slack -0.28 ns

``fanout36087`` is a buffer that the ECO's own ``repair_design`` put on a
fanout net; its estimate did not see the routed wire. The ECO stage's slow
driver rule runs before its repair, on the wires it started from, so it did
not see this buffer either. Start 2 was stopped in the closure stage, and
commit 044d0e1 gives the closure stage a fifth rule: on each
register-to-register path under 0.10 ns of setup on the stage's own
extraction, each driver with more than 0.35 ns of output slew at the slow
corner is strengthened (a buf_1, buf_2 or buf_4 becomes a buf_8, any other
gate gets a buf_8 beside it). It found 61 such paths and nine drivers:

.. code-block:: text

   closure: setup driver fanout36087 (sg13g2_buf_2) 0.694 ns of slew on net36086, path slack -0.281 ns to u_core.u_gather.u_spill_gate.u_gate/GATE
   closure: setup driver place20407 (sg13g2_buf_1) 0.674 ns of slew on net20407, path slack -0.281 ns to u_core.u_gather.u_spill_gate.u_gate/GATE
   closure: setup driver place20406 (sg13g2_buf_1) 0.397 ns of slew on net20406, path slack -0.281 ns to u_core.u_gather.u_spill_gate.u_gate/GATE
   closure: setup driver _42562_ (sg13g2_o21ai_1) 0.435 ns of slew on _13113_, path slack -0.281 ns to u_core.u_gather.u_spill_gate.u_gate/GATE
   closure: setup driver _42574_ (sg13g2_o21ai_1) 1.003 ns of slew on _13125_, path slack -0.281 ns to u_core.u_gather.u_spill_gate.u_gate/GATE
   closure: setup driver _79438_ (sg13g2_sdfrbpq_1) 1.296 ns of slew on u_core.u_gather.intake_node[4], path slack 0.058 ns to _80593_/D
   closure: setup driver fanout34610 (sg13g2_buf_2) 0.581 ns of slew on net34609, path slack 0.058 ns to _80593_/D
   closure: setup driver fanout36107 (sg13g2_buf_2) 0.664 ns of slew on net36106, path slack 0.058 ns to _80593_/D
   closure: setup driver place19112 (sg13g2_buf_2) 0.493 ns of slew on net19112, path slack 0.058 ns to _80593_/D
   closure: 61 register paths under 0.10 ns of setup; 6 buffers to buf_8, 3 buf_8 added

The other rules of the stage, on the same database:

- Rule 1 placed the ``rin_data[14]`` chain (detour 786 um) along its
  660 um path, which it now walks in 705 um, and the ``rin_data[15]``
  chain (detour 173 um) along its 770 um path, now 871 um.
- Rule 2 gave nine ring outputs a new last cell: ``rout_data[2]``, ``[3]``,
  ``[5]``, ``[7]``, ``[9]`` and ``[11]`` a dlygate4sd3, and
  ``rout_data[0]``, ``[4]`` and ``[8]`` a dlygate4sd2. ``rout_data[6]``
  keeps its dlygate4sd1 at 0.087 ns of setup, which no other candidate
  betters.
- Rule 3 found no clock-tree net over 0.3 ns of wire delay.
- Rule 4 put a dlygate4sd1 in front of 14 registers with 0.002 to 0.049 ns
  of shift hold at the fast corner and at least 8.52 ns of functional
  setup, the host FIFOs' pointer synchronizers among them; the four ring
  outputs among its findings were left to rule 2.

The stage routed 74 nets again with 0 violations and 0 antenna violations,
and left no test-mode endpoint under 0.05 ns of hold. On its extraction the
``clk_core`` group's worst setup went from -0.281 to +0.09 ns (the spill
clock gate's enable and a ``scan_en`` path to a core register), and hold
is +0.045 ns.

The flow's worst setup slack, -0.58 ns in the ECO and closure stages, is
the flow's own 10 ns bound from ``clk_core`` to ``clk_host`` applied to
``scan_en``, which the flow times as a ``clk_core`` input so that its net
is buffered: it runs through five dlygate4sd3 hold cells of the route and
ECO stages' test-mode repair to the scan enables of ``clk_host`` registers.
Sign-off holds ``scan_en`` constant in the functional, BIST and shift modes,
and in capture ``clk`` runs at 25 MHz, so no sign-off check has this bound.

At c84029a the stage also reads the slew and capacitance violators of its
extraction (rule 6, section 4) and found one core driver:

.. code-block:: text

   closure: electrical driver place23449 (sg13g2_buf_1) on net23449: place23449/X                            0.30    0.31   -0.01 (VIOLATED)
   closure: 1 drivers over a slew or capacitance limit in the core

With rules 5 and 6 it routed 76 nets again with 0 routing and 0 antenna
violations, and its figures are those of the stage times above. Its extraction finds no core pin over a slew or
capacitance limit; ``fanout36076`` drives nine pins against the fanout
limit of 8, one of them an antenna diode, which sign-off sets aside.

4 First sign-off pass
=====================

``make signoff`` first ran at 044d0e1. Its hand-off views, BIST gate
simulation and the BIST bench on the RTL passed, and the sign-off command
was stopped by hand after these checks had ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 52 s
   PASS  crossings    15 of 15 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 219 s
   OPEN  electrical   25 of 37 items passed, 221 s
         fail capacitance/func/slow_1p08V_125C: 33 pins over; worst lb_ad[0] 9292 fF (at most 2400), lb_ad[10] 9292 fF (at most 2400) [open: tool: ...]
         fail capacitance/func/typ_1p20V_25C: 32 pins over; worst lb_ad[0] 9284 fF (at most 2400), lb_ad[10] 9284 fF (at most 2400) [open: tool: ...]
   PASS  corners      18 of 18 items passed, 240 s
   PASS  macros       19 of 19 items passed, 253 s
   PASS  slack        78 of 78 items passed, 257 s
   PASS  coverage     5 of 5 items passed, 268 s
   PASS  exceptions   3 of 3 items passed, 395 s
   PASS  constrained  33 of 33 items passed, 396 s
   PASS  clocks       44 of 44 items passed, 396 s
   PASS  sdc          45 of 45 items passed, 397 s

At the slow corner every mode counted 33 pins over their capacitance limit,
one more than the 32 ``lb_ad`` ports. The command's report names it:

.. code-block:: text

   place23449/X                          300.000000  312.601227  -12.601221 (VIOLATED)

It is a buf_1 of the placement repair on ``u_core.u_gather.intake_line[17]``,
over its limit on the flow's extraction too from the route stage on
(0.31 pF against 0.30). The pending ``tool:`` row covers every capacitance
item, so the verdict would not have shown it; the project's capacitance
check, which fails on any pin other than the board-loaded ports and pads,
would have failed on it after the sign-off command. Rule 6 of the closure
stage (c84029a) mends it, and ``make signoff`` ran again from the closure
stage.

5 Sign-off
==========

``make signoff`` ran again at c84029a, from the closure stage on, in the
same build folder. The sign-off command ran with 15 jobs, 6,010 s for its
longest check (DRC), beside a CI run:

.. code-block:: text

   SIGNOFF OPEN tringa-1.4 (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        78 of 78 items passed
         output_setup/func/slow_1p08V_125C   0.098748 ns, _85221_/Q to rout_data[6]
         setup/func/slow_1p08V_125C          0.26685 ns,  _84442_/Q to u_core.u_gather.u_spill_gate.u_gate/GATE
         hold/shift/fast_1p32V_m40C          0.06202 ns,  rin_data[6] to _85312_/D
         hold/func/fast_1p32V_m40C           0.067248 ns, _76582_/Q to _76631_/SCD
         output_hold/func/fast_1p32V_m40C    0.11468 ns,  _85231_/Q to rout_flag
   PASS  clocks       44 of 44 items passed
         port_skew/func/slow_1p08V_125C/clk_host: 0.22234 ns (at most 0.6)
         port_skew/func/slow_1p08V_125C/clk_core: 0.20125 ns (at most 0.5)
         slew/func/typ_1p20V_25C: 111.82 ps (at most 150), _80407_/CLK
   PASS  ir           drop/VDD 0.91158 % (at most 1.6), drop/VSS 0.728 %
   PASS  drc          3 of 3 items passed, 6010 s
         note: not counted: 1134 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   PASS  lvs          26 of 26 items passed
   OPEN  electrical   25 of 37 items passed (capacitance: the 32 lb_ad ports at every corner, 9.29 pF at the slow corner against 2.4 pF, tool row)
   OPEN  routing      5 of 6 items passed (top layer, the 86 ports on bond pads, tool row)

The other checks passed: lock 2 of 2 (the locked limits compared), design
14 of 14, size (46,634 cells as the command counts them, buffers and ties
aside), placement, structure, antenna, bench 18 of 18, equivalence 6 of 6,
coverage (lines 97.73%, branches 95.84%), crossings 15 of 15, parasitics,
grid 11 of 11, corners 18 of 18, exceptions, constrained 33 of 33, sdc 45
of 45, gate simulation 24 of 24, macros 19 of 19, power (121.0 mW at the
typical corner over the BIST window), mutants (28 of 30 and 19 of 20,
survivors 2, 5 and 101), rtl 6 of 6 and goals. The two ``tool:`` rows
were tried again with the sign-off command at version 1.6d and fail as
before. The figures are the ``tringa-1.4`` rows of ``runs/signoff.csv``.

Against release 1.3 (R22), on the sign-off command's extraction:

.. code-block:: text

                                   1.3 (R22)     1.4 (R23)
   setup, every mode               +0.129 ns     +0.099 ns   (output setup of a ring output)
   setup between registers         +0.178 ns     +0.267 ns   (the spill clock gate's enable)
   hold, every mode                +0.090 ns     +0.062 ns   (rin_data[6] in shift and capture)
   clk_host port skew              0.246 ns      0.222 ns
   clock-pin slew, typical         137.9 ps      111.8 ps
   IR drop VDD / VSS               0.896/0.724%  0.912/0.728%
   power, BIST window              120.9 mW      121.0 mW
   wire length                     5.64 m        6.21 m

The worst setup is ``rout_data[6]``, whose last delay cell rule 2 kept
(0.087 ns on the flow's extraction); the worst hold is a ring input in the
test modes. Both are port paths, which the closure stage's rules 1 and 2
and the port budgets govern. The route of 1.4 is 10% longer than that of
1.3, from the same flow on 100 more cells; its cause was not looked into.

6 Own checks
============

``make signoff`` ran the own checks and their failing cases after the
sign-off command:

.. code-block:: text

   SCAN SHIFT PASS                  16 chains of 744 and 745, 11,912 scan flops
   X CHECK PASS: 29600 samples
   floorplan and scan plan          135 of 135 (utilization 50.5% at synthesis in the core set by the pad ring)
   PAD CHECK PASS
   SPARE CHECK PASS                 968 cells, 1.28% of 75,634 instances, worst 162.6 um
   POWER WORKLOADS PASS             bist 103.41 mW core, workload 80.12 mW core
   capacitance slow: PASS           85 violators, 32 lb_ad ports and 53 output pads under the board load
   capacitance typ: PASS            the same
   capacitance fast: PASS           the same
   BIST GATE PASS                   30,722 and 15,362 BIST_EN cycles, abort run passed

At the slow corner the capacitance check now finds no core pin: rule 6
took ``place23449/X`` (section 4).

The clock trees at the slow corner, on the hand-off extraction:

.. code-block:: text

   clock     registers macros buffers  gates  levels earliest_ns latest_ns skew_ns flop_skew_ns
   clk_core      10982     17    3031     93      18       2.405     3.445   1.040        0.536
   clk_tck         131      0      84      0       8       1.557     1.654   0.098        0.098
   clk_host        727      0     220      1      14       2.723     3.101   0.378        0.378
   clk_rin         314      0      59      1       4       1.116     1.142   0.026        0.026

Every failing case failed as it should: check-bad, pads-bad,
pad-table-bad, spares-bad, power-bad, bist-gate-bad, march-check-bad,
scan-shift-bad, x-check-bad and capacitance-bad. The ``make signoff`` at
c84029a, from the closure stage to the last failing case, took 185
minutes.

7 Not done
==========

The flow's extraction reads setup at +0.09 ns on the ``clk_core`` group
after the closure stage, and neither the ECO stage nor the closure stage
repairs setup above its margins (0.25 ns in the ECO's repair, 0.10 ns for
rule 5's drivers). Rules 5 and 6 were made on this layout and have run on
it only. The flow still reports its own ``scan_en`` bound at -0.58 ns
(section 3), which no sign-off mode has; the bound was not changed in this
release. A ``make gds`` from an empty folder at c84029a was not run; the
stages before the closure stage ran at 39cb5c3, whose inputs to them are
the same. The bench still runs with ``STREAMS`` at 4; at 12 the reset_core
and polling runs and one older errors step fail, as on the 1.3 RTL
(section 1).
