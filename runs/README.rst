Runs
====

``runs.csv`` has one row per run that reached a stage worth recording:
stage reached, worst setup slack (WNS), total negative slack (TNS),
worst hold slack, global-route overflow, DRC count and area. Each run
that decided something has a short record beside it.
