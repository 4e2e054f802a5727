=========================================
R05 Early sign-off on the placed database
=========================================

1 Purpose
=========

The first placed database with scan stitched (commit 5e3a515 of the flow,
RTL of commit 8ee6404) was held to the sign-off limits before routing:
constraints in every mode and corner, crossings, structure, size, macros,
grid and placement.

2 What was run
==============

``signoff run signoff/tringa.toml --early build/lead/4_place.odb`` (a copy
of ``build/tringa/4_place.odb``), then ``--only crossings,structure`` and
``--only size,structure,macros,grid,placement`` with ``-D
database=../lead/4_place``. Ideal clocks and no parasitics, as the early run
states.

3 First result and causes
=========================

The first early run failed two checks. The tool's lines:

.. code-block:: text

   FAIL  constrained  29 of 33 items passed
     fail crossings/func: clk_host to clk_core: no bound on the paths to _63035_/SCD, _63498_/SCD and 12 more
     fail input_delay/shift: 16 inputs have no set_input_delay: lb_ad[16], lb_ad[17], ...
   FAIL  sdc          37 of 45 items passed
     fail input_delay/func: tdi, tms: no [[timing.port]] gives input_ns
     fail output_delay/shift: lb_ad[0], ... no [[timing.port]] gives output_ns

- The chain heads' scan data pins hang on the lb_ad[15:0] input pads. The
  functional SDC had a false path from those inputs to clk_core, which
  removes the crossing's bound. The scan flops do not sample SCD while
  scan_en is low, so the fix disables only the chain heads' CLK-to-SCD
  checks in the functional modes, found by query from the pads' nets.
- In the scan modes the upper half of lb_ad, which carries scan outputs, is
  still an input of the bus logic and had no input delay.
- The locked limits give budgets only for the local bus and ring ports, so
  the test access port and the scan-mode budgets were added to the
  configuration.

The crossings check listed 3,331 crossings with no entry in the functional
modes; they were entered by scheme: Gray pointers, core and TAP levels,
reset releases, FIFO and elastic-buffer words, and the test-mode reset
bypass. The grid check found 14,914 supply pins of repair buffers on no
net, because placement saved the database without a final
``global_connect``.

4 Result after the fixes
========================

Table 1 gives the checks before and after (commits 9d036d5 to bad7f23).

===========  ==============  ==================
Check        Before          After
===========  ==============  ==================
constrained  29 of 33        33 of 33
sdc          37 of 45        45 of 45
exceptions   3 of 3          3 of 3
crossings    3 of 6          14 of 14
structure    7 of 7          7 of 7
size         2 of 2          2 of 2 (43,151 synthesized cells)
macros       19 of 19        19 of 19
grid         10 of 11        fix committed, not yet re-run
===========  ==============  ==================

5 Not checked
=============

Slack is not judged by an early run, and the grid fix is checked on the
next placed database. The multiple-clock warning that OpenSTA's
``check_setup`` prints for the host and ring-input registers in the
functional modes was not traced; the early run's constrained check passes.
