=====================================
R08 Detailed route and first sign-off
=====================================

1 Purpose
=========

The global-routed database of R07 (RTL f5919a4) was routed in detail, and
the sign-off command was run on the routed database before the ECO stage to
see what the ECO must repair.

2 Detailed route
================

``make route`` from 6_1_grt.odb, 8 pinned threads, 2,512 s. The first
detailed route converged in five passes (8,357, 2,672, 1,962, 15 and 0
markers). check_antennas then found 17 nets; one repair round and a second
detailed route left no marker and no antenna violation.

=====================  ==========
Figure                 Value
=====================  ==========
router markers         0
antenna violations     0
wire length            5,425,743 um
Metal2 / 3 / 4 / 5     1,254,859 / 1,983,066 / 1,232,540 / 955,277 um
vias                   512,218
cell area, util.       2,461,971 um2 (62%)
=====================  ==========

Signals are routed on Metal2 to Metal5; Metal1 carries only pin access.

3 Sign-off on the routed database
=================================

``signoff run signoff/tringa.toml --only placement,macros,grid,routing,
antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,structure,crossings,size,goals -D database=../lead/6_route``.
The tool's main lines:

.. code-block:: text

   PASS  antenna      (the pending row for antenna was then void)
   FAIL  grid         404 supply pins are on no net of their kind: rout_data_0_delay_029203/VDD, ...
   OPEN  parasitics   363 of 63472 loaded nets have no or partial parasitics: spare_0_tie_0, ...
   OPEN  slack        setup/func/slow_1p08V_125C: -4.1725 ns, _70589_/Q to _71244_/D; 1938 of 25301 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.010485 ns; hold/shift/fast_1p32V_m40C: -0.061127 ns, lb_be_n[1] to _72367_/D
   OPEN  electrical   slew/func/slow_1p08V_125C: 510 pins over; worst _57035_/A 4.173 ns (at most 2.507)
   OPEN  clocks       slew/func/typ_1p20V_25C: 321.78 ps (at most 150), _72361_/CLK; 9 of 12084 pins over
                      port_skew/shift/slow_1p08V_125C/clk_core: 1.3417 ns (at most 1.2); 6 of 123 port registers over
   ERROR structure    yosys: Cannot add cell `\spare_0_tie_0' because a signal with the same name was already created
   PASS  placement, macros, corners, sdc, constrained, exceptions, size

4 Diagnosis
===========

- Setup. The worst path runs from a retry-control register through a buf_1
  that drives 0.25 pF with 1.57 ns of slew and an a221oi_1 that drives
  0.21 pF with 4.08 ns of slew: long routed wires that placement estimated
  short. The 510 slew violations are the same nets. Electrical repair on the
  extracted parasitics is the cure, which the ECO stage does.
- Grid. The delay cells that balance the ring outputs against the forwarded
  clock were added in the clock-tree stage after the last global_connect.
- Parasitics and structure. The spare groups' tie nets carried the names of
  their tie cells, so the written netlist and the parasitics could not tell
  them apart. The nets are routed; the ECO stage renames them, and the
  global-route script now names them apart (commit of this record).
- Clock slew at nine clock pins of the host domain and port skew of six
  host registers in the scan modes remain for the ECO and a later tree
  adjustment.

5 Fix that followed
===================

The ECO stage reads extracted parasitics, repairs slew, capacitance and
setup, then hold, legalizes only new and resized cells, reroutes the nets
it touched, repairs antennas again, connects supplies and renames the
clashing nets. Its first run stopped on RSZ-0089 (no wire resistance for new
buffers) and was restarted with the flow's wire RC. Figures after the ECO
are in the run table.

6 ECO runs
==========

The ECO stage ran twice on the routed database. Repair on the extracted
parasitics took setup from -4.17 ns to -0.36 ns (TNS -11.6 ns) with 568
buffers and 163 resized cells, and hold repair followed. Both runs then
stopped in the ECO's detailed route on existing wires:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2319.84, 604.8) end=(2360.16, 608.16),
                    layer Metal3 on net rout_data_0_delayed29204
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2219.04, 862.26) end=(2221.92, 909.72),
                    layer Metal3 on net u_core.u_tx.u_retry1.port_a_data[26]
   Error: eco.tcl, 152 DRT-1010

72 nets carry such wires, among them the ring-output delay nets that reach
the east pads off the routing grid. The second run also rerouted the nets of
resized cells, which did not change the list, so the wires are not made by
the ECO's own edits. The next step is to destroy the wires of every net
that the checker names, as the closing notes advise for DRT-1231, and to
route the pad nets on the grid in the first place. No ECO database was
saved.

7 Finish on the routed database
===============================

To exercise the finish stage on a real routed layout, the routed database
before the ECO was finished in a separate build folder (build/noeco, a copy
of 6_route.odb as the ECO's output, outside make's own chain): GDS merge,
seal ring and tiled fill took 146 s and wrote final.gds. On that finished
layout sign-off's routing check passed five of six items (router rules,
opens, shorts and pins inside the die); the sixth is the top-layer item of
the 86 chip ports on the bond pads. Antenna passed; the grid item of the
delay cells stood as before, and the clock-tree stage now connects them.
The DRC and LVS decks on this GDS had not finished at the end of the
session.
