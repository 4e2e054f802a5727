========================
Tringa-SMA design review
========================

1 Findings
==========

The plan was reviewed before design work against the requirements, by
working concrete cases through it and recomputing its budgets. A second
review of the plan followed with six further cases (R2-1 to R2-6). Every
finding in table 1.1 held for the plan, and the fix is part of the
Tringa-SMA specification and chip interface. Bench runs are named by their
``+test`` argument. Sign-off checks are those of the ``signoff`` command.

Table 1.1 Findings

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Tag
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A one-word write handed over by timeout left as a full line packet,
       and the target overwrote the 60 bytes that were never written.
     - serious
     - Partial slots leave as 41-symbol masked writes carrying a 64-bit byte
       mask, which the receive-queue entry passes to the host.
     - ``+test=ordering``: word, byte and half-line writes in gather and
       non-gather windows, far memory checked byte by byte
   * - O2
     - Two hosts each read the other's memory and miss. Both buses hang on
       their reads, so neither host drains its receive queue.
     - serious
     - No bus cycle waits longer than HOLD. A read miss is answered pending
       after READ_WAIT, a write without room is refused after HOLD, and
       register reads never need the ring.
     - ``+test=receive``: remote reads with the queue undrained, every
       cycle bounded; deadlock check of the message model
   * - O3
     - A stale prefetch response matched a later demand read of the same
       line, and the host read back the value from before its own write.
     - serious
     - Read requests carry a tag that the response returns. The later
       generation-bit scheme was replaced by the discard flag of R2-5.
     - ``+test=ordering``; pipeline model of the read engine slots
   * - O4
     - With strict priority for passing traffic, a node between two
       saturated upstream nodes waited about 22,000 cycles per packet, and
       its peers' retry timers fired.
     - serious
     - The GO bit in idles lets a starved node stop new packets upstream.
       The retry timer is set above the bounded echo wait.
     - ``+test=fairness``; liveness check of the message model
   * - O5
     - Lookups queued behind a remap of a window read the old entry, so
       writes issued after the remap went to the old node.
     - serious
     - Table writes travel in order with the lookups and take the SRAM port
       in their own pipeline stage.
     - ``+test=ordering``: remap with the transmitter stalled, every packet's
       target and address checked
   * - L1
     - After a core reset the host half of the command FIFO kept its
       pointer and resent five old writes; after a ring input reset the
       elastic buffer looked 23 entries full.
     - serious
     - Each reset clears both halves of every crossing it touches. Ports
       refuse transfers until the logic behind them is out of reset, and the
       elastic buffer restarts at its starting fill and discards up to the
       first idle.
     - ``+test=reset_core``, ``+test=reset_rin``: reset in mid-traffic,
       ports checked at the pins while it is held (ring output idles,
       refused bus cycles, dropped far packets, no passing packet), access
       in the first cycle after release, also on the final netlist
   * - L2
     - A rebooted node expected number 0 while its peers went on from 5 and
       7, so every packet counted as a gap or a duplicate.
     - serious
     - A node leaving reset sends a reset notice, and its peers restart
       their sequence state for it and renumber what they hold.
     - ``+test=reset_chip``: ``rst_n`` in a write burst, every port held
       while it is low, registers and TAP back to their reset values, far
       write resent after the handshake; node reset in the message model
   * - L3
     - BIST could start while the receiver wrote the bypass FIFO, and the
       zeroed memories then left the node as packets with a good CRC.
     - serious
     - BIST entry quiesces the node and refuses the bus, the controllers
       hold the enables low around every BIST_EN change, and the core must
       be reset after BIST.
     - ``+test=bist_abort`` with a BIST_EN assertion on every macro, IDCODE
       in the first scan after the abort, and TAP resets in bus and ring
       traffic; ``+test=bist`` on the final netlist; the March sequence
       check on every macro's BIST port, which holds the enables' guard
       cycles and the idle second port in both runs, on the RTL (``make
       bist-rtl-checks``) and on the final netlist (``make bist-gate``)
   * - L4
     - A lost cumulative echo left the sender retrying packets that the
       target ignored; a full queue drew a retry echo for each of about 19
       packets in flight.
     - serious
     - Duplicates are counted into the cumulative acknowledgement. A gap
       draws one retry echo and later packets are dropped until the missing
       one arrives. The source ignores a retry echo while a resend to that
       target is under way, and after a busy echo it resends only the
       refused packet until the target takes it.
     - ``+test=errors``: CRC error on the last echo of a burst;
       ``+test=receive``: queue held full; message model
   * - L5
     - A passing packet behind the node's own packet waited about 36
       cycles, and a fast upstream clock overflowed the bypass FIFO after
       about 12.8 ms.
     - serious
     - The 6-cycle bound applies without contention. The bypass FIFO keeps
       exactly one idle after each packet, and a node inserts only with its
       FIFO empty, which holds the fill within 64 words.
     - ``+test=bypass``: upstream clock 0.2% fast, densely packed input,
       FIFO bound asserted
   * - B1
     - The link budget omitted echoes and read requests, and a full-duplex
       node needed 43.6 symbols per 40 cycles.
     - serious
     - Read requests fetch up to four lines, acknowledgements ride in
       traffic the other way, the echo delay is 160 cycles, and the budget
       counts every symbol (39.5 out, 38 back).
     - ``+test=workload``: ``rin_packet_cycles`` and ``rout_packet_cycles``
       at most 40
   * - B2
     - The budget side of O1: a partial line sent as a line write.
     - serious
     - As O1.
     - As O1
   * - B3
     - Next-edge capture of the ring input had only a maximum input delay,
       so timing would pass a link that mixes two symbols at the fast
       corner.
     - serious
     - Minimum input delay of -0.5 ns, hold repair on the 17 ring inputs,
       and pad drives that keep rise and fall inside the window.
     - sign-off timing, hold at the slow and fast corners
   * - B4
     - A busy target pinned the oldest retry-store entry, the class filled
       in about 1,080 cycles and a ready target got no packets.
     - serious
     - 24 slots per retry store, freed one by one. Once a busy target holds
       four slots, reads to it wait and writes to it are held at dispatch,
       and only the refused packet is resent after the backoff
       (specification, section 3.3).
     - ``+test=receive``: one target held full while the node streams to
       another at line rate
   * - M1
     - The host bus outputs meet 8 ns only with a strong enough pad at the
       9 pF board load.
     - minor
     - Pad drive chosen per interface from the I/O Liberty.
     - sign-off port budgets
   * - R2-1
     - A bit error in the target field makes a packet that no node takes. On
       two nodes it fills a bypass FIFO for good, and that node can never
       send again.
     - serious
     - One scrubbing node marks passing packets and removes marked ones, so
       the source's retry timer resends.
     - ``+test=errors``: corrupted target and a window mapped to an absent
       node
   * - R2-2
     - With every link oversubscribed, every node clears GO and holds its
       own packet, and the ring carries only idles for good.
     - serious
     - A packet that has itself waited past FAIR_WAIT is never held, and the
       node that cleared GO sets it again for RING_TURN cycles.
     - ``+test=fairness``: saturated upstream that obeys and clears GO;
       liveness in the message model
   * - R2-3
     - A corrupted reset notice leaves the target's old state. New writes
       numbered from 0 count as duplicates, are dropped and are
       acknowledged, so ten writes vanish.
     - serious
     - The notice is repeated in numbered rounds until an ECHO_RESYNC with
       the latest round returns, and nothing else is sent to that node
       before it.
     - ``+test=reset_chip``: first notice lost on the ring;
       ``+test=reset_core``: first resync answers an older notice; message
       model
   * - R2-4
     - A host polling a remote flag hits its held line and reads the old
       value forever.
     - serious
     - Each word of a held line is returned at most once, and a repeated
       read fetches the line again.
     - ``+test=polling``: far memory changed by the far host
   * - R2-5
     - Two writes to a line with a pending fill flip its generation bit back,
       and the stale response is accepted.
     - serious
     - A discard flag replaces the generation bit, and the slot is reused
       only after its response or its loss. A late response after a loss
       report was left as a known weakness of release 1.0, narrowed in
       release 1.1 (table 2.1, F8) and mended in release 1.5 (table 7.1,
       P29).
     - ``+test=ordering``: two writes during a delayed fill
   * - R2-6
     - The ring output budget of 4.5 ns lets data leave 5.2 ns after the
       clock, 1.7 ns later than the next node's 4.0 ns input budget allows.
     - serious
     - A project constraint of 6.5 ns maximum output delay on ``rout_data``
       and ``rout_flag`` against ``rout_clk`` keeps data within 3.5 ns of
       the clock.
     - sign-off timing with the 6.5 ns output delay of flow/sdc/tringa.sdc

2 Findings during implementation
================================

Table 2.1 lists what the bench and the mutant runs found after the RTL
freeze, the known weakness that release 1.1 closes, a capacitance miss
of the 1.0 layout found after its release, the three sign-off misses of
the first 1.2 layout and the one of the first 1.3 layout, a one-line
fault of the 1.5 read engine that every test of the continuous integration
passed, and two mutants of the 1.5 answer positions, with the fix and the
check that now covers it. The mutant numbers
are those of the sign-off command's default draw; the read engine fault
(F16) is not in it.

Table 2.1 Findings after freeze

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Tag
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An address phase sampled at the third rising ``lclk`` edge after
       ``rst_n`` rose was answered, where the chip interface (table 8.2)
       ignores it. The host reset synchronizer releases the domain after
       the second edge.
     - minor
     - The bus opens one edge after the host domain leaves reset.
     - ``+test=reset_chip``, on the RTL and both netlists
   * - F2
     - The BIST controllers ended on a descending read and repeated the
       first pass on an alternating-bit background in the same orders,
       unlike the specification's March table (section 8, table 8.1).
     - minor
     - The controller runs the table's elements and reverses every order in
       the second pass, on solid data.
     - March sequence check in the BIST bench (``make bist-rtl-checks``) and
       on the final netlist (``make bist-gate``); ``make march-check-bad``
       fails on the earlier variant
   * - F3
     - Mutant 5 (the BIST failing-address pipeline) survived, since the
       kit's models hold no fault.
     - minor
     - None in the design; the bench gained a fault.
     - ``+test=bist +cell_fault`` in the BIST bench (``make
       bist-rtl-checks``): a cell of line buffer 0 stuck at 1 during a
       second BIST of two macros, with the fail bits and both failing
       addresses read through the TAP. The sign-off bench may not reach into
       the SRAM models, so its mutant run does not see this case and mutant
       5 survives there
   * - F4
     - Mutant 91 (the elastic buffer's read enable on an empty buffer)
       survived.
     - minor
     - None in the design; the bench gained a case.
     - ``+test=reset_rin``: ring input clock stopped for 400 ns inside a
       far packet, with LINK_DOWN, its counter, the CRC count and one
       resent write checked
   * - F5
     - Bench cases for mutant 91, read against the specification: with the
       ring input clock lost right after the idle that ends a packet, the
       elastic buffer went on inserting idles on an empty buffer; with it
       lost on an idle ring, the insertions held the fill at 3. Neither
       reported the link down.
     - minor
     - An empty buffer always returns the read side to waiting, and so does
       a synchronized write pointer that stands still for 8 core cycles
       (specification, section 2.7). Both report the link down.
     - ``+test=reset_rin``: ring input clock stopped after a packet's idle
       and on an idle ring, with LINK_DOWN, its counter, the CRC count and
       traffic afterwards checked
   * - F6
     - Control mutants 92, 94 and 104 (the fifth pending acknowledgement,
       a new response committed during a resend, and the target of retry
       slot 13) survived.
     - minor
     - None in the design; the bench gained three cases.
     - ``+test=receive``: an echo to a node outside MEMBERS ahead of four
       pending ones, one response committed during a twenty-packet resend,
       and 24 held responses to two nodes each delivered to its requester
   * - F7
     - Mutants 18 and 22 (the ring input running flag and its host-domain
       synchronizer) survived, since the chip interface gave no rule for
       RIN_IN_RESET after RESET_CTRL.RIN returns to 0.
     - minor
     - None in the design. The chip interface (section 3, HSTATUS) now
       states that RIN_IN_RESET stays 1 while ``rin_clk`` is stopped and
       gives the bound on its release.
     - ``+test=reset_rin``: RESET_CTRL.RIN pulsed with ``rin_clk`` stopped,
       20 HSTATUS reads over 2 us, the release bound after the restart and
       a far write taken afterwards. Mutant 2 (the first stage of the ring
       input buffer reset synchronizer) still survives, since releasing
       the elastic buffer's write side one ``rin_clk`` edge early changes
       nothing at the ports
   * - F8
     - A late response to a read request reported lost arrived after the
       tracker's next request and filled that slot with the old line, and
       after a core reset the peers delivered again the responses that they
       held. On the 1.0 RTL the ``errors`` run reports "read 00131500 after
       a lost request of its tracker returned 4c800500, the data of line
       00131400 (tag 2) reported lost", and the ``reset_core`` run "read
       00150500 after a core reset returned 4cc000a0, the data of line
       00150280 read before it (tag 0)".
     - serious
     - Release 1.1 gives each tracker a one-bit request generation, inverted
       at every commit and sent in TAG [2]. The end of a response whose
       generation differs is dropped, a loss report ignores TAG [2], and
       only ``rst_n`` clears the generations. Release 1.5 replaces the
       generation (table 7.1, P29).
     - ``+test=errors``, step late_response_after_loss;
       ``+test=reset_core``, step redelivery_after_core_reset. Both fail on
       the 1.0 RTL and pass on the patched RTL
   * - F9
     - Three core outputs of the 1.0 layout are over their Liberty limit of
       300 fF at the slow corner: ``_77744_/Q`` (sdfrbpq_1,
       ``u_core.queue_word_valid``) at 317 fF, and the repair buffers
       ``place21687/X`` and ``place21678/X`` (buf_1, stream buffer read
       data towards the retry stores) at 308 and 301 fF. The sign-off items
       that hold them also hold the 32 ``lb_ad`` ports, whose pending row
       is a fault of the check, so the sign-off verdict did not show them,
       and the 1.0 records counted no core capacitance miss. Found by
       reading the pins of the electrical report of the 1.0 layout again.
     - minor
     - Release 1.0 is frozen with them. The release 1.1 ECO puts a spare
       buf_2 (600 fF limit) between each driver and its far loads, a
       quarter of the way towards them, and removes the old wire.
     - The release run of 1.1: the electrical report of the ECO layout
       lists only the 32 ``lb_ad`` ports at every corner; the ECO's own
       report (``eco_1_1_electrical.rpt``)
   * - F10
     - The first 1.2 layout (R20) missed setup by 0.789 ns from
       ``rin_data[14]`` to its elastic buffer register at the slow corner.
       The bit's six kept delay cells were legalised in a zigzag, two of
       them 235 um from the others, so the chain walked 1,042 um more than
       the direct path and each cell drove 0.06 to 0.09 pF.
     - serious
     - The closure stage (``flow/closure.tcl``) places every input delay
       chain that detours by more than 100 um and keeps under 1 ns of
       setup evenly along the path from its pad pin to its sink. It moved
       the chains of ``rin_data[14]`` and ``rin_data[15]``.
     - Sign-off slack in R21: setup met at every mode and corner; the
       stage's log gives each chain's walk before and after
   * - F11
     - In R20 ``rout_data[7]`` missed output hold by 0.004 ns at the fast
       corner in every mode, and six more ring outputs kept under 0.02 ns,
       while their setup at the slow corner kept 0.66 to 0.83 ns. The ring
       outputs are judged one corner a session, so no repair of the
       multi-corner stages saw them.
     - minor
     - The closure stage swaps the last delay cell of each ring output
       with under 0.1 ns of setup or hold for the delay cell that leaves
       the larger of the two, each read in a session of its own corner.
     - Sign-off slack in R21: output hold and output setup met at every
       mode and corner
   * - F12
     - In R20 four of the 90 ``clk_host`` port registers arrived 0.625 ns
       after the mean at the slow corner, against 0.6 ns. One level-5 net
       of the host tree, ``clknet_5_31_0_lclk_core``, ran 1.5 mm to two
       leaf buffers and took 0.48 ns of wire delay.
     - minor
     - The closure stage gives every clock-tree net with over 0.3 ns of
       wire delay at the slow corner a buf_16 repeater between its driver
       and its far loads.
     - Sign-off clocks in R21: port skew within its limit for every clock,
       mode and corner
   * - F13
     - The first 1.3 layout (R22) missed hold by 0.024 ns in shift and
       capture at the fast corner on three host FIFO pointer
       synchronizers. In the test modes their host-tree source registers
       take ``clk`` through the test clock multiplexer, whose core input
       the ECO stage moves after the route stage's test-mode hold repair.
     - minor
     - The closure stage gives each register data pin with under 0.05 ns
       of hold in shift or capture, at the slow or fast corner, a delay
       cell that covers the shortfall, where its functional setup keeps
       1 ns. Seven cells went in.
     - Sign-off slack in R22: hold +0.090 ns in every mode
   * - F14
     - On the 1.4 layout (R23) the ECO stage's repair ended at +0.050 ns
       of setup on its estimate of the touched nets, and the extraction of
       the rerouted layout read -0.281 ns at the enable of the gather
       unit's spill clock gate: a buf_2 that the ECO's own repair had put
       on a fanout net drove 0.22 pF at 0.69 ns of slew, and the buf_1
       after it 0.11 pF at 0.67 ns.
     - serious
     - The closure stage reads every register-to-register path under
       0.10 ns of setup on its own extraction and strengthens each driver
       with over 0.35 ns of slew at the slow corner: a small buffer
       becomes a buf_8, another gate gets a buf_8 beside it. Nine drivers
       were strengthened.
     - Sign-off slack in R23: setup +0.267 ns between registers (the
       spill clock gate's enable) and +0.099 ns in all, every mode
   * - F15
     - On the same layout a buf_1 of the placement repair drove 0.31 pF
       against its 0.30 pF limit at the slow corner, from the route stage
       on. The ECO's repair left it, and the sign-off capacitance items
       that would show it are those of the pending ``lb_ad`` row.
     - minor
     - The closure stage strengthens every core driver over a slew or
       capacitance limit on its own extraction in the same way.
     - The project's capacitance check in R23 (section 6 of the R23
       record): no pin over its limit other than the board-loaded ports
       and pads
   * - F16
     - A read engine whose flush request is set by reset instead of
       cleared passed every test of the continuous integration. Until the
       first read after a chip reset or a core reset, the write-gather
       unit then runs one flush after another for the reset address (node
       0, line 0). The first read's flush can end on a sweep that compared
       the slots with that address, so the read request leaves ahead of an
       open slot that holds a write to its line, and the host reads the
       line as it was before its own write. No bench step wrote and then
       read a line as the first read after a reset.
     - minor
     - None in the design; the bench gained a step.
     - The first-read steps of the reset_chip run (also alone as
       ``+test=first_reads``): after each of 12 chip resets and 12 core
       resets, one word posted into a GATHER window 0 to 11 core cycles
       after the bring-up and read back at once, and every word at the far
       node at the end. ``make first-reads-bad`` sees them fail on that
       read engine, in 2 of the chip reset cases and 3 of the core reset
       cases (run R25)
   * - F17
     - Two mutants of the answer positions of release 1.5 survived the
       first late-epoch steps: the record of node 7 never kept (mutant 13,
       named ``mark_valid_q[56]`` in the netlist, whose packed bits count
       the RTL's elements from the top), and the sweep that clears passed
       records stuck below node 32 (mutant 91). No step used a requester of 32 or above, and none
       answered enough lines after a record had been passed for a stale
       record to meet a current answer.
     - minor
     - None in the design; the bench gained two cases.
     - The late-epoch steps: the 64-notice case from nodes 0, 7, 33, 56
       and 63, and the passed-records case from nodes 50 and 13 with 800
       answered and 1,400 queued lines. Each kills its mutant on a copy of
       the RTL with the fault (run R26)

3 Review of the release 1.1 plan
================================

The plan for release 1.1, a metal-only ECO of the read engine on the 1.0
layout with corrections of the constraints, was reviewed before the work in
one pass against the requirements, the specification, the flow scripts and
the sign-off command's help. The review worked cases through the plan at
ordinary operation, at limits and mode changes, and against the budgets.
Every finding in table 3.1 held, and the plan was changed as its fix says.

Table 3.1 Findings on the release 1.1 plan

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Tag
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bench already has twelve runs, the sign-off command's maximum, so
       a thirteenth run for the new cases fails the bench check before any
       layout work. The runs also sit near their 40 s.
     - serious
     - The cases are steps of existing runs with short protocol timers:
       late_response_after_loss in ``errors`` and
       redelivery_after_core_reset in ``reset_core``.
     - ``+test=errors`` and ``+test=reset_core`` fail on the 1.0 RTL (table
       2.1, F8) and pass on the patched RTL; all 12 runs pass in 37.3 s
       against the 40 s allowed
   * - E2
     - Spare groups near the read engine are few, each holds one flop and
       one mux, and every spare input is tied low, clock and reset included.
       A wide generation field needs groups beyond the 200 um reach, and its
       flops have no clock.
     - serious
     - The fix is sized to the groups within reach: one bit of generation
       a tracker, and only the end of a response is checked. The logic takes
       31 spare cells near the read engine and transmitter (6 flops, 8 mux2,
       5 nor2, 6 a21oi, 4 buf_2, 2 inverters). Each spare flop is clocked
       from a leaf net of the ``clk_core`` register tree with room below the
       fanout limit of 8, and reset through a synchronizer of two spare
       flops.
     - Release run R18: 38 spare cells in 16 groups (the 31 of the fix,
       three buf_2 of F9 and four antenna loads), sign-off slack (78 of 78
       items), clocks (44 of 44), crossings (14 of 14) and antenna on the
       ECO layout; the clock-tree table of the R18 record
   * - E3
     - Every sign-off mode sets ``scan_en`` by case analysis, so an input
       delay on it would be reported as timed while no path from it is
       checked.
     - serious
     - ``scan_en`` is free in the capture mode, with an input delay of 18 to
       22 ns against ``clk_core``.
     - Capture mode timing: 11,936 scan-enable endpoints (11,845 scan flops
       and 91 clock gates), worst setup slack 11.08 ns on the flow's
       extraction of the 1.0 routed layout
   * - E4
     - Peers deliver again the responses that they hold after a reset
       notice, and a generation that is reset with the core matches them to
       new requests.
     - serious
     - Only the chip reset clears the generations. Release 1.5 replaces
       them (table 7.1, P29).
     - ``+test=reset_core``, step redelivery_after_core_reset
   * - E5
     - The spare check requires every spare input on a tie cell, so it fails
       on every spare that the ECO uses. The frozen check reads the
       database, while fill exists only in the GDS.
     - serious
     - The spare check takes the ECO's list of used spares (``--used``),
       judges the rest and reports used and remaining counts, with a failing
       case for an unknown name. A base-layer check compares every layer
       below Metal1 of the 1.0 and 1.1 GDS and fails on a copy with one cell
       moved.
     - Release run R18: the spare check passes with 38 used and 930
       remaining, the base layers of the 1.0 and ECO GDS are identical, and
       each check's failing case fails as expected

4 Findings at the ports after release 1.1
=========================================

Release 1.1 was driven at its ports against the chip interface and the
specification, with the chip at its default configuration and the core at
``STREAMS`` = 12. Table 4.1 lists what failed, with the repair of release
1.2 and the bench step that fails on the release 1.1 RTL and passes on 1.2.
Steps are named as tasks of the bench run in which they run.

Table 4.1 Findings at the ports

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Tag
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A STRICT read request overtook earlier writes to other lines of the
       same node, because a read flushed only the gather slots of its own
       group.
     - serious
     - A STRICT read flushes every gather slot of its node. Release 1.3
       widens this to every node (table 5.1, P25).
     - ``+test=ordering``, strict_read_ordering
   * - P2
     - A refetch planned lines that another tracker still held, so a word
       was returned twice, the second time stale.
     - serious
     - A demand plans only lines that no other tracker holds or awaits, and
       a read of a returned word drops every copy of its line.
     - ``+test=polling``, refetch_after_change
   * - P3
     - RESP_HEADER after some RESP_DATA writes did not restart the
       response; old and new words left under the old tag.
     - serious
     - A header restarts the response at any data word, in the slot that
       it holds.
     - ``+test=receive``, response_restart
   * - P4
     - A read answered pending before its demand was taken was never
       requested, and LINE_ARRIVED never came.
     - serious
     - The line of such a read is kept and requested once a tracker and the
       request engine are free.
     - ``+test=polling``, pending_without_tracker and
       pending_behind_busy_engine
   * - P5
     - At a retry-limit drop a waiting new packet left with the old number
       and again after the restart, and was applied twice.
     - serious
     - New packets of the class wait from the fetch that finds the limit
       until the restart.
     - ``+test=reset_rin``, drop_meets_new_writes
   * - P6
     - An acknowledgement just before a peer's reset notice was half
       applied, and the renumbered range broke.
     - serious
     - Every acknowledgement takes effect in the cycle it arrives, and a
       restart waits for a running drop to the same peer.
     - ``+test=reset_rin``, acknowledge_before_notice
   * - P7
     - An echo outside the window of unacknowledged packets freed packets
       or stopped the pair.
     - major
     - An echo counts only for a number sent and not yet acknowledged.
     - ``+test=errors``, echo_outside_window
   * - P8
     - The third of three acknowledgements within one sweep was dropped and
       its packet resent.
     - major
     - Every echo is compared with all 24 slots at once, with no record to
       run out of.
     - ``+test=errors``, acknowledgements_back_to_back
   * - P9
     - A due echo waited behind a new packet already in the launch queue,
       for a second gap.
     - major
     - An echo starts from the echo queue at the first gap.
     - ``+test=fairness``, echo_ahead_of_queued_packet
   * - P10
     - A packet held by GO 0 until starvation left, but GO 1 was not sent
       for RING_TURN.
     - major
     - The wait counter runs while the generator hands a packet to the
       launch queue.
     - ``+test=fairness``, starved_write_turn
   * - P11
     - The output ran over 15,000 symbols without two idles in a row, and a
       node downstream with a faster writer clock dropped a symbol.
     - major
     - After 1,024 symbols without two idles no own packet starts until two
       idles leave. The chip interface, section 7.5, gives the bound of
       2,500 symbols and what the input needs.
     - ``+test=fairness``, rout_second_idles; ``+test=bypass``,
       rout_second_idles_fast_upstream
   * - P12
     - A new packet left before an older number that was marked sent but
       never sent.
     - major
     - A resend run goes on past a number acknowledged meanwhile.
     - ``+test=reset_rin``, acknowledge_during_resend
   * - P13
     - A peer's reset notice that met a hand-off into the retry store was
       not acted on by the transmitter.
     - major
     - The notice waits in a one-entry hold until it can be taken.
     - ``+test=receive``, notices_against_handoffs
   * - P14
     - A lone ECHO_ACK left at the fourth packet although a piggyback had
       covered the earlier ones.
     - minor
     - A packet that arrives as its acknowledgement leaves restarts the
       count and the timer.
     - ``+test=reset_core``, echo_after_piggyback
   * - P15
     - A packet with a reserved command and a good CRC counted as a CRC
       error.
     - minor
     - Such packets are dropped at any length without counting.
     - ``+test=reset_chip``, reserved_commands
   * - P16
     - A BCAST packet was taken as well as forwarded.
     - major
     - BCAST packets are only forwarded.
     - ``+test=reset_chip``, broadcast_forwarded
   * - P17
     - RETRY_LIMIT acted modulo 16 while the register held 16 bits.
     - minor
     - The register holds and reads back the 4 bits that the logic uses.
     - ``+test=errors``, retry_limit_range
   * - P18
     - BIST_RUN bit 9 read 1 after an abort.
     - minor
     - Bit 9 is a running flag.
     - ``+test=bist_abort``, bist_running_flag
   * - P19
     - The assertion quiesce_held fired when BIST started with host writes
       in flight, while the function worked.
     - minor
     - The assertion holds from the idle, empty store onwards.
     - ``+test=bist_abort``, bist_in_write_traffic
   * - P20
     - A STRICT write to the line of the open gather slot merged into it.
     - major
     - A STRICT write closes the open slot and leaves alone.
     - ``+test=ordering``, strict_on_gather_line
   * - P21
     - The line-rate figures were measured with FAIR_WAIT and RING_TURN
       at 64, not at their reset values.
     - minor
     - The workload run measures at the reset value of every register.
     - ``+test=workload``, figures bench_rin_packet_cycles and
       bench_rout_packet_cycles
   * - P22
     - The pending capacitance rows of the sign-off command cover every
       capacitance item, so a core output over its limit could not change
       the verdict.
     - major
     - The project's capacitance check fails on any violator other than
       the board-loaded ports and pads, at every corner, and has a failing
       case.
     - ``make capacitance`` and ``make capacitance-bad`` in the release run
   * - P23
     - Mutant 6, which lets echoes of a peer count while its restart runs,
       survived the bench.
     - minor
     - A bench step sends an acknowledgement one idle behind the peer's
       reset notice and checks that every held packet is delivered again.
     - ``+test=errors``, acknowledgement_during_restart
   * - P24
     - Mutant 100, which rewrites a tracked busy target once all four are
       taken, survived the bench.
     - minor
     - A bench step writes to a fifth node beside four tracked busy targets
       and checks that its writes leave.
     - ``+test=errors``, write_beside_four_busy_targets

5 Findings at the ports after release 1.2
=========================================

Release 1.2 was driven at its ports against the chip interface and the
specification in the same way as release 1.1 (section 4). Table 5.1 lists
what failed, with the repair of release 1.3 and the bench step that fails
on the release 1.2 RTL and passes on 1.3. P27 was found by a probe of the
P25 repair and fails on the RTL with only P25 and P26 mended.

Table 5.1 Findings at the ports after release 1.2

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Tag
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P25
     - A STRICT read request to one node left 70 to 84 core cycles ahead
       of a gathered write to another node posted before it, because the
       flush of a STRICT read swept only the gather slots of its own node.
     - serious
     - The flush of a STRICT read sweeps the gather slots of every node,
       so the request leaves after every write dispatched before it.
     - ``+test=ordering``, strict_read_other_node
   * - P27
     - With P25 mended, a STRICT read request to one node still left up to
       392 core cycles ahead of a write to another node posted before it,
       when that node had a resend pending, so that the write was marked
       sent and waited for the resend run (48 of 263 trials of a probe).
     - serious
     - A STRICT read request waits at the head of the retry store's queue
       of new packets while a packet to another target is marked sent and
       not yet carried by its resend run.
     - ``+test=ordering``, strict_read_behind_resend
   * - P26
     - A packet that was marked sent while a resend to its target was
       pending counted its first send, made by the resend run, as a
       resend, so it left only once before it was reported lost at
       RETRY_LIMIT 1.
     - major
     - A slot flag marks a packet that was marked sent without going out.
       Its first send by a resend run is not counted, and it is not at the
       limit before that send.
     - ``+test=errors``, first_send_in_resend_run

6 Findings at the ports after release 1.3
=========================================

Release 1.3 was driven at its ports against the chip interface and the
specification in the same way as the earlier releases. Table 6.1 lists what
failed, with the repair of release 1.4 and the bench step that fails on the
release 1.3 RTL and passes on 1.4.

Table 6.1 Findings at the ports after release 1.3

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Tag
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P28
     - A resend taken by the transmitter and held at the output by passing
       traffic left with the data words of another packet, when its slot
       was freed meanwhile by an acknowledgement and given to a new write.
       The target drops it as a duplicate, so no data is applied, but the
       link carries a packet with a good CRC and another packet's data.
     - minor
     - Each retry store leaves the slot that the transmitter is reading out
       of its free-slot search until the last body word has returned, so
       every path that frees a slot (acknowledgement, the acknowledgement
       implied by a retry or busy echo, the drop at the retry limit) is
       covered.
     - ``+test=errors``, slot_refilled_during_resend

7 Findings at the ports after release 1.4
=========================================

Release 1.4 was driven at its ports against the chip interface and the
specification in the same way as the earlier releases. Table 7.1 lists what
failed, with the repair of release 1.5 and the bench run that covers it.

Table 7.1 Findings at the ports after release 1.4

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Tag
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P29
     - A late read response completed the slot of a later request of the
       same tracker, because the read engine matched a response by TAG
       alone, without its SOURCE, and TAG held one generation bit at
       ``STREAMS`` = 4 and none above. A host read then returned a word of
       another line, and STATUS.LINE_ARRIVED could be set by it. After a
       loss report of a request to node 7 and eight one-line reads of node
       30, the read of 0x940118ac returned word 11 of node 7's line
       0x94000780 instead of node 30's line 0x94011880. After a chip reset
       a response that a peer held was taken by the first request of its
       tracker, at ``STREAMS`` = 4 and 12, and a response that node 49
       delivered again set LINE_ARRIVED for a line that node 36 had not
       sent.
     - serious
     - The tag is the tracker index, and TAG 15 names no tracker. A
       response is taken only with OLD = 0 and from the node of its
       tracker's request. Every pair restart ends the tracker requests to
       that node that have entered retry store 0, and held read requests
       are sent again with TAG 15. Each node keeps a 6-bit request epoch
       for every source node, advanced at every pair restart and core
       reset and cleared by ``rst_n`` alone. The receive-queue entry
       carries it and the host writes it back in RESP_HEADER. A response
       with another epoch at its commit, or held at a restart, is sent
       with OLD = 1 (specification, sections 2.4 and 3.3).
     - The late-response steps of the reset_chip run (also alone as
       ``+test=late_responses``): a late answer after a loss report, with
       the next request to another node, to the same node and to a peer of
       release 1.4, a response held across a chip reset, one still in the
       receive path at the commit, a response delivered again by a third
       node (LINE_ARRIVED), a peer restart, a core reset, and the
       responder's OLD, TAG 15 and EPOCH. ``make late-responses-12`` runs
       them with 12 trackers, and ``make late-responses-bad`` sees them
       fail on a read engine that takes OLD responses. They fail on the
       1.4 RTL at 4 and 12 trackers (run R24).

8 Findings at the ports after release 1.5
=========================================

The RTL of release 1.5 was driven at its ports in the same way. Table 8.1
lists what failed, with the repair and the bench steps that cover it.

Table 8.1 Findings at the ports after release 1.5

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Tag
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P30
     - A late answer was sent with OLD = 0 after 64 restarts of its pair,
       because the 6-bit request epoch had come round to the value that
       the request's entry carried. The requester's tracker, with a new
       request outstanding to the same node and the same TAG, took it. At
       node 17 with READ_WAIT 400, node 24 answered the request for line
       0x94000100 after 64 reset notices, and the read of 0x8c8 of line
       0x940008c0 returned word 2 of line 0x94000100.
     - serious
     - The responder counts the read-request lines taken into the receive
       queue, the lines whose entries the host has read whole and the
       responses committed. A pair restart records the taken count for its
       node and a core reset the read count for all nodes, and a response
       committed at a position below a record leaves with OLD = 1,
       whatever the number of restarts. Read requests are refused with a
       busy echo while 1,536 lines are unanswered (specification, section
       2.4).
     - The late-epoch steps of the reset_chip run (also alone as
       ``+test=late_epoch``): the chip as responder, a late answer after
       64, 65 and 128 reset notices and after 60 notices and 4 core resets,
       with the entry held by the host or still queued, the 64-notice case
       from nodes 0, 7, 12, 33, 56 and 63, and records passed by 800 answered
       lines with 1,400 queued. ``make late-epoch-bad`` sees them fail
       without the answer positions. They fail on the RTL of c531b86 at 4
       and 12 trackers (run R26).
   * - P31
     - A due acknowledgement echo to one node was cancelled when a pair
       restart with another node acted in the cycle in which the echo was
       loaded, because the echo register compared the node that it held
       before that cycle. The echo's pending record was freed as well, so
       the peer recovered only through its retry timer and resent packets
       that had been taken.
     - minor
     - The echo register, the pending acknowledgement records, the
       retry-request table and the busy-peer table compare the node that
       they hold after the cycle of a restart. A tracker that commits in
       the cycle of a restart of its previous node keeps its new request.
     - The echo-restart steps of the receive run (also alone as
       ``+test=echo_restart``): a reset notice from one node swept over
       +-12 cycles around the loading of a due echo to another, and a
       retry-limit restart swept over 42 points that cover both the echo and
       a new pending record. ``make echo-restart-bad`` sees them fail on the
       earlier echo register. They fail on the RTL of c531b86 (run R26).
