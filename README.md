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

**Not signed off.** The RTL is frozen and verified at the RTL level, and
the chip is placed, clock-tree built and routed in detail with no router
marker and no antenna violation. The ECO stage, which must repair the long
routed nets that sign-off's extraction finds slow, stops in its reroute, so
the routed layout misses setup; the whole `signoff run` has not been made.
The figures below come from the RTL of commit f5919a4, routed by the flow
scripts of commit b60609f, with the ECO stage of commit b8741a8.

Table 1 gives each target against the figure measured so far, with the run
record behind it.

| target | required | measured | run |
|---|---|---|---|
| cells (estimate) | about 32,000, `STREAMS` 4 to 12 | 45,376 at `STREAMS` = 4, the count nearest the estimate | R01, R04 |
| link throughput | at most 40 core cycles per data packet | rin 39, rout 39 | bench workload, R03 |
| bypass latency | at most 6 cycles, elastic buffer to output register | RTL assertion holds in every run (18 cycles pin to pin, capture and elastic buffer included) | bench bypass |
| memory BIST | March C-, both orders, every port, all nine at once | all nine pass in the RTL bench; final-netlist simulation not run | bench bist |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 95.7%, 93.1%; 26 of 30, 15 of 20 | R06 |
| starting utilization | 52% | 49.4%: the pad ring sets the core, which holds the 52% core | R04 |
| die | from the pad ring | 2,680 x 2,760 um (goal `die_area_um2` 7,396,800) | R04 |
| setup, slow corner, OCV 5%, 300 ps | met in every mode | -4.17 ns on the routed layout (sign-off extraction); -0.36 ns after the ECO's repair, not saved | R08 |
| hold, fast corner, 50 ps | met in every mode | -0.06 ns in the scan modes, -0.01 ns functional, on the routed layout | R08 |
| host bus 9 / 8 / 2 ns, ring 4.0 / -0.5 and 4.5 ns | met at the pins | constrained in every mode; port paths meet on the routed layout, as the worst paths are internal | R05, R08 |
| antenna | zero | 0 on the routed layout | R08 |
| router DRC | zero | 0 markers | R08 |
| DRC, LVS with seal ring and fill | clean, no waiver | not judged: the finish stage wrote a GDS with seal ring and fill from the routed layout (R08), whose decks had not finished at the end of the session | R08 |
| static IR drop | 1.6% at the peak workload (BIST) | not run | |
| spare cells | 1% of instances, 200 um | 1.87%, 161.7 um on a trial copy of the placed database | own check |
| decap, filler | free rows filled | decap then filler before detailed routing | R08 |

What is closed:
- The specification, chip interface and design review table, in `doc/`.
- Both Murphi protocol models (`make model`).
- The RTL, frozen at 13095e9 with one later fix (f5919a4, R04).
- The bench's twelve runs, the line-rate figures, coverage and the mutant bars.
- The constraints by mode, with every crossing bounded and listed.
- The flow through placement with its floorplan, pad, spare and early sign-off checks, which CI runs.
- Detailed routing with zero markers and antennas.

What is open:
- The ECO stage's reroute (DRT-1010 on 72 nets' existing wires).
- Setup and hold on the routed layout.
- Clock slew at nine host clock pins.
- The final netlist's gate-level, equivalence, power and IR checks.
- LVS and the full decks on a GDS of the repaired layout.

Each open item stands in `signoff/pending` with its figure and cause. The
check of the top metal layer is listed there as a limitation of the
sign-off command: the 86 chip ports sit on the kit's bond pads in
TopMetal2. The floorplan check holds the signal routing to Metal1 to Metal5
in its place.

## Building

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (Debian package, for
`make model` only) and the `signoff` command, which is the project's
sign-off and must be installed. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

| command | result |
|---|---|
| `make ci` | the test command: bench and mutants, the flow through placement, the floorplan, pad and spare checks, early sign-off, four-state check |
| `make place` | synthesis, floorplan with the pad ring, power grid, scan, placement in `build/tringa/` |
| `make gds` | clock tree, routing, ECO, fill, seal ring and `build/tringa/final.gds` |
| `make signoff` | every stage, the whole `signoff run` and the project's own checks |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder. Each stage is redone when the
content of its inputs changes, not their dates. From an empty build folder,
`make ci` takes about 30 minutes on this machine (15 cores); a run from a
fresh clone with an empty HOME passed at commit 6f42901.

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
