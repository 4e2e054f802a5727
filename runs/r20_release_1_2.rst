=========================
R20 Release run of 1.2
=========================

R20 is the release run of 1.2: ``make signoff`` in a fresh clone with an
empty build folder, laying the chip out again from the RTL of R19 with the
release 1.1 changes in the sources. It took four starts. Each of the first
three stopped at a stage gate or a tool error, the cause was mended in the
sources, and the next start began again from an empty folder, except the
last, which resumed in the same clone from the stage whose script changed.

1 Starts
========

Table 1.1 gives each start.

Table 1.1 Starts of the release run

=======  ===========  =================================================  ======================================
Start    Commit       Stopped at                                         Mend
=======  ===========  =================================================  ======================================
1        1079f0e      global route, setup -0.73 ns after repair          head slot register, fb3aabf
2        fb3aabf      global route, setup -1.52 ns, then RSZ-3009        TNS repair, chain nets kept, 7f19e74
3        7f19e74      stopped by hand: exp1 met RSZ-3009 on a chain net  every chain input net kept, fcd8518
4        fcd8518      detailed route, RSZ-3003 on a chain net            chain nets freed in route, 6e4762d
4, on    6e4762d      BIST gate, abort judgement of a finished run       script judges sessions, ac1bcac
4, on    ac1bcac      end of the run                                     --
=======  ===========  =================================================  ======================================

Start 1 stopped at the gate of the global route stage, which saves no
database below -0.5 ns of setup. Every violating endpoint started at
``u_retry1.new_head_q``: the head of the new-packet queue read the queue,
then the slot's target and number through the sweep's look-up, then the
renumbering adder, into the number fields of every slot.

.. code-block:: text

   worst slack max -0.73
   tns max -87.97
   101 u_core.u_tx.u_retry1.seq_q <- u_core.u_tx.u_retry1.new_head_q
    40 u_core.u_tx.u_retry1.request_wait_q <- u_core.u_tx.u_retry1.new_head_q

The head's slot is now a register loaded with the entry that the head will
point to. An assertion holds it to the queue, and it fails on a copy of the
RTL whose register misses the write at the head (every bench run stops at
``head_slot_copy``).

Start 2 read -1.52 ns on the first global route, with 1,439 violating
endpoints in the write-gather unit, the sequence checker and both retry
stores. The worst paths carry long nets on drivers of the smallest size,
for example an xnor2_1 on 0.14 pF (1.45 ns) and a nand4_1 on 0.13 pF
(2.76 ns) in the gather's line compare. The stage's setup repair ran with
its default effort and stopped at -0.73 ns, and hold repair then stopped on
the pad net of ``rin_flag`` (RSZ-3009), whose loads are the delay cells of
the ring input chains. The tree stage already repairs in its TNS mode with
unlimited passes, and the global route stage now does the same. Raising the
tree stage's setup margin from 0.3 to 1.0 ns was tried on the same start
(exp2) and gave -1.64 ns on the first route, so it was left.

Trial exp1 ran the global route stage on the database of start 2. Its
repair reached -0.21 ns, and hold repair stopped again, now on a net between
two chain cells. Every input net of the ring input chains is now kept from
hold repair, which then finished:

.. code-block:: text

   hold repair: 68 ring input chain nets left to the delay chains
   global route: setup -0.268 ns on the fresh route, repairing again
   worst slack max -0.10
   worst slack min -0.18
   6_1_grt: done in 2110 s

Start 4 repeated exp1's global route exactly (-0.10 and -0.18 ns, TNS
-3.89 ns) and stopped at the start of detailed routing, where the route
stage inserts the test-mode delays on the same pad nets, which the database
still marked as kept (RSZ-3003). The route stage now frees them first. The
clone was advanced to 6e4762d and ``make signoff`` started again in it.
Every stage before detailed routing kept its content stamp and was not run
again.

At the BIST gate simulation the abort run now also starts BIST runs that
finish (the bench step for a BIST entry with writes in flight), and the
script took their done flags for flags set after an abort. It now counts a
session as aborted only when it ends short of its controller's March
length. The clone was advanced to ac1bcac and ``make signoff`` started again
there; the layout stages were not run again.

2 Layout
========

Stage times at 8 threads, from the starts that ran each stage:

.. code-block:: text

   1_synth: done in 58 s          48,004 cells, 3,434,645 um2 with pads and macros
   2_floorplan: done in 133 s
   3_pdn: done in 6 s
   4_place: done in 363 s
   5_cts: done in 155 s           setup +0.04 ns, hold -0.07 ns (placement estimate)
   6_1_grt: done in 2177 s        setup -0.10 ns, hold -0.18 ns, TNS -3.89 ns
   6_route: done in 1734 s        0 violations
   7_eco: done in 1221 s          setup -0.81 ns, hold +0.04 ns, 2,538,007 um2 (64%)
   8_finish: done in 118 s

The ECO stage left one setup miss on its own extraction, the ring input
``rin_data[14]``. The bit's six delay cells lie zigzag between y = 1,845
and 2,083 um at the west edge, and its register 480 um south of them:

.. code-block:: text

   u_pad_rin_data_14                   140.0   1910.0
   rin_data_14_test_delay_035764       381.1   1844.6
   rin_data_14_test_delay_135765       360.0   2082.8
   rin_data_14_delay_034393            375.8   1844.6
   rin_data_14_delay_134394            370.6   1840.9
   rin_data_14_delay_234395            360.0   2079.0
   rin_data_14_delay_334396            368.6   1848.4
   _83307_                             360.5   1368.4

Each cell then drives 0.06 to 0.09 pF and takes 0.9 to 1.2 ns, against
about 0.7 ns on a short net. The chain cells are dont_touch after the tree
stage, so no later repair moved or resized them.

3 Sign-off
==========

The sign-off command ran at ac1bcac with 15 jobs (4,997 s for the whole
``make signoff`` from the BIST gate on):

.. code-block:: text

   SIGNOFF FAIL tringa-1.2 (not signed off): 24 passed; failed: slack, clocks; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4746 s
         note: not counted: 1134 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   PASS  goals        3 of 3 items passed

The other checks:

.. code-block:: text

   PASS  design 14/14, size 2/2, placement 3/3, structure 7/7, bench 18/18
   PASS  antenna 1/1, equiv 6/6, grid 11/11, crossings 15/15, parasitics 3/3
   OPEN  electrical   25 of 37 items passed (capacitance, the 32 lb_ad ports, tool row)
   PASS  corners 18/18, coverage 5/5, exceptions 3/3, constrained 33/33, sdc 45/45
   FAIL  slack        72 of 78 items passed
         setup/func/slow_1p08V_125C: -0.78902 ns, rin_data[14] to _83307_/D; 1 of 25203 endpoints miss
         output_hold/func/fast_1p32V_m40C: -0.003934 ns, _83209_/Q to rout_data[7]; 1 of 52 endpoints miss
         (the same in bist; output hold also in shift and capture)
   FAIL  clocks       42 of 44 items passed
         port_skew/func/slow_1p08V_125C/clk_host: 0.6254 ns (at most 0.6), _78398_/CLK at 3.441, mean 2.816; 4 of 90 port registers over
   PASS  macros 19/19, gatesim 24/24, power 6/6, mutants 2/2, ir 2/2
   OPEN  routing      5 of 6 items passed (top layer, the 86 ports on bond pads, tool row)
   PASS  rtl 6/6, lvs 26/26

Wire length is 6,050,120 um and power 121.35 mW (runs/signoff.csv, rows
tringa-1.2). Static drop is 0.91% on VDD and 0.78% on VSS at 110 mW over the BIST
window. Mutants 28 of 30 and 19 of 20 are caught (survivors 2, 5 and 101).
The two ``tool:`` rows were tried again with the sign-off command at
version 1.6d and fail as before.

4 Own checks
============

The own checks and their failing cases ran in the release clone beside
the sign-off command, at lower priority and with the built stages taken as
they were, because the whole run would otherwise have ended after the
working session. ``make signoff`` stopped when the sign-off command
returned FAIL, before its own copy of them.

.. code-block:: text

   SCAN SHIFT PASS                  16 chains, 11,813 scan flops
   X CHECK PASS: 29600 samples
   floorplan and scan plan          135 of 135
   PAD CHECK PASS
   SPARE CHECK PASS                 968 cells, 1.30% of 74,469 instances, worst 164.9 um
   POWER WORKLOADS PASS             bist 103.58 mW core, workload 80.27 mW core
   capacitance slow: PASS           85 violators, 32 lb_ad ports and 53 output pads under the board load
   capacitance typ: PASS            the same
   capacitance fast: PASS           the same
   own-checks exit 0 after 1351 s

The clock trees at the slow corner, on the hand-off extraction:

.. code-block:: text

   clock     registers macros buffers  gates  levels earliest_ns latest_ns skew_ns flop_skew_ns
   clk_core      10883     17    3066     93      18       2.163     3.367   1.205        0.723
   clk_tck         131      0      68      0       7       1.419     1.510   0.091        0.091
   clk_host        727      0     227      1      15       2.675     3.542   0.867        0.867
   clk_rin         314      0      59      1       4       1.121     1.145   0.024        0.024

Every failing case failed as it should: check-bad, pads-bad,
pad-table-bad, spares-bad, power-bad, bist-gate-bad, march-check-bad,
scan-shift-bad, x-check-bad and capacitance-bad (``u_pad_rst_n/p2c`` with
1 pF of extra load), in 2,173 s with the own checks.

5 Not done
==========

The three sign-off misses are not mended. Each wants an ECO stage on the
routed database: the ``rin_data[14]`` chain placed in a line between its
pad and register, one more delay cell on ``rout_data[7]``, and the four
late ``clk_host`` port registers moved to an earlier leaf of their tree.
The session ended before another layout run could be made.
