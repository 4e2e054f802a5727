==============
R04 RTL freeze
==============

1 Declaration
=============

The RTL is frozen at commit 13095e9, at which every one of the bench's
twelve runs passes, the workload prints 39 core cycles per data packet on
both links, and the early sign-off of the placed database passes. From this
commit on, an RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

2 Core outline and die
======================

The core is sized from the frozen netlist's standard-cell area and the nine
macros at the starting utilization of 52%. The figures come from
``make synth`` and ``make floorplan`` at that commit (``synth_stat.txt`` and
the floorplan log).

=====================================  ==============
Quantity                               Value
=====================================  ==============
Synthesized cells, pads and macros     45,303
Standard-cell area at synthesis        934,917 um2
Macro area, nine SRAMs                 1,034,720 um2
Core area needed at 52%                3,787,763 um2
Die that the 100-pad ring needs        2,680 x 2,760 um
Core inside the ring, 40 um channel    1,959.84 x 2,033.64 um
Core area                              3,985,609 um2
Starting utilization of that core      49.4%
=====================================  ==============

The pad ring needs the larger die: each side holds its I/O cells of 80 um,
the 180 um corners, a 70 um bond pad outside each cell, a 70 um seal-ring
allowance and 5 um I/O fillers beside the supply pads (specification,
section 11.1). The 52% core (3.79 mm2) fits inside the ring's interior, so
the core fills that interior less the 40 um I/O channel that carries the
power ring and the pad escapes. The die area is therefore

    die_area_um2 = 2,680 x 2,760 = 7,396,800

and the configuration carries it as a goal.

3 Changes after freeze
======================

Table 2 lists each RTL change made after the freeze with its reason.

=======  ==============================  ===========================================
Commit   File                            Reason
=======  ==============================  ===========================================
f5919a4  rtl/tringa_retry_control.sv     failing test: the errors run's peer
                                         restart delivered 8 of 24 held lines,
                                         because the restart sweep renumbered its
                                         first slot twice
f26a183  rtl/tringa_host_if.sv           failing test: reset_chip saw an address
                                         phase at the third rising lclk edge after
                                         rst_n answered, where the chip interface
                                         (table 8.2) ignores it
f26a183  rtl/tringa_bist_ctrl.sv         the March elements differed from the
                                         specification's table 8.1 (last element
                                         descending, second pass on an
                                         alternating background in the same orders)
750d944  rtl/tringa_elastic_buffer.sv    failing test: a ring input clock lost after
                                         a packet's idle, or on an idle ring, never
                                         reported the link down, since idle
                                         insertion kept the read side running
=======  ==============================  ===========================================

The change adds one term to a slot-write enable. Synthesis of f5919a4 gives
45,376 cells and 933,935 um2 of standard cells (core at 52%: 3,785,876
um2), so the core and die above stand.

The host interface change of f26a183 adds one register that opens the bus
one edge after the host domain leaves reset. The BIST change replaces the
background bit of each controller by an order bit and drops the alternating
data pattern. Synthesis of f26a183 gives 45,406 cells and 934,290 um2 of
standard cells, so the core and die stand.

The elastic buffer change of 750d944 returns the read side to waiting on
an empty buffer and when the synchronized write pointer stands still for 8
core cycles (specification, section 2.7): one 4-bit counter and one
5-bit register. Synthesis of 750d944 gives 45,576 cells and 935,121 um2 of
standard cells, so the core and die stand.
