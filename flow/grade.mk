# speed grade at 1.25 GHz, the level corona_sag_1024_1250: the derivative at 1,024 stabilizers with an 800 ps
# core_clk, in the derivative's die and pins
# its sources are the derivative's patched copy with the top module renamed, in the rtl and in the bench's
# instance line alone, under build/corona_sag_1024_1250/src. the level is built by the same rules as the derivative
# in a second make, which sets TOP, the folders, the level's settings and its period, and sees none of the rules
# below.
GRADE = corona_sag_1024_1250
GRADE_DIR = build/$(GRADE)
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PERIOD_PS = 800
GRADE_CAPTURE_LIMIT_PS = 160
GRADE_RTL_FILES = $(patsubst $(DERIVATIVE_SRC)/%,$(GRADE_SRC)/%,$(subst rtl/$(DERIVATIVE).sv,rtl/$(GRADE).sv,$(DERIVATIVE_RTL_FILES)))
GRADE_BENCH_FILES = $(addprefix $(GRADE_SRC)/,$(DERIVATIVE_BENCH))
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_CONFIG = signoff/$(GRADE).toml
# the derivative's settings, then the grade's own
GRADE_SETTINGS = flow/settings_1250.tcl
GRADE_LAYOUT_DIR = $(GRADE_DIR)/layout
GRADE_CHECKS_DIR = $(GRADE_DIR)/checks
GRADE_SIGNOFF_OUT = build/signoff/$(GRADE)

.PHONY: grade grade_sources grade_synth grade_place grade_layout grade_views grade_equivalence \
    grade_seq_equivalence grade_early grade_check_floorplan grade_checks grade_signoff signoff-ci-grade \
    grade_mutant_proofs grade_bad_inputs grade_compare_lef grade_compare_lef_bad_input

ifeq ($(ECO_SUBMAKE)$(DERIVATIVE_SUBMAKE),)

# sources
# the derivative's copy with the module corona_sag_1024 named corona_sag_1024_1250: the rtl file is renamed and
# its module line changed, and the bench's copy differs from the derivative's in the one line that instantiates
# the top. design.json names the copies, the top and the grade's periods: core_clk 0.8 ns and the lane clocks
# 1.6 ns, which sign-off passes to the bench as +period_ns.
$(GRADE_DESIGN) $(GRADE_RTL_FILES) $(GRADE_BENCH_FILES) &: $(DERIVATIVE_DESIGN) $(DERIVATIVE_RTL_FILES) \
    $(DERIVATIVE_BENCH_FILES) flow/grade.mk
	rm -rf $(GRADE_SRC) $(GRADE_DESIGN)
	mkdir -p $(GRADE_SRC)
	cp -r $(DERIVATIVE_SRC)/rtl $(DERIVATIVE_SRC)/tb $(GRADE_SRC)/
	mv $(GRADE_SRC)/rtl/$(DERIVATIVE).sv $(GRADE_SRC)/rtl/$(GRADE).sv
	sed -i 's/^module $(DERIVATIVE) #($$/module $(GRADE) #(/' $(GRADE_SRC)/rtl/$(GRADE).sv
	sed -i 's/^  $(DERIVATIVE) dut ($$/  $(GRADE) dut (/' $(GRADE_SRC)/tb/corona_sag_tb.sv
	test "$$(diff $(DERIVATIVE_SRC)/rtl/$(DERIVATIVE).sv $(GRADE_SRC)/rtl/$(GRADE).sv | grep -c '^[<>]')" -eq 2
	test "$$(diff $(DERIVATIVE_SRC)/tb/corona_sag_tb.sv $(GRADE_SRC)/tb/corona_sag_tb.sv | grep -c '^[<>]')" -eq 2
	diff -r -x corona_sag_tb.sv $(DERIVATIVE_SRC)/tb $(GRADE_SRC)/tb
	! grep -rqw '$(DERIVATIVE)' $(GRADE_SRC)
	sed -e 's|"top": "$(DERIVATIVE)"|"top": "$(GRADE)"|' -e 's|"$(DERIVATIVE_SRC)/rtl/$(DERIVATIVE).sv"|"$(GRADE_SRC)/rtl/$(GRADE).sv"|' \
	    -e 's|"$(DERIVATIVE_SRC)/|"$(GRADE_SRC)/|' -e 's|_ns": 0.8889|_ns": 0.8|' -e 's|_ns": 1.7778|_ns": 1.6|' \
	    $(DERIVATIVE_DESIGN) > $(GRADE_DESIGN).run
	grep -q '"top": "$(GRADE)"' $(GRADE_DESIGN).run
	! grep -q '$(DERIVATIVE_SRC)\|0\.8889\|1\.7778' $(GRADE_DESIGN).run
	test "$$(grep -c '_ns": 0.8,' $(GRADE_DESIGN).run)" -eq 1
	test "$$(grep -c '_ns": 1.6,' $(GRADE_DESIGN).run)" -eq 8
	mv $(GRADE_DESIGN).run $(GRADE_DESIGN)

# the level's own make
grade_make = $(MAKE) --no-print-directory DERIVATIVE_SUBMAKE=1 TOP=$(GRADE) \
    CORE_PERIOD_PS=$(GRADE_PERIOD_PS) CAPTURE_LIMIT_PS=$(GRADE_CAPTURE_LIMIT_PS) \
    RTL_FILES="$(GRADE_RTL_FILES)" FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SCAN_SDC=$(SCAN_SDC) \
    LEVEL_SETTINGS="$(DERIVATIVE_SETTINGS) $(GRADE_SETTINGS)" SYNTH_DIR=$(GRADE_DIR)/synth LAYOUT_DIR=$(GRADE_LAYOUT_DIR) \
    CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECKS_DEF=$(GRADE_LAYOUT_DIR)/$(GRADE).final.def \
    CHECKS_NETLIST=$(GRADE_LAYOUT_DIR)/$(GRADE).final.v CHECKS_GDS=$(GRADE_LAYOUT_DIR)/$(GRADE).gds \
    EQUIV_DIR=$(shell realpath -m $(GRADE_DIR)/equivalence) SEQ_EQUIV_DIR=$(GRADE_DIR)/seq_equivalence \
    SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) SIGNOFF_CI_OUT=build/signoff-ci-grade PROOF_RTL_DIR=$(GRADE_SRC)/rtl

grade_sources: $(GRADE_DESIGN)

grade_synth: $(GRADE_DESIGN)
	$(grade_make) synth

grade_place: $(GRADE_DESIGN)
	$(grade_make) place

grade_layout: $(GRADE_DESIGN)
	$(grade_make) final

grade_equivalence: $(GRADE_DESIGN)
	$(grade_make) equivalence

grade_seq_equivalence: $(GRADE_DESIGN)
	$(grade_make) seq_equivalence

grade_early: $(GRADE_DESIGN)
	$(grade_make) early

grade_check_floorplan: $(GRADE_DESIGN)
	$(grade_make) check_floorplan

# the hand-off views of the grade's layout under its own cell name, in build/corona_sag_1024_1250/layout/views
grade_views: $(GRADE_DESIGN)
	$(grade_make) views

# the mutant proofs on the grade's rtl, and each own check on a damaged copy of the grade's inputs
grade_mutant_proofs: $(GRADE_DESIGN)
	$(grade_make) check_mutant_proofs

grade_bad_inputs: $(GRADE_DESIGN)
	status=0; \
	$(grade_make) -k check_bad_inputs check_floorplan_bad_input check_endpoints_bad_input \
	    check_scan_select_bad_input check_views_bad_input || status=1; \
	$(MAKE) grade_compare_lef_bad_input || status=1; \
	exit $$status

# the flow's timing targets and the project's own checks on the grade's routed layout
grade_checks: $(GRADE_DESIGN)
	$(grade_make) -k -j 3 final checks hold_census

# the grade alone, to gds, with its sign-off, every own check and its hand-off views, all run even where one fails
grade_signoff: $(GRADE_DESIGN)
	$(grade_make) gds
	@mkdir -p $(GRADE_CHECKS_DIR)
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) \
	    | tee $(GRADE_CHECKS_DIR)/signoff.log; \
	tail -n 1 $(GRADE_CHECKS_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(grade_make) -k -j 3 final checks hold_census thin_paths views check_mutant_proofs || status=1; \
	$(grade_make) -k seq_equivalence || status=1; \
	$(grade_make) -k equivalence || status=1; \
	exit $$status

grade: grade_signoff

# the grade's abstract takes the derivative's place: its LEF against the derivative's, each from its release
# layout's views, which make signoff builds. a copy of the grade's LEF with tx0_fclk's pin moved by a track must fail.
GRADE_LEF = $(GRADE_LAYOUT_DIR)/views/$(GRADE).lef
DERIVATIVE_LEF = $(DERIVATIVE_LAYOUT_DIR)/views/$(DERIVATIVE).lef
GRADE_LEF_COMPARISON = $(GRADE_LAYOUT_DIR)/views/lef_against_derivative.txt

grade_compare_lef: scripts/compare_lef.py
	test -f $(DERIVATIVE_LEF) && test -f $(GRADE_LEF)
	$(PYTHON) scripts/compare_lef.py --reference $(DERIVATIVE_LEF) --lef $(GRADE_LEF) --report $(GRADE_LEF_COMPARISON)

grade_compare_lef_bad_input: scripts/compare_lef.py
	test -f $(DERIVATIVE_LEF) && test -f $(GRADE_LEF)
	@mkdir -p $(GRADE_LAYOUT_DIR)/views/bad
	awk '/^  PIN tx0_fclk$$/ { pin = 1 } pin && /^ +RECT / { $$2 = sprintf("%.3f", $$2 + 0.144); \
	    $$4 = sprintf("%.3f", $$4 + 0.144); $$0 = "        " $$0; moved = 1; pin = 0 } { print } END { exit !moved }' \
	    $(GRADE_LEF) > $(GRADE_LAYOUT_DIR)/views/bad/moved_pin.lef
	$(PYTHON) scripts/compare_lef.py --reference $(DERIVATIVE_LEF) --lef $(GRADE_LAYOUT_DIR)/views/bad/moved_pin.lef \
	    --report $(GRADE_LAYOUT_DIR)/views/bad/moved_pin.txt > /dev/null; test $$? -eq 1
	grep '^FAIL  tx0_fclk: shapes differ' $(GRADE_LAYOUT_DIR)/views/bad/moved_pin.txt
	head -c 20000 $(GRADE_LEF) > $(GRADE_LAYOUT_DIR)/views/bad/cut.lef
	$(PYTHON) scripts/compare_lef.py --reference $(DERIVATIVE_LEF) --lef $(GRADE_LAYOUT_DIR)/views/bad/cut.lef \
	    --report $(GRADE_LAYOUT_DIR)/views/bad/cut.txt 2> /dev/null; test $$? -eq 2
	grep '^ERROR .*complete macros, one expected' $(GRADE_LAYOUT_DIR)/views/bad/cut.txt

# landing checks of the grade through sign-off: lock, design and bench. coverage and mutants run in make signoff:
# at 800 ps the bench's errors run ends only at its watchdog (the bench's pending list), which lengthens every
# check that repeats the runs.
signoff-ci-grade: $(GRADE_DESIGN)
	$(grade_make) signoff-ci SIGNOFF_CI_CHECKS=lock,design,bench

endif
