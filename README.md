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

**Not signed off.** The RTL is frozen and verified at the RTL level, and the flow reaches a global route with zero overflow and setup and hold met on estimated parasitics. Detailed routing, the ECO stage, the GDS with seal ring and fill, and the whole sign-off run on the final layout are the open work; the figures below come from the RTL of commit f5919a4 and the flow of commit b60609f.

Table 1 gives each target against the figure measured so far, with the run
record and commit behind it.

| target | required | measured | run, commit |
|---|---|---|---|
| cells (estimate) | about 32,000, `STREAMS` 4 to 12 | 45,376 at `STREAMS` = 4, the count nearest the estimate | R01, R04; f5919a4 |
| link throughput | at most 40 core cycles per data packet | rin 39, rout 39 | bench workload, R03; f5919a4 |
| bypass latency | at most 6 cycles, elastic buffer to output register | RTL assertion holds in every run (18 cycles pin to pin, capture and elastic buffer included) | bench bypass; f5919a4 |
| memory BIST | March C-, both orders, every port, all nine at once | all nine pass in the RTL bench; final-netlist simulation not yet run | bench bist |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 95.7%, 93.1%; 26 of 30, 15 of 20 | R06; f5919a4 |
| starting utilization | 52% | 49.4%: the pad ring sets the core, which holds the 52% core | R04 |
| die | from the pad ring | 2,680 x 2,760 um (goal `die_area_um2` 7,396,800) | R04 |
| setup, slow corner, OCV 5%, 300 ps | met in every mode | 0.00 ns at global route (estimated parasitics); sign-off not run | R07 |
| hold, fast corner, 50 ps | met in every mode | +0.08 ns at global route; sign-off not run | R07 |
| host bus 9 / 8 / 2 ns, ring 4.0 / -0.5 and 4.5 ns | met at the pins | constrained (early sign-off passes); slack not yet judged on the routed layout | R05 |
| static IR drop | 1.6% at the peak workload (BIST) | not yet run | |
| antenna | zero | not yet run on the final layout | |
| DRC, LVS with seal ring and fill | clean, no waiver | density deck clean on a trial finish of the clock-tree database; full decks not yet run | |
| spare cells | 1% of instances, 200 um | 1.87%, 161.7 um on a trial copy of the placed database | own check |
| decap, filler | free rows filled | in the route stage | |

What is closed: the specification, chip interface and design review table
(`doc/`); both Murphi protocol models (`make model`); the RTL, frozen at
13095e9 with one later fix (f5919a4, run record R04); the bench's twelve runs,
the line-rate figures, coverage and the mutant bars; constraints by mode with
every crossing bounded and listed; the flow from synthesis through placement
with the floorplan, scan and early sign-off checks, which CI runs.

What is open is listed in `signoff/pending` with its figure and cause, and
summarised under Table 1.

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
