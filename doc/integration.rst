============================
Tringa-SMA integration notes
============================

Tringa-SMA is one flat core with nine SRAM macros inside a ring of 100
pads, on a die of 2,680 x 2,760 um in IHP SG13G2. It takes the place of an
earlier part on a PCI card and keeps that part's pinout. The local bus pads
on the north and south sides connect to the card's PCI-to-local-bus bridge,
and the ring input (west) and ring output (east) connect to ring connectors
at opposite ends of the card.

These notes describe release 1.5. Its RTL (commit da7e628) mends the
handling of late read responses (section 10.6), its bench is that of
commit 2d8dc61, and its layout has not been finished. Every layout and sign-off figure therefore
comes from the last finished layout, that of release 1.4 (commit c84029a,
run R23), unless a figure names another run. R23 built that layout from an
empty build folder, mended it on the routed database with the closure
stage, and ran ``make signoff`` at c84029a, which resumed at the closure
stage (section 10.5). Release 1.4 is not signed off, because the sign-off
command leaves the two checks of section 9 open. Section 10 gives what
changed since the earlier releases.

1 Pads
======

1.1 Pad order
-------------

Table 1.1 gives the order of the pads along each side, as set by the
Tringa-SMA specification, section 10. Position 1 is the west end of the
north and south sides and the south end of the west and east sides. The
pads check of R23 found the final layout in this order.

Table 1.1 Pad order

========  ==================  ==================  ==================  ==================
Position  North               South               West                East
========  ==================  ==================  ==================  ==================
1         ``lb_ad[16]``       ``lb_ad[0]``        ``scan_en``         ``tck``
2         ``lb_ad[17]``       ``lb_ad[1]``        ``test_mode``       ``tms``
3         ``lb_ad[18]``       ``lb_ad[2]``        VSS                 VSS
4         ``lb_ad[19]``       ``lb_ad[3]``        ``rin_data[0]``     ``rout_data[0]``
5         VSS                 VSS                 ``rin_data[1]``     ``rout_data[1]``
6         ``lb_ad[20]``       ``lb_ad[4]``        ``rin_data[2]``     ``rout_data[2]``
7         ``lb_ad[21]``       ``lb_ad[5]``        ``rin_data[3]``     ``rout_data[3]``
8         ``lb_ad[22]``       ``lb_ad[6]``        ``rin_data[4]``     IOVSS
9         ``lb_ad[23]``       ``lb_ad[7]``        ``rin_data[5]``     ``rout_data[4]``
10        IOVSS               IOVSS               ``rin_data[6]``     ``rout_data[5]``
11        ``lb_be_n[2]``      ``lb_be_n[0]``      ``rin_data[7]``     ``rout_data[6]``
12        ``lb_be_n[3]``      ``lb_be_n[1]``      ``rin_flag``        ``rout_data[7]``
13        ``lb_blast_n``      ``lb_ads_n``        ``rin_clk``         ``rout_flag``
14        ``lb_ready_n``      ``lb_wr``           ``rin_data[8]``     ``rout_clk``
15        ``lb_int_n``        IOVDD               ``rin_data[9]``     ``rout_data[8]``
16        IOVDD               ``lb_ad[8]``        ``rin_data[10]``    ``rout_data[9]``
17        ``lb_ad[24]``       ``lb_ad[9]``        ``rin_data[11]``    ``rout_data[10]``
18        ``lb_ad[25]``       ``lb_ad[10]``       ``rin_data[12]``    ``rout_data[11]``
19        ``lb_ad[26]``       ``lb_ad[11]``       ``rin_data[13]``    IOVDD
20        ``lb_ad[27]``       VDD                 ``rin_data[14]``    ``rout_data[12]``
21        VDD                 ``lb_ad[12]``       ``rin_data[15]``    ``rout_data[13]``
22        ``lb_ad[28]``       ``lb_ad[13]``       ``clk``             ``rout_data[14]``
23        ``lb_ad[29]``       ``lb_ad[14]``       VDD                 ``rout_data[15]``
24        ``lb_ad[30]``       ``lb_ad[15]``       ``rst_n``           VDD
25        ``lb_ad[31]``                           ``lclk``            ``tdi``
26                                                                    ``tdo``
========  ==================  ==================  ==================  ==================

Each bond pad is 70 um square on TopMetal2, with its centre 105 um in from
the die edge. The bond pads are 80 um apart on the north and east sides and
83 um apart on the south and west sides, with 5 um more on each side of a
supply pad. The hand-off's pad table (``tringa_chip_pads.txt``, section 8)
gives every pad with its side, position, instance, cell, direction, port or
supply net and bond-pad centre. It is written from the final layout and then
checked against the order of table 1.1 and the cells of table 1.2, so the
bonding diagram should be drawn from it.

1.2 Pad cells
-------------

Every pad is a cell of the kit's I/O library. Table 1.2 gives the cells and
their instance names.

Table 1.2 Pad cells

=================  =====  =======================  =======================================
Pins               Count  Cell                     Instance
=================  =====  =======================  =======================================
``lb_ad[31:0]``    32     sg13g2_IOPadInOut16mA    ``u_pad_lb_ad_<bit>``
other outputs      21     sg13g2_IOPadOut16mA      ``u_pad_<port>``, ``u_pad_<port>_<bit>``
inputs             33     sg13g2_IOPadIn           ``u_pad_<port>``, ``u_pad_<port>_<bit>``
VDD, VSS           4, 4   sg13g2_IOPadVdd,         ``u_pad_vdd_<side>``,
                          sg13g2_IOPadVss          ``u_pad_vss_<side>``
IOVDD, IOVSS       3, 3   sg13g2_IOPadIOVdd,       ``u_pad_iovdd_<side>``,
                          sg13g2_IOPadIOVss        ``u_pad_iovss_<side>``
=================  =====  =======================  =======================================

Every output, ``lb_int_n`` included, is driven high and low, so no output may
be wired to another driver.

2 Supplies and power grid
=========================

2.1 Supply pads
---------------

Table 2.1 gives the supplies. Each side has one core supply pair, and the
north, south and east sides each have one I/O supply pair. The west side
holds only inputs, and its pads draw from the I/O rails of the pad ring,
which run unbroken round the corners.

Table 2.1 Supplies

==============  =====  =======  =========================
Supply          Pads   Nominal  Sides
==============  =====  =======  =========================
VDD, VSS        4 + 4  1.2 V    north, south, east, west
IOVDD, IOVSS    3 + 3  3.3 V    north, south, east
==============  =====  =======  =========================

Memory BIST with all nine controllers running is the peak load of the core
supply. It draws 103.41 mW against 80.12 mW for the line-rate traffic
workload. With the pads the traffic workload draws more, 142.32 mW against
114.75 mW. These figures are taken at the typical corner from the bench's
activity on the final netlist, with 9 pF on every output.

2.2 Power grid
--------------

The core ring takes the core supply from the pad ring's own VDD and VSS
rails, so all eight core supply pads feed it. A mesh on the two top metals
carries the current across the core, and each SRAM macro has its own straps
down to its supply pins. Table 2.2 gives the grid as built by the power-grid
stage.

Table 2.2 Power grid

===========================  =========  =========  ==========  ====================================
Part                         Layer      Width      Pitch       Note
===========================  =========  =========  ==========  ====================================
core ring, vertical sides    TopMetal1  10 um      15 um       VDD and VSS, 5 um out from the core
core ring, horizontal sides  TopMetal2  10 um      15 um       VDD and VSS, 5 um out from the core
rails                        Metal1     0.44 um    3.78 um     along every row
straps, vertical             TopMetal1  3 um       60 um       VDD and VSS 30 um apart
straps, horizontal           TopMetal2  6 um       60 um       VDD and VSS 30 um apart
SRAM straps, horizontal      Metal5     4 um       30 um       across each macro's Metal4 pins
===========================  =========  =========  ==========  ====================================

Via stacks join the rails to the TopMetal1 straps, and the TopMetal1 straps
to the TopMetal2 straps. Over each macro the Metal5 straps cross the
macro's VDD!, VDDARRAY! and VSS! pins on Metal4 and meet the TopMetal1
straps above. The signal routing stays on Metal1 to Metal5.

The static IR drop at the peak is 0.91% (10.9 mV) on VDD and 0.73% (8.7 mV)
on VSS, against a limit of 1.6% at the peak. The sign-off command takes the
BIST workload from its own simulation, 121.0 mW at the typical corner, and
analyses the 109 mW of it that the pad cells do not draw. The analysis
covers VDD and VSS with ideal supplies at the pads. It leaves out the pads'
own current and does not analyse IOVDD and IOVSS.

3 Board load and drive
======================

The timing of the chip is checked with every output loaded with 9 pF and
every input driven no stronger than a drive-8 buffer (sg13g2_buf_8). The
board must keep within both. The kit's bidirectional pad is characterized up
to 10 pF in all, and the pad's own pin and its wire add about 0.3 pF to the
board's load.

The 32 ``lb_ad`` pins are bidirectional, so the driver and the 9 pF load
both sit on each of them. The bridge drives them in the address phase and
in write data phases, and the chip drives them in read data phases and in
scan (section 6).

At 9 pF each ``lb_ad`` pad pin carries 9.29 pF at the slow corner, inside
the pad's delay tables. The sign-off command still holds the board's load
on each of these ports to the 2.4 pF limit of the drive-8 board driver,
which no load can meet (section 9).

On each ring link the board and cable must keep the skew between the
forwarded clock and its data within 0.5 ns, and ``rin_clk`` of a node is
``rout_clk`` of the node upstream.

4 Clocks
========

4.1 Clock sources
-----------------

Four clocks enter the chip, and they are asynchronous to each other. The
chip sends a fifth with the ring output. Table 4.1 gives them with their
sources. Every crossing between them is bounded
inside the chip to one period of the faster clock, so the board needs no
phase relation between them.

Table 4.1 Clocks

============  ==========  =========  ========  ==============================================
Pin           SDC clock   Function   Scan      Source
============  ==========  =========  ========  ==============================================
``clk``       clk_core    100 MHz    25 MHz    oscillator on the card, within 100 ppm
``lclk``      clk_host    50 MHz     not used  the bridge's local bus clock, any phase
``rin_clk``   clk_rin     100 MHz    not used  ``rout_clk`` of the upstream node
``tck``       clk_tck     10 MHz     10 MHz    tester, only while the TAP is used
``rout_clk``  clk_rout    as clk     as clk    output, ``clk_core`` taken from the branch of
                                               the ring output registers
============  ==========  =========  ========  ==============================================

``tck`` may stop when the TAP is not used. In scan shift and capture the
chip replaces ``lclk`` and ``rin_clk`` by ``clk`` inside, so only ``clk``
and ``tck`` need to run. If ``rin_clk`` stops in service (upstream node
without power or cable pulled), the elastic buffer reports the link down
within 8 core cycles of its last write, also on an idle ring, and restarts
as after a ring input reset once the clock returns.

4.2 Pin timing
--------------

Table 4.2 gives what the board must deliver at the pins and what the chip
delivers there, from the functional constraints. Times are taken from the
rising edge of the clock at its pin.

Table 4.2 Pin timing

=================================  ========  ===================================================
Pins                               Clock     Requirement
=================================  ========  ===================================================
``lb_ad``, ``lb_be_n``,            lclk      the bridge changes them no earlier than 2.0 ns and
``lb_ads_n``, ``lb_blast_n``,                settles them no later than 9.0 ns after the edge
``lb_wr``
``lb_ad``, ``lb_ready_n``,         lclk      the chip changes them no earlier than the edge and
``lb_int_n``                                 settles them within 12.0 ns, 8.0 ns before the
                                             next edge
``rin_data``, ``rin_flag``         rin_clk   the upstream node and cable change them between
                                             0.5 ns before and 4.0 ns after the edge
``rout_data``, ``rout_flag``       rout_clk  the chip changes them between 0 and 3.5 ns after
                                             the edge
``tms``, ``tdi``                   tck       the tester changes them at the falling edge, 48.0
                                             to 52.0 ns after the rising edge
``tdo``                            tck       changes on the falling edge and is settled 20 ns
                                             before the next rising edge
``rst_n``                          none      asynchronous
``test_mode``                      none      static
=================================  ========  ===================================================

The ring output is held to 3.5 ns, tighter than the specification's 4.5 ns
budget, so that with 0.5 ns of skew the data reaches the next node within
its 4.0 ns input budget (specification, section 13.1). Setup is checked
at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners,
with the uncertainty and OCV of that section.

4.3 Constraint files
--------------------

The constraints are written once for every mode and select the mode from
its own file. Table 4.3 gives the files of the hand-off.

Table 4.3 Constraint files

===========================  =============  ===========  ============================
File                         ``test_mode``  ``scan_en``  Clocks
===========================  =============  ===========  ============================
``tringa_chip_func.sdc``     0              0            all four, ``clk`` at 10 ns
``tringa_chip_bist.sdc``     0              0            all four, ``clk`` at 10 ns
``tringa_chip_shift.sdc``    1              1            ``clk`` at 40 ns, ``tck``
``tringa_chip_capture.sdc``  1              free         ``clk`` at 40 ns, ``tck``
===========================  =============  ===========  ============================

In shift and capture the local bus controls, the ring inputs and the scan
pins are timed against ``clk`` with 10 ns of input and output delay. The
flow itself places and routes with the functional constraints and
``scan_en`` left free, so that the scan enable net is buffered and the scan
paths are repaired for hold. The closure stage then reads hold in shift and
capture at the slow and fast corners, and puts a delay cell in front of
every register data pin with less than 0.05 ns (section 10.4).

In capture ``scan_en`` is left free and timed against ``clk`` with an input
delay of 18.0 to 22.0 ns, so the capture constraints check the scan enable
net to every scan flop and clock gate (11,912 scan flops and 92 clock
gates), together with the shift and capture paths.

5 Reset and bring-up
====================

5.1 Reset
---------

The board holds ``rst_n`` low for at least 1 us with ``clk``, ``lclk`` and
``rin_clk`` running, and with ``test_mode`` and ``scan_en`` tied low.
``rst_n`` asserts asynchronously, and each domain leaves reset through its
own synchronizer, so every clock must run while ``rst_n`` is released. An
address phase sampled at the fourth rising edge of ``lclk`` after ``rst_n``
rises, or later, is taken. One sampled earlier is ignored. Until HSTATUS.CORE_IN_RESET reads 0, cycles to core registers and to
the remote window are refused. ``tck`` must give at least two rising edges
after ``rst_n`` rises before the TAP is used.

A node in reset, in BIST or without power breaks the ring. Packets that
other nodes send through it are lost and are recovered by their retries,
or reported lost after RETRY_LIMIT resends. After a loss the sender runs
the reset handshake with that node again (specification, section 3.3), so
traffic resumes once the ring is whole.

5.2 Register sequence
---------------------

Table 5.1 gives the bring-up sequence of one node. The register fields are
in the Tringa-SMA chip interface, sections 3 and 4.

Table 5.1 Bring-up

====  ===================  ===========================================================
Step  Register             Action
====  ===================  ===========================================================
1     HSTATUS              read until CORE_IN_RESET and RIN_IN_RESET are 0
2     ID                   read 0x54524E47
3     HOLD, HINT_ENABLE    set if the defaults do not suit the bridge
4     TABLE[0..1023]       write every entry, with VALID set only for mapped windows
5     MEMBERS_LO, _HI      one bit per node of the ring, this node included
6     timer registers      change only if the ring needs other values
7     INT_ENABLE           enable at least RQ_NONEMPTY and LOST_REQUEST
8     CONTROL              NODE_ID, SCRUB on exactly one node of the ring, ENABLE = 1
                           (once after each core reset)
====  ===================  ===========================================================

The translation SRAM is not cleared by a reset, so step 4 must write every
entry. After step 8 the node exchanges reset notices with every member. Remote
accesses may start at once, and packets to a member wait until it has
answered or the node has given up on it (specification, section 3.4).
Nodes may be enabled in any order. Packets to a node outside MEMBERS, for
example through a window mapped to an absent node, are reported lost
(specification, section 3.4).

5.3 Host software
-----------------

The host serves the requests of other nodes from the receive queue. On
RQ_NONEMPTY it reads RQ_COUNT, then pops the header from RQ_DATA and the
LENGTH words that follow, and applies each entry in queue order. A write
changes the enabled bytes of its line. A read request is answered with
COUNT + 1 responses, each made of one RESP_HEADER write and sixteen
RESP_DATA writes. The header carries the line index and, copied unchanged
from the entry, the request's SOURCE as TARGET, its TAG and its EPOCH. The
host answers every read request, in queue order, because the node tells an
answer to a request from before a restart of its pair by its place in that
order and sends it marked old, and its requester drops it (chip interface,
section 6.2). A response with another epoch leaves marked old as well. After
a chip reset the host answers no read request that it popped before the
reset, because the reset clears the counts and epochs and such an answer
could pass as current. The queue must be drained
steadily, because a full queue makes other nodes back off.

A remote read that returns all ones may be a real value or a read answered
pending. STATUS.LINE_PENDING tells them apart, and repeating the read returns
the line once it has arrived. STATUS.LINE_ARRIVED, enabled in INT_ENABLE,
tells the host when to repeat it, and the host then repeats every read that
was answered pending. The line never arrives when a restart of the pair with
its node ends the request, so the host also repeats those reads when
STATUS.LOST_REQUEST or STATUS.PEER_RESET is set. A host that polls a remote
flag simply reads it again, and each read after the first fetches the line
afresh.

A single remote write is posted. To know that it has been delivered, read
back a word of the same line, which is fetched only after the write has left.

6 Scan
======

6.1 Scan use
------------

Scan needs ``test_mode`` at 1 for the whole test. In that mode the local bus
pads carry the 16 chains. ``lb_ad[15:0]`` are inputs, and ``lb_ad[31:16]``
are outputs that the chip drives, so the bridge must not drive the bus.
``scan_en`` at 1 shifts and at 0 captures, with ``clk`` at 25 MHz as the
only functional clock. Every memory is disabled, and ``rst_n`` drives every
asynchronous reset directly, so it must be held high while the chains
shift. The TAP is not on the chains and can be used during scan.

The tester changes ``scan_en`` at the falling edge of ``clk``, between 18
and 22 ns after the rising edge. The capture constraints time it from there
to the next rising edge, and the shift constraints hold it at 1.

6.2 Chains
----------

Chain i enters at ``lb_ad[i]`` and leaves at ``lb_ad[16 + i]``. The chains
are stitched by placement, and a lockup latch joins two flops wherever a
chain passes from one branch of the clock tree to another. Table 6.1 gives
the length of each chain, from the hand-off's chain list
(``scan_chains.txt``), which names every flop in shift order from the scan
input. A lockup latch adds no shift cycle.

Table 6.1 Scan chains

=====  ==============  ===============  ======  ==============
Chain  Scan in         Scan out         Flops   Lockup latches
=====  ==============  ===============  ======  ==============
0      ``lb_ad[0]``    ``lb_ad[16]``    745     0
1      ``lb_ad[1]``    ``lb_ad[17]``    744     1
2      ``lb_ad[2]``    ``lb_ad[18]``    744     0
3      ``lb_ad[3]``    ``lb_ad[19]``    745     23
4      ``lb_ad[4]``    ``lb_ad[20]``    745     0
5      ``lb_ad[5]``    ``lb_ad[21]``    744     0
6      ``lb_ad[6]``    ``lb_ad[22]``    745     0
7      ``lb_ad[7]``    ``lb_ad[23]``    744     23
8      ``lb_ad[8]``    ``lb_ad[24]``    744     0
9      ``lb_ad[9]``    ``lb_ad[25]``    745     0
10     ``lb_ad[10]``   ``lb_ad[26]``    745     16
11     ``lb_ad[11]``   ``lb_ad[27]``    744     0
12     ``lb_ad[12]``   ``lb_ad[28]``    744     8
13     ``lb_ad[13]``   ``lb_ad[29]``    745     0
14     ``lb_ad[14]``   ``lb_ad[30]``    744     12
15     ``lb_ad[15]``   ``lb_ad[31]``    745     11
all                                     11,912  94
=====  ==============  ===============  ======  ==============

A full load or unload takes 745 shift cycles, which is 29.80 us at 25 MHz.
A shift simulation of the final netlist passes through all 16 chains with no
mismatch. The spare flops are not on the chains. No
test patterns and no fault coverage figure come with the hand-off.

7 Memory BIST
=============

7.1 Instructions
----------------

Memory BIST runs from the TAP at the full core clock, with ``test_mode`` at
0 and every functional clock running. The TAP has a 4-bit instruction
register, and its data registers shift least significant bit first. Table
7.1 gives the instructions that BIST uses. The full list is in the chip
interface, section 11.1.

Table 7.1 BIST instructions

====  ===========  ===  ======================================================
IR    Name         DR   Contents
====  ===========  ===  ======================================================
0x2   BIST_RUN     10   run mask [8:0] on update, bit 9 captures 1 while a
                        controller runs
0x3   BIST_STATUS  18   done [8:0], fail [17:9], read only
0x4   BIST_ADDR    14   macro select [3:0] on update, first failing address
                        [13:4] of the selected macro on capture
====  ===========  ===  ======================================================

7.2 Run and readout
-------------------

Traffic need not be stopped first, because BIST entry quiesces the node,
but the node stays out of service until its core is reset. Table 7.2 gives
the sequence.

Table 7.2 BIST sequence

====  ====================================================================
Step  Action
====  ====================================================================
1     Shift IR = 0x2 (BIST_RUN) and DR = 0x1FF to start all nine
      controllers. A smaller mask starts a subset.
2     Shift IR = 0x3 (BIST_STATUS) and poll until every started done bit is
      1. A fail bit is set at the first mismatch of its controller.
3     For each macro with its fail bit set, shift IR = 0x4 (BIST_ADDR) with
      the macro index, then shift it again to capture the first failing
      address in bits [13:4].
4     Set RESET_CTRL.CORE to 1 and back to 0, or pulse ``rst_n``, then run
      the bring-up sequence of table 5.1 from step 1.
====  ====================================================================

A BIST_RUN with a mask of 0, or a TAP reset, aborts the run. The abort
clears the done bit of every controller that was running, and a controller
that had finished keeps its done and fail bits. While BIST runs, HSTATUS.CORE_IN_RESET reads 1, local bus
cycles to the core are refused and STATUS.LINK_DOWN is set.

7.3 Run time
------------

A controller runs March C- in both address orders, with a read after every
write, which is 30N operations on one port of N words. A two-port macro is
tested through port A and then port B. Table 7.3 gives the run time of each
controller at 100 MHz. All nine together take as long as the longest, about
0.31 ms after the node is quiesced.

Table 7.3 BIST run time

=====  ================  ============  ===========  ========
Index  Memory            Words x bits  Core cycles  Time
=====  ================  ============  ===========  ========
0      translation SRAM  1024 x 32     30,720       307.2 us
1, 2   line buffers      256 x 32      15,360       153.6 us
3, 4   stream buffers    256 x 32      15,360       153.6 us
5, 6   retry stores      512 x 32      30,720       307.2 us
7      bypass FIFO       256 x 16      15,360       153.6 us
8      receive queue     512 x 32      30,720       307.2 us
=====  ================  ============  ===========  ========

In R23 ``make bist-gate`` ran ``+test=bist`` and ``+test=bist_abort`` on the
final netlist, with a check of every BIST-port operation against the March
table of the specification (section 8, table 8.1). All nine controllers ran
both address orders on every port and reported done and no failure, in
30,722 BIST_EN cycles (307.37 us) for the 1024 x 32 and 512 x 32 macros and
15,362 (153.77 us) for the 256-word ones, and the abort run passed. The log
is the hand-off's ``bist_gate.log``. With a stuck data bit in a copy of the
bypass FIFO's model, the same run reports controller 7 failing.

8 Hand-off views
================

``make handoff`` writes the views from the finished database into
``build/tringa/handoff``, and ``make bist-gate`` adds the BIST simulation
of the final netlist. Table 8.1 gives the files.

Table 8.1 Hand-off files

===============================================  ==========================================  ============================
File                                             Contents                                    Written by
===============================================  ==========================================  ============================
``tringa_chip.gds``                              final layout with seal ring and fill        flow/finish.tcl
``tringa_chip.lef``                              abstract of the die, pins on the bond pads  flow/handoff.tcl
``tringa_chip.v``                                netlist without supplies                    flow/handoff.tcl
``tringa_chip_pg.v``                             netlist with supply connections             flow/handoff.tcl
``tringa_chip_{slow,typ,fast}.lib``              timing model of each corner                 flow/handoff.tcl
``tringa_chip_{slow,typ,fast}.spef``             extracted parasitics of each corner         flow/handoff.tcl
``tringa_chip_{func,bist,shift,capture}.sdc``    constraints of each mode (table 4.3)        flow/handoff.tcl
``tringa_chip_pads.txt``                         pad table of the final layout               scripts/pad_table.py
``spare_cells.txt``                              spare cells by group, with positions        flow/finish.tcl
``scan_chains.txt``                              scan chains in shift order (table 6.1)      flow/scan_stitch.tcl
``bist_gate.log``                                BIST simulation of the final netlist        ``make bist-gate``
``MANIFEST``                                     every file with its writer and commit       scripts/handoff_manifest.py
===============================================  ==========================================  ============================

The GDS is the layout of the final database merged by KLayout with the
kit's cell, I/O and SRAM layouts and the bond pad of the flow's IHP
platform. The kit's seal-ring script then adds the seal ring, and the
project's fill script adds Activ, GatPoly and metal fill inside it. The
netlists leave out fill, decap, I/O fillers and corner cells, which have no
function.

Each corner is written in an OpenROAD session of its own, because with more
than one corner loaded the fast timing model takes slow delays on some arcs.
Table 8.2 gives the corners. The parasitics are extracted with the IHP
rules, which hold one nominal model, scaled as in the route and ECO stages.
The timing models are written in the functional mode.

Table 8.2 Corners

=====  =================  ==================  ==============  ==========
Name   Cells              SRAM                I/O             RC scale
=====  =================  ==================  ==============  ==========
slow   1.08 V, 125 C      1.08 V, 125 C       1.08 V, 3.0 V   1.11
typ    1.20 V, 25 C       1.20 V, 25 C        1.2 V, 3.3 V    1.00
fast   1.32 V, -40 C      1.32 V, -55 C       1.32 V, 3.6 V   0.89
=====  =================  ==================  ==============  ==========

The constraint files are written by the timer after it has read each mode.
The pad table is read from the final database and checked against the
specification's pad order and cells before the manifest is written. The
spare map contains 968 cells in 121 tied-off groups, 1.28% of the 75,634
instances, with every standard cell within 162.6 um of a group. Release 1.4
uses none of them.

In R23 ``make handoff`` wrote every view of the table above. Its own
extraction, with the flow's scale factors, gives setup +0.09 ns at the slow
corner and hold +0.04 ns at the fast one, so the timing views are a little
more pessimistic than the sign-off extraction (setup +0.099 ns, hold +0.062
ns). The manifest names commit c84029a for every view, the BIST log
included.

9 Misses and weaknesses
=======================

Table 9.1 gives every miss and weakness that R23 left, with its figure. The
first two rows stand on the sign-off command's pending list and are its only
open checks. Setup, hold, slew, fanout and port skew are met. The pending
capacitance row covers every capacitance item of the command, so the
project's own capacitance check judges the other pins at the slow, typical
and fast corners. It finds no pin over its limit other than the 32
``lb_ad`` ports and the 53 pad pins that drive the board.

Table 9.1 Misses and weaknesses, R23

========================  ==============================================  ===============================================
Item                      Figure (R23)                                    Cause and state
========================  ==============================================  ===============================================
capacitance, bus ports    the 32 ``lb_ad`` ports, 9.29 pF against         The sign-off command holds the board's load on
                          2.4 pF at the slow corner                       a bidirectional port to the limit of the
                                                                          board's drive-8 driver. No layout can change
                                                                          it, and the row is listed as a fault of the
                                                                          check.
routing top layer         86 nets above Metal5                            They are the 86 signal ports, whose pins sit
                                                                          on the bond pads in TopMetal2. The project's
                                                                          floorplan check finds no signal net above
                                                                          Metal5, and the row is listed as a fault of
                                                                          the check.
surviving mutants         2 and 5 of 30, 101 of 20                        2 holds the first stage of the ring input
                                                                          buffer's reset synchronizer at 1, so the write
                                                                          side leaves reset one ring clock edge early,
                                                                          which no port shows. 5 inverts a bit of a
                                                                          BIST controller's failing address. Only the
                                                                          stuck cell of the BIST bench catches it, and
                                                                          that cell binds into an SRAM model, which the
                                                                          sign-off bench may not hold. 101 lets the
                                                                          write-gather unit start staging under the
                                                                          BIST quiesce, which ends only with a core
                                                                          reset that also clears the staging.
pad exit rule (Pad.fR)    1,134 markers at the 100 bond pads              The kit recommends a metal exit of at least
                                                                          7 um from the pad opening. The I/O cell's pad
                                                                          pin reaches only 3 um past the bond pad before
                                                                          the cell's own supply bus. The sign-off DRC
                                                                          passes with these markers.
STRICT read behind a      not measured, a rule of the design              A STRICT read request waits at the head of the
marked-sent packet                                                        new-packet queue while a packet to another
                                                                          target that was marked sent is unsent. A busy
                                                                          or absent target delays it until that packet
                                                                          is sent or given up (specification, section
                                                                          3.4), and the queue behind it waits too.
                                                                          Reads without STRICT are not held.
loss report of a          not measured, a rule of the design              A packet marked sent without going out that
marked-sent packet                                                        is dropped with its target at the retry limit
                                                                          is reported lost, although it may have left
                                                                          fewer than 1 + RETRY_LIMIT times. Only the
                                                                          packet at the limit has left 1 + RETRY_LIMIT
                                                                          times (specification, section 3.3).
retry-store slot held     not measured, a rule of the design              A slot freed while the transmitter reads the
during a read                                                             packet taken from it stays out of the
                                                                          free-slot search until the last body word has
                                                                          returned (specification, section 2.6). While
                                                                          passing traffic holds that send at the output,
                                                                          a new write can wait longer for a free slot.
========================  ==============================================  ===============================================

Meeting the Pad.fR recommendation would take bond pads set further out with
a strap in every metal, which is a change of the floorplan.

Some parts are not checked. The DRC and LVS take the SRAM macros, the I/O
cells, the I/O fillers, the corner cells and the bond pad as the kit's
black boxes. The kit's LEF gives no gate area for the inputs of the
bidirectional and output pad cells and of the bond pad, so the antenna
check skips them. Equivalence with the synthesized netlist is proved with
``scan_en`` and ``test_mode`` at 0 only. The IR drop analysis leaves out
IOVDD, IOVSS and the pads' own current. Scan capture has no test patterns
(section 6.2).

The specification also lists known weaknesses of the ring protocol. The echo
generator can drop a due acknowledgement behind a full echo queue (section
3.2). A waiting busy probe can delay retries to other targets (section 3.3).
A late read response, after a loss report, a restart of the pair or a
reset of either node, is dropped because its responder marks it with OLD or
because it comes from another node than the tracker's current request.
With host software that follows the rules above, no late response is taken,
whatever the number of restarts since its request (section 2.4). A peer of
an earlier release never sets OLD, so its late answer is taken when the
tracker's current request goes to the same peer. Release 1.3 adds two
rows of the chip interface's table 9.1: the hold of a STRICT read request
behind a packet marked sent to another target, and the loss report of a
marked-sent packet that is dropped at the retry limit (section 3.3).
Release 1.4 adds the hold of a retry-store slot while the transmitter reads
it (section 2.6), and release 1.5 the end of a tracker request at a restart
of the pair with its target (section 2.4).

10 Release history
==================

Release 1.0 is commit d8144c0 (R16), release 1.1 commit a756860 (R18),
release 1.2 commit ab93992 (R21), release 1.3 commit 80a6b70 (R22) and
release 1.4 commit c84029a (R23). None is signed off. Each ended with the
verdict SIGNOFF OPEN, with the two ``tool:`` rows of table 9.1 as the only
open checks.

10.1 Release 1.0
----------------

Release 1.0 is the first layout of the chip. R16 gave setup +0.233 ns and
hold +0.088 ns over every mode and corner, 120.5 mW, and a static IR drop of
1.03% (12.3 mV). Three core outputs of the 1.0 layout miss their
capacitance limit of 300 fF at the slow corner: ``_77744_/Q`` at 317 fF,
``place21687/X`` at 308 fF and ``place21678/X`` at 301 fF. They are a flop
and two buf_1 repair buffers on wires of 640 to 1,100 um. The sign-off
items that hold them are those of the pending ``lb_ad`` row, so the verdict
of R16 does not show them. Release 1.1 buffers them with spare buf_2 cells, and the
project's capacitance check of release 1.2 fails on any such pin.

10.2 Release 1.1
----------------

Release 1.1 is a metal-only ECO on the layout of release 1.0, made with the
chip's spare cells, together with corrections of the constraints and the
bench. Its changes to the RTL, the testbench and the constraints are
patches in ``eco/1.1`` (``generation.patch``, ``bench.patch`` and
``constraints.patch``), applied to a copy of the 1.0 sources. The ECO
script (``flow/eco_1_1.tcl``), the patches and the sign-off configuration
of 1.1 (``signoff/tringa_1_1.toml``) stay in the tree outside the build.
They run at commit a756860, where ``make signoff`` rebuilds the 1.0
database, applies the ECO and writes the 1.1 hand-off with the list of the
spares used. Table 10.1 gives the changes.

Table 10.1 Changes since release 1.0

==========================  ============================================  ============================================
Item                        Release 1.0                                   Release 1.1
==========================  ============================================  ============================================
stale line after a loss     a late or redelivered response fills the      request generation in TAG [2], and the end
report or a core reset      next request's slot with the old line         of a stale response is dropped
                                                                          (design review, table 2.1, F8)
``tms``, ``tdi``            input delay 20 ns against ``tck``             input delay 48.0 to 52.0 ns, changed at the
                                                                          falling edge (chip interface, section 11.4)
``scan_en``                 constant in every mode                        free in capture, input delay 18.0 to 22.0 ns
                                                                          against ``clk``
RIN_IN_RESET release check  HSTATUS read started at the bound             HSTATUS read answered at the first ``lclk``
                                                                          edge at or after the bound, at four restart
                                                                          phases
==========================  ============================================  ============================================

The ECO script starts from the final database of 1.0, wires spare cells
into the read engine and the transmitter, and reroutes only the nets whose
pins change. Each cell of the fix takes the nearest free spare of its type.
In R18 it used 38 spare cells in 16 groups: 6 flops, 8 mux2, 5 nor2,
6 a21oi, 7 buf_2 and 6 inverters. Four flops hold the request generations
and two form their reset synchronizer, which is released by ``rst_n`` and
bypassed in test mode like the others. Every spare flop is clocked from a
leaf net of the ``clk_core`` register tree with room below the fanout
limit of 8. The leaves of the tree of the clock gates and macros arrive
about 0.5 ns earlier, too early for hold into the staged end tag at the
fast corner. Four buf_2 take the new loads of existing nets that
would otherwise drive more than eight, and three more split the three core
outputs of 1.0 that were over their capacitance limit (section 10.1). Two
inverters belong to the fix. The other four add gate area to nets that
broke the antenna rule after the reroute, since no diode may be added.

Existing nets keep their wires, and the router joins each new pin to the
old wire. Only new nets, emptied tie nets and the three split nets are
routed again whole. Routed again whole, long nets would break the antenna
rule at pins far from the change. The six spare flops are
outside the scan chains, so the scan shift check covers every other flop
(11,845 in 16 chains) as in 1.0.

Table 10.2 gives each clock tree on the final layouts of 1.0 and 1.1 in
R18, measured by ``scripts/clock_tree_report.tcl`` (``make clock-trees``)
in the functional mode without OCV derate: registers and macro clock pins,
buffers, levels, the earliest and latest clock arrival at a register, the
skew over all registers, and the skew over the flops alone. The 1.0
figures use the flow's own extraction at its corner scale, the 1.1 figures
the SPEF of the 1.1 hand-off, so a difference of a few picoseconds is
partly extraction.

Table 10.2 Clock trees, 1.0 and 1.1 layout, R18 (ns)

=========  ======  ======  =====  ======  =====  ======  ========  ======  =====  =========
Clock      Corner  Layout  Regs   Macros  Bufs   Levels  Earliest  Latest  Skew   Flop skew
=========  ======  ======  =====  ======  =====  ======  ========  ======  =====  =========
clk_core   slow    1.0     10914  17      3093   18      2.064     3.148   1.085  0.542
clk_core   slow    1.1     10920  17      3093   18      2.064     3.149   1.085  0.539
clk_core   fast    1.0     10914  17      3093   18      0.879     1.397   0.518  0.287
clk_core   fast    1.1     10920  17      3093   18      0.879     1.398   0.519  0.287
clk_host   slow    1.0     727    0       222    15      2.718     3.270   0.553  0.553
clk_host   slow    1.1     727    0       222    15      2.706     3.259   0.553  0.553
clk_host   fast    1.0     727    0       222    15      1.159     1.446   0.286  0.286
clk_host   fast    1.1     727    0       222    15      1.154     1.440   0.286  0.286
clk_tck    slow    both    129    0       80     7       1.525     1.603   0.078  0.078
clk_tck    fast    both    129    0       80     7       0.641     0.676   0.034  0.034
clk_rin    slow    both    314    0       61     4       1.085     1.111   0.026  0.026
clk_rin    fast    both    314    0       61     4       0.446     0.465   0.019  0.019
=========  ======  ======  =====  ======  =====  ======  ========  ======  =====  =========

The ECO adds the six spare flops to ``clk_core``, on leaf nets of its
register tree, and no clock buffer. Its latest arrival moved by 1 ps and
its skew by 1 ps or less at both corners. The other clocks gain no load,
and their changes come from extraction alone.

The ``[frozen]`` table of the 1.1 configuration keeps the base layers,
ports, pins and outline of the 1.0 layout, with goals of no cell added,
removed, moved or resized. R18 ended with SIGNOFF OPEN for ``tringa-1.1``:
27 checks passed, and the two open checks were the two ``tool:`` rows. No
cell was added, removed, moved or resized, and 109 nets were rerouted.
Setup was +0.233 ns and hold +0.088 ns over every mode and corner, DRC with
seal ring and fill gave 0 markers, LVS 26 of 26, equivalence with the
patched synthesis 6 of 6, and the IR drop 1.03% at 120.54 mW.

The bench of 1.1 checks the RIN_IN_RESET bound of the chip interface
(section 3) exactly, 90 ns at a 10 ns ``rin_clk`` and a 20 ns ``lclk``, at
four restart phases. The late response after a loss report and the
response delivered again after a core reset are steps of the ``errors`` and
``reset_core`` runs, which fail on the 1.0 RTL and pass on the patched
RTL.

10.3 Release 1.2
----------------

Release 1.2 takes the changes of 1.1 into the sources themselves: the
request generation in the RTL, its two bench steps, and the test port and
``scan_en`` constraints of table 10.1. It repairs the defects found
at the ports of release 1.1, which the design review lists in its section
4, table 4.1, each with the bench step or check that fails on 1.1 and
passes on 1.2.
Among them, the project's capacitance check now covers every pin that the
pending capacitance row hides. The retry store keeps the slot at the head
of its new-packet queue in a register, so that the sweep's look-up of the
head no longer starts from a read of the queue. The sign-off configuration
is ``signoff/tringa.toml``, and it freezes nothing.

The chip is laid out again from the RTL. A closure stage
(``flow/closure.tcl``, ``make closure``) runs on the routed database between
the ECO and finishing stages and applies three rules. It places an input delay chain that detours
by more than 100 um and keeps under 1 ns of setup evenly along the path from
its pad to its register. It gives each ring output with under 0.1 ns of
setup or hold the last delay cell (dlygate4sd1, sd2 or sd3) that centres the
port in its timing window, read one corner a session. It gives a clock-tree
net with more than 0.3 ns of wire delay at the slow corner a buf_16 repeater
for its far loads. Only nets whose pins changed or moved are routed again.

In the release run of 1.2 (R20 to the ECO stage, R21 from the closure
stage on) the closure stage placed the ``rin_data[14]`` chain along the 634 um path from its pad to its
register and the ``rin_data[15]`` chain along its 746 um path. It chose a
new last cell for twelve ring outputs, put a repeater on
``clknet_5_31_0_lclk_core``, and routed 40 nets again. The sign-off command
gave SIGNOFF OPEN for ``tringa-1.2``: 26 checks passed, and the two open
checks are the ``tool:`` rows of table 9.1. Setup is +0.132 ns (output setup
of ``rout_flag``, slow corner) and hold +0.051 ns (fast corner) over every
mode and corner. The ``clk_host`` port skew is 0.323 ns against 0.6 ns at
the slow corner. DRC with seal ring and fill has 0 markers, LVS passes 26 of
26 items and equivalence 6 of 6. The bench passes 18 of 18 items, and
mutants 28 of 30 and 19 of 20 are caught. The project's own checks pass:
scan shift, the four-state check, floorplan and scan plan (135 of 135),
pads, spares, power workloads, capacitance at three corners, the BIST gate
simulation and the BIST bench on the RTL. Each of their ten failing cases
fails as it should.

Table 10.3 gives each clock tree of the 1.2 layout in R21, measured in the
same way on the SPEF of the hand-off, with the clock gates of each tree
added.

Table 10.3 Clock trees, 1.2 layout, R21 (ns)

=========  ======  =====  ======  =====  =====  ======  ========  ======  =====  =========
Clock      Corner  Regs   Macros  Bufs   Gates  Levels  Earliest  Latest  Skew   Flop skew
=========  ======  =====  ======  =====  =====  ======  ========  ======  =====  =========
clk_core   slow    10883  17      3066   93     18      2.163     3.367   1.205  0.723
clk_core   fast    10883  17      3066   93     18      0.912     1.489   0.577  0.362
clk_host   slow    727    0       228    1      16      2.675     3.197   0.522  0.522
clk_host   fast    727    0       228    1      16      1.140     1.378   0.239  0.239
clk_tck    slow    131    0       68     0      7       1.419     1.510   0.091  0.091
clk_tck    fast    131    0       68     0      7       0.593     0.630   0.038  0.038
clk_rin    slow    314    0       59     1      4       1.121     1.145   0.024  0.024
clk_rin    fast    314    0       59     1      4       0.459     0.479   0.020  0.020
=========  ======  =====  ======  =====  =====  ======  ========  ======  =====  =========

The earliest ``clk_core`` arrival is the clock pin of a retry store SRAM.
The repeater of the closure stage brought the latest ``clk_host`` arrival
at the slow corner from 3.542 ns in R20 to 3.197 ns, and its skew from
0.867 ns to 0.522 ns. It added one buffer and one level to that tree. The
other trees are those of R20.

10.4 Release 1.3
----------------

Release 1.3 mends three defects that were found when release 1.2 was driven
at its ports. The design review lists them in its section 5, table 5.1, each
with the bench step that fails on the release 1.2 RTL and passes on 1.3. A
STRICT read now flushes the gather slots of every node, not only those of
its own node (P25). A packet that was marked sent without going out is
flagged in its slot, so its first send by a resend run is not counted as a
resend, and it leaves 1 + RETRY_LIMIT times before it is reported lost
(P26). A STRICT read request waits at the head of the retry store's
new-packet queue while a marked-sent packet to another target is unsent
(P27). The repairs change only the RTL, and the sign-off configuration takes
the name ``tringa-1.3``.

The chip is laid out again from the RTL, with 49,340 cells at synthesis
against 48,004 for 1.2 (R20). The closure stage has a fourth rule
(``flow/test_hold.tcl``). A register data pin with less than 0.05 ns of
hold in shift or capture, at the slow or fast corner, each read in a session
of its own, gets a delay cell in front of it that covers the shortfall,
where its functional setup keeps 1 ns. It serves the first-stage registers
of the host FIFOs' pointer synchronizers
(``u_command_fifo.u_write_pointer_sync`` and
``u_response_fifo.u_read_pointer_sync``): in test mode their source
registers on the ``clk_host`` tree take ``clk`` through the test clock
multiplexer, so each such path is a direct flop-to-flop path of one clock,
and the ECO stage's move of that multiplexer is followed by no other
test-mode hold repair. R22 built the layout of 1.3 (record, sections 2 to
5).

The closure stage of R22 placed the ``rin_data[15]`` chain, which detoured
by 132 um, along the 652 um path from its pad to its register, and the chain
now walks 747 um, 95 um over the direct path. It gave eight ring outputs a
new last cell: ``rout_data[4]`` to ``[7]``, ``[9]`` and ``[12]`` a
dlygate4sd3, and ``rout_data[10]`` and ``[11]`` a dlygate4sd2.
``rout_data[13]`` keeps its dlygate4sd1 with 0.086 ns of setup on the
stage's extraction, because no other candidate leaves more. No clock-tree
net had more than 0.3 ns of wire delay, so the stage placed no repeater. The
test-mode hold rule put a delay cell (six dlygate4sd2 and one dlygate4sd1)
in front of seven synchronizer registers, four of the command FIFO and three
of the response FIFO, which had -0.055 to -0.009 ns of shift hold at the
fast corner on the stage's extraction, with at least 9.09 ns of functional
setup. The stage routed 37 nets again, with no routing or antenna violation,
and left no test-mode endpoint under 0.05 ns of hold. On the stage's
extraction setup is +0.010 ns and hold +0.073 ns in the functional mode,
both before and after the stage.

The sign-off command gave SIGNOFF OPEN for ``tringa-1.3``: 26 checks
passed, and the two open checks are the ``tool:`` rows of table 9.1,
electrical (25 of 37 items) and routing (5 of 6). Setup is +0.129 ns
(output setup of ``rout_data[13]``, slow corner) and hold +0.090 ns (a scan
path in shift and capture, fast corner) over every mode and corner, with
slack passing 78 of 78 items and clocks 44 of 44. The ``clk_host`` port skew
is 0.246 ns against 0.6 ns at the slow corner. DRC with seal ring and fill
has 0 markers, LVS passes 26 of 26 items and equivalence 6 of 6. The bench
passes 18 of 18 items, gate simulation 24 of 24, coverage 5 of 5, and the
mutants check passes with survivors 2 and 5 of the 30 and 101 of the 20.
The static IR drop is 0.90% on VDD and 0.72% on VSS. The project's own
checks pass: scan shift, the four-state check, floorplan and scan plan (135
of 135), pads, spares, power workloads, capacitance at three corners, the
BIST gate simulation and the BIST bench on the RTL.
Each of their ten failing cases fails as it should.

Table 10.4 gives each clock tree of the 1.3 layout in R22, measured in the
same way as table 10.3.

Table 10.4 Clock trees, 1.3 layout, R22 (ns)

=========  ======  =====  ======  =====  =====  ======  ========  ======  =====  =========
Clock      Corner  Regs   Macros  Bufs   Gates  Levels  Earliest  Latest  Skew   Flop skew
=========  ======  =====  ======  =====  =====  ======  ========  ======  =====  =========
clk_core   slow    10982  17      3090   93     19      2.037     3.379   1.342  0.705
clk_core   fast    10982  17      3090   93     19      0.875     1.490   0.614  0.359
clk_host   slow    727    0       212    1      14      2.565     2.972   0.406  0.406
clk_host   fast    727    0       212    1      14      1.086     1.295   0.209  0.209
clk_tck    slow    131    0       74     0      6       1.492     1.560   0.068  0.068
clk_tck    fast    131    0       74     0      6       0.621     0.651   0.030  0.030
clk_rin    slow    314    0       57     1      4       1.055     1.070   0.016  0.016
clk_rin    fast    314    0       57     1      4       0.440     0.452   0.012  0.012
=========  ======  =====  ======  =====  =====  ======  ========  ======  =====  =========

The earliest ``clk_core`` arrival is the clock pin of the translation SRAM.
The ``clk_core`` tree has 99 more registers than in 1.2 and one more level.

10.5 Release 1.4
----------------

Release 1.4 mends one defect that was found when release 1.3 was driven at
its ports. The design review lists it in its section 6, table 6.1 (P28),
with the bench step that fails on the release 1.3 RTL and passes on 1.4.
Each retry store leaves the slot that the transmitter is reading out of its
free-slot search until the last body word of that read has returned, so a
packet leaves with the content that its number had when the transmitter
took it, whatever freed the slot: an acknowledgement in an echo or in S0,
the acknowledgement implied by a retry or busy echo, or the drop of a
target's packets at the retry limit. The specification states the rule in
sections 2.6 and 3.3. The repair changes only the RTL, and the sign-off
configuration takes the name ``tringa-1.4``.

The chip is laid out again from the RTL, with 49,440 cells at synthesis
against 49,340 for 1.3. The closure stage has two more rules. Rule 5 reads
every register-to-register path under 0.10 ns of setup on the stage's own
extraction and strengthens each driver on it with over 0.35 ns of slew at
the slow corner: a buf_1, buf_2 or buf_4 becomes a buf_8, and any other
gate gets a buf_8 beside it that takes over its loads. Rule 6 does the
same for every core driver that the extraction finds over a slew or
capacitance limit. Both serve nets that the ECO stage's repair judges on
its estimate of the routed wire (design review, table 2.1, F14 and F15).
R23 built the layout (record, sections 2 and 3).

The closure stage of R23 strengthened nine drivers under rule 5, on the
path to the enable of the gather unit's spill clock gate and on a path of
the gather unit's intake, and the buf_1 ``place23449`` under rule 6. It
placed the ``rin_data[14]`` chain along its 660 um path and the
``rin_data[15]`` chain along its 770 um path, gave nine ring outputs a new
last cell (``rout_data[2]``, ``[3]``, ``[5]``, ``[7]``, ``[9]`` and ``[11]``
a dlygate4sd3, ``rout_data[0]``, ``[4]`` and ``[8]`` a dlygate4sd2), and put
a dlygate4sd1 in front of 14 registers with under 0.05 ns of shift hold at
the fast corner, the host FIFOs' pointer synchronizers among them. No
clock-tree net had more than 0.3 ns of wire delay. The stage routed 76 nets again, with no
routing or antenna violation, and left no test-mode endpoint under 0.05 ns
of hold. On the stage's extraction the ``clk_core`` setup went from -0.281
ns to +0.09 ns, and hold is +0.045 ns.

The sign-off command gave SIGNOFF OPEN for ``tringa-1.4``: 27 checks
passed, and the two open checks are the ``tool:`` rows of table 9.1,
electrical (25 of 37 items) and routing (5 of 6). Setup is +0.099 ns
(output setup of ``rout_data[6]``, slow corner; +0.267 ns between
registers) and hold +0.062 ns (``rin_data[6]`` in shift and capture, fast
corner) over every mode and corner, with slack passing 78 of 78 items and
clocks 44 of 44. The ``clk_host`` port skew is 0.222 ns against 0.6 ns at
the slow corner, and the clock-pin slew 111.8 ps against 150 ps at the
typical corner. DRC with seal ring and fill has 0 markers, LVS passes 26 of
26 items and equivalence 6 of 6. The bench passes 18 of 18 items, gate
simulation 24 of 24, coverage 5 of 5, and the mutants check passes with
survivors 2 and 5 of the 30 and 101 of the 20. The static IR drop is 0.91%
on VDD and 0.73% on VSS. The project's own
checks pass: scan shift, the four-state check, floorplan and scan plan (135
of 135), pads, spares, power workloads, capacitance at three corners, the
BIST gate simulation and the BIST bench on the RTL. Each of their ten
failing cases fails as it should.

Table 10.5 gives each clock tree of the 1.4 layout in R23, measured in the
same way as table 10.3.

Table 10.5 Clock trees, 1.4 layout, R23 (ns)

=========  ======  =====  ======  =====  =====  ======  ========  ======  =====  =========
Clock      Corner  Regs   Macros  Bufs   Gates  Levels  Earliest  Latest  Skew   Flop skew
=========  ======  =====  ======  =====  =====  ======  ========  ======  =====  =========
clk_core   slow    10982  17      3031   93     18      2.405     3.445   1.040  0.536
clk_core   fast    10982  17      3031   93     18      1.001     1.511   0.510  0.295
clk_host   slow    727    0       220    1      14      2.723     3.101   0.378  0.378
clk_host   fast    727    0       220    1      14      1.158     1.341   0.183  0.183
clk_tck    slow    131    0       84     0      8       1.557     1.654   0.098  0.098
clk_tck    fast    131    0       84     0      8       0.657     0.703   0.045  0.045
clk_rin    slow    314    0       59     1      4       1.116     1.142   0.026  0.026
clk_rin    fast    314    0       59     1      4       0.461     0.478   0.017  0.017
=========  ======  =====  ======  =====  =====  ======  ========  ======  =====  =========

The earliest ``clk_core`` arrival is the clock pin of a line buffer SRAM.
The ``clk_core`` tree has the registers of 1.3 and one level less, and its
flop skew at the slow corner fell from 0.705 ns to 0.536 ns.

10.6 Release 1.5
----------------

In release 1.5 a late or redelivered read response is no longer taken as
the answer to a later request of its tracker (design review, table 7.1,
P29 and P30). A tracker takes a response only from the node of its request
and only with OLD at 0. Every restart of a pair ends the tracker requests to
that node that have entered retry store 0. The responder marks with OLD
every answer to a request from before a restart of its pair or a core
reset, by the answer's place in queue order and by the request epoch that
the receive-queue entry carries and the host writes back in RESP_HEADER
(specification, sections 2.4, 3.3 and 3.4; chip interface, sections 6.1,
6.2 and 7.3). A read request is refused with a busy echo while 1,536 lines
are unanswered. A restart of one pair keeps a due acknowledgement echo to
another node that is loaded in its cycle (P31). TAG is the tracker index
again. Host software must copy EPOCH from the entry into RESP_HEADER and
answer every read request in queue order. The sign-off configuration takes
the name ``tringa-1.5``.

The RTL has 56,317 cells at synthesis against 49,440 for 1.4, most of the
difference in the request epochs and the answer-position records. Its
bench passes 18 of 18 items at ``STREAMS`` 4, and the late-response,
late-epoch and echo-restart steps pass at 12. Run R26 lays it out from the
RTL, and its layout has not been finished (record, section 3). The last
finished layout is that of release 1.4.
