========
Run log
========

Each row is one run of the flow, the bench or the sign-off command that
decided something. The records beside this file give the tool's lines, the
diagnosis and the fix. Slack is at the slow corner in the flow's functional
mode unless the record says otherwise; area is standard-cell area with its
utilization of the core.

Table 1 lists the runs.

====  =======================================  =========  ======  ======  ======  ========  =====  ===============  =============================
Run   What                                     Stage      WNS     TNS     Hold    Overflow  DRC    Area             Record
====  =======================================  =========  ======  ======  ======  ========  =====  ===============  =============================
R01   first synthesis, stream count            synthesis  --      --      --      --        --     48,069 cells     r01_first_synthesis.rst
R02   bench bring-up on the full RTL           bench      --      --      --      --        --     --               r02_bench_bringup.rst
R03   workload at line rate                    bench      --      --      --      --        --     --               r03_workload_line_rate.rst
R04   RTL freeze, core outline and die         synthesis  --      --      --      --        --     934,917 um2      r04_rtl_freeze.rst
R05   early sign-off, placed database          placement  --      --      --      --        --     43,151 cells     r05_early_signoff.rst
R06   coverage and mutant bars                 bench      --      --      --      --        --     --               r06_verification_closure.rst
R07   placement, first try                     placement  -2.03   -41.6   --      4,235     --     --               r07_place_to_global_route.rst
R07   placement, bypass FIFO moved             placement  -2.05   -41.3   --      0         --     2,166,576 (54%)  r07_place_to_global_route.rst
R07   clock tree, tie cells split              cts        +0.23   0       +0.07   --        --     2,419,788 (61%)  r07_place_to_global_route.rst
R07   global route, RTL f5919a4                grt        0.00    0       +0.08   0         --     2,455,945 (62%)  r07_place_to_global_route.rst
R08   detailed route, sign-off extraction      route      -4.17   -3352   -0.06   0         0      2,461,971 (62%)  r08_route_and_signoff.rst
R08   ECO stage, repair then reroute           eco        -0.36   -11.6   --      --        --     --               r08_route_and_signoff.rst
R09   global route, fitted wire RC             grt        -0.24   -6.33   +0.03   0         --     2,455,945 (62%)  r09_eco_and_whole_signoff.rst
R09   ECO, reroute with extended points        eco        -0.37   -12.45  +0.01   --        0      --               r09_eco_and_whole_signoff.rst
R09   whole sign-off, commit 25dbc24           signoff    -0.207  -0.49   0.013   --        fill   1,449,040        r09_eco_and_whole_signoff.rst
R10   clean rebuild to detailed route          route      --      --      --      0         0      2,482,403 (62%)  r10_clean_rebuild_and_signoff.rst
R10   ECO, one round, slew repair              eco        -0.38   -12.60  +0.01   --        0      2,483,767 (62%)  r10_clean_rebuild_and_signoff.rst
R10   ECO trial, second round                  eco        -0.95   -1.39   +0.05   --        0      --               r10_clean_rebuild_and_signoff.rst
R10   ECO trial, macro-input buffers           eco        -0.46   -13.87  -0.06   --        0      --               r10_clean_rebuild_and_signoff.rst
R10   whole sign-off, commit 154a033           signoff    -0.181  -0.45   0.011   --        0      1,449,520        r10_clean_rebuild_and_signoff.rst
R11   ECO alone on R10 routed layout           eco        -0.19   -1.17   +0.01   --        0      --               r11_eco_reroute_cause.rst
R11   same, sign-off slack and electrical      signoff    +0.030  0       0.009   --        --     --               r11_eco_reroute_cause.rst
R12   placement, SRAM pin buffers              placement  -2.05   -341.9  --      --        --     2,258,283 (57%)  r12_closure_rebuild_and_signoff.rst
R12   clock tree                               cts        +0.02   0       +0.07   --        --     2,443,549 (61%)  r12_closure_rebuild_and_signoff.rst
R12   global route, 0.3 ns setup margin        grt        +0.09   0       -0.01   0         --     2,487,142 (62%)  r12_closure_rebuild_and_signoff.rst
R12   detailed route, flow extraction          route      -0.334  -12.75  +0.04   0         0      2,493,144 (63%)  r12_closure_rebuild_and_signoff.rst
R12   ECO, margin 0.05 ns                      eco        -0.21   -4.93   +0.05   --        0      --               r12_closure_rebuild_and_signoff.rst
R12   same, sign-off slack only                signoff    -0.221  -0.38   0.009   --        --     --               r12_closure_rebuild_and_signoff.rst
R12   ECO, ring scan buffers, before route     eco        -0.07   -0.45   +0.05   --        0      --               r12_closure_rebuild_and_signoff.rst
R12   same, sign-off parasitics fail           signoff    +0.022  0       0.009   --        --     --               r12_closure_rebuild_and_signoff.rst
R12   ECO, ring scan buffers in the route      eco        -0.07   -0.42   +0.05   --        0      2,493,850 (63%)  r12_closure_rebuild_and_signoff.rst
R12   whole sign-off, commit faf921e           signoff    +0.022  0       0.009   --        0      1,459,130        r12_closure_rebuild_and_signoff.rst
R13   rebuild, RTL f26a183, global route       grt        +0.27   0       -0.05   0         --     2,480,479 (62%)  r13_post_freeze_rebuilds.rst
R13   ECO, flow extraction                     eco        -0.39   -10.93  +0.05   --        0      2,486,353 (62%)  r13_post_freeze_rebuilds.rst
R13   same, sign-off slack only                signoff    -0.044  -0.04   0.036   --        --     --               r13_post_freeze_rebuilds.rst
R14   release candidate 0b87504, global route  grt        +0.12   0       +0.08   0         --     2,487,835 (62%)  r13_post_freeze_rebuilds.rst
R14   ECO, flow extraction                     eco        -0.30   -8.09   +0.07   --        0      2,495,178 (63%)  r13_post_freeze_rebuilds.rst
R14   same, sign-off slack only                signoff    -0.168  -1.89   0.088   --        --     --               r13_post_freeze_rebuilds.rst
R14   ECO with weak-driver buffers, sign-off   signoff    +0.233  0       0.088   --        0      --               r13_post_freeze_rebuilds.rst
R15   release run 4183742, global route        grt        +0.12   0       +0.08   0         --     2,487,835 (62%)  r15_release_run.rst
R15   ECO, flow extraction                     eco        +0.26   0       +0.07   --        0      2,495,668 (63%)  r15_release_run.rst
R15   whole sign-off, commit 4183742           signoff    +0.233  0       0.088   --        2      1,460,948        r15_release_run.rst
R15   fill fix 7a2e1e8, sign-off DRC alone     drc        --      --      --      --        0      --               r15_release_run.rst
R16   release 1.0 d8144c0, global route        grt        +0.12   0       +0.08   0         --     2,487,835 (62%)  r16_release_1_0.rst
R16   ECO, flow extraction                     eco        +0.26   0       +0.07   --        0      2,495,668 (63%)  r16_release_1_0.rst
R16   whole sign-off, commit d8144c0           signoff    +0.233  0       0.088   --        0      1,460,948        r16_release_1_0.rst
R16   bench and netlist runs, commit 608be6e   bench      --      --      --      --        --     --               r16_release_1_0.rst
R17   1.0 rebuilt from empty, global route     grt        +0.12   0       +0.08   0         --     2,487,835 (62%)  r17_eco_1_1_trials.rst
R17   1.0 rebuilt, ECO stage                   eco        +0.26   0       +0.07   --        0      2,495,668 (63%)  r17_eco_1_1_trials.rst
R17   1.1 ECO trial 1, new nets unrouted       eco        +0.26   0       -0.08   --        0      --               r17_eco_1_1_trials.rst
R17   1.1 ECO trial 2, sign-off without DRC    signoff    +0.233  0       0.088   --        --     --               r17_eco_1_1_trials.rst
R17   1.1 ECO trial 3, whole sign-off          signoff    +0.233  0       0.088   --        0      1,460,948        r17_eco_1_1_trials.rst
R17   1.1 ECO trial 4, not kept                eco        +0.26   0       +0.07   --        0      --               r17_eco_1_1_trials.rst
R17   1.1 ECO trial 5, existing wires kept     eco        +0.26   0       +0.07   --        0      --               r17_eco_1_1_trials.rst
R17   1.1 ECO trial 6, sign-off checks         signoff    +0.233  0       0.088   --        --     --               r17_eco_1_1_trials.rst
R17   tool check, xvfb-run hidden              tools      --      --      --      --        --     --               r17_eco_1_1_trials.rst
R18   tool rows again, sign-off 1.6d           signoff    --      --      --      --        --     --               r18_release_1_1.rst
R18   1.1 ECO trial 7, capacitance buffers     eco        +0.26   0       +0.07   --        0      --               r18_release_1_1.rst
R18   first release run 8236052, stopped       make       --      --      --      --        --     --               r18_release_1_1.rst
R18   release 1.1 a756860, global route        grt        +0.12   0       +0.08   0         --     2,487,835 (62%)  r18_release_1_1.rst
R18   1.0 rebuilt, ECO stage                   eco        +0.26   0       +0.07   --        0      2,495,668 (63%)  r18_release_1_1.rst
R18   1.1 ECO, flow extraction                 eco        +0.26   0       +0.07   --        0      --               r18_release_1_1.rst
R18   whole sign-off, commit a756860           signoff    +0.233  0       0.088   --        0      1,460,948        r18_release_1_1.rst
R19   1.2 bench, repairs and their steps       bench      --      --      --      --        --     --               r19_release_1_2_repairs.rst
R19   1.2 trial without read engine repair     cts        +0.06   --      +0.08   --        --     2,468,352 (62%)  r19_release_1_2_repairs.rst
R20   start 1 at 1079f0e, global route         grt        -0.73   -87.97  -0.05   0         --     2,521,322 (63%)  r20_release_1_2.rst
R20   start 2 at fb3aabf, first route          grt        -1.52   --      -0.17   0         --     --               r20_release_1_2.rst
R20   trial exp1, TNS repair, chains kept      grt        -0.10   -3.89   -0.18   0         --     --               r20_release_1_2.rst
R20   start 4 at fcd8518, global route         grt        -0.10   -3.89   -0.18   0         --     --               r20_release_1_2.rst
R20   release 1.2, ECO stage                   eco        -0.81   -0.81   +0.04   --        0      2,538,007 (64%)  r20_release_1_2.rst
R20   whole sign-off, commit ac1bcac           signoff    -0.789  -0.789  -0.004  --        --     --               r20_release_1_2.rst
R21   trial, closure stage on R20 eco          closure    +0.14   0       +0.04   --        0      2,538,068 (64%)  r21_release_1_2_closure.rst
R21   release 1.2, closure stage               closure    +0.08   0       +0.04   --        0      2,538,068 (64%)  r21_release_1_2_closure.rst
R21   whole sign-off, commit ab93992           signoff    +0.132  0       +0.051  --        0      1,503,348        r21_release_1_2_closure.rst
R21   rebuild from empty, commit ad42af1       closure    +0.08   0       +0.04   --        0      2,538,068 (64%)  r21_release_1_2_closure.rst
R22   1.3 bench, three repairs and steps       bench      --      --      --      --        --     --               r22_release_1_3.rst
R22   start 1 at c5447d5, global route         grt        +0.26   --      +0.02   --        --     --               r22_release_1_3.rst
R22   start 3 at 1d265cb, detailed route       route      +2.69   0       -0.01   --        0      --               r22_release_1_3.rst
R22   start 4 at 570d93c, global route         grt        +0.24   0       -0.74   0         --     2,527,610 (63%)  r22_release_1_3.rst
R22   start 4, ECO stage                       eco        +0.01   0       +0.07   --        0      2,533,970 (64%)  r22_release_1_3.rst
R22   start 4, closure stage                   closure    +0.01   0       +0.07   --        0      2,533,981 (64%)  r22_release_1_3.rst
R22   first pass, slack and clocks             signoff    +0.129  0       -0.024  --        --     --               r22_release_1_3.rst
R22   trial, closure rule 4 on start 4 eco     closure    +0.01   0       +0.07   --        0      2,534,082 (64%)  r22_release_1_3.rst
R22   release 1.3 at 80a6b70, closure stage    closure    +0.01   0       +0.07   --        0      2,534,082 (64%)  r22_release_1_3.rst
R22   whole sign-off, commit 80a6b70           signoff    +0.129  0       +0.090  --        0      1,499,362        r22_release_1_3.rst
R23   1.4 bench, repair P28 and its step       bench      --      --      --      --        --     --               r23_release_1_4.rst
R23   start 2 at 39cb5c3, global route         grt        +0.11   0       -0.79   0         --     2,539,052 (64%)  r23_release_1_4.rst
R23   start 2, detailed route                  route      +3.33   0       -0.03   --        0      2,545,330 (64%)  r23_release_1_4.rst
R23   start 2, ECO stage                       eco        -0.28   --      +0.04   --        0      2,546,778 (64%)  r23_release_1_4.rst
R23   first pass at 044d0e1, stopped           signoff    --      --      --      --        --     --               r23_release_1_4.rst
R23   release 1.4 at c84029a, closure stage    closure    +0.09   --      +0.05   --        0      2,547,175 (64%)  r23_release_1_4.rst
R23   whole sign-off, commit c84029a           signoff    +0.099  0       +0.062  --        0      1,512,450        r23_release_1_4.rst
R24   1.5 bench, mend P29 and its steps        bench      --      --      --      --        --     52,636 cells     r24_release_1_5.rst
R24   start 1, global route after repair       grt        +0.06   0       +0.08   2         --     --               r24_release_1_5.rst
R24   start 2 at da7e628, placement            placement  -2.16   -41.54  --      --        --     2,376,157 (60%)  r24_release_1_5.rst
R24   start 2, clock tree                      cts        -0.11   -0.11   -0.02   --        --     2,570,029 (64%)  r24_release_1_5.rst
R24   trial, Metal3 reserve 0.40               grt        -0.58   -32.4   +0.08   0         --     --               r24_release_1_5.rst
R25   first-read steps, fault of F16           bench      --      --      --      --        --     --               r25_first_reads.rst
R26   1.5 mends P30, P31 and their steps       bench      --      --      --      --        --     56,317 cells     r26_release_1_5_layout.rst
R26   trial, last repair in a new session      grt        +0.07   --      -0.19   --        --     --               r26_release_1_5_layout.rst
R26   start 8 at afb5422, placement            placement  -2.04   -163.9  --      --        --     2,458,046 (60%)  r26_release_1_5_layout.rst
R26   start 8, clock tree                      cts        +0.17   0       -0.12   --        --     2,655,584 (65%)  r26_release_1_5_layout.rst
R26   start 8, global route, last repair       grt        -3.06   -178.4  -0.19   0         --     2,703,295 (66%)  r26_release_1_5_layout.rst
R26   start 9, resistance-aware last route     grt        -0.21   -2.38   0.00    0         --     2,697,210 (66%)  r26_release_1_5_layout.rst
R26   start 9, detailed route                  route      +0.49   0       -0.02   --        0      2,704,554 (66%)  r26_release_1_5_layout.rst
====  =======================================  =========  ======  ======  ======  ========  =====  ===============  =============================

Placement slack is with ideal clocks; its worst paths are the ring outputs,
whose forwarded clock carries the pad delay only once the tree is built. The
R08 route row is the sign-off command's own extraction at the slow corner
(setup) and fast corner (hold). The ECO row gives the repair's own figure
before its reroute, which stopped on DRT-1010, so no ECO database was saved.

The R09 and R10 ECO rows are the flow's own extraction after the reroute.
The sign-off rows are the sign-off command's extraction: setup at the slow
corner and hold at the fast corner, over every mode, with standard-cell area
without fill. The R09 sign-off DRC column counts fill rule misses, which R10
closed. The R10 trial rows were not kept (record section 7). The R11 rows
ran on R10's routed layout in a scratch folder and were not kept. The R12
sign-off rows before the whole run are the slack check alone.

R13 and R14 ran in fresh clones. Their sign-off rows are the slack check
alone on the finished layout; the last R14 row is the ECO stage run again on
R14's routed database with commit 8fc2fdd, in a scratch folder.
R15 is the release run, one ``make signoff`` in a fresh clone; its DRC
column counts the two fill markers that failed it.
R16 is the release run, one ``make signoff`` in a fresh clone of d8144c0,
which passed every step; its layout repeats R15's but for one fill piece.
The last R16 row is the bench, coverage, mutant and gate-simulation checks
of a later commit that changes only the bench and the chip interface, on
R16's final netlist.
R17 ran in the working checkout: the 1.0 layout rebuilt from an empty
build folder and six trials of the release 1.1 ECO on it. Its trial rows
are the ECO session's extraction, or the sign-off command's where the row
says sign-off; the trial 6 row ran antenna, frozen, routing, parasitics,
slack and electrical only. The tool-check row is ``make signoff`` with ``xvfb-run``
hidden, which stopped in 2.6 s before the first stage.
R18 is the release run of 1.1, one ``make signoff`` in a fresh clone of
a756860. Its first three rows ran before it: the routing and electrical
checks on the 1.0 layout and on R17's trial 6, the ECO with the
capacitance buffers in the working checkout, and a first release run of
8236052 that make stopped after the ECO's hand-off views. Its grt and eco
rows are the flow's own extraction, and its sign-off row the sign-off
command's.
R19 is the bench of release 1.2 and a trial of the flow with most of its
repairs, in the working checkout; the trial row is the flow's own report
after the clock tree.
R20 is the release run of 1.2, in a fresh clone; its rows are the flow's
own reports. Start 3 was stopped by hand and has no row.
R21 ran the closure stage on a copy of R20's ECO database in a scratch
folder (trial), then ``make signoff`` in R20's release clone at ab93992,
which began at the closure stage, and last ``make gds`` from an empty
folder in a fresh clone, which repeated its layout byte for byte. Its
closure rows are the stage's own extraction, and its sign-off row the
sign-off command's, with the command's cell area.
R22 is the release run of 1.3. Start 1 was stopped by hand, start 2
stopped in synthesis and start 3 ended with its working session at the ECO
stage (their rows are the flow's own reports where there are any). Start 4
ran from an empty folder in a fresh clone of 570d93c; its first sign-off
pass is the slack and clock checks alone. The closure rule 4 trial ran on a
copy of start 4's ECO database in a scratch folder, and the release rows
ran in a fresh clone of 80a6b70 with a copy of start 4's build folder. The
trial and release closure stages gave the same figures.
R23 is the release run of 1.4. Start 1 ended with its working session in
detailed routing and has no row. Start 2 ran from an empty folder in the
working checkout at 39cb5c3; its rows are the flow's own reports, and the
ECO and closure WNS are those of the ``clk_core`` group, since the flow's
worst path (-0.58 ns) is its own bound on ``scan_en`` into ``clk_host``
scan enables, which sign-off does not have (record, section 3). The first
sign-off pass at 044d0e1 was stopped after its slack, clock and electrical
checks. The release rows ran at c84029a in the same folder, from the
closure stage on.
R24 made the RTL and bench of release 1.5. Start 1 ran the working tree
before the epoch fix and stopped at the global route after repair with the
overflow given (its setup and hold are the repair's own figures). Start 2
ran at da7e628 from an empty folder and stopped in the global route with
GRT-0232; its rows are the flow's own reports. The trial row is the global
route of start 2's clock-tree database with the Metal3 reserve at 0.40, in
a scratch copy; its WNS and TNS are those of the second setup repair and
its hold that of the hold repair.
R26 made the mends P30 and P31 and their bench steps, and started the
layout of 1.5 eight times in one build folder (record, table 3.1). The
trial row is a new session on the database of a scratch copy of start 3's
script after its antenna repair (WNS and hold after its last repair). The
start 8 rows are the flow's own reports; its global route stopped at the
gate for detailed routing. Start 9 ran the last session of 76c1a89 and
then the route stage by hand on start 8's antenna database; the ECO stage,
run the same way, read setup -9.84 ns before its repair and stopped with an
error, and the rest did not run in R26.
