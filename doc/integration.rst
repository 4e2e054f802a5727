============================
Tringa-SMA integration notes
============================

Tringa-SMA is one flat core with nine SRAM macros inside a ring of 100
pads, on a die of 2,680 x 2,760 um in IHP SG13G2. It takes the place of an
earlier part on a PCI card and keeps that part's pinout. The local bus pads
on the north and south sides connect to the card's PCI-to-local-bus bridge,
and the ring input (west) and ring output (east) connect to ring connectors
at opposite ends of the card.

These notes describe release 1.1, a metal-only ECO on the layout of
release 1.0 (commit d8144c0) that uses the chip's spare cells, together
with corrections of the constraints. Section 10 gives what changed.
Release 1.0 is not signed off, because the sign-off command leaves two
checks open, both listed in section 9. Every measured figure comes from run
R16, the release run of 1.0, one ``make signoff`` in a fresh clone of that
commit, unless a figure names another run.

1 Pads
======

1.1 Pad order
-------------

Table 1.1 gives the order of the pads along each side, as set by the
Tringa-SMA specification, section 10. Position 1 is the west end of the
north and south sides and the south end of the west and east sides. The
pads check of R16 found the final layout in this order.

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
supply. In R16 it drew 103.14 mW against 79.98 mW for the line-rate traffic
workload. With the pads the traffic workload draws more, 142.58 mW against
114.47 mW. These figures are taken at the typical corner from the bench's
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

The static IR drop at the peak power of 120.5 mW was 1.03% (12.3 mV) in
R16, against a limit of 1.6% at the peak. The analysis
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

At 9 pF each ``lb_ad`` pad pin carries 9.29 pF, inside the pad's delay
tables. The sign-off command still holds the board's load on each of these
ports to the 2.4 pF limit of the drive-8 board driver, which no load can
meet (section 9).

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
paths are repaired for hold.

In capture ``scan_en`` is left free and timed against ``clk`` with an input
delay of 18.0 to 22.0 ns, so the capture constraints check the scan enable
net to every scan flop and clock gate (11,845 scan flops and 91 gated clock
cells), together with the shift and capture paths. Release 1.0 held it at 0
in capture.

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
COUNT + 1 responses, each made of one RESP_HEADER write with the request's
source and tag and the line index, and sixteen RESP_DATA writes. The queue
must be drained steadily, because a full queue makes other nodes back off.

A remote read that returns all ones may be a real value or a read answered
pending. STATUS.LINE_PENDING tells them apart, and repeating the read returns
the line once it has arrived. STATUS.LINE_ARRIVED, enabled in INT_ENABLE,
tells the host when to repeat it, and the host then repeats every read that
was answered pending. A host that polls a remote flag simply reads
it again, and each read after the first fetches the line afresh.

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
0      ``lb_ad[0]``    ``lb_ad[16]``    740     0
1      ``lb_ad[1]``    ``lb_ad[17]``    740     1
2      ``lb_ad[2]``    ``lb_ad[18]``    741     0
3      ``lb_ad[3]``    ``lb_ad[19]``    741     23
4      ``lb_ad[4]``    ``lb_ad[20]``    740     0
5      ``lb_ad[5]``    ``lb_ad[21]``    740     0
6      ``lb_ad[6]``    ``lb_ad[22]``    741     0
7      ``lb_ad[7]``    ``lb_ad[23]``    740     0
8      ``lb_ad[8]``    ``lb_ad[24]``    740     23
9      ``lb_ad[9]``    ``lb_ad[25]``    740     0
10     ``lb_ad[10]``   ``lb_ad[26]``    740     15
11     ``lb_ad[11]``   ``lb_ad[27]``    741     0
12     ``lb_ad[12]``   ``lb_ad[28]``    740     8
13     ``lb_ad[13]``   ``lb_ad[29]``    740     0
14     ``lb_ad[14]``   ``lb_ad[30]``    740     12
15     ``lb_ad[15]``   ``lb_ad[31]``    741     11
all                                     11,845  93
=====  ==============  ===============  ======  ==============

A full load or unload takes 741 shift cycles, which is 29.64 us at 25 MHz.
In R16 a shift simulation of the final netlist passed through all 16
chains. The six spare flops that release 1.1 uses are not on the chains
(section 10). No test patterns and no fault coverage figure come with the
hand-off.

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

In R16 ``make bist-gate`` ran ``+test=bist`` and ``+test=bist_abort`` on
the final netlist, with a check of every BIST-port operation against the
March table of the specification (section 8, table 8.1). All nine
controllers ran both address orders on every port and reported done and no
failure, in 30,722 BIST_EN cycles (307.37 us)
for the 1024 x 32 and 512 x 32 macros and 15,362 (153.77 us) for the
256-word ones, and the abort run passed. The log is the hand-off's
``bist_gate.log``. With a stuck data bit in a copy of the bypass FIFO's
model, the same run reports controller 7 failing.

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
spare map contains 968 cells in tied-off groups, 1.37% of the 70,650
instances, with every standard cell within 160.4 um of a group. The ECO
layout of release 1.1 (R18) uses 38 of them (section 10), and the hand-off
of 1.1 lists those in ``spares_used.txt``.

In R16 ``make handoff`` wrote every view of the table above. Its own
extraction, with the flow's scale factors, gave setup +0.21 ns at the slow
corner and hold +0.07 ns at the fast one, so the timing views are a little
more pessimistic than the sign-off extraction (setup +0.233 ns, hold
+0.088 ns). The manifest names commit d8144c0 for every view but the BIST
log, which ``make bist-gate`` writes; the manifest gives its writer and no
commit. In R16 it came from the same run at d8144c0. Since commit fb23637
the BIST log names the commit of its checkout, and the manifest takes it
from the log.

9 Misses and weaknesses
=======================

Table 9.1 gives every miss and weakness that R16 left, with its figure. The
first two rows stand on the sign-off's pending list. Setup, hold, slew and
fanout are met. Three core outputs miss their capacitance limit at the slow
corner (third row); the sign-off items that hold them are those of the
first row, so the verdict of R16 did not show them.

Table 9.1 Misses and weaknesses, R16

========================  ==============================================  ===============================================
Item                      Figure (R16)                                    Cause and state
========================  ==============================================  ===============================================
capacitance, bus ports    the 32 ``lb_ad`` ports, 9.29 pF against         The sign-off command holds the board's load on
                          2.4 pF                                          a bidirectional port to the limit of the
                                                                          board's drive-8 driver. No layout can change
                                                                          it; the row is listed as a fault of the check.
routing top layer         86 nets above Metal5                            They are the 86 signal ports, whose pins sit
                                                                          on the bond pads in TopMetal2. The project's
                                                                          floorplan check finds no signal net above
                                                                          Metal5, and the row is listed as a fault of
                                                                          the check.
capacitance, core pins    ``_77744_/Q`` 317 fF, ``place21687/X`` 308 fF,  A flop and two buf_1 repair buffers on wires
                          ``place21678/X`` 301 fF, each against 300 fF,   of 640 to 1,100 um. Found after the release in
                          slow corner only (R18)                          the pins of the electrical report; release
                                                                          1.1 buffers them with spare buf_2 cells.
surviving mutants         2 and 5 of 30, 100 of 20 (at 608be6e);          2 releases the elastic buffer's write side one
                          18 and 22 also survive at d8144c0               ring clock edge early, which no port shows;
                                                                          the stuck cell that catches 5 binds into an
                                                                          SRAM model, which the sign-off bench may not
                                                                          hold; 100 changes nothing at the ports.
pad exit rule (Pad.fR)    1,134 markers at the 100 bond pads              The kit recommends a metal exit of at least
                                                                          7 um from the pad opening. The I/O cell's pad
                                                                          pin reaches only 3 um past the bond pad before
                                                                          the cell's own supply bus. The sign-off DRC
                                                                          passes with these markers.
========================  ==============================================  ===============================================

Meeting the Pad.fR recommendation would take bond pads set further out with
a strap in every metal, which is a change of the floorplan.

Release 1.1 corrects three further items of release 1.0. The constraints
of 1.0 took ``tms`` and ``tdi`` as settled 20 ns after the rising edge of
``tck``, where a tester changes them at about 50 ns, and they left
``scan_en`` untimed in shift and capture. The bench's check of the
RIN_IN_RESET release started its HSTATUS read at the bound, so it accepted
an answer given later than the bound.

Some parts were not checked in R16. The DRC takes the SRAM macros, the I/O
cells, the I/O fillers and the bond pad as the kit's black boxes. The IR
drop analysis leaves out IOVDD, IOVSS and the pads' own current. Scan
capture has no test patterns (section 6.2).

The specification also lists two known weaknesses of the ring protocol.
The echo generator can drop a due acknowledgement behind a full echo queue
(section 3.2). A waiting busy probe can delay retries to other targets
(section 3.3). In release 1.0 a late response to a request that was reported
lost, or one delivered again after a core reset, could fill the next
request's slot. Release 1.1 closes that case except when the tracker has
committed an even number of requests (two or more) while the response was
on the ring, or when a peer holds the response across a chip reset of this
node (section 2.4).

10 Release 1.1
==============

Release 1.1 is a metal-only ECO on the layout of release 1.0, made with the
chip's spare cells, together with corrections of the constraints and the
bench. The RTL, constraints and flow scripts of 1.0 stay unchanged in the
repository, so ``make`` still rebuilds the 1.0 database. Every change of
1.1 to the RTL, the testbench and the constraints is a patch in
``eco/1.1``: ``generation.patch`` for the RTL, ``bench.patch`` for the
testbench and ``constraints.patch`` for the SDC. ``make eco-source``
applies them to a copy under ``build/tringa_1_1/src``.
Table 10.1 gives the changes.

Table 10.1 Changes since release 1.0

==========================  ============================================  ============================================
Item                        Release 1.0                                   Release 1.1
==========================  ============================================  ============================================
stale line after a loss     a late or redelivered response fills the      request generation in TAG [2], and the end
report or a core reset      next request's slot with the old line         of a stale response is dropped
                                                                          (specification, section 2.4)
``tms``, ``tdi``            input delay 20 ns against ``tck``             input delay 48.0 to 52.0 ns, changed at the
                                                                          falling edge (chip interface, section 11.4)
``scan_en``                 constant in every mode                        free in capture, input delay 18.0 to 22.0 ns
                                                                          against ``clk``
RIN_IN_RESET release check  HSTATUS read started at the bound             HSTATUS read answered at the first ``lclk``
                                                                          edge at or after the bound, at four restart
                                                                          phases
==========================  ============================================  ============================================

The ECO script (``flow/eco_1_1.tcl``) starts from the final database of
1.0, wires spare cells into the read engine and the transmitter, and
reroutes only the nets whose pins change. Each cell of the fix takes the
nearest free spare of its type. In the release run R18 it used 38 spare
cells in 16 groups: 6 flops, 8 mux2, 5 nor2, 6 a21oi, 7 buf_2 and 6
inverters. Four flops hold the request generations and two form their
reset synchronizer, which is released by ``rst_n`` and bypassed in test
mode like the others. Every spare flop is clocked from a leaf net of the
``clk_core`` register tree with room below the fanout limit of 8. A leaf of
the tree of the clock gates and macros, about 0.5 ns earlier, gave a hold
miss of 0.08 ns at the fast corner into the staged end tag (R17, trial 1).
Four buf_2 take the new loads of existing nets that would otherwise drive
more than eight, and three more split the nets of the three core outputs
of 1.0 that were over their capacitance limit (section 9). Two inverters
belong to the fix; the other four add gate area to nets that broke the
antenna rule after the reroute, since no diode may be added.

Existing nets keep their wires, and the router joins each new pin to the
old wire; only new nets, emptied tie nets and the three split nets are
routed again whole. Routed again whole, long nets broke the antenna rule
at pins far from the change (R17, trials 1 to 4).

The six spare flops are outside the scan chains, so the scan shift check
covers every other flop (11,845 in 16 chains) as in 1.0. They are reached
only by the chip reset and functional clocking.

Table 10.2 gives each clock tree on the final layouts of the release run
R18, measured by ``scripts/clock_tree_report.tcl`` (``make clock-trees``)
in the functional mode without OCV derate: registers and macro clock pins,
buffers, clock gates, levels, the earliest and latest clock arrival at a
register, the skew over all registers, and the skew over the flops alone.
The 1.0 figures use the flow's own extraction at its corner scale, the 1.1
figures the SPEF of the 1.1 hand-off, so a difference of a few picoseconds
is partly extraction.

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
register tree, and no clock buffer; its latest arrival moved by 1 ps and its skew
by 1 ps or less at both corners (slow 1.085 ns, fast 0.518 to 0.519 ns). The earliest
``clk_core`` arrival is the clock pin of a retry store SRAM. The other
clocks gain no load, and their changes come from extraction alone.

The release run R18 (commit a756860) ended with the sign-off command's
verdict SIGNOFF OPEN for ``tringa-1.1``: 27 checks passed, and the two
open checks are the two ``tool:`` rows of section 9 (the ``lb_ad``
capacitance, now with no other pin over its limit, and the ports on
TopMetal2). Frozen: 0 cells added, removed, moved or resized, 109 nets
rerouted. Setup +0.233 ns and hold +0.088 ns over every mode and corner,
DRC with seal ring and fill 0 markers, LVS 26 of 26, equivalence with the
patched synthesis 6 of 6, IR drop 1.03% at 120.54 mW. The hand-off views
of 1.1 (``make eco-handoff``) are written one corner a session, as in 1.0.

The bench of 1.1 checks the RIN_IN_RESET bound of the chip interface
(section 3) exactly, 90 ns at a 10 ns ``rin_clk`` and a 20 ns ``lclk``, at
four restart phases. A copy of the RTL with two more ``lclk`` stages on that
path fails it (98.4 ns against 90.0 ns). The late response after a loss
report and the response delivered again after a core reset are steps of the
``errors`` and ``reset_core`` runs, which fail on the 1.0 RTL and pass on
the patched RTL.

The sign-off configuration of 1.1 (``signoff/tringa_1_1.toml``) has the
locked limits of 1.0 and a ``[frozen]`` table that keeps the base layers,
ports, pins and outline of the 1.0 layout, with goals of no cell added,
removed, moved or resized. ``make eco-handoff`` writes the views of table
8.1 from the ECO layout into ``build/tringa_1_1/handoff``, with the list of
the spares used added.
