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

**Not signed off.** `make` rebuilt the chip from an empty build folder and
the whole `signoff run --record` ran on the finished layout of commit
154a033 (run R10, 71 minutes; figures in `runs/signoff.csv`, record in
`runs/r10_clean_rebuild_and_signoff.rst`). The command's verdict:
**SIGNOFF OPEN**, 26 checks passed, 3 open, each with a row in
`signoff/pending`.

| Target (specification) | Limit | Measured, R10 at 154a033 | Status |
|---|---|---|---|
| Setup at the slow corner with OCV, 100 MHz core | slack >= 0 | -0.181 ns, 6 of 25,301 endpoints, TNS -0.45 ns | open |
| Hold at the fast corner, every mode | slack >= 0 | +0.011 ns | met |
| Host bus 9 ns in, 8 ns out, 2 ns hold; ring 4.0 ns in, 4.5 ns out | port budgets in every mode | sdc, constrained and slack port items pass | met |
| Clock skew at port registers, clock-pin slew | sign-off limits | clocks 44 of 44 items | met |
| Bypass latency | at most 6 core cycles | bench assertion holds in every run | met |
| Starting core utilization | 52% | core 3,985,609 um2 from 52% at freeze (R04) | met |
| Static IR drop at 1.25 x peak | 2% (1.6% at the peak) | 0.91% VDD, 0.71% VSS at the BIST peak, 122.5 mW | met |
| Antenna | 0 | 0 | met |
| DRC on the final GDS with seal ring and fill | clean, no waiver | clean: maximal, density and the other decks | met |
| LVS | clean | 26 of 26 items | met |
| Spare cells | >= 1%, every cell within 200 um | 968 cells, 1.38%, worst 159.1 um | met |
| Free row space | decap, then filler | decap before detailed routing, filler after | met |
| Slew, capacitance, fanout | kit and SDC limits | 24 slew and 14 core capacitance pins; bus ports (limit) | open |
| Routing layers | Metal1 to Metal5 | core on Metal2 to Metal5; 86 ports on bond pads (tool) | open (tool) |
| Size | about 32,000 cells (estimate) | 45,353 cells at synthesis, 1,449,520 um2 routed | -- |

Open, each in `signoff/pending`:
- Setup -0.181 ns at 6 endpoints. Routed nets in the control logic carry up
  to three times their estimated load. A second ECO round rerouted them and
  made setup worse in both trials (-0.88 and -0.95 ns), so the flow runs one
  round.
- Slew at 24 pins, 19 of them SRAM inputs. The worst, 1.339 ns against
  0.595 ns, is behind a buf_1 that the ECO's repair sized on an estimated
  load. There are also 14 core capacitance misses. A trial that resized such
  buffers cut the worst SRAM pin slew to 0.64 ns, but setup fell to -0.46 ns
  and hold to -0.06 ns on the flow's extraction, so it was not kept.
- The 32 bus ports fail their capacitance check. The locked limits put a
  drive-8 board driver and the 10 pF board load on the same bidirectional
  pin, and that pin's limit is 2.4 pF. This limit misstates the
  requirement.
- Routing top layer: `tool:`. The check counts the 86 chip ports as nets
  above Metal5, because their pins sit on the kit's bond pads in TopMetal2.
  The project's own floorplan check holds signal routing to Metal1-Metal5
  instead (0 signal nets above Metal5).

Noted, not a sign-off miss: the DRC run reports 1,134 markers of the kit's
recommended pad metal-exit rule (Pad.fR, 7 um) at the bond pads, where the
I/O cell's pad pin gives 3 um before the cell's supply bus (R10 record).

Closed in R10: scan-mode port skew, since the test clock multiplexer now
takes the core clock from the tree's trunk. The fill meets the DRC width,
space and density rules, since Metal2 and Metal3 fill is cut from the free
area.

Own checks on the final netlist and layout (R10): scan shift through all
16 chains PASS, four-state reset check PASS (29,600 samples), floorplan and
scan plan 135 of 135, pads PASS, spares PASS, peak power PASS (BIST draws
103.95 mW on the core supply against 80.87 mW for the traffic workload).
Each check's bad case fails as expected. Memory BIST passes in simulation
of the final netlist (sign-off's gatesim: `+test=bist` and `+test=bist_abort`
from four seeds, with the other ten bench runs).

## Building

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, KLayout, Verilator, Icarus Verilog, xvfb (Debian package, for
the layout pictures), rumur (Debian package, for `make model` only) and the
`signoff` command, which is the project's sign-off and must be installed. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

| command | result |
|---|---|
| `make ci` | the test command: bench and mutants, the flow through placement, the floorplan, pad and spare checks, early sign-off, four-state check |
| `make place` | synthesis, floorplan with the pad ring, power grid, scan, placement in `build/tringa/` |
| `make gds` | clock tree, routing, ECO, fill, seal ring and `build/tringa/final.gds` |
| `make handoff` | hand-off views in `build/tringa/handoff/`: GDS, abstract LEF, netlists, SPEF and timing models at the slow and fast corners, functional SDC, spare map, scan chains |
| `make signoff` | every stage, the hand-off views, the whole `signoff run` and the project's own checks |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder. Each stage is redone when the
content of its inputs changes, not their dates. From an empty build folder
the flow to GDS takes about 85 minutes at 8 threads a stage (R10), and the whole
sign-off run about 70 minutes at 15 jobs. From an empty build folder,
`make ci` takes about 30 minutes on this machine (15 cores); a run from a
fresh clone with an empty HOME passed at commit 6f42901, and `.ci/run`
with an empty HOME passed at commit ec4c313 on a build folder that already
held the placed stage (4.5 minutes).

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
