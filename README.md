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

**Not signed off yet.** Release 1.0 is being made from commit 4183742: one
`make signoff` in a fresh clone with an empty build folder (run R15). Until
its record lands, the figures below are those of R12 (commit faf921e). Since
R12 the RTL gained three fixes (R04, table 2), the bench gained checks for
the BIST March table, resets and a lost ring input clock, and the ECO gained
a buffer beside every weak driver on a near-critical path. The first release
candidate (R14, commit 0b87504) missed setup by 0.168 ns at sign-off, and
the ECO fix gave +0.233 ns on its routed layout (`runs/r13_post_freeze_rebuilds.rst`).

| Target (specification) | Limit | Measured, R12 at faf921e | Status |
|---|---|---|---|
| Setup at the slow corner with OCV, 100 MHz core | slack >= 0 | +0.022 ns, every mode (R10: -0.181 ns) | met |
| Hold at the fast corner, every mode | slack >= 0 | +0.009 ns | met |
| Host bus 9 ns in, 8 ns out, 2 ns hold; ring 4.0 ns in, 4.5 ns out | port budgets in every mode | sdc, constrained and slack port items pass | met |
| Clock skew at port registers, clock-pin slew | sign-off limits | clocks 44 of 44 items | met |
| Bypass latency | at most 6 core cycles | bench assertion holds in every run | met |
| Starting core utilization | 52% | core 3,985,609 um2 from 52% at freeze (R04) | met |
| Die area | at most 7,396,800 um2 (locked goal) | 7,396,800 um2 | met |
| Static IR drop at 1.25 x peak | 2% (1.6% at the peak) | 0.95% at the BIST peak, 121.17 mW | met |
| Antenna | 0 | 0 | met |
| DRC on the final GDS with seal ring and fill | clean, no waiver | clean: maximal, density and the other decks | met |
| LVS | clean | 26 of 26 items | met |
| Spare cells | >= 1%, every cell within 200 um | 968 cells, 1.37%, worst 167.4 um | met |
| Free row space | decap, then filler | decap before detailed routing, filler after | met |
| Slew, capacitance, fanout | kit and SDC limits, 9 pF board load | 0 pins over, except the 32 lb_ad ports (tool) | met, one `tool:` row |
| Routing layers | Metal1 to Metal5 | core on Metal2 to Metal5; 86 ports on bond pads (tool) | open (tool) |
| Bench, coverage, mutants, gate simulation | every run passes; coverage and mutant bars | 17 of 18 runs; reset_chip fails one check | open |
| Size | about 32,000 cells (estimate) | 45,353 cells at synthesis, 1,459,130 um2 routed | -- |

Open, each in `signoff/pending`:
- `tool:` electrical, the 32 `lb_ad` ports. The sign-off command holds the
  board's 9 pF load on a bidirectional port to the capacitance limit of the
  board's own driver, which the locked limits make at most drive 8
  (sg13g2_buf_8, 2.4 pF), below any board load. No layout can change it.
  The pads' own pins stay judged under `[[timing.macro_pin]]` and pass, and
  no other pin is over its limit.
- `tool:` routing top layer. The check counts the 86 chip ports as nets
  above Metal5, because their pins sit on the kit's bond pads in TopMetal2.
  The project's floorplan check holds signal routing to Metal1 to Metal5
  instead (0 signal nets above Metal5).
- Bench `+test=reset_chip`, and with it gatesim on both netlists, coverage
  and mutants, which run only when every bench run passes. The chip
  interface (table 8.2) says that an address phase before the fourth rising
  `lclk` edge after `rst_n` rises is ignored. The host reset synchronizer
  has two stages, so a phase sampled at the third edge is answered when
  `rst_n` rises early in the `lclk` period. The check stays in as a listed
  miss; closing it needs a three-stage host synchronizer (an RTL change and
  a rebuild) or a corrected table. Coverage and mutants last passed in R10's
  run, on the bench before these reset checks.

Noted, not a sign-off miss: the DRC run notes 1,134 markers of the kit's
recommended pad metal-exit rule (Pad.fR, 7 um) at the bond pads, where the
I/O cell's pad pin gives 3 um before the cell's supply bus. Meeting it would
need the bond pads set outward with a strap, a floorplan change.

Noted by reading, not by a test: the BIST controller does not run the March
of the specification (section 8, table 8.1) exactly. Its last element reads
in descending order where the table says ascending, and its second pass
repeats the first with an alternating-bit background (0x5555) where the
specification reverses every address order with all-zero and all-one data.
Both give six ascending and six descending sweeps a port, so the BIST log
cannot tell them apart. The specification or the RTL must be brought into
line.

Closed in R12: setup and every slew and capacitance miss of R10. SRAM
inputs and far SRAM outputs get their own buffer at the macro's pin edge,
repair keeps 20% off slew and capacitance limits and uses no drive-1
buffer, global-route repair keeps 0.3 ns in hand, and the ECO no longer
reroutes 2,500 untouched nets (R11 found the cause: extraction re-encodes
wires that the router then misreads). The ring output registers of
setup-short bits shed their scan load.

Own checks on the final netlist and layout (R12): scan shift through all
16 chains PASS, four-state reset check PASS (29,600 samples), floorplan and
scan plan 135 of 135, pads and the hand-off pad table PASS, spares PASS,
memory BIST on the final netlist PASS (all nine controllers, both address
orders on every port; `make bist-gate`). Each check's bad case fails as
expected. Peak power PASS: BIST draws 103.42 mW on the core supply against
80.25 mW for the traffic workload.

Release 1.0 has not been made: its run must be one `make signoff` from a
clean checkout, and R12 ran in a build folder that the flow stages had
filled step by step.

## Building

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, KLayout, Verilator, Icarus Verilog, xvfb (Debian package, for
the layout pictures), rumur (Debian package, for `make model` only) and the
`signoff` command, which is the project's sign-off and must be installed. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

| command | result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, the floorplan, pad and spare checks, early sign-off, four-state check |
| `make place` | synthesis, floorplan with the pad ring, power grid, scan, placement in `build/tringa/` |
| `make gds` | clock tree, routing, ECO, fill, seal ring and `build/tringa/final.gds` |
| `make handoff` | hand-off views in `build/tringa/handoff/`: GDS, abstract LEF, netlists, SPEF and timing models at the slow, typical and fast corners, the SDC of every mode, pad table, spare map, scan chains and a manifest |
| `make bist-gate` | memory BIST and BIST abort on the final netlist, log in the hand-off folder |
| `make signoff` | every stage, the BIST simulation, the hand-off views, the whole `signoff run --record` and the project's own checks |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder, and `BUILD_DIR` moves the flow's
folder, which `make signoff` also passes to the sign-off command. Each stage
is redone when the content of its inputs changes, not their dates. From an
empty build folder the flow to GDS takes about 90 minutes at 8 threads a
stage (R12), and the whole sign-off run about 80 minutes at 15 jobs. From
an empty build folder, `make ci` takes about 30 minutes on this machine (15
cores); a run from a fresh clone with an empty HOME passed at commit
6f42901, and `.ci/run` with an empty HOME passed at commit b3a34aa on a
build folder that already held the placed stage (3 minutes). While the
reset_chip miss stands, CI's bench call reports it as pending and measures
neither coverage nor mutants.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `tringa_chip`, core `tringa_core` |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the ring protocol and the sequence checker pipeline |
| `flow/` | Yosys and OpenROAD scripts per stage; `flow/sdc/` holds the constraints by mode |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks: floorplan and scan plan, pads, spares, peak power, scan shift, four-state reset |
| `doc/` | specification, chip interface, integration notes, design review, protocol model |
| `runs/` | run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the own checks must fail |
