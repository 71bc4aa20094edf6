include tools/simulate.mk

CHECKS_DIR = build/checks
CHECKS_THREADS = 4
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF_OUT = build/signoff/$(TOP)
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

# the final layout, its netlist and its parasitics
# CHECKS_PARASITICS=placement estimates wires from the placement, and CHECKS_CLOCKS=ideal times the ports without
# the clock trees, for a layout that is not routed yet
CHECKS_DEF ?= build/layout/$(TOP).final.def
CHECKS_NETLIST ?= build/layout/$(TOP).final.v
CHECKS_GDS ?= build/layout/$(TOP).gds
CHECKS_SPEF = $(CHECKS_DIR)/$(TOP).spef
CHECKS_PARASITICS ?= $(CHECKS_SPEF)
CHECKS_CLOCKS ?= propagated
CHECKS_CORNERS = SS FF

CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS = sim/fakeram7_64x28.sv sim/fakeram_256x128.sv

LANE_SKEW_REPORTS = $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_DIR)/lane_skew_$(corner).txt)
TX_TIMING_REPORTS = $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_DIR)/tx_pin_timing_$(corner).txt)
INSERTION_REPORTS = $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_DIR)/clock_insertion_$(corner).txt)

.PHONY: signoff signoff_release checks check_lane_skew check_tx_timing check_clock_insertion link_report check_slvt check_scan_shift \
    check_known check_bad_inputs check_lane_skew_bad_input check_tx_timing_bad_input check_clock_insertion_bad_input \
    check_link_report_bad_input check_slvt_bad_input check_scan_shift_bad_input check_known_bad_input

# three parts, each run even where another fails: release 1.1 and the eco of release 1.2, each to gds, then both
# sign-off configurations, the flow's timing targets and the project's own checks on both layouts, the hand-off
# views of the eco layout, the sequential equivalence of the placed and eco netlists and the mutant proofs; the
# derivative at 1,024 to gds with its sign-off, timing targets, own checks, hand-off views, sequential equivalence
# and mutant proofs; and the speed grade alike. only SIGNOFF PASS of the four configurations and every other
# target passing let this pass. SIGNOFF_PARTS parts run side by side, 1 runs them one after the other.
SIGNOFF_PARTS ?= 1

signoff: $(ECO_DESIGN) $(DERIVATIVE_DESIGN) $(GRADE_DESIGN)
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_PARTS) signoff_release derivative_signoff grade_signoff || status=1; \
	$(MAKE) grade_compare_lef || status=1; \
	exit $$status

signoff_release: $(SYNTH_NETLIST) $(CHECKS_DEF) $(CHECKS_GDS) $(ECO_SYNTH_NETLIST) $(ECO_FINAL_DEF) $(ECO_GDS) \
    $(ECO_DESIGN)
	@mkdir -p $(CHECKS_DIR) $(ECO_CHECKS_DIR)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee $(CHECKS_DIR)/signoff.log; \
	tail -n 1 $(CHECKS_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) \
	    | tee $(ECO_CHECKS_DIR)/signoff.log; \
	tail -n 1 $(ECO_CHECKS_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) -k -j 3 timing checks hold_census thin_paths check_mutant_proofs || status=1; \
	$(MAKE) -k eco_checks || status=1; \
	$(MAKE) -k seq_equivalence eco_seq_equivalence || status=1; \
	exit $$status

checks: check_lane_skew check_tx_timing check_clock_insertion link_report check_slvt check_floorplan \
    check_scan_shift check_known

check_lane_skew: $(LANE_SKEW_REPORTS)
check_tx_timing: $(TX_TIMING_REPORTS)
check_clock_insertion: $(INSERTION_REPORTS)
link_report: $(CHECKS_DIR)/link_report.txt
check_slvt: $(CHECKS_DIR)/slvt.txt
check_scan_shift: $(CHECKS_DIR)/scan/shift.txt
check_known: $(CHECKS_DIR)/known/rtl.txt $(CHECKS_DIR)/known/netlist.txt

check_bad_inputs: check_lane_skew_bad_input check_tx_timing_bad_input check_clock_insertion_bad_input \
    check_link_report_bad_input check_slvt_bad_input check_scan_shift_bad_input check_known_bad_input

# parasitics of the routed layout
$(CHECKS_SPEF): $(CHECKS_DEF) scripts/extract.tcl
	@mkdir -p $(CHECKS_DIR)/logs
	rm -f $@ $@.run
	CHECK_DEF=$(CHECKS_DEF) CHECK_SPEF=$@.run $(OPENROAD) -no_splash -threads $(CHECKS_THREADS) -exit \
	    scripts/extract.tcl > $(CHECKS_DIR)/logs/extract.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/logs/extract.log; exit 1; }
	mv $@.run $@

# timing checks, one session for each corner
# $(call timing_check,SCRIPT,CORNER,DEF,PARASITICS,CLOCKS,REPORT)
# a report counts only when its last line passes, so a crash or a report cut short fails
timing_check_command = CHECK_DEF=$(3) CHECK_CORNER=$(2) CHECK_PARASITICS=$(4) CHECK_CLOCKS=$(5) CHECK_REPORT=$(6) \
    CHECK_FUNC_SDC=$(FUNC_SDC) CHECK_SCAN_SDC=$(SCAN_SDC) \
    $(OPENROAD) -no_splash -threads $(CHECKS_THREADS) -exit scripts/$(1).tcl

define timing_check
@mkdir -p $(CHECKS_DIR)/logs
rm -f $(6) $(6).run
$(call timing_check_command,$(1),$(2),$(3),$(4),$(5),$(6).run) > $(CHECKS_DIR)/logs/$(1)_$(2).log 2>&1 \
    || { cat $(6).run 2>/dev/null || tail -n 20 $(CHECKS_DIR)/logs/$(1)_$(2).log; exit 1; }
tail -n 1 $(6).run | grep -q '^PASS' || { cat $(6).run; exit 1; }
mv $(6).run $(6)
cat $(6)
endef

timing_inputs = scripts/timing_setup.tcl scripts/link_budgets.tcl $(FUNC_SDC) $(SCAN_SDC) $(CHECKS_DEF) \
    $(filter-out placement,$(CHECKS_PARASITICS))

$(CHECKS_DIR)/lane_skew_%.txt: scripts/lane_skew.tcl $(timing_inputs)
	$(call timing_check,lane_skew,$*,$(CHECKS_DEF),$(CHECKS_PARASITICS),$(CHECKS_CLOCKS),$@)

$(CHECKS_DIR)/tx_pin_timing_%.txt: scripts/tx_pin_timing.tcl $(timing_inputs)
	$(call timing_check,tx_pin_timing,$*,$(CHECKS_DEF),$(CHECKS_PARASITICS),$(CHECKS_CLOCKS),$@)

# insertion delay needs the clock trees, whatever CHECKS_CLOCKS says
$(CHECKS_DIR)/clock_insertion_%.txt: scripts/clock_insertion.tcl $(timing_inputs)
	$(call timing_check,clock_insertion,$*,$(CHECKS_DEF),$(CHECKS_PARASITICS),propagated,$@)

# per-lane link figures at SS and FF from the three reports above, for the layout and parasitics named here
LINK_INPUTS = $(LANE_SKEW_REPORTS) $(TX_TIMING_REPORTS) $(INSERTION_REPORTS)
link_report_command = tclsh scripts/link_report.tcl $(1) $(notdir $(CHECKS_DEF)) $(notdir $(CHECKS_SPEF))

$(CHECKS_DIR)/link_report.txt: $(LINK_INPUTS) scripts/link_report.tcl scripts/link_budgets.tcl
	$(call link_report_command,$(CHECKS_DIR)) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	cat $@

# share of SLVT cells in the final netlist
$(CHECKS_DIR)/slvt.txt: $(CHECKS_NETLIST) scripts/slvt_share.tcl
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/slvt_share.tcl $(CHECKS_NETLIST) $(SLVT_LIMIT_PCT) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	cat $@

# scan shift through every chain
# the kit has simulation models of its RVT cells only, and each flavour has the same function
$(CHECKS_DIR)/netlist_rvt.v: $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $< > $@.run
	mv $@.run $@

$(CHECKS_DIR)/scan/chains.tsv: $(CHECKS_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $(CHECKS_NETLIST) --out $@.run > $(@D)/trace.txt \
	    || { cat $(@D)/trace.txt; exit 1; }
	mv $@.run $@
	cat $(@D)/trace.txt

$(CHECKS_DIR)/scan/expect.args: $(CHECKS_DIR)/scan/chains.tsv
	awk -F'\t' 'NR > 1 { printf "+cycles_%d=%d\n+invert_%d=%d\n", $$1, $$8, $$1, $$7 }' $< > $@

$(CHECKS_DIR)/scan/shift.txt: $(CHECKS_DIR)/netlist_rvt.v $(CHECKS_DIR)/scan/expect.args scripts/scan_shift_tb.sv \
    $(SRAM_MODELS)
	$(call simulate_arguments,$(@D)/shift.f,$(CELL_MODELS),$(SRAM_MODELS) $(CHECKS_DIR)/netlist_rvt.v \
	    scripts/scan_shift_tb.sv,DUT=$(TOP))
	$(call simulate,$(@D)/shift.f $(@D)/expect.args,scan_shift_tb) > $@.run 2>&1 || { cat $@.run; exit 1; }
	grep -q '^SCAN PASS' $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	grep -E '^(chain|SCAN)' $@

# control outputs known after reset, in four states, on the RTL with the internal controls and on the final netlist
# $(call known_after_reset,ARGUMENT_FILE,SOURCES,DEFINES,REPORT)
define known_after_reset
@mkdir -p $(CHECKS_DIR)/known
$(call simulate_arguments,$(1),$(CELL_MODELS),$(SRAM_MODELS) $(2) scripts/known_after_reset_tb.sv,$(3) DUT=$(TOP))
$(call simulate,$(1),known_after_reset_tb) > $(4).run 2>&1 || { cat $(4).run; exit 1; }
grep -q '^KNOWN PASS' $(4).run || { cat $(4).run; exit 1; }
mv $(4).run $(4)
grep -E 'KNOWN' $(4)
endef

$(CHECKS_DIR)/known/rtl.txt: $(RTL_FILES) $(SRAM_MODELS) scripts/known_after_reset_tb.sv
	$(call known_after_reset,$(@D)/rtl.f,$(RTL_FILES),INTERNAL_CONTROLS,$@)

$(CHECKS_DIR)/known/netlist.txt: $(CHECKS_DIR)/netlist_rvt.v $(SRAM_MODELS) scripts/known_after_reset_tb.sv
	$(call known_after_reset,$(@D)/netlist.f,$(CHECKS_DIR)/netlist_rvt.v,,$@)

# each check on a damaged input must fail on the damaged item, and pass that item on the layout as it is, with the
# same wire estimate and clocks
BAD_DIR = $(CHECKS_DIR)/bad

# a lane 3 capture flop moved to the north-east corner, and a tx1 beat flop to the north-west corner
MOVED_CAPTURE = g_lane\[3\].u_rx_capture.rise_data\[5\]$$_DFF_P_
MOVED_BEAT = u_tx_lane_1.data\[7\]$$_SDFF_PP0_

# $(call moved_flop,NAME,SIDE,OUTPUT), SIDE being east or west
define moved_flop
@mkdir -p $(BAD_DIR)
NAME='$(1)' awk '/^DIEAREA/ { width = $$7; height = $$8 } \
    index($$0, "- " ENVIRON["NAME"] " ") { \
        x = "$(2)" == "east" ? width - 5000 : 2000; \
        moved = sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x " " height - 5000 " )") } \
    { print } END { exit !moved }' $(CHECKS_DEF) > $(3)
endef

check_lane_skew_bad_input: $(CHECKS_DEF)
	$(call moved_flop,$(MOVED_CAPTURE),east,$(BAD_DIR)/capture_moved.def)
	$(call timing_check_command,lane_skew,SS,$(BAD_DIR)/capture_moved.def,placement,ideal,$(BAD_DIR)/lane_skew.txt) \
	    > $(BAD_DIR)/lane_skew.log 2>&1; test $$? -eq 1
	grep '^FAIL  lane 3: data-minus-clock spread' $(BAD_DIR)/lane_skew.txt
	$(call timing_check_command,lane_skew,SS,$(CHECKS_DEF),placement,ideal,$(BAD_DIR)/lane_skew_estimated.txt) \
	    > $(BAD_DIR)/lane_skew_estimated.log 2>&1 || true
	grep '^   3 .* pass$$' $(BAD_DIR)/lane_skew_estimated.txt
	head -c 2000000 $(CHECKS_DEF) > $(BAD_DIR)/cut.def
	rm -f $(BAD_DIR)/lane_skew_cut.txt
	$(call timing_check_command,lane_skew,SS,$(BAD_DIR)/cut.def,placement,ideal,$(BAD_DIR)/lane_skew_cut.txt) \
	    > $(BAD_DIR)/lane_skew_cut.log 2>&1; test $$? -ne 0
	! grep -s '^PASS' $(BAD_DIR)/lane_skew_cut.txt
	grep -m 1 'Error' $(BAD_DIR)/lane_skew_cut.log

check_tx_timing_bad_input: $(CHECKS_DEF)
	$(call moved_flop,$(MOVED_BEAT),west,$(BAD_DIR)/beat_moved.def)
	$(call timing_check_command,tx_pin_timing,SS,$(BAD_DIR)/beat_moved.def,placement,ideal,$(BAD_DIR)/tx_pin_timing.txt) \
	    > $(BAD_DIR)/tx_pin_timing.log 2>&1; test $$? -eq 1
	grep '^FAIL  lane 1: valid' $(BAD_DIR)/tx_pin_timing.txt
	$(call timing_check_command,tx_pin_timing,SS,$(CHECKS_DEF),placement,ideal,$(BAD_DIR)/tx_pin_timing_estimated.txt) \
	    > $(BAD_DIR)/tx_pin_timing_estimated.log 2>&1 || true
	grep '^   1 .* pass$$' $(BAD_DIR)/tx_pin_timing_estimated.txt

check_clock_insertion_bad_input: $(CHECKS_DEF)
	$(call moved_flop,$(MOVED_CAPTURE),east,$(BAD_DIR)/capture_moved.def)
	$(call timing_check_command,clock_insertion,SS,$(BAD_DIR)/capture_moved.def,placement,propagated,$(BAD_DIR)/clock_insertion.txt) \
	    > $(BAD_DIR)/clock_insertion.log 2>&1; test $$? -eq 1
	grep '^FAIL  rx3_fclk capture flops' $(BAD_DIR)/clock_insertion.txt
	$(call timing_check_command,clock_insertion,SS,$(CHECKS_DEF),placement,propagated,$(BAD_DIR)/clock_insertion_estimated.txt) \
	    > $(BAD_DIR)/clock_insertion_estimated.log 2>&1 || true
	grep '^rx3_fclk .* latest [0-9.]* ps: pass$$' $(BAD_DIR)/clock_insertion_estimated.txt

# the link report on copies of its inputs with one report damaged, as $(call damaged_link,CASE,REPORT,AWK), which
# must fail; the report of the inputs as they are must pass each damaged item
define damaged_link
rm -rf $(BAD_DIR)/link_$(1)
mkdir -p $(BAD_DIR)/link_$(1)
cp $(LINK_INPUTS) $(BAD_DIR)/link_$(1)/
awk '$(3)' $(CHECKS_DIR)/$(2) > $(BAD_DIR)/link_$(1)/$(2)
$(call link_report_command,$(BAD_DIR)/link_$(1)) > $(BAD_DIR)/link_$(1).txt; test $$? -eq 1
endef

# lane 5's late spread at FF just over the budget, lane 1's row at SS cut after its slacks, and the core_clk row at
# FF deleted
LINK_OVER = $$1 == 5 && NF == 9 { done = 1; $$0 = sprintf("%4d  %5d  %5d  %8.1f  %8.1f  %8.1f  %8.1f  %8.1f  %s", \
    $$1, $$2, $$3, $$4, 61, $$6, $$7, $$8, $$9) } { print } END { exit !done }
LINK_CUT = $$1 == 1 && NF == 7 { $$0 = $$1 "  " $$2 "  " $$3 "  " $$4; done = 1 } { print } END { exit !done }
LINK_DELETED = /^core_clk / { done = 1; next } { print } END { exit !done }

check_link_report_bad_input: $(LINK_INPUTS) scripts/link_report.tcl scripts/link_budgets.tcl
	@mkdir -p $(BAD_DIR)
	$(call link_report_command,$(CHECKS_DIR)) > $(BAD_DIR)/link_intact.txt || true
	grep -E '^FF +rx5 .* pass$$' $(BAD_DIR)/link_intact.txt
	grep -E '^SS +tx1 .* pass$$' $(BAD_DIR)/link_intact.txt
	grep -E '^FF +core_clk .* pass$$' $(BAD_DIR)/link_intact.txt
	$(call damaged_link,over,lane_skew_FF.txt,$(LINK_OVER))
	grep '^FAIL  FF rx5: late data-minus-clock spread 61.0 ps, over 60.0 ps$$' $(BAD_DIR)/link_over.txt
	grep -E '^FF +rx5 .* FAIL$$' $(BAD_DIR)/link_over.txt
	$(call damaged_link,cut,tx_pin_timing_SS.txt,$(LINK_CUT))
	grep '^FAIL  tx_pin_timing_SS.txt line [0-9]* does not parse: 1  ' $(BAD_DIR)/link_cut.txt
	grep '^FAIL  SS tx1: no valid time before the tx_fclk edge$$' $(BAD_DIR)/link_cut.txt
	$(call damaged_link,deleted,clock_insertion_FF.txt,$(LINK_DELETED))
	grep '^FAIL  FF core_clk: no insertion delay$$' $(BAD_DIR)/link_deleted.txt

# every cell turned SLVT
check_slvt_bad_input: $(CHECKS_NETLIST)
	@mkdir -p $(BAD_DIR)
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(CHECKS_NETLIST) > $(BAD_DIR)/all_slvt.v
	tclsh scripts/slvt_share.tcl $(BAD_DIR)/all_slvt.v $(SLVT_LIMIT_PCT) > $(BAD_DIR)/slvt.txt; test $$? -eq 1
	grep '^FAIL: the SLVT share is over the limit' $(BAD_DIR)/slvt.txt

# chain 5 cut at its first flop by tying its scan input low, simulated with the expectations of the netlist as it is
check_scan_shift_bad_input: $(CHECKS_DIR)/netlist_rvt.v $(CHECKS_DIR)/scan/expect.args
	@mkdir -p $(BAD_DIR)
	FIRST="$$(awk -F'\t' '$$1 == 5 { print $$9 }' $(CHECKS_DIR)/scan/chains.tsv)" \
	awk 'index($$0, " " ENVIRON["FIRST"] " ") { found = 1 } \
	    found && /\.SI\(/ { cut = sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); found = 0 } \
	    { print } END { exit !cut }' $(CHECKS_DIR)/netlist_rvt.v > $(BAD_DIR)/chain_cut.v
	$(PYTHON) scripts/scan_chains.py $(BAD_DIR)/chain_cut.v --out $(BAD_DIR)/chains.tsv > $(BAD_DIR)/trace.txt; \
	    test $$? -eq 1
	grep '^FAIL  chain 5: ' $(BAD_DIR)/trace.txt
	$(call simulate_arguments,$(BAD_DIR)/shift.f,$(CELL_MODELS),$(SRAM_MODELS) $(BAD_DIR)/chain_cut.v \
	    scripts/scan_shift_tb.sv,DUT=$(TOP))
	$(call simulate,$(BAD_DIR)/shift.f $(CHECKS_DIR)/scan/expect.args,scan_shift_tb) > $(BAD_DIR)/shift.txt 2>&1; \
	    test $$? -ne 0
	grep '^chain  5  FAIL' $(BAD_DIR)/shift.txt
	! grep -E '^chain +([0-46-9]|1[0-5])  FAIL' $(BAD_DIR)/shift.txt

# reg_ack without its reset
check_known_bad_input: $(RTL_FILES) $(SRAM_MODELS)
	@mkdir -p $(BAD_DIR)/rtl
	cp $(RTL_FILES) $(BAD_DIR)/rtl/
	awk '/reg_ack <= 1.b0;/ && !done { done = 1; next } { print } END { exit !done }' \
	    $(filter %/reg_port.sv,$(RTL_FILES)) > $(BAD_DIR)/rtl/reg_port.sv
	$(call simulate_arguments,$(BAD_DIR)/known.f,$(CELL_MODELS),$(SRAM_MODELS) \
	    $(addprefix $(BAD_DIR)/rtl/,$(notdir $(RTL_FILES))) scripts/known_after_reset_tb.sv,INTERNAL_CONTROLS DUT=$(TOP))
	$(call simulate,$(BAD_DIR)/known.f,known_after_reset_tb) > $(BAD_DIR)/known.txt 2>&1; test $$? -ne 0
	grep 'KNOWN FAIL .* first on reg_ack' $(BAD_DIR)/known.txt

# hold buffers by mode and by the kind of path that they serve, at FF
# one session a mode, the functional one first, since the shift session compares the slacks of both
.PHONY: hold_census hold_census_bad_input
hold_census: $(CHECKS_DIR)/hold_census.txt
check_bad_inputs: hold_census_bad_input

# $(call hold_census_command,MODE,DEF,PARASITICS,FUNCTIONAL_SLACKS,REPORT)
hold_census_command = CHECK_MODE=$(1) CHECK_DEF=$(2) CHECK_PARASITICS=$(3) CHECK_FUNC_SLACKS=$(4) CHECK_REPORT=$(5) \
    CHECK_FUNC_SDC=$(FUNC_SDC) CHECK_SCAN_SDC=$(SCAN_SDC) CHECK_SHIFT_SDC=$(SHIFT_SDC) \
    $(OPENROAD) -no_splash -threads $(CHECKS_THREADS) -exit scripts/hold_census.tcl

# $(call hold_census,MODE,REPORT)
define hold_census
@mkdir -p $(CHECKS_DIR)/logs
rm -f $(2) $(2).run
$(call hold_census_command,$(1),$(CHECKS_DEF),$(CHECKS_PARASITICS),$(CHECKS_DIR)/hold_census_func.tsv,$(2).run) \
    > $(CHECKS_DIR)/logs/hold_census_$(1).log 2>&1 || { tail -n 20 $(CHECKS_DIR)/logs/hold_census_$(1).log; exit 1; }
tail -n 1 $(2).run | grep -q '^PASS' || { tail -n 20 $(2).run; exit 1; }
mv $(2).run $(2)
endef

$(CHECKS_DIR)/hold_census_func.tsv: scripts/hold_census.tcl $(timing_inputs)
	$(call hold_census,func,$@)

$(CHECKS_DIR)/hold_census.txt: $(CHECKS_DIR)/hold_census_func.tsv $(SHIFT_SDC) flow/shift_mode.tcl
	$(call hold_census,shift,$@)
	cat $@

# a hold buffer with its load taken off, on placement estimates, must be left unclassified
BAD_CENSUS = $(BAD_DIR)/hold_census.txt

hold_census_bad_input: $(CHECKS_DEF)
	@mkdir -p $(BAD_DIR)
	awk '!cut && /^    - [^ ]+ \( hold[0-9]+ Y \) \( [^ ]+ [A-Z]+ \) \+ USE SIGNAL$$/ { \
	        buffer = $$4; sub(/ \( [^ ]+ [A-Z]+ \) \+/, " +"); cut = 1 } \
	    { print } END { if (!cut) exit 1; print buffer > "$(BAD_DIR)/hold_cut.txt" }' $(CHECKS_DEF) \
	    > $(BAD_DIR)/hold_cut.def
	$(call hold_census_command,func,$(BAD_DIR)/hold_cut.def,placement,,$(BAD_DIR)/hold_census_func.tsv) \
	    > $(BAD_DIR)/hold_census_func.log 2>&1
	$(call hold_census_command,shift,$(BAD_DIR)/hold_cut.def,placement,$(BAD_DIR)/hold_census_func.tsv,$(BAD_CENSUS)) \
	    > $(BAD_DIR)/hold_census_shift.log 2>&1; test $$? -eq 1
	! grep '^PASS' $(BAD_CENSUS)
	grep "^FAIL  unclassified $$(cat $(BAD_DIR)/hold_cut.txt): no hold path" $(BAD_CENSUS)

# mutant proofs
# a surviving mutant that changes no output is proved so by a miter of the RTL and the mutated copy, with every input
# free from a zero start. mutant_history_address latches the history address at payload index 01 instead of 11, and
# mutant_map_read loads the map read data in every cycle instead of only while map_pending is high, and is proved at
# the ports of map_lookup. both copies are clock gated, and their gates are modelled as latches. each level proves
# its own rtl at the stabilizer count of its top.
PROOF_DIR = $(CHECKS_DIR)/proofs
PROOF_RTL_DIR ?= rtl
PROOF_STABILIZERS = $(shell sed -n 's/^ *parameter int STABILIZERS = \([0-9][0-9]*\)$$/\1/p' $(PROOF_RTL_DIR)/$(TOP).sv)
HISTORY_PROOF_SOURCES = tb/proofs/icg_model.sv $(addprefix $(PROOF_RTL_DIR)/,clock_gate.sv sync_bits.sv event_packer.sv) \
    $(PROOF_DIR)/event_packer_mutant.sv tb/proofs/mutant_history_address.sv
MAP_PROOF_SOURCES = tb/proofs/icg_model.sv $(addprefix $(PROOF_RTL_DIR)/,clock_gate.sv map_sram.sv) sim/fakeram7_64x28.sv \
    $(PROOF_RTL_DIR)/map_lookup.sv $(PROOF_DIR)/map_lookup_mutant.sv tb/proofs/mutant_map_read.sv

.PHONY: check_mutant_proofs check_mutant_proofs_bad_input
check_mutant_proofs: $(PROOF_DIR)/mutant_history_address.txt $(PROOF_DIR)/mutant_map_read.txt
check_bad_inputs: check_mutant_proofs_bad_input

# each copy is written aside first, since an unchanged copy left behind would make the next proof pass
$(PROOF_DIR)/event_packer_mutant.sv: $(PROOF_RTL_DIR)/event_packer.sv
	@mkdir -p $(@D)
	awk '/payload_index\[1:0\] == 2.b11\)\) begin/ { changed += sub(/2.b11/, "2'"'"'b01") } \
	    { sub(/^module event_packer/, "module event_packer_mutant"); print } END { exit changed != 1 }' $< > $@.run
	mv $@.run $@

# the enable of the map_rdata clock gate tied high
$(PROOF_DIR)/map_lookup_mutant.sv: $(PROOF_RTL_DIR)/map_lookup.sv
	@mkdir -p $(@D)
	awk '/^ +clock_gate u_map_read_gate \($$/ { gate = 1 } \
	    gate && /^ +\.enable +\(map_pending\),$$/ { changed += sub(/map_pending/, "1'"'"'b1") } \
	    gate && /^ +\);$$/ { gate = 0 } \
	    { sub(/^module map_lookup/, "module map_lookup_mutant"); print } END { exit changed != 1 }' $< > $@.run
	mv $@.run $@

# $(call mutant_proof,NAME,DEFINES,TOP,SOURCES)
# the clock gates hold a latch, so every clock edge and latch is modelled and the clock is a free input
define mutant_proof
@mkdir -p $(PROOF_DIR)
test -n "$(PROOF_STABILIZERS)"
printf '%s\n' '[options]' 'mode prove' 'multiclock on' '[engines]' 'abc pdr' '[script]' \
    'read_slang -D FORMAL $(2) -G STABILIZERS=$(PROOF_STABILIZERS) $(notdir $(4)) --top $(3)' \
    'prep -top $(3)' 'memory_map' 'opt_clean' 'async2sync' 'setundef -zero -init' '[files]' $(abspath $(4)) \
    > $(PROOF_DIR)/$(1).sby
cd $(PROOF_DIR) && timeout 600 sby -f $(1).sby > $(1).log 2>&1; true
endef

$(PROOF_DIR)/mutant_history_address.txt: $(HISTORY_PROOF_SOURCES)
	$(call mutant_proof,mutant_history_address,,mutant_history_address,$(HISTORY_PROOF_SOURCES))
	grep -q 'DONE (PASS' $(PROOF_DIR)/mutant_history_address.log || { tail -n 20 $(PROOF_DIR)/mutant_history_address.log; exit 1; }
	grep 'DONE (PASS' $(PROOF_DIR)/mutant_history_address.log > $@

$(PROOF_DIR)/mutant_map_read.txt: $(MAP_PROOF_SOURCES)
	$(call mutant_proof,mutant_map_read,,mutant_map_read,$(MAP_PROOF_SOURCES))
	grep -q 'DONE (PASS' $(PROOF_DIR)/mutant_map_read.log || { tail -n 20 $(PROOF_DIR)/mutant_map_read.log; exit 1; }
	grep 'DONE (PASS' $(PROOF_DIR)/mutant_map_read.log > $@

# without the hist_write condition, or the map_done condition, the two differ, and each proof must fail with a trace
check_mutant_proofs_bad_input: $(HISTORY_PROOF_SOURCES) $(MAP_PROOF_SOURCES)
	$(call mutant_proof,mutant_history_address_unguarded,-D UNGUARDED,mutant_history_address,$(HISTORY_PROOF_SOURCES))
	grep 'DONE (FAIL' $(PROOF_DIR)/mutant_history_address_unguarded.log
	grep -q 'counterexample trace' $(PROOF_DIR)/mutant_history_address_unguarded.log
	$(call mutant_proof,mutant_map_read_unguarded,-D UNGUARDED,mutant_map_read,$(MAP_PROOF_SOURCES))
	grep 'DONE (FAIL' $(PROOF_DIR)/mutant_map_read_unguarded.log
	grep -q 'counterexample trace' $(PROOF_DIR)/mutant_map_read_unguarded.log
