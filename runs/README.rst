Runs
====

``runs.csv`` has one row per run that reached a stage worth recording:
stage reached, worst setup slack (WNS), total negative slack (TNS),
worst hold slack, global-route overflow, DRC count and area. Each run
that decided something has a short record beside it.

Two scripts here were run by hand on one run's database and are not part
of the flow, which no longer needs them. ``r3_rename_nets.tcl`` renames
the clock trunk's nets of run r3's top database and runs at commit
b491cb1. ``r5_bank_eco_route.tcl`` routes the r5 bank's ECO with the
guides of unchanged nets cleared and runs at commit f4f0abe.
