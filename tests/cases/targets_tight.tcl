# A bad input for scripts/check_targets.tcl: the SLVT limit tightened to
# 0.5%, below the 1.6% and 1.9% of runs p4 and p3.
source scripts/targets.tcl
set limit(slvt_max_pct) 0.5
