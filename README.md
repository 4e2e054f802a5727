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

**Release 1.5 is the RTL of commit 5ad82d4, with the bench of d9290a2; its
layout has not finished.** The last finished layout is that of release 1.4,
commit c84029a (run R23, record `runs/r23_release_1_4.rst`), and every
layout and sign-off figure below, the rows `tringa-1.4` of
`runs/signoff.csv` and the picture above come from it. That layout still
has the late-response defect that 1.5 mends. Release 1.4 is not signed off:
the sign-off command leaves two checks open, both on its pending list as
faults of the check (`tool:` rows below). Its verdict:

    SIGNOFF OPEN tringa-1.4 (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

On 1.5 the sign-off command's pre-layout checks pass at d9290a2 (lock,
design, bench 18 of 18, coverage, mutants 2 of 2 with the survivors 2, 5
and 102), and so do the late-response, late-epoch and echo-restart steps at
12 trackers (`make late-responses-12`). The layout of 1.5 is run R26 (record
`runs/r26_release_1_5_layout.rst`): its global route now ends within the
gate for detailed routing (setup -0.21 ns, resistance-aware, 76c1a89), and
its detailed route, run stage by stage by hand, ended with 0 violations
and 0 antenna violations (setup +0.49 ns by the route stage's report). The
ECO stage read setup -9.84 ns and 389 electrical violations on that
database and stopped with an error in its reroute block, so the closure
and finish stages, the GDS and the sign-off command have not run.

What changes in 1.5 (design review P29 to P31; specification, sections
2.4, 3.3 and 3.4; chip interface, sections 6, 7 and 9):
- **Late read responses.** A response is taken by its tracker only from
  the node of the tracker's request and only with its OLD bit (T symbol
  bit 15) at 0. Every restart of a pair, at a retry limit or by a reset
  notice taken, ends the tracker requests to that node that have entered
  retry store 0 (the read is answered with the error bit); held read
  requests leave afterwards with TAG 15, which names no tracker, and held
  responses with OLD set. TAG is the tracker index; the one-bit request
  generation of 1.1 to 1.4 is gone.
- **OLD at the responder.** The node counts the read-request lines taken
  into its receive queue, the lines whose entries the host has read whole
  and the responses committed. Each pair restart records the taken count
  for its node and each core reset the read count for all nodes; a
  response committed at a position below a record answers a request from
  before the restart and leaves with OLD set, whatever the number of
  restarts. The 6-bit request epoch per source node, which the
  receive-queue entry carries (EPOCH, header bits 27:22) and the host
  writes back in RESP_HEADER (bits 17:12), marks a response too. Read
  requests are refused with a busy echo while 1,536 lines are unanswered.
  Host software must copy EPOCH and answer read requests in queue order
  with one response a line.
- **Restarts.** A restart of one pair no longer cancels a due
  acknowledgement echo, a pending acknowledgement record, a resend request
  or a busy-peer entry that is loaded for another node in its cycle, nor a
  tracker's new request committed in it.
- **Bench.** Late-response steps in the reset_chip run
  (`+test=late_responses`), late-epoch steps in the same run
  (`+test=late_epoch`: late answers after 64, 65 and 128 restarts and
  after core resets, from requesters spread over the node numbers, and
  passed records) and echo-restart steps in the receive run
  (`+test=echo_restart`: a notice or a retry-limit restart swept over the
  cycles around the loading of a due echo to another node). The new steps
  fail on the RTL before the mends at 4 and 12 trackers and pass on 1.5 at
  both. The ring model's nodes behave as release 1.5 nodes.
- **Size.** 56,317 cells at synthesis against 49,440 for 1.4, most of the
  difference the request epochs and the 64 answer-position records.
- **Flow.** Placement caps the density at 60% at the top of the north arm
  and at 70% at the east end of the first stream buffer's pin channel. The
  tree stage's hold repair leaves the nets into the ring input delay chains
  alone. The global route repairs slew and capacitance on placement
  estimates and routes again before its setup and hold repair, and after
  the antenna repair a session of its own (`flow/global_route_final.tcl`)
  routes from scratch and repairs slew, capacitance and setup on those
  routes. Metal3's reserve is 0.40 and Metal5's 0.10 for the route after
  repair. These changes are not yet proven by a finished layout (R26).

Table of targets against the release 1.4 run R23 (the bench row is of 1.5):

| Target (specification) | Limit | Measured, R23 | Status |
|---|---|---|---|
| Setup at the slow corner with OCV, 100 MHz core | slack >= 0 | +0.099 ns (`rout_data[6]` output setup); +0.267 ns between registers (the enable of the gather unit's spill clock gate); every mode | met |
| Hold at the fast corner, every mode | slack >= 0 | +0.062 ns in shift and capture (`rin_data[6]` to its register), +0.067 ns in func and bist; ring output hold +0.115 ns | met |
| Host bus 9 ns in, 8 ns out, 2 ns hold; ring 4.0 ns in, 4.5 ns out | port budgets in every mode | sdc 45 of 45, constrained 33 of 33, slack 78 of 78 | met |
| Clock skew at port registers, clock-pin slew | sign-off limits | clocks 44 of 44; `clk_host` port skew 0.222 ns (limit 0.6), `clk_core` 0.201 ns (0.5); clock slew 112 ps (150) | met |
| Bypass latency | at most 6 core cycles | bench assertion holds in every run | met |
| Line rate, each ring link | one 64-byte data packet every 40 core cycles | 39 cycles on `rin` and 39 on `rout`, workload run with every register at its reset value (FAIR_WAIT 256, RING_TURN 800) | met |
| Starting core utilization | 52% | the flow sets 52%; the pad ring sets a larger core, which the synthesized cells fill to 50.5% (floorplan check) | met |
| Die area | at most 7,396,800 um2 (locked goal) | 7,396,800 um2 | met |
| Static IR drop at 1.25 x peak | 2% (1.6% at the peak) | 0.91% on VDD (10.9 mV) and 0.73% on VSS (8.7 mV) for the BIST window, 121.0 mW with the pads | met |
| Antenna | 0 | 0 (1 of 1 item) | met |
| DRC on the final GDS with seal ring and fill | clean, no waiver | 0 markers (3 of 3 items, 6,010 s); the kit's Pad.fR recommendation at the bond pads, 1,134 markers inside the pad cells, is not counted | met |
| LVS | clean | 26 of 26 items | met |
| Spare cells | >= 1%, every cell within 200 um | 968 cells, 1.28% of 75,634 instances, worst 162.6 um | met |
| Slew, capacitance, fanout | kit and SDC limits, 9 pF board load | slew and fanout 0 pins over; capacitance only the 32 `lb_ad` ports (tool) at every corner, and the own check passes at the slow, typical and fast corners | open (tool) |
| Routing layers | Metal1 to Metal5 | core on Metal2 to Metal5; 86 ports on bond pads (tool) | open (tool) |
| Bench, coverage, mutants, gate simulation | every run passes; 90% lines and branches; 85% and 70% of mutants | 1.5 (R26, at d9290a2): bench 18 of 18 items; lines 97.85%, branches 96.01%; mutants 93.3% and 95.0% (survivors 2, 5, 102). Gate simulation 24 of 24 on the 1.4 netlist; not run on 1.5 | met on the RTL |
| Size | about 32,000 cells (estimate) | 1.5: 56,317 cells at synthesis with `STREAMS` at 4, its least value (1.4: 49,440; 2,547,175 um2 of cells after the closure stage, 64%) | -- |

Open, each in `signoff/pending` (tried again with the sign-off command at
version 1.6d in R23, failing as before):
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

Own checks of R23, run by `make signoff` after the sign-off command: scan
shift through all 16 chains (11,912 scan flops) PASS, four-state reset
check PASS (29,600 samples), floorplan and scan plan 135 of 135, pads PASS,
spares PASS, peak power PASS (BIST draws 103.41 mW on the core supply
against 80.12 mW for the traffic workload), capacitance PASS at the slow,
typical and fast corners (85 violators at each: exactly the 32 `lb_ad`
ports and the 53 output pads under the board load), memory BIST on the
final netlist PASS, BIST bench of the RTL PASS. The clock trees at the slow
corner: `clk_core` skew 1.040 ns over all sinks and 0.536 ns between
registers, `clk_host` 0.378 ns.
All ten failing cases failed as they should (check-bad, pads-bad,
pad-table-bad, spares-bad, power-bad, bist-gate-bad, march-check-bad,
scan-shift-bad, x-check-bad, capacitance-bad). The `make signoff` of R23
at c84029a, from the closure stage to the last failing case, took
185 minutes.

Listed, not a sign-off miss:
- A STRICT read request waits at the head of the new-packet queue while a
  packet to another target that was marked sent is unsent. If that target
  is busy or has left the ring, the read waits until the packet is sent or
  given up (specification, section 3.4), and the queue behind it waits too.
  Reads without STRICT are not held.
- A packet marked sent without going out that is dropped with its target at
  the retry limit is reported lost, although it may have left fewer than
  1 + RETRY_LIMIT times or not at all. Only the packet at the limit has
  left 1 + RETRY_LIMIT times.
- A STRICT read right behind gathered writes waits for their packets, so
  it is usually answered pending at READ_WAIT 80 and repeated by the host
  on LINE_ARRIVED.
- A retry-store slot freed during a send or resend that passing traffic
  holds at the output stays out of the free-slot search until the
  transmitter has read its last body word, so under dense passing traffic
  new writes can wait for a free slot a little longer.
- The step `strict_read_behind_resend` depends on the phase of the resend:
  on the RTL before the STRICT hold, two of its six echo trials pass. A
  timing change elsewhere can make more of them pass on a defective RTL.
- In the busy case of `slot_refilled_during_resend`, the busy probe of the
  newest number and a resend of that number look alike at `rout`: the step
  checks the content of every send under the number and that the busy
  state ends when the probe is answered, not which of the two a send was.
- With the interleaved traffic pattern of one line write after each line
  read, the workload gives 40 and 40 at the reset values, and one echo
  waits about 1,500 cycles behind the ring turn, long enough for the bench's
  far node (retry time 1,500 cycles) to resend a response (R19 record,
  section 2). At FAIR_WAIT and RING_TURN of 64 that pattern gives 42 and
  42. The line-rate figures above are those of the grouped pattern.
- The bench runs with `STREAMS` at 4, as the chip is built. With 12
  trackers the late-response steps pass (`make late-responses-12`, in
  `make ci`); of the whole bench at 12, 15 of 18 items pass: the reset_core
  run (its reads assume four-line groups), the polling run (its
  LINE_ARRIVED check assumes four trackers) and one errors step ("held
  response left 78 cycles before the notice") fail, as on 1.3 and 1.4.
- With host software that copies EPOCH, answers read requests in queue
  order with one response a line and answers nothing popped before a chip
  reset, no late read response is taken (specification, section 2.4). A
  peer of an earlier release never sets OLD, so its late answer is taken
  when the tracker's current request goes to that same peer. Host software
  of earlier releases writes no EPOCH, so its answers leave with OLD set
  once the pair has restarted. A host that skips an answer makes the
  answers after it look older, so they can leave with OLD set and their
  reads end only at a restart of the pair; one that answers a line twice
  can let a late answer through.
- Read requests are refused with a busy echo while 1,536 lines are
  unanswered, a limit that the receive queue alone (1,024 lines of read
  requests at most) cannot reach; a host that holds over 512 lines after
  taking them from the queue can meet it.
- A restart of a pair ends every tracker request to that node in retry
  store 0, also one that the peer would still have answered, so reads
  around a restart can be answered with the error bit.
- The read engine records one line for reads answered pending before their
  request. A further such read while the record is taken is answered
  pending without a request, and the host must repeat every read answered
  pending on LINE_ARRIVED (chip interface, section 5.2). A second read
  while the record is taken is not a bench step.
- A restart's resend can be lost if both resend entries stay busy and a
  second restart comes first. A notice that ends in the same cycle as a
  retry-limit restart of another peer takes that restart's receive-side
  clear. Neither was seen in a run.
- A response restarted by RESP_HEADER keeps its slot without the busy-target
  admission check of its new target. The specification limits busy targets
  for class 0 only.
- Several bench steps hit timing windows of a few cycles (notices against
  hand-offs, the echo after a piggyback, acknowledgements before a notice);
  a timing change elsewhere can make them pass on a defective RTL.
- The DRC notes 1,134 markers of the kit's recommended pad metal-exit
  rule (Pad.fR, 7 um) at the bond pads, where the I/O cell's pad pin gives
  3 um before the cell's supply bus. Meeting it would need the bond pads
  set outward with a strap, a floorplan change.
- Surviving mutants: 2 (the first stage of the ring input buffer's reset
  synchronizer), 5 (the BIST failing address, caught only by the stuck cell
  of the BIST bench) and 102 (gather staging under the BIST quiesce, 101 in
  earlier draws), none of which changes anything at the ports (R19 record,
  section 3).
- The hand-off timing views use the flow's extraction, a little more
  pessimistic than sign-off.
- The closure stage's rules were each made on one layout (rules 1 to 3 on
  1.2, rule 4 on 1.3, rules 5 and 6 on 1.4) and have run only on the
  layouts since. Its setup rule strengthens drivers but repairs no other
  cause, and the ECO stage's repair still judges the touched nets on its
  estimate of their wire.
- The flow reports a worst setup slack of -0.58 ns after the ECO stage: the
  flow's own 10 ns bound from `clk_core` to `clk_host`, applied to
  `scan_en`, which the flow times as a core-clock input so that its net is
  buffered, through five hold cells of the test-mode repair. Sign-off holds
  `scan_en` constant in func, bist and shift, and capture runs at 25 MHz;
  the flow's bound is not a requirement of the chip.
- The route of 1.4 is 10% longer than that of 1.3 (6.21 m of wire against
  5.64 m) for 100 more cells from the same flow; the cause was not looked
  into.

**Release 1.4 is commit c84029a** (R23), **release 1.3 commit 80a6b70**
(R22, `runs/r22_release_1_3.rst`),
**release 1.2 commit ab93992** (R20 laid it out and R21 ran the closure
stage and the sign-off, records `runs/r20_release_1_2.rst` and
`runs/r21_release_1_2_closure.rst`), **release 1.1 commit a756860**, a
metal-only ECO of 1.0 made by one `make signoff` in a fresh clone (R18,
`runs/r18_release_1_1.rst`), and **release 1.0 commit d8144c0** (R16,
`runs/r16_release_1_0.rst`). Each ended SIGNOFF OPEN with the same two
`tool:` rows; the verdict of 1.0 also hid three capacitance misses that 1.1
mended. Their figures are the `tringa-1.3`, `tringa-1.2`, `tringa-1.1` and
`tringa` rows of `runs/signoff.csv`. The scripts and patches of the 1.1 ECO
(`flow/eco_1_1.tcl`, `eco/1.1/`, `signoff/tringa_1_1.toml`,
`scripts/check_base_layers.py` and its failing case, the spare check's
used-spares case) stay in the tree outside the build and CI and run at
commit a756860 with `make signoff` there.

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
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, the floorplan, pad and spare checks, early sign-off, four-state check, the late-response, late-epoch and echo-restart steps at 12 trackers, and the failing cases of the late-response, first-read, late-epoch and echo-restart steps |
| `make place` | synthesis, floorplan with the pad ring, power grid, scan, placement in `build/tringa/` |
| `make gds` | clock tree, routing, ECO, closure stage, fill, seal ring and `build/tringa/final.gds` |
| `make closure` | the closure stage on the ECO database: input delay chains, ring output delay cells, long clock-tree nets, test-mode hold, weak drivers on near-critical register paths and slew or capacitance left on the extraction (`flow/closure.tcl`, `flow/test_hold.tcl`) |
| `make handoff` | hand-off views in `build/tringa/handoff/`: GDS, abstract LEF, netlists, SPEF and timing models at the slow, typical and fast corners, the SDC of every mode, pad table, spare map, scan chains and a manifest |
| `make bist-gate` | memory BIST and BIST abort on the final netlist with the March check, log in the hand-off folder |
| `make bist-rtl-checks` | the BIST bench on the RTL: March check and a stuck SRAM cell, which bind into the SRAM models |
| `make late-responses-12` | the late-response, late-epoch and echo-restart steps on copies of the RTL and bench with 12 stream trackers |
| `make late-responses-bad` | the same steps at 4 trackers on a read engine that takes OLD responses; must fail |
| `make first-reads-bad` | the first-read steps (`+test=first_reads`) on a read engine whose flush request is set by reset; must fail |
| `make late-epoch-bad` | the late-epoch steps (`+test=late_epoch`) on a responder that marks OLD by the 6-bit epoch alone; must fail |
| `make echo-restart-bad` | the echo-restart steps (`+test=echo_restart`) on an echo register that a restart clears by the node it held before the cycle; must fail |
| `make capacitance` | capacitance violators at the slow, typical and fast corners on the hand-off extraction; fails on any pin other than the board-loaded ports and pads |
| `make signoff` | the release: every stage, the BIST simulation, the hand-off views, `signoff run signoff/tringa.toml --record` and the project's own checks with their failing cases |
| `make tools` | the tool check that `make signoff` and `make ci` run first |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder, and `BUILD_DIR` moves the flow's
folder. Each stage is redone when the content of its inputs changes, not
their dates. From an empty build folder the flow to GDS took about 130
minutes at 8 threads a stage for release 1.4 (R23 record, section 3; the
closure stage took 1,366 s). A fresh clone of commit 6299ece ran `.ci/run`
(which calls `make ci`) with an empty HOME and passed in 4,963 s (beside
two layout runs).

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
