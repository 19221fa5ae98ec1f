# ECO revisions of mdet, for inclusion in the root Makefile (or make -f
# eco/eco.mk TARGET from the repository root). The frozen design stays as it
# is. Each revision is a copy of the tracked files with its patches applied:
# mdet_credit takes eco/credit.patch, and mdet_tiebreak takes it and then
# eco/tiebreak.patch. The tie-break copy regenerates its cases from its own
# model.

ECO_CORES    ?= 2
ECO_CREDIT   := build/eco_credit/src
ECO_TIEBREAK := build/eco_tiebreak/src
ECO_TIE_BASE := build/eco_tiebreak_base/src
ECO_CELLS    := build/eco_cells
ECO_SIGNOFF  := signoff run signoff/mdet.toml -j $(ECO_CORES)
ECO_SYNTH    := $(MAKE) -f flow/Makefile synth NUM_CORES=$(ECO_CORES) MACROS=

.PHONY: eco eco-bench eco-mutants eco-cells
.PHONY: eco-credit-src eco-tiebreak-src eco-tiebreak-base-src
.PHONY: eco-credit-bench eco-tiebreak-bench eco-tiebreak-base-bench
.PHONY: eco-credit-mutants eco-tiebreak-mutants

eco: eco-bench eco-cells
eco-bench: eco-credit-bench eco-tiebreak-bench eco-tiebreak-base-bench
eco-mutants: eco-credit-mutants eco-tiebreak-mutants

# $(1) is the copy, $(2) the patches in the order they apply
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(1)
	for patch in $(2); do patch -d $(1) -p1 -s --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
endef

# copies, each with a design.json beside it whose paths lead into it, for
# sign-off from the repository root
eco-credit-src:
	$(call eco_copy,$(ECO_CREDIT),eco/credit.patch)
	python3 eco/revision_design.py $(ECO_CREDIT) $(dir $(ECO_CREDIT))design.json

eco-tiebreak-src:
	$(call eco_copy,$(ECO_TIEBREAK),eco/credit.patch eco/tiebreak.patch)
	cd $(ECO_TIEBREAK) && python3 model/gen_cases.py
	python3 eco/revision_design.py $(ECO_TIEBREAK) $(dir $(ECO_TIEBREAK))design.json

# ECO 2's bench and case generator on the base enumerator, with every case
# computed under the base tie rule. The seven case sets of the base must come
# out as committed, and every vector of tie_order must still differ from the
# other rule's beats, now those of ECO 2.
eco-tiebreak-base-src:
	$(call eco_copy,$(ECO_TIE_BASE),eco/credit.patch eco/tiebreak.patch)
	cp rtl/mdet_tree_enum.sv $(ECO_TIE_BASE)/rtl/
	cd $(ECO_TIE_BASE) && python3 model/gen_cases.py --tie-rule higher
	for file in tests/cases/*.hex; do cmp $$file $(ECO_TIE_BASE)/$$file || exit 1; done

# testbench, with the settings of sign-off
eco-credit-bench: eco-credit-src
	cd $(ECO_CREDIT) && $(ECO_SIGNOFF) --only design,bench --out build/bench

eco-tiebreak-bench: eco-tiebreak-src
	cd $(ECO_TIEBREAK) && $(ECO_SIGNOFF) --only design,bench --out build/bench

eco-tiebreak-base-bench: eco-tiebreak-base-src
	cd $(ECO_TIE_BASE) && $(ECO_SIGNOFF) --only design,bench --out build/bench

eco-credit-mutants: eco-credit-src
	cd $(ECO_CREDIT) && $(ECO_SIGNOFF) --only mutants --out build/mutants

eco-tiebreak-mutants: eco-tiebreak-src
	cd $(ECO_TIEBREAK) && $(ECO_SIGNOFF) --only mutants --out build/mutants

# Cells added, estimated by synthesizing each changed module alone with the
# flow's synthesis, before and after its patch.
eco-cells: eco-credit-src eco-tiebreak-src
	$(ECO_SYNTH) DESIGN=mdet_llr_out RTL_FILES=rtl/mdet_llr_out.sv OUT=$(ECO_CELLS)/llr_out_base
	$(ECO_SYNTH) DESIGN=mdet_tree_enum RTL_FILES=rtl/mdet_tree_enum.sv OUT=$(ECO_CELLS)/tree_enum_base
	cd $(ECO_CREDIT) && $(ECO_SYNTH) DESIGN=mdet_llr_out RTL_FILES=rtl/mdet_llr_out.sv OUT=build/cells
	cd $(ECO_TIEBREAK) && $(ECO_SYNTH) DESIGN=mdet_tree_enum RTL_FILES=rtl/mdet_tree_enum.sv OUT=build/cells
	@for pair in "$(ECO_CELLS)/llr_out_base $(ECO_CREDIT)/build/cells" "$(ECO_CELLS)/tree_enum_base $(ECO_TIEBREAK)/build/cells"; do \
	  set -- $$pair; \
	  awk -v unit=$$(basename $$1 _base) \
	    'FNR == 1 { file++ } / cells$$/ { cells[file] = $$1; area[file] = $$2 } /DFF/ { flops[file] += $$1 } \
	    END { printf "%s: %d to %d cells (%+d), %d to %d flops, %.1f to %.1f um2\n", unit, cells[1], cells[2], cells[2] - cells[1], flops[1], flops[2], area[1], area[2] }' \
	    $$1/reports/synth_stat.txt $$2/reports/synth_stat.txt; \
	done

# Gate list of ECO 1, generated from the synthesized patched output stage
# and committed: the new registers and the gates of their next states.
.PHONY: eco-credit-cells
eco-credit-cells: eco-credit-src
	cd $(ECO_CREDIT) && $(ECO_SYNTH) DESIGN=mdet_llr_out RTL_FILES=rtl/mdet_llr_out.sv OUT=build/cells
	python3 eco/cone_cells.py $(ECO_CREDIT)/build/cells/synth.v --unit u_llr_out --prefix credit_ \
	  --registers credit_return,credits,has_credit --out eco/credit_cells.tcl
