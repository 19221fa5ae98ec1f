# mdet and its two ECO revisions: make signoff builds all three from a clean
# checkout to GDS and signs each off, make views writes their hand-off views.

include flow/settings.mk
include eco/eco.mk

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

FLOW      := $(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES)
REVISIONS := mdet mdet_credit mdet_tiebreak
TYP_LIBS  := $(foreach vt,$(VT_MAIN) $(VT_OTHER),$(call vt_libs,$(vt),TT))
export TYP_LIBS

.PHONY: signoff views test gds base credit tiebreak
.DELETE_ON_ERROR:

.DEFAULT_GOAL := gds

gds: base credit tiebreak

# base, by its own flow
base:
	$(FLOW) gds

# ECO revisions
# Each is its patched copy, the copy's RTL synthesized (sign-off's files.synth
# and the equivalence reference), its script run on the start database, fill
# and outputs in a session of their own, then the GDS as for the base. $(1)
# is the revision, $(2) its script, $(3) the copy, $(4) the folder of the
# start database, $(5) the target that makes the copy, $(6) the new fill's
# name prefix.
# As for the base's stages, the revision is built again only when the content
# of its inputs changes: the start database and its chain report, the scripts
# and flow files that the ECO reads, the copy's netlist and the settings, all
# kept in build/REVISION/eco.inputs, which is written only once the GDS is.
# Detailed routing on a routed database can stop on pins of untouched nets
# that get no access point (DRT-1231). The script then runs once more with
# those pins in ECO_REROUTE_FILE, whose nets it routes afresh.
ECO_INPUTS := eco/eco_steps.tcl eco/credit_cells.tcl eco/tie_nets.py eco/tiebreak_cells.tcl eco/fill.tcl \
  flow/load.tcl flow/Makefile flow/settings.mk flow/stream_gds.py
define eco_revision
	$(MAKE) $(5)
	cd $(3) && $(MAKE) -f flow/Makefile synth NUM_CORES=$(NUM_CORES)
	mkdir -p build/$(1)/reports build/$(1)/logs
	{ md5sum $(4)/final.odb $(4)/reports/scan_chains.txt $(2) $(ECO_INPUTS) $(3)/build/mdet/synth.v; \
	  echo 'cores=$(NUM_CORES) corners=slow fast fill=$(6)'; } > build/$(1)/eco.inputs.new
	if [ -f build/$(1)/final.gds ] && cmp -s build/$(1)/eco.inputs.new build/$(1)/eco.inputs; then \
	  echo "$(1): inputs unchanged, its database and GDS are kept"; \
	  rm build/$(1)/eco.inputs.new; \
	else \
	  rm -f build/$(1)/eco.inputs build/$(1)/eco.odb build/$(1)/final.odb build/$(1)/final.gds \
	    build/$(1)/final.v build/$(1)/final.def build/$(1)/final.spef && \
	  { $(FLOW) openroad-script SCRIPT=$(2) OUT=build/$(1) CORNERS="slow fast" \
	      ECO_START=$(4)/final.odb ECO_CHAIN_REPORT=$(4)/reports/scan_chains.txt || \
	    { log=build/$(1)/logs/$(basename $(notdir $(2))); \
	      sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log.log > build/$(1)/reroute_pins.txt; \
	      [ -s build/$(1)/reroute_pins.txt ] && mv $$log.log $$log.first.log && \
	      echo "$(1): DRT-1231 on the pins in build/$(1)/reroute_pins.txt, run again with their nets routed afresh" && \
	      $(FLOW) openroad-script SCRIPT=$(2) OUT=build/$(1) CORNERS="slow fast" \
	        ECO_START=$(4)/final.odb ECO_CHAIN_REPORT=$(4)/reports/scan_chains.txt \
	        ECO_REROUTE_FILE=build/$(1)/reroute_pins.txt; }; } && \
	  $(FLOW) openroad-script SCRIPT=eco/fill.tcl OUT=build/$(1) ECO_FILL_PREFIX=$(6) && \
	  $(FLOW) stream-gds OUT=build/$(1) && \
	  mv build/$(1)/eco.inputs.new build/$(1)/eco.inputs; \
	fi
endef

credit: base
	$(call eco_revision,mdet_credit,eco/credit.tcl,$(ECO_CREDIT),build/mdet,eco-credit-src,ECO1_FILL_)

tiebreak: credit
	$(call eco_revision,mdet_tiebreak,eco/tiebreak.tcl,$(ECO_TIEBREAK),build/mdet_credit,eco-tiebreak-src,ECO2_FILL_)

# Sign-off of every revision, and the own checks and their bad inputs on
# each. The three sign-off runs and the three sets of own checks are
# independent and go side by side, each sign-off run with SIGNOFF_CORES
# cores and its log in build/signoff_REVISION.log, the own checks with
# theirs in build/own_REVISION.log. Every check is judged even when another
# fails, and the target fails if any did. SIGNOFF_ARGS passes more to each
# sign-off run (--record after a change that moves the figures).
SIGNOFF_CORES ?= 5
SIGNOFF_ARGS ?=

signoff: gds
	status=0; pids=; \
	for revision in $(REVISIONS); do \
	  signoff run signoff/$$revision.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff_$$revision.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	$(FLOW) -k own-checks own-checks-bad OUT=build/mdet > build/own_mdet.log 2>&1 & \
	pids="$$pids $$!"; \
	$(FLOW) -k -o build/mdet_credit/final.odb own-checks own-checks-bad OUT=build/mdet_credit \
	  OWN_NETLIST=$(ECO_CREDIT)/build/mdet/synth.v > build/own_mdet_credit.log 2>&1 & \
	pids="$$pids $$!"; \
	$(FLOW) -k -o build/mdet_tiebreak/final.odb own-checks own-checks-bad OUT=build/mdet_tiebreak \
	  OWN_NETLIST=$(ECO_TIEBREAK)/build/mdet/synth.v > build/own_mdet_tiebreak.log 2>&1 & \
	pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for revision in $(REVISIONS); do \
	  echo "== $$revision"; tail -n 60 build/signoff_$$revision.log; \
	  echo "== $$revision, own checks"; grep -E "OWN CHECK|SHIFT|RESET X|TARGETS|bad input|passed a bad|Error" build/own_$$revision.log; \
	done; \
	exit $$status

# Hand-off views of each revision in build/views/REVISION: GDS, netlist,
# SPEF (the kit's extraction has one corner, so one file serves all),
# abstract LEF, Liberty at SS, TT and FF, and the SDC of each mode.
# VIEW_REVISIONS names fewer revisions (make views VIEW_REVISIONS=mdet).
VIEW_RUNS := slow:func typical:func fast:func slow:shift
VIEW_REVISIONS ?= $(REVISIONS)

views: | $(TYP_LIBS)
	for revision in $(VIEW_REVISIONS); do \
	  views=build/views/$$revision; \
	  mkdir -p $$views || exit 1; \
	  cp build/$$revision/final.gds $$views/$$revision.gds || exit 1; \
	  cp build/$$revision/final.v $$views/$$revision.v || exit 1; \
	  cp build/$$revision/final.spef $$views/$$revision.spef || exit 1; \
	  for run in $(VIEW_RUNS); do \
	    $(FLOW) openroad-script SCRIPT=flow/views.tcl OUT=build/$$revision LOG_NAME=views_$${run%:*}_$${run#*:} \
	      VIEWS=$$views VIEW_NAME=$$revision VIEW_CORNER=$${run%:*} VIEW_MODE=$${run#*:} || exit 1; \
	  done; \
	done

$(TYP_LIBS):
	$(FLOW) $@

test:
	.ci/run
