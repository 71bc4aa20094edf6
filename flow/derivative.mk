# derivative at 1,024 stabilizers, the level corona_sag_1024
# its sources are release 1.1's rtl and bench with the patches of release 1.2 and those of derivative/ applied to
# a copy under build/corona_sag_1024/src. the level is built by the same rules in a second make, which sets TOP,
# the folders and the level's settings, and sees none of the rules below.
DERIVATIVE = corona_sag_1024
DERIVATIVE_DIR = build/$(DERIVATIVE)
DERIVATIVE_SRC = $(DERIVATIVE_DIR)/src
DERIVATIVE_PATCHES = eco/rtl.patch eco/bench.patch derivative/rtl.patch derivative/bench.patch
DERIVATIVE_BENCH = tb/corona_sag_tb_pkg.sv tb/corona_sag_tb.sv
DERIVATIVE_RTL_FILES = $(addprefix $(DERIVATIVE_SRC)/,$(patsubst rtl/corona_sag.sv,rtl/$(DERIVATIVE).sv,$(RTL_FILES)))
DERIVATIVE_BENCH_FILES = $(addprefix $(DERIVATIVE_SRC)/,$(DERIVATIVE_BENCH))
DERIVATIVE_DESIGN = $(DERIVATIVE_DIR)/design.json
DERIVATIVE_CONFIG = signoff/$(DERIVATIVE).toml
DERIVATIVE_SETTINGS = flow/settings_1024.tcl
DERIVATIVE_LAYOUT_DIR = $(DERIVATIVE_DIR)/layout
DERIVATIVE_CHECKS_DIR = $(DERIVATIVE_DIR)/checks
DERIVATIVE_SIGNOFF_OUT = build/signoff/$(DERIVATIVE)

.PHONY: derivative derivative_sources derivative_synth derivative_place derivative_layout derivative_views \
    derivative_equivalence derivative_seq_equivalence derivative_early derivative_check_floorplan derivative_checks \
    derivative_signoff signoff-ci-derivative derivative_mutant_proofs derivative_bad_inputs

ifeq ($(ECO_SUBMAKE)$(DERIVATIVE_SUBMAKE),)

# sources
# design.json names the patched copies and the derivative's top
$(DERIVATIVE_DIR)/sources.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(DERIVATIVE_BENCH) design.json $(DERIVATIVE_PATCHES),$(RTL_FILES))

$(DERIVATIVE_DESIGN) $(DERIVATIVE_RTL_FILES) $(DERIVATIVE_BENCH_FILES) &: $(DERIVATIVE_DIR)/sources.sha256
	rm -rf $(DERIVATIVE_SRC) $(DERIVATIVE_DESIGN)
	mkdir -p $(DERIVATIVE_SRC)
	cp --parents $(RTL_FILES) $(DERIVATIVE_BENCH) $(DERIVATIVE_SRC)/
	for patch in $(abspath $(DERIVATIVE_PATCHES)); do \
	    patch -d $(DERIVATIVE_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	sed -e 's|"top": "corona_sag"|"top": "$(DERIVATIVE)"|' -e 's|"rtl/corona_sag.sv"|"rtl/$(DERIVATIVE).sv"|' \
	    -e 's|"rtl/|"$(DERIVATIVE_SRC)/rtl/|' -e 's|"tb/|"$(DERIVATIVE_SRC)/tb/|' design.json > $(DERIVATIVE_DESIGN).run
	grep -q '"top": "$(DERIVATIVE)"' $(DERIVATIVE_DESIGN).run
	grep -q '"$(DERIVATIVE_SRC)/rtl/$(DERIVATIVE).sv"' $(DERIVATIVE_DESIGN).run
	mv $(DERIVATIVE_DESIGN).run $(DERIVATIVE_DESIGN)

# the level's own make
derivative_make = $(MAKE) --no-print-directory DERIVATIVE_SUBMAKE=1 TOP=$(DERIVATIVE) \
    RTL_FILES="$(DERIVATIVE_RTL_FILES)" FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SCAN_SDC=$(SCAN_SDC) \
    LEVEL_SETTINGS=$(DERIVATIVE_SETTINGS) SYNTH_DIR=$(DERIVATIVE_DIR)/synth LAYOUT_DIR=$(DERIVATIVE_LAYOUT_DIR) \
    CHECKS_DIR=$(DERIVATIVE_CHECKS_DIR) CHECKS_DEF=$(DERIVATIVE_LAYOUT_DIR)/$(DERIVATIVE).final.def \
    CHECKS_NETLIST=$(DERIVATIVE_LAYOUT_DIR)/$(DERIVATIVE).final.v CHECKS_GDS=$(DERIVATIVE_LAYOUT_DIR)/$(DERIVATIVE).gds \
    EQUIV_DIR=$(shell realpath -m $(DERIVATIVE_DIR)/equivalence) SEQ_EQUIV_DIR=$(DERIVATIVE_DIR)/seq_equivalence \
    SIGNOFF_OUT=$(DERIVATIVE_SIGNOFF_OUT) SIGNOFF_CI_OUT=build/signoff-ci-derivative PROOF_RTL_DIR=$(DERIVATIVE_SRC)/rtl

derivative_sources: $(DERIVATIVE_DESIGN)

derivative_synth: $(DERIVATIVE_DESIGN)
	$(derivative_make) synth

derivative_place: $(DERIVATIVE_DESIGN)
	$(derivative_make) place

derivative_layout: $(DERIVATIVE_DESIGN)
	$(derivative_make) final

derivative_equivalence: $(DERIVATIVE_DESIGN)
	$(derivative_make) equivalence

derivative_seq_equivalence: $(DERIVATIVE_DESIGN)
	$(derivative_make) seq_equivalence

derivative_early: $(DERIVATIVE_DESIGN)
	$(derivative_make) early

derivative_check_floorplan: $(DERIVATIVE_DESIGN)
	$(derivative_make) check_floorplan

# the hand-off views of the derivative's layout under its own cell name, in build/corona_sag_1024/layout/views
derivative_views: $(DERIVATIVE_DESIGN)
	$(derivative_make) views

# the mutant proofs on the derivative's rtl, and each own check on a damaged copy of the derivative's inputs
derivative_mutant_proofs: $(DERIVATIVE_DESIGN)
	$(derivative_make) check_mutant_proofs

derivative_bad_inputs: $(DERIVATIVE_DESIGN)
	$(derivative_make) -k check_bad_inputs check_floorplan_bad_input check_endpoints_bad_input \
	    check_scan_select_bad_input check_views_bad_input

# the flow's timing targets and the project's own checks on the derivative's routed layout
derivative_checks: $(DERIVATIVE_DESIGN)
	$(derivative_make) -k -j 3 final checks hold_census

# the derivative alone, to gds, with its sign-off, every own check and its hand-off views, all run even where one
# fails
derivative_signoff: $(DERIVATIVE_DESIGN)
	$(derivative_make) gds
	@mkdir -p $(DERIVATIVE_CHECKS_DIR)
	status=0; \
	signoff run $(DERIVATIVE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(DERIVATIVE_SIGNOFF_OUT) \
	    | tee $(DERIVATIVE_CHECKS_DIR)/signoff.log; \
	tail -n 1 $(DERIVATIVE_CHECKS_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(derivative_make) -k -j 3 final checks hold_census thin_paths views check_mutant_proofs || status=1; \
	$(derivative_make) -k seq_equivalence || status=1; \
	$(derivative_make) -k equivalence || status=1; \
	exit $$status

derivative: derivative_signoff

# landing checks of the derivative's bench through sign-off
signoff-ci-derivative: $(DERIVATIVE_DESIGN)
	$(derivative_make) signoff-ci

endif
