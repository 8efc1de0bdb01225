# Placement timing repair

# Repair setup ahead of legalization
# The resizer has fixed slew, load and fan-out by now; this pass works on the late paths at the slow corner.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
