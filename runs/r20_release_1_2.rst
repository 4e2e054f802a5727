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
4, on    6e4762d      under way                                          --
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

The run goes on from detailed routing; its results are entered here when
it ends.
