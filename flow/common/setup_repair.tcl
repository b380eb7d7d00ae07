# The stock flow repairs setup only after the clock tree. The placed
# database is judged at SS already, so setup is repaired here with ideal
# clocks, ahead of legalization.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
