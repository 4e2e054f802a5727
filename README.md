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

**Not signed off.** The whole `signoff run --record` was made on the
finished layout of commit 25dbc24 (run record R09; figures in
`runs/signoff.csv`). Passed there: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, antenna,
power, lvs, corners, parasitics, sdc, constrained, exceptions, goals. Commit
8eef301 then fixed the finish stage (supply pins of the kept ring-port delay
cells, final spare map, I/O fillers out of the netlist); on its layout grid,
power and IR pass (`--only grid,power,ir`).

Open, each in `signoff/pending` with its figure:
- setup -0.207 ns at the slow corner, 6 endpoints, after one ECO round;
- slew at 35 SRAM address pins, and the bus pins' board driver/load limits;
- port skew 1.58 ns in the scan modes;
- DRC: the own fill's channel pieces break the fill width and space rules,
  and three 800 um windows stay under 25% on Metal2/Metal3;
- the top-layer item of the routing check (tool: ports on bond pads);
- the own peak-power script's Verilator build fails on the final netlist.

Own checks on the final netlist: scan shift through all 16 chains PASS,
four-state reset check PASS, floorplan 135 of 135, pads PASS, spares PASS
(1.38%, 159.1 um); each bad case fails as expected.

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
