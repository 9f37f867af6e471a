Register clones
===============

This record lists every register cloned from placed timing, with its slack
before and after the clone.

=========  ==========  =============  ============  ===
register   clone       slack before   slack after   run
=========  ==========  =============  ============  ===
(none)
=========  ==========  =============  ============  ===

No register has been cloned. The high-fanout control named in the plan (pass
and bin counters, shift schedule, gate enables) is written in the RTL as
stage-local copies, each unit deriving its own count from its upstream copy,
so placed timing never showed a control net among the worst paths. The worst
placed and routed paths are the first multiplier stages (runs p7 and r2), and
the routed design meets setup by 28 ps at sign-off. The repair steps of the
flow buffer and size nets but clone no register.
