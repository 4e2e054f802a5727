# Tringa-SMA

Tringa-SMA is a shared-memory cluster adapter in IHP SG13G2. It sits on a PCI
card behind the card's PCI-to-local-bus bridge and joins up to 64 hosts in a
unidirectional ring of 16-bit links with forwarded 100 MHz clocks. The local
bus sees 1,024 windows of 64 KB mapped onto other nodes' memory; remote loads
are served from prefetched 64-byte lines, and posted writes are gathered into
64-byte packets with CRC-16 and a retry protocol. The chip is one flat core
with nine SRAM macros at 100 MHz inside a 100-pad ring.

![Placed chip](runs/layout.png)

## Status

FIGURES_PENDING

## Building

The tools are those of the machine image: Yosys with `read_slang`,
OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (Debian package,
for `make model`) and the `signoff` command, which is the project's sign-off
and must be installed. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

| command | result |
|---|---|
| `make ci` | the test command: bench, mutants, flow through placement, early sign-off, own checks |
| `make place` | synthesis, floorplan with pad ring, power grid, scan, placement in `build/tringa/` |
| `make gds` | clock tree, routing, ECO, fill, seal ring and GDS |
| `make signoff` | every stage from a clean checkout, the whole `signoff run` and the own scripts |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder; each stage is redone when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `tringa_chip`, core `tringa_core` |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the ring protocol and the sequence checker pipeline |
| `flow/` | Yosys and OpenROAD scripts per stage, `flow/sdc/` constraints by mode |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks: floorplan and scan plan, scan shift, four-state reset |
| `doc/` | specification, chip interface, integration notes, design review, protocol model |
| `runs/` | run table and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must fail on |
