# synthesis, layout, simulation and equivalence tools
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# slow corner libraries
# RVT comes first because the first library sets the units, and the SRAM views last because they are in ns and pF
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_64x28.lib
SLOW_LIBS = $(strip $(CELL_LIBS) $(SRAM_LIBS))

# synthesis
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_UNITS = $(SYNTH_DIR)/units.txt

SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) /opt/signoff/sdc.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(shell $(SYNTH) --version) $(STABILIZERS) $(SLOW_LIBS))

$(SYNTH_NETLIST): export SYNTH_LIBS = $(SLOW_LIBS)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(FUNC_SDC) $(TOP) $(or $(STABILIZERS),-) \
	    $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-4]|PROOF-001' $(SYNTH_DIR)/synth.log || true

$(SYNTH_UNITS): $(SYNTH_NETLIST) tools/unit_report.tcl
	tclsh tools/unit_report.tcl $(SYNTH_DIR)/cells_by_module.txt $(TOP) > $@
	cat $@

# equivalence
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# with its inputs in in/. scan_out comes off both sides, because the RTL ties it low.
EQUIV_DIR = $(shell realpath -m build/equivalence)
EQUIV_CLOCKS = core_clk,rx0_fclk,rx1_fclk,rx2_fclk,rx3_fclk,rx4_fclk,rx5_fclk,rx6_fclk,rx7_fclk,reg_clk
EQUIV_PASSED = $(EQUIV_DIR)/passed

EQUIV_INPUTS = $(EQUIV_NETLIST) $(RTL_FILES) tools/drop_outputs.tcl tools/equiv_job.tcl

$(EQUIV_DIR)/inputs.sha256: FORCE
	$(call stamp,$(EQUIV_INPUTS),$(shell $(EQUIV) --version) $(shell $(SYNTH) --version) $(STABILIZERS) $(SLOW_LIBS))

# the Makefile adds EQUIV_NETLIST to the prerequisites, since it is set after the layout include
$(EQUIV_PASSED): $(EQUIV_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	rm -rf $@ $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(if $(STABILIZERS),-G STABILIZERS=$(STABILIZERS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_DIR)/in/reference.v \
	    $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { cat $(EQUIV_DIR)/reference.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(TOP) scan_out
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	tclsh tools/equiv_job.tcl $(EQUIV_DIR) $(TOP) $(THREADS) $(EQUIV_CLOCKS) $(CELL_LIBS) $(SRAM_LIBS)
	cd $(EQUIV_DIR) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' run.log || tail -n 20 run.log; exit $$status; }
	echo $(EQUIV_NETLIST) > $@
