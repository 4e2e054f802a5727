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

**Release 1.2 is commit ab93992.** It is not signed off: the sign-off
command leaves two checks open, both on its pending list as faults of the
check (`tool:` rows below); every other check passes. The layout was built
by `make signoff` in one release clone: run R20 laid the chip out from the
RTL through the ECO stage (record `runs/r20_release_1_2.rst`), and run
R21 resumed in the same clone at ab93992 from the new closure stage, whose
scripts were the only changed inputs (record
`runs/r21_release_1_2_closure.rst`). The figures below and in
`runs/signoff.csv` (rows `tringa-1.2`) and the picture above come from R21;
later commits change only documents and run records. The sign-off
command's verdict:

    SIGNOFF OPEN tringa-1.2 (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The first pass through sign-off (R20) failed on three items, which the
closure stage (`flow/closure.tcl`, `make closure`, between the ECO stage
and the GDS) now mends by rule on the routed database:
- setup -0.789 ns from `rin_data[14]` to its register: the bit's six kept
  delay cells had been legalised in a zigzag. Input chains that detour by
  more than 100 um and keep under 1 ns of setup are placed again evenly
  from the pad to the register; `rin_data[14]` now keeps 0.94 ns on the
  flow's extraction.
- output hold -0.004 ns on `rout_data[7]` at the fast corner: each ring
  output with under 0.1 ns of setup or hold gets the last delay cell that
  leaves the larger of the two, read one corner a session. Twelve ports
  changed; the worst ring output now keeps 0.132 ns of setup and 0.124 ns
  of hold in sign-off.
- `clk_host` port skew 0.625 ns against 0.6 ns: one host-tree net ran
  1.5 mm with 0.48 ns of wire delay. Clock-tree nets with over 0.3 ns of
  wire delay get a buf_16 repeater; the skew is now 0.323 ns.

What changed since 1.1 (commit a756860):
- **RTL repairs.** Release 1.1 was driven at its ports against the chip
  interface and the specification, and twenty defects were found. Six were
  serious: a STRICT read overtook earlier writes to other lines of its
  node, a line could be held by two trackers so that a word was returned
  twice, RESP_HEADER did not restart a started response, a read answered
  pending before its request was never requested, a write waiting at a
  retry-limit drop was applied twice, and an acknowledgement just before a
  peer's reset notice was half applied. The design review, table 4.1, lists
  all twenty with their repairs. Each has a bench step that fails on the
  1.1 RTL and passes on 1.2 (record `runs/r19_release_1_2_repairs.rst`).
- **One layout from the sources.** The request generation, its bench steps
  and the constraints of 1.1, which were patches applied by make to a
  copy, are now in `rtl/`, `tb/` and `flow/sdc/`. The whole chip is laid
  out again from the RTL. The scripts and patches of the 1.1 ECO
  (`flow/eco_1_1.tcl`, `eco/1.1/`, `signoff/tringa_1_1.toml`,
  `scripts/check_base_layers.py` and its failing case, the spare check's
  used-spares case) stay in the tree outside the build and CI; they run at
  commit a756860 with `make signoff` there.
- **Line rate at reset values.** The workload run measures with every
  register at its reset value (FAIR_WAIT 256, RING_TURN 800), where it
  wrote 64 and 64 before.
- **Flow.** The global route stage repairs setup in its TNS mode with
  unlimited passes, as the tree stage does, and its hold repair and the
  route stage's test-mode delays handle the ring input delay chains
  without the tool errors that stopped the first release starts. The retry
  store keeps the head of its new-packet queue in a register (R20 record,
  section 1). The closure stage is new (above).
- **Capacitance check.** The sign-off command's pending capacitance row
  covers every capacitance item, so the project's own check now stands in
  for every pin other than the board-loaded ports and pads, at every corner
  (`make capacitance`, with a failing case).

Table of targets against the release run R21:

| Target (specification) | Limit | Measured, R21 | Status |
|---|---|---|---|
| Setup at the slow corner with OCV, 100 MHz core | slack >= 0 | +0.132 ns (`rout_flag` output setup); +0.325 ns between registers; every mode | met |
| Hold at the fast corner, every mode | slack >= 0 | +0.051 ns (func and bist), +0.053 ns (shift and capture); ring output hold +0.124 ns | met |
| Host bus 9 ns in, 8 ns out, 2 ns hold; ring 4.0 ns in, 4.5 ns out | port budgets in every mode | sdc 45 of 45, constrained 33 of 33, slack 78 of 78 | met |
| Clock skew at port registers, clock-pin slew | sign-off limits | clocks 44 of 44; `clk_host` port skew 0.323 ns (limit 0.6), `clk_core` 0.198 ns (0.5); clock slew 71 ps (150) | met |
| Bypass latency | at most 6 core cycles | bench assertion holds in every run | met |
| Line rate, each ring link | one 64-byte data packet every 40 core cycles | 39 cycles on `rin` and 39 on `rout`, workload run with every register at its reset value (FAIR_WAIT 256, RING_TURN 800) | met |
| Starting core utilization | 52% | 52%, floorplan check | met |
| Die area | at most 7,396,800 um2 (locked goal) | 7,396,800 um2 | met |
| Static IR drop at 1.25 x peak | 2% (1.6% at the peak) | 0.91% on VDD (10.9 mV) and 0.78% on VSS at 110 mW, the BIST window | met |
| Antenna | 0 | 0 (1 of 1 item) | met |
| DRC on the final GDS with seal ring and fill | clean, no waiver | 0 markers (3 of 3 items, 4,317 s); the kit's Pad.fR recommendation at the bond pads, 1,134 markers inside the pad cells, is not counted | met |
| LVS | clean | 26 of 26 items | met |
| Spare cells | >= 1%, every cell within 200 um | 968 cells, 1.30% of 74,470 instances, worst 164.9 um | met |
| Slew, capacitance, fanout | kit and SDC limits, 9 pF board load | slew and fanout 0 pins over; capacitance only the 32 `lb_ad` ports (tool) at every corner, and the own check passes at the slow, typical and fast corners | open (tool) |
| Routing layers | Metal1 to Metal5 | core on Metal2 to Metal5; 86 ports on bond pads (tool) | open (tool) |
| Bench, coverage, mutants, gate simulation | every run passes; 90% lines and branches; 85% and 70% of mutants | bench 18 of 18 items; lines 97.71%, branches 95.82%; mutants 28 of 30 and 19 of 20 (survivors 2, 5, 101); gate simulation 24 of 24 | met |
| Size | about 32,000 cells (estimate) | 48,004 cells at synthesis with `STREAMS` at 4, its least value (48,361 as the sign-off command counts them); 2,538,068 um2 of cells after the closure stage (64%) | -- |

Open, each in `signoff/pending` (tried again with the sign-off command at
version 1.6d in R21, failing as before):
- `tool:` electrical, the 32 `lb_ad` ports, at every corner and in every
  mode. The sign-off command holds the board's 9 pF load on a bidirectional
  port to the capacitance limit of the board's own driver, which the locked
  limits make at most drive 8 (sg13g2_buf_8, 2.4 pF), below any board load.
  No layout can change it. The command cannot name single pins in a pending
  row, so the row covers every capacitance item. The project's capacitance
  check stands in for every other pin (own checks below).
- `tool:` routing top layer. The check counts the 86 chip ports as nets
  above Metal5, because their pins sit on the kit's bond pads in TopMetal2.
  The project's floorplan check holds signal routing to Metal1 to Metal5
  instead.

Own checks of R21, run by `make signoff` after the sign-off command: scan
shift through all 16 chains (11,813 scan flops) PASS, four-state reset
check PASS (29,600 samples), floorplan and scan plan 135 of 135, pads PASS,
spares PASS, peak power PASS (BIST draws 103.59 mW on the core supply
against 80.29 mW for the traffic workload), capacitance PASS at the slow,
typical and fast corners (85 violators at each: exactly the 32 `lb_ad`
ports and the 53 output pads under the board load), memory BIST on the
final netlist PASS, BIST bench of the RTL PASS. The clock trees at the slow
corner: `clk_core` skew 1.205 ns over all sinks and 0.723 ns between
registers, `clk_host` 0.522 ns (0.867 ns before the closure stage).
All ten failing cases failed as they should (check-bad, pads-bad,
pad-table-bad, spares-bad, power-bad, bist-gate-bad, march-check-bad,
scan-shift-bad, x-check-bad, capacitance-bad). The whole `make signoff` of
R21, from the closure stage on, took two hours.

Listed, not a sign-off miss:
- With the interleaved traffic pattern of one line write after each line
  read, the workload gives 40 and 40 at the reset values, and one echo
  waits about 1,500 cycles behind the ring turn, long enough for the bench's
  far node (retry time 1,500 cycles) to resend a response (R19 record,
  section 2). At FAIR_WAIT and RING_TURN of 64 that pattern gives 42 and
  42. The line-rate figures above are those of the grouped pattern.
- The bench runs with `STREAMS` at 4, as the chip is built. With 12
  trackers three runs fail on the 1.1 RTL as well, so the repairs are not
  checked at that size.
- The read engine records one line for reads answered pending before their
  request. A further such read while the record is taken is answered
  pending without a request, and the host must repeat every read answered
  pending on LINE_ARRIVED (chip interface, section 5.2). A second read
  while the record is taken is not a bench step.
- A packet marked sent without going out (behind a resend, or to a peer not
  in step) counts as sent, and a retry-limit drop reports it lost. A
  restart's resend can be lost if both resend entries stay busy and a
  second restart comes first. A notice that ends in the same cycle as a
  retry-limit restart of another peer takes that restart's receive-side
  clear. None was seen in a run.
- A response restarted by RESP_HEADER keeps its slot without the busy-target
  admission check of its new target. The specification limits busy targets
  for class 0 only.
- Several new bench steps hit timing windows of a few cycles (notices
  against hand-offs, the echo after a piggyback, acknowledgements before a
  notice); a timing change elsewhere can make them pass on a defective RTL.
- The DRC notes 1,134 markers of the kit's recommended pad metal-exit
  rule (Pad.fR, 7 um) at the bond pads, where the I/O cell's pad pin gives
  3 um before the cell's supply bus. Meeting it would need the bond pads
  set outward with a strap, a floorplan change.
- Surviving mutants: 2 (the first stage of the ring input buffer's reset
  synchronizer), 5 (the BIST failing address, caught only by the stuck cell
  of the BIST bench) and 101 (gather staging under the BIST quiesce), none of
  which changes anything at the ports (R19 record, section 3).
- The hand-off timing views use the flow's extraction, a little more
  pessimistic than sign-off.
- The closure stage spreads a pulled-apart input chain evenly from pad to
  register. That cost `rin_data[15]`, whose chain it also moved, 0.09 ns
  against the compact placement beside its pad (0.67 ns of setup left on
  the flow's extraction); a chain whose cells stay together keeps the
  compact shape (R21 record, section 2).
- R21 resumed R20's clone at the closure stage, so every stage before it
  is R20's (built at the commits of the R20 record, table 1.1, the last
  ac1bcac). A `make gds` from an empty folder in a fresh clone of the same
  flow gave byte-identical databases and DEF, and a GDS that differs only
  in its date fields (R21 record, section 5). The closure stage's rules
  were tried on this one layout only.
- The retry stores grew by about 1,070 cells each, from comparing every
  echo with all 24 slots. The chip has 48,004 cells at synthesis against
  45,553 for 1.0, with `STREAMS` at its least value.

The first pass of release 1.2 through sign-off (R20, commit ac1bcac)
ended SIGNOFF FAIL on the three items above; its figures were the
`tringa-1.2` rows of `runs/signoff.csv` until R21 renewed them.

**Release 1.1 is commit a756860, tag `v1.1`**, a metal-only ECO of 1.0
made by one `make signoff` in a fresh clone (R18, 242 minutes): SIGNOFF
OPEN with only the two `tool:` rows open, after three core outputs of the
1.0 layout over 300 fF at the slow corner were mended by spare buffers. Its
record is `runs/r18_release_1_1.rst`. **Release 1.0 is commit d8144c0**
(R16, `runs/r16_release_1_0.rst`), SIGNOFF OPEN with the same two rows,
which also hid those three capacitance misses. Their figures are the
`tringa` and `tringa-1.1` rows of `runs/signoff.csv`. The scripts and
patches of the 1.1 ECO stay in the tree outside the build and CI and run
at a756860.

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
| `make gds` | clock tree, routing, ECO, closure stage, fill, seal ring and `build/tringa/final.gds` |
| `make closure` | the closure stage on the ECO database: input delay chains, ring output delay cells, long clock-tree nets (`flow/closure.tcl`) |
| `make handoff` | hand-off views in `build/tringa/handoff/`: GDS, abstract LEF, netlists, SPEF and timing models at the slow, typical and fast corners, the SDC of every mode, pad table, spare map, scan chains and a manifest |
| `make bist-gate` | memory BIST and BIST abort on the final netlist with the March check, log in the hand-off folder |
| `make bist-rtl-checks` | the BIST bench on the RTL: March check and a stuck SRAM cell, which bind into the SRAM models |
| `make capacitance` | capacitance violators at the slow, typical and fast corners on the hand-off extraction; fails on any pin other than the board-loaded ports and pads |
| `make signoff` | the release: every stage, the BIST simulation, the hand-off views, `signoff run signoff/tringa.toml --record` and the project's own checks with their failing cases |
| `make tools` | the tool check that `make signoff` and `make ci` run first |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder, and `BUILD_DIR` moves the flow's
folder. Each stage is redone when the content of its inputs changes, not
their dates. From an empty build folder the flow to GDS took about 85 minutes at 8
threads a stage for release 1.1 (R18); the 1.2 stage times are in the R20
record, and the closure stage took 618 s in R21. A fresh clone of commit
ab93992 ran `.ci/run` (which calls `make ci`) with an empty HOME and
passed in 1,082 s.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `tringa_chip`, core `tringa_core` |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the ring protocol and the sequence checker pipeline |
| `flow/` | Yosys and OpenROAD scripts per stage; `flow/sdc/` holds the constraints by mode |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks: floorplan and scan plan, pads, spares, peak power, capacitance, scan shift, four-state reset, clock trees, tools; the base-layer check of release 1.1 |
| `eco/1.1/` | release 1.1 patches of the RTL, the bench and the constraints, which `make signoff` applies to a copy at commit a756860; their content is in the sources since release 1.2 |
| `doc/` | specification, chip interface, integration notes, design review, protocol model |
| `runs/` | run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the own checks must fail |
