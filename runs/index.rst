========
Run log
========

Each row is one run of the flow or of the sign-off command that decided
something. The records beside this file give the tool's lines, the
diagnosis and the fix. Slack figures are at the slow corner in the
functional mode unless the record says otherwise.

Table 1 lists the runs.

====  ===============================  =========  =========  =========  =========  ========  =====  ===============  ============
Run   What                             Stage      WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area             Record
====  ===============================  =========  =========  =========  =========  ========  =====  ===============  ============
R01   first synthesis, stream count    synthesis  --         --         --         --        --     48,069 cells     r01_first_synthesis.rst
R05   early sign-off, placed database  placement  --         --         --         --        --     43,151 cells     r05_early_signoff.rst
====  ===============================  =========  =========  =========  =========  ========  =====  ===============  ============
