==================================
R02 Bench bring-up on the full RTL
==================================

1 Purpose
=========

The top-level bench, written from the chip interface, was run against the
integrated RTL for the first time. Its twelve runs decided which RTL faults
had to be fixed before the first netlist was worth placing.

2 What was run
==============

The twelve runs of ``tb/tringa_tb.sv`` in Verilator 5.046, built as the
sign-off tool builds them (``--binary --timing``, ``-DFUNCTIONAL``,
``--x-initial unique``), against the RTL from commit 2fd5377 onwards. Each
run has a watchdog of 1 ms of simulated time.

3 Results and causes
====================

At first all twelve runs failed. Table 1 lists the faults in the order they
were found, with the run that showed each and the commit that fixed it.

===  ==============================================================  ============  =======
No.  Fault                                                           Run           Fix
===  ==============================================================  ============  =======
1    receiver merged two packets for this node one idle apart        receive       d4ec7f8
2    write to a node outside MEMBERS never sent nor reported lost,   errors        adb348a
     blocking every later remote write
3    elastic buffer took the capture register's reset value as the   reset_rin     a995055
     idle that ends discarding after a ring-input release
4    intake byte mask read as zero by the Yosys form of the RTL      mutants       d25dc0b
5    busy target stopped writes to every other target (B4)           receive       e41ea40,
                                                                                   ba3fd91
6    stale resync answer counted before the node's own notice left   reset_core    48ae48f,
                                                                                   25c40d4
7    a missing remote read timed out at HOLD instead of being        probe run     faec835
     answered pending (137 against 128 core cycles)
8    a posted write behind a stopped gather delayed register reads   probe run     92676d9
     past HOLD, so a timed-out RQ_DATA read lost its word
===  ==============================================================  ============  =======

The protocol model's counterexamples M1 (fairness counted only new
packets), M3 and M5 (retry limit dropped one packet and renumbered the
rest) were fixed in 0abd052 and 73951e7, and a quiesce that never completed
with a resend on offer in 8ee6404. Bench faults found on the way were fixed
in the bench: a 48-bit delivery address, checks that ran before the node's
retry timer, and a resync time kept per node instead of per run.

4 State
=======

At commit ba3fd91 eleven runs pass. The receive run's B4 case delivers 38
of the 40 lines to the ready node inside its window while the other target
answers busy (31 before the busy probe rule); its check is being brought to
the specification's wording, which counts the link time that busy probes
use.

5 Not checked
=============

Coverage and mutants need every run to pass and had not been judged at this
point. No gate-level run was made.
