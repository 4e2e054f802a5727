====================================
R07 Placement to global route
====================================

1 Purpose
=========

These runs took the frozen netlist from placement through the clock tree to
a global route with zero overflow and setup met, which is the condition for
starting detailed routing.

2 Runs
======

Table 1 gives the runs in order. Every run used 8 pinned OpenROAD threads.
Slack is in ns, in the flow's own mode (functional with scan_en free), with
the slow and fast corners in one session, on placement or global-route
parasitics.

===  ====================================  =======  ======  =====  ========  ===============  =========
Run  What changed                          Stage    WNS     Hold   Overflow  Area, util.      Time
===  ====================================  =======  ======  =====  ========  ===============  =========
1    first placement, RTL fa21b9a          place    -2.03   --     4,235     --               379 s
2    bypass FIFO two halos lower           place    -2.05   --     0         2,166,576 (54%)  363 s
3    clock tree, four tries                cts      +0.24   +0.07  --        2,367,248 (59%)  133 s
4    trial global route                    grt      -10.48  -4.29  0         --               --
5    tie cells split at fanout 8           cts      +0.23   +0.07  --        2,419,788 (61%)  113 s
6    RTL f5919a4, test-mode hold, repair   grt      0.00    +0.08  0         2,455,945 (62%)  1,055 s
===  ====================================  =======  ======  =====  ========  ===============  =========

Placement slack with ideal clocks is dominated by the ring outputs, whose
forwarded clock carries the output pad's delay only once the tree is built.

3 Causes and fixes
==================

- The bypass FIFO first sat level with line buffer 0 and retry store 0,
  which left two 84 um passages for every wire between the north pads and
  the centre. Moving it 80 um lower opened a 571 um corridor, and the
  congestion estimate went from 4,235 to 0 overflow.
- One tie-high cell drove 7,556 RESET_B pins, against the fanout limit of
  8, because repair leaves tie nets alone. Tie cells are now split after
  scan stitching.
- The trial global route read the constraints in a fresh session, where the
  scan-data paths of the chain heads were timed from lb_ad[8] at -10.43 ns;
  the chain heads are now found through repair buffers (commit 98f8d58).
- The test modes had never been timed by the flow: the bus controls missed
  hold by up to -3.03 ns against the full tree insertion on clk. Delay
  cells on those inputs and a hold repair in test mode took the worst to
  +0.08 ns with 143 buffers.
- Nets held constant by test_mode were hidden from electrical repair; one
  die-wide SRAM write-enable net had 4.4 ns of slew. Repair now runs with
  test_mode free.
- Gated row clocks drove 16 sinks per buffer; each buffer now has a twin.

The worst path at global route (0.00 ns) runs about 38 levels through chains
of placement buffers, a nor4 and a mux4 in the transmitter's retry control.

4 Not checked
=============

Setup and hold were not extracted after detailed routing in these runs, and
the ring ports were checked one corner at a time only after the tree (slow
setup +0.47, slow hold +1.30, fast hold +0.30 ns).
