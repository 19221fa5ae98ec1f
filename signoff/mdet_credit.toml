include = ["signoff/mdet.limits.toml", "signoff/mdet_common.toml"]
name = "mdet_credit"

# ECO 1 (credit counter): the patched copy that eco/eco.mk makes, and the
# database that eco/credit.tcl writes from its start. Everything from
#
