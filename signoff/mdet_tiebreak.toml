include = ["signoff/mdet.limits.toml", "signoff/mdet_common.toml"]
name = "mdet_tiebreak"

# ECO 2 (tie-break order) on top of ECO 1: the patched copy that eco/eco.mk
# makes, and the database that eco/tiebreak.tcl writes from its start.
# Everything from
