# Limits for scripts/check_targets.tcl

# outline, from the specification
set limit(aspect) 1.5
set limit(aspect_tolerance) 0.02

# The outline is sized for 46% at RTL freeze, and the flow only adds cells,
# so a lower figure means an outline larger than the specification's.
set limit(utilization_min_pct) 46
set limit(utilization_max_pct) 70

# threshold voltages, from the specification
set limit(slvt_max_pct) 35

# The specification fixes neither figure at the port registers, and
# sign-off holds each of them to the mean arrival, so an empty limit
# reports the figure without a bar.
set limit(port_skew_max_ps) ""
set limit(port_insertion_max_ps) ""
