# sequential equivalence of a layout netlist with its synthesized netlist, by Yosys and ABC
# the equivalence check of the flow pairs no copy of a clock gate that placement makes, so this stands in for it
# on the placed and the eco netlists. the synthesized netlists are proved against the rtl by make equivalence.
SEQ_EQUIV_DIR = build/seq_equivalence
SEQ_EQUIV_SCRIPTS = scripts/seq_equivalence.tcl scripts/clock_gate_cells.v

.PHONY: seq_equivalence eco_seq_equivalence check_seq_equivalence_bad_input
check_bad_inputs: check_seq_equivalence_bad_input

# $(call seq_equivalence,GOLD,GATE,FOLDER)
define seq_equivalence
rm -rf $(3)
mkdir -p $(3)
GOLD_NETLIST=$(1) GATE_NETLIST=$(2) TOP=$(TOP) WORK_DIR=$(3) ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) \
    yosys -q -l $(3)/yosys.log -c scripts/seq_equivalence.tcl > $(3)/result.txt 2>&1; \
    status=$$?; cat $(3)/result.txt; exit $$status
endef

seq_equivalence: $(SEQ_EQUIV_DIR)/placed.passed
eco_seq_equivalence: $(SEQ_EQUIV_DIR)/eco.passed

$(SEQ_EQUIV_DIR)/placed.passed: $(SEQ_EQUIV_SCRIPTS) $(SYNTH_NETLIST) $(LAYOUT_PLACED_NETLIST)
	$(call seq_equivalence,$(SYNTH_NETLIST),$(LAYOUT_PLACED_NETLIST),$(SEQ_EQUIV_DIR)/placed)
	touch $@

$(SEQ_EQUIV_DIR)/eco.passed: $(SEQ_EQUIV_SCRIPTS) $(ECO_SYNTH_NETLIST) $(ECO_FINAL_NETLIST)
	$(call seq_equivalence,$(ECO_SYNTH_NETLIST),$(ECO_FINAL_NETLIST),$(SEQ_EQUIV_DIR)/eco)
	touch $@

# the eco netlist, or the placed netlist of a level without an eco, with access_wdata[27] loading the data of bit 26
# must fail with a counterexample
ifeq ($(DERIVATIVE_SUBMAKE),)
SEQ_BAD_GOLD = $(ECO_SYNTH_NETLIST)
SEQ_BAD_GATE = $(ECO_FINAL_NETLIST)
else
SEQ_BAD_GOLD = $(SYNTH_NETLIST)
SEQ_BAD_GATE = $(LAYOUT_PLACED_NETLIST)
endif

check_seq_equivalence_bad_input: $(SEQ_EQUIV_SCRIPTS) $(SEQ_BAD_GOLD) $(SEQ_BAD_GATE)
	@mkdir -p $(SEQ_EQUIV_DIR)/bad
	awk '/u_reg_port\.access_wdata\[26\]\$$_DFFE_PP_ / { bit26 = 1 } bit26 && /\.D\(/ { match($$0, /\.D\([^)]*\)/); \
	        data26 = substr($$0, RSTART, RLENGTH); bit26 = 0 } \
	    { lines[NR] = $$0 } /u_reg_port\.access_wdata\[27\]\$$_DFFE_PP_ / { bit27 = NR } \
	    END { for (n = 1; n <= NR; n++) { line = lines[n]; \
	        if (bit27 && n > bit27 && !done && line ~ /\.D\(/) { sub(/\.D\([^)]*\)/, data26, line); done = 1 } print line } \
	        exit !done }' $(SEQ_BAD_GATE) > $(SEQ_EQUIV_DIR)/bad/netlist.v
	! cmp -s $(SEQ_EQUIV_DIR)/bad/netlist.v $(SEQ_BAD_GATE)
	GOLD_NETLIST=$(SEQ_BAD_GOLD) GATE_NETLIST=$(SEQ_EQUIV_DIR)/bad/netlist.v TOP=$(TOP) WORK_DIR=$(SEQ_EQUIV_DIR)/bad/work \
	    ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) yosys -q -l $(SEQ_EQUIV_DIR)/bad/yosys.log -c scripts/seq_equivalence.tcl \
	    > $(SEQ_EQUIV_DIR)/bad/result.txt 2>&1; test $$? -eq 1
	grep 'seq_equivalence: Networks are NOT EQUIVALENT' $(SEQ_EQUIV_DIR)/bad/result.txt
	test -s $(SEQ_EQUIV_DIR)/bad/work/counterexample.txt
