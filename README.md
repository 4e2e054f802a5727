# Tringa-SMA

Tringa-SMA is a shared-memory cluster adapter in IHP SG13G2. It sits on a PCI
card behind the card's PCI-to-local-bus bridge and joins up to 64 hosts in a
unidirectional ring of 16-bit links with forwarded 100 MHz clocks. The local
bus sees 1,024 windows of 64 KB mapped onto other nodes' memory. Remote loads
are served from prefetched 64-byte lines, and posted writes are gathered into
64-byte packets that travel with CRC-16 under a sequence, acknowledgement and
retry protocol. The chip is one flat core with nine SRAM macros at 100 MHz
inside a 100-pad ring, on a 2,680 x 2,760 um die.

![Chip layout](runs/layout.png)

## Status

**Release 1.1 is commit a756860, tag `v1.1`.** It was made by one `make
signoff` in a fresh clone of that commit with an empty build folder, run
R18 (242 minutes; record `runs/r18_release_1_1.rst`, figures in
`runs/signoff.csv`). The sign-off command's verdict:

    SIGNOFF OPEN tringa-1.1 (not signed off): 27 passed; open: routing, electrical; not applicable: lock, rebuilt, levels, faults, record

The chip is not signed off. The two open checks are the two `tool:` rows
of `signoff/pending`, as in 1.0, and nothing else failed.

What changed since 1.0 (commit d8144c0):
- **Stale prefetch line.** A late response to a read request reported
  lost, or one that a peer delivers again after a core reset, filled the
  next request's slot with the old line (a known weakness of 1.0). Each of
  the four read trackers now sends a one-bit request generation in TAG [2],
  inverted at every request it commits, and the end of a response of the
  other generation is dropped. Only the chip reset clears the generations,
  through their own two-flop synchronizer. What is left is stated in the
  specification, section 2.4: a late response can still be taken after an
  even number of requests of its tracker while it was on the ring, or by
  the first or second request after a chip reset. A 1.0 node works with a
  1.1 node in both roles.
- **Constraints.** `tms` and `tdi` change at the falling edge of `tck`
  (input delay 48 to 52 ns, was 20 ns), and `scan_en` is free in the
  capture mode with an input delay of 18 to 22 ns against `clk`, so that
  mode now times 11,936 scan-enable endpoints.
- **Bench.** Two new steps in the `errors` and `reset_core` runs fail on
  the 1.0 RTL and pass on 1.1, and the RIN_IN_RESET release is held to
  the chip interface's bound of 90 ns.
- **Capacitance.** Three core outputs of the 1.0 layout were over their
  300 fF limit at the slow corner (`_77744_/Q` 317 fF, `place21687/X`
  308 fF, `place21678/X` 301 fF). The sign-off items that hold them also
  hold the 32 `lb_ad` ports of the pending `tool:` row, so the 1.0 verdict
  did not show them. The ECO buffers each with a spare buf_2.
- **Layout.** A metal-only ECO on the 1.0 database (`flow/eco_1_1.tcl`)
  wires 38 spare cells in 16 groups: 6 flops, 8 mux2, 5 nor2, 6 a21oi,
  7 buf_2 and 6 inverters (4 of them antenna loads). No cell was added,
  removed, moved or resized. The six spare flops are outside the scan
  chains; the scan shift check covers the other 11,845 flops in 16 chains
  as in 1.0.

The 1.0 RTL, constraints and flow scripts are unchanged; the 1.1 changes
to RTL, bench and constraints are the patches in `eco/1.1`, applied by
make to a copy under `build/tringa_1_1/src`.

| Check of release 1.1, R18 at a756860 | Result |
|---|---|
| New bench steps on the 1.0 RTL (R17) | both fail (stale line returned), as they must |
| Bench, coverage, mutants on the patched RTL | bench 18 of 18 items (12 runs); lines 96.9%, branches 94.6%; 28 of 30 and 19 of 20 mutants caught |
| Equivalence with the patched synthesis, RTL check | 6 of 6, 6 of 6 |
| Frozen: base layers, ports, pins, outline, TopVia1 to TopMetal2 | 8 of 8; 0 cells added, removed, moved or resized; 109 nets rerouted (goal at most 160) |
| Setup and hold, every mode and corner | 78 of 78 items; setup +0.233 ns, hold +0.088 ns (as 1.0) |
| Crossings, clocks, gate simulation | crossings 14 of 14, clocks 44 of 44, gate simulation 24 of 24 |
| DRC with seal ring and fill, LVS | DRC 0 markers (3 of 3 items, 5,006 s), LVS 26 of 26 |
| Antenna | 0 nets over the ratio (1 of 1 item) |
| Slew, capacitance, fanout | slew and fanout 0 pins over; capacitance only the 32 lb_ad ports (tool), at every corner |
| Static IR drop | 1.03% (12.3 mV) at 120.54 mW |
| Spare cells | 38 used in 16 groups, 930 remaining (1.32%); spare check PASS |
| Base layers of the 1.0 and 1.1 GDS | identical (18 layers below Metal1), base-layer check PASS |
| Wire length | 5,471,232 um, 7,885 um more than 1.0 |
| BIST simulation on the ECO netlist, hand-off views | bist and bist_abort pass; views at the slow, typical and fast corners, one corner a session |
| Own checks and their failing cases | scan shift, four-state reset (29,600 samples), floorplan 135 of 135, pads, spares, peak power, base layers, clock trees, BIST bench of the RTL: all pass; all ten failing cases fail as expected |

The 1.0 layout that the ECO starts from was rebuilt in R18 from the
unchanged files. Its final DEF has the content hash of R17's rebuild
(`9bd061ee...`), and its GDS differs from R17's only in the dates of the
library and cell records.

Open, each in `signoff/pending` (tried again with the sign-off command at
version 1.6d in R18, failing as before):
- `tool:` electrical, the 32 `lb_ad` ports. The sign-off command holds the
  board's 9 pF load on a bidirectional port to the capacitance limit of the
  board's own driver, which the locked limits make at most drive 8
  (sg13g2_buf_8, 2.4 pF), below any board load. No layout can change it.
  The pads' own pins stay judged under `[[timing.macro_pin]]` and pass. In
  1.1 no other pin is over its limit.
- `tool:` routing top layer. The check counts the 86 chip ports as nets
  above Metal5, because their pins sit on the kit's bond pads in TopMetal2.
  The project's floorplan check holds signal routing to Metal1 to Metal5
  instead (0 signal nets above Metal5).

Listed for 1.1, not a sign-off miss: the ECO keeps the wires of existing
nets, so a load that moved to a new net can leave a stub on its old net
(how much of the 7,885 um is stubs was not measured); the patched copy
under `build/tringa_1_1/src` sources its SDC files by absolute path and
breaks if its folder is moved (R18 record, section 6); the layout picture
above is the 1.0 layout, which the metal-only ECO leaves unchanged below
Metal1. The weaknesses listed for 1.0 below, other than the capacitance
miss and the three constraints, stand for 1.1.

**Release 1.0 is commit d8144c0.** It was made by one `make signoff` (now
`make signoff-1.0`) in a fresh clone of that commit with no build folder,
run R16 (174.5 minutes; record in `runs/r16_release_1_0.rst`, figures in
`runs/signoff.csv`, picture above). Every step passed. The sign-off
command's verdict:

    SIGNOFF OPEN tringa (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The chip is not signed off. The two open checks are the two `tool:` rows
below; under the capacitance row three core outputs also miss their limit
(found in R18, see below). The lock check had nothing to compare in the
clone; `signoff lock` in the project's checkout passes.

| Target (specification) | Limit | Measured, R16 at d8144c0 | Status |
|---|---|---|---|
| Setup at the slow corner with OCV, 100 MHz core | slack >= 0 | +0.233 ns, every mode (typical +1.347, fast +1.950) | met |
| Hold at the fast corner, every mode | slack >= 0 | +0.088 ns (slow +0.290, typical +0.165) | met |
| Host bus 9 ns in, 8 ns out, 2 ns hold; ring 4.0 ns in, 4.5 ns out | port budgets in every mode | sdc, constrained and slack port items pass | met |
| Clock skew at port registers, clock-pin slew | sign-off limits | clocks 44 of 44 items | met |
| Bypass latency | at most 6 core cycles | bench assertion holds in every run | met |
| Starting core utilization | 52% | core 3,985,609 um2 from 52% at freeze (R04) | met |
| Die area | at most 7,396,800 um2 (locked goal) | 7,396,800 um2 | met |
| Static IR drop at 1.25 x peak | 2% (1.6% at the peak) | 1.03% (12.3 mV) at the BIST peak, 120.50 mW | met |
| Antenna | 0 | 0 | met |
| DRC on the final GDS with seal ring and fill | clean, no waiver | 0 markers (3 of 3 items) | met |
| LVS | clean | 26 of 26 items | met |
| Spare cells | >= 1%, every cell within 200 um | 968 cells, 1.37%, worst 160.4 um | met |
| Free row space | decap, then filler | decap before detailed routing, filler after | met |
| Slew, capacitance, fanout | kit and SDC limits, 9 pF board load | slew and fanout 0 pins over; capacitance: the 32 lb_ad ports (tool) and, at the slow corner, three core outputs at 301 to 317 fF against 300 fF (found in R18) | **missed** (three core outputs, mended in 1.1), one `tool:` row |
| Routing layers | Metal1 to Metal5 | core on Metal2 to Metal5; 86 ports on bond pads (tool) | open (tool) |
| Bench, coverage, mutants, gate simulation | every run passes; 90% lines and branches; 85% and 70% of mutants | 18 of 18 runs; 96.7% lines, 94.5% branches; 26 of 30 and 19 of 20 mutants; 24 of 24 netlist runs | met |
| Size | about 32,000 cells (estimate) | 45,553 cells at synthesis, 1,460,948 um2 routed | -- |

Open, each in `signoff/pending`:
- `tool:` electrical, the 32 `lb_ad` ports. The sign-off command holds the
  board's 9 pF load on a bidirectional port to the capacitance limit of the
  board's own driver, which the locked limits make at most drive 8
  (sg13g2_buf_8, 2.4 pF), below any board load. No layout can change it.
  The pads' own pins stay judged under `[[timing.macro_pin]]` and pass. At
  the slow corner the same items also hold three core outputs of 1.0 over
  their 300 fF limit (`_77744_/Q` 317 fF, `place21687/X` 308 fF,
  `place21678/X` 301 fF). They are a miss of the 1.0 layout, not of the
  tool: the R16 record counted 0 core capacitance misses because the
  verdict showed only the pending row. Release 1.1 mends them.
- `tool:` routing top layer. The check counts the 86 chip ports as nets
  above Metal5, because their pins sit on the kit's bond pads in TopMetal2.
  The project's floorplan check holds signal routing to Metal1 to Metal5
  instead (0 signal nets above Metal5).

Both rows were tried again with the sign-off command at version 1.6d on the
R15 layout before the release run, and on the rebuilt 1.0 layout in R18,
and failed as before.

Own checks of R16, each followed by its bad case, which failed as expected:
scan shift through all 16 chains PASS, four-state reset check PASS (29,600
samples), floorplan and scan plan 135 of 135, pads and the hand-off pad
table PASS, spares PASS, peak power PASS (BIST draws 103.14 mW on the core
supply against 79.98 mW for the traffic workload), memory BIST on the final
netlist with the March check PASS, BIST bench of the RTL PASS.

The hand-off views of R16 are those of `make handoff` below. Their own
extraction reads setup +0.21 ns at the slow corner and hold +0.07 ns at the
fast one.

After the release, commit 608be6e adds the chip interface's rule for
HSTATUS.RIN_IN_RESET with `rin_clk` stopped and a bench check of it. It
changes no RTL, constraint or script. On R16's final netlist the bench,
coverage, mutant and gate-simulation checks pass at 608be6e, with 28 of 30
mutants caught (mutants 18 and 22 now caught) and the other figures
unchanged.

Listed, not a sign-off miss:
- The DRC notes 1,134 markers of the kit's recommended pad metal-exit rule
  (Pad.fR, 7 um) at the bond pads, where the I/O cell's pad pin gives 3 um
  before the cell's supply bus. Meeting it would need the bond pads set
  outward with a strap, a floorplan change.
- Surviving mutants: 2 (the first stage of the ring input buffer reset
  synchronizer, which releases the elastic buffer's write side one ring
  clock edge early and changes nothing at the ports), 5 (the BIST failing
  address, caught only by the stuck cell of the BIST bench, which the
  sign-off bench may not hold) and 100 (gather staging under the BIST
  quiesce, which changes nothing at the ports). At the release commit 18
  and 22 survive too.
- The hand-off timing views use the flow's extraction, a little more
  pessimistic than sign-off. In the release's hand-off the manifest gives
  no commit for the BIST log, which another target writes. Since commit
  fb23637 the log names its commit and the manifest takes it from there
  (tried on R16's netlist, not yet in a release run).
- The ring output delay chains are not placed at their pads. In R13 one
  chain ended 150 um from its pad, whose input slew then rose to 0.49 ns,
  and that bit missed setup by 0.044 ns. All ring outputs pass in R16.
- In 1.0 `tms` and `tdi` are constrained with a 20 ns input delay, where a
  tester changes them at 50 ns, and `scan_en` is untimed in the shift and
  capture modes. The 1.1 constraints correct both.

## Building

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, KLayout, Verilator, Icarus Verilog, xvfb (Debian package, for
the layout pictures), rumur (Debian package, for `make model` only) and the
`signoff` command, which is the project's sign-off and must be installed. The kit is read from `$PDK_ROOT/ihp-sg13g2`.
`scripts/check_tools.sh` runs first in `make signoff` and `make ci` and
stops within seconds with one line for each missing program, Python module
or kit folder (R17: 2.6 s with `xvfb-run` hidden).

| command | result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, the floorplan, pad and spare checks, early sign-off, four-state check |
| `make place` | synthesis, floorplan with the pad ring, power grid, scan, placement in `build/tringa/` |
| `make gds` | clock tree, routing, ECO, fill, seal ring and `build/tringa/final.gds` |
| `make handoff` | hand-off views in `build/tringa/handoff/`: GDS, abstract LEF, netlists, SPEF and timing models at the slow, typical and fast corners, the SDC of every mode, pad table, spare map, scan chains and a manifest |
| `make bist-gate` | memory BIST and BIST abort on the final netlist with the March check, log in the hand-off folder |
| `make bist-rtl-checks` | the BIST bench on the RTL: March check and a stuck SRAM cell, which bind into the SRAM models |
| `make eco-source`, `make eco-synth` | the copy of `rtl/`, `tb/` and `flow/` under `build/tringa_1_1/src` with the patches of `eco/1.1`, and its synthesis |
| `make eco-gds` | the ECO on the 1.0 final database, then fill, seal ring and `build/tringa_1_1/final.gds` |
| `make eco-handoff`, `make eco-bist-gate` | hand-off views and the BIST simulation of the ECO layout in `build/tringa_1_1/handoff/` |
| `make signoff` | release 1.1: the 1.0 flow to GDS, the ECO, its BIST simulation and hand-off views, `signoff run signoff/tringa_1_1.toml --record` and the project's own checks with their failing cases |
| `make signoff-1.0` | release 1.0 as it was released: every stage, the BIST simulation, the hand-off views, `signoff run signoff/tringa.toml --record` and the own checks |
| `make tools` | the tool check that `make signoff`, `make signoff-1.0` and `make ci` run first |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder, and `BUILD_DIR` moves the flow's
folder, which `make signoff` also passes to the sign-off command. Each stage
is redone when the content of its inputs changes, not their dates. From an
empty build folder the 1.0 flow to GDS takes about 85 minutes at 8 threads
a stage, the 1.1 ECO to its GDS and views about 30 minutes, the sign-off
run of 1.1 about 84 minutes at 15 jobs, and all of `make signoff`
242 minutes (R18); `make signoff-1.0` took about 175 minutes (R16). A
fresh clone of commit 8236052 ran `.ci/run` (which calls `make ci`, with
the 1.1 bench) with an empty HOME and passed in 830 s, on a machine busy
with R18.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `tringa_chip`, core `tringa_core` |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the ring protocol and the sequence checker pipeline |
| `flow/` | Yosys and OpenROAD scripts per stage; `flow/sdc/` holds the constraints by mode |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks: floorplan and scan plan, pads, spares, peak power, scan shift, four-state reset, base layers, clock trees, tools |
| `eco/1.1/` | release 1.1 patches of the RTL, the bench and the constraints, applied to a copy by make |
| `doc/` | specification, chip interface, integration notes, design review, protocol model |
| `runs/` | run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the own checks must fail |
