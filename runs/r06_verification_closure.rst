=============================
R06 Coverage and mutant bars
=============================

1 Purpose
=========

Sign-off requires the benches to reach 90% of the RTL's lines and branches
and to catch 26 of 30 mutants drawn over all modules and 14 of 20 in
control logic. These runs decided which bench checks were added after the
twelve runs first passed.

2 What was run
==============

``signoff run signoff/tringa.toml --only coverage`` and ``--only mutants``
with the default draw (seed 1), and one ``--seed 2`` draw for comparison.

3 Results
=========

Table 1 gives the figures in order.

=============================  ==========  ==========  ==========  ========
Run                            Lines       Branches    All         Control
=============================  ==========  ==========  ==========  ========
first full bench, 13095e9      95.68%      93.10%      21 of 30    15 of 20
checks for survivors, ae601a0  --          --          25 of 30    15 of 20
seed 2 draw, ae601a0           --          --          22 of 30    15 of 20
peer restart test, f5919a4     --          --          26 of 30    15 of 20
=============================  ==========  ==========  ==========  ========

Each added check was seen to fail on a broken copy of the RTL or on the
mutant it answers. The checks that moved the figures:

- Four source and class pairs with acknowledgements pending at once, one
  echo each with its own number (mutants 3 and 29). Mutant 3 had escaped
  because it inverted only the fourth entry of the pending table.
- Exactly 24 unacknowledged responses held in retry store 1, in two rounds
  (mutant 27).
- BIST of retry store 0 alone, twice, with done equal to the mask
  (mutant 24).
- A far node that restarts while the node holds 24 unacknowledged lines
  for it (mutant 8). This test failed on the frozen RTL: the restart sweep
  renumbered its first slot twice, so only 8 of the 24 lines were delivered
  again. The RTL fix is commit f5919a4, made after freeze for this failing
  test.

4 Survivors left
================

- Mutant 5 (the BIST compare address) shows only on a faulty macro, and
  the kit's SRAM models give the bench no fault to inject.
- Mutants 2, 18 and 22 sit in the ring-input reset synchronizers. The chip
  interface gives no bound on the time from clearing RESET_CTRL.RIN to
  RIN_IN_RESET reading 0, so no check at the pins can catch them.
- Control mutants 92, 93, 95, 101 and 105 were not worked on, since that
  draw passes its bar.

The seed 2 draw catches 22 of 30 over all modules: the seed 1 figure rests
partly on checks aimed at its survivors.
