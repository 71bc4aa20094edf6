# hand-off views of the routed block, written from the final database into LAYOUT_DIR/views
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEWS_CORNERS = SS FF TT
VIEWS_MODES = func shift
VIEWS_THREADS = 4
VIEWS_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

VIEWS_GDS = $(VIEWS_DIR)/$(TOP).gds
VIEWS_LEF = $(VIEWS_DIR)/$(TOP).lef
VIEWS_NETLIST = $(VIEWS_DIR)/$(TOP).v
VIEWS_SUPPLY_NETLIST = $(VIEWS_DIR)/$(TOP).supply.v
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP).$(mode).$(corner).sdc))
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib)
VIEWS_LINK_REPORT = $(VIEWS_DIR)/$(TOP).link_report.txt

.PHONY: views check_views_bad_input

views: $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SUPPLY_NETLIST) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS) \
    $(VIEWS_LINK_REPORT) $(VIEWS_DIR)/lef_check.txt $(VIEWS_DIR)/comparison.txt

# the constraints of each session and the flat figures stay for the reader and the damaged-input checks
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/timing.flat.$(corner).tsv \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/work/$(TOP).$(mode).$(corner).sdc))

views_env = $(layout_env) LAYOUT_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(abspath $(VIEWS_DIR))

# $(call views_session,TOOL,SCRIPT,LOG,VARIABLES)
define views_session
@mkdir -p $(VIEWS_DIR)/work $(VIEWS_DIR)/logs
$(4) $(views_env) $(1) $(2) > $(VIEWS_DIR)/logs/$(3).log 2>&1 || { tail -n 30 $(VIEWS_DIR)/logs/$(3).log; exit 1; }
endef

openroad_session = $(OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit

# gds and netlist as the flow wrote them
$(VIEWS_GDS): $(LAYOUT_GDS)
	@mkdir -p $(@D)
	rm -f $@
	ln $< $@ 2>/dev/null || cp $< $@

$(VIEWS_NETLIST): $(LAYOUT_FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# the per-lane inbound skew and outbound pin timing at SS and FF
$(VIEWS_LINK_REPORT): $(CHECKS_DIR)/link_report.txt
	@mkdir -p $(@D)
	cp $< $@

# abstract and the netlist with supply pins
$(VIEWS_DIR)/lef.sha256: FORCE
	$(call stamp,flow/views_lef.tcl $(LAYOUT_FINAL_ODB),$(shell $(PNR) -version) \
	    $(foreach part,libraries macros power routing,$(call settings_part,$(part))))

$(VIEWS_LEF) $(VIEWS_SUPPLY_NETLIST) &: $(VIEWS_DIR)/lef.sha256
	rm -f $(VIEWS_LEF) $(VIEWS_SUPPLY_NETLIST)
	$(call views_session,$(PNR) -exit,flow/views_lef.tcl,lef)

$(VIEWS_DIR)/lef_check.txt: $(VIEWS_LEF) $(LAYOUT_FINAL_DEF) scripts/check_lef.py
	$(PYTHON) scripts/check_lef.py --lef $(VIEWS_LEF) --def $(LAYOUT_FINAL_DEF) --tech-lef $(VIEWS_TECH_LEF) \
	    --closed-layers M1-M8 --supply-layer M9 > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	cat $@

# parasitics
# ASAP7 has one set of extraction rules, so every corner takes the same extraction
$(VIEWS_DIR)/spef.sha256: FORCE
	$(call stamp,scripts/extract.tcl $(LAYOUT_FINAL_DEF),$(shell $(OPENROAD) -version))

$(VIEWS_DIR)/$(TOP).SS.spef: $(VIEWS_DIR)/spef.sha256
	rm -f $@ $@.run
	$(call views_session,$(openroad_session),scripts/extract.tcl,extract,CHECK_DEF=$(LAYOUT_FINAL_DEF) CHECK_SPEF=$@.run)
	mv $@.run $@

$(VIEWS_DIR)/$(TOP).%.spef: $(VIEWS_DIR)/$(TOP).SS.spef
	rm -f $@
	ln $< $@ 2>/dev/null || cp $< $@

# constraints of each mode and corner, with the port budgets' registers as sign-off's procedure picks them on
# this layout, each checked to give every port the same slack as the project's constraints before it is handed off
$(VIEWS_DIR)/sdc.sha256: FORCE
	$(call stamp,scripts/views_sdc.tcl $(LAYOUT_SDC) $(LAYOUT_SCAN_SDC) $(LAYOUT_SHIFT_SDC) /opt/signoff/sdc.tcl \
	    $(VIEWS_DIR)/spef.sha256,$(call settings_part,libraries))

$(VIEWS_DIR)/work/$(TOP).%.sdc: $(VIEWS_DIR)/sdc.sha256 $(VIEWS_SPEFS)
	rm -f $@
	$(call views_session,$(openroad_session),scripts/views_sdc.tcl,sdc_$*,\
	    MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)))

$(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_DIR)/work/$(TOP).%.sdc scripts/views_sdc_check.tcl
	rm -f $@
	$(call views_session,$(openroad_session),scripts/views_sdc_check.tcl,sdc_check_$*,\
	    MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)))
	cat $(VIEWS_DIR)/work/$*.sdc_check.txt
	cp $< $@

# liberty abstracts of the functional mode, one session a corner
$(VIEWS_DIR)/liberty.sha256: FORCE
	$(call stamp,flow/views_liberty.tcl $(LAYOUT_FINAL_ODB),$(shell $(PNR) -version) $(call settings_part,libraries))

$(VIEWS_DIR)/$(TOP).%.lib: $(VIEWS_DIR)/$(TOP).func.%.sdc $(VIEWS_DIR)/$(TOP).%.spef $(VIEWS_DIR)/liberty.sha256
	rm -f $@
	$(call views_session,$(PNR) -exit,flow/views_liberty.tcl,liberty_$*,CORNER=$*)

# each abstract against flat timing of the netlist with its parasitics
$(VIEWS_DIR)/work/timing.flat.%.tsv: $(VIEWS_DIR)/$(TOP).%.lib $(VIEWS_NETLIST) $(VIEWS_DIR)/$(TOP).%.spef \
    scripts/views_timing.tcl
	rm -f $@ $@.run
	$(call views_session,$(openroad_session),scripts/views_timing.tcl,timing_flat_$*,VIEW=flat CORNER=$* FIGURES=$@.run)
	mv $@.run $@

$(VIEWS_DIR)/work/timing.macro.%.tsv: $(VIEWS_DIR)/work/timing.flat.%.tsv $(VIEWS_LEF)
	rm -f $@ $@.run
	$(call views_session,$(openroad_session),scripts/views_timing.tcl,timing_macro_$*,VIEW=macro CORNER=$* FIGURES=$@.run)
	mv $@.run $@

$(VIEWS_DIR)/comparison.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/timing.macro.$(corner).tsv) \
    scripts/views_table.py
	$(PYTHON) scripts/views_table.py --views-dir $(VIEWS_DIR) --design $(TOP) --corners $(VIEWS_CORNERS) > $@.run \
	    || { cat $@.run; exit 1; }
	mv $@.run $@
	cat $@

# the checks on damaged inputs: a pin moved to M4 and a LEF cut short, the written constraints with the rx hold
# budgets raised by 10 ps, and an abstract without the setup and hold arcs of lane 5. each must fail.
VIEWS_BAD_DIR = $(VIEWS_DIR)/bad
views_bad_env = $(layout_env) LAYOUT_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(abspath $(VIEWS_BAD_DIR))
lef_check_bad = $(PYTHON) scripts/check_lef.py --def $(LAYOUT_FINAL_DEF) --tech-lef $(VIEWS_TECH_LEF) \
    --closed-layers M1-M8 --supply-layer M9

check_views_bad_input: $(VIEWS_DIR)/lef_check.txt $(VIEWS_DIR)/comparison.txt
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)/work
	awk '/^  PIN rx3_fclk$$/ { pin = 1 } pin && /LAYER M5/ { moved = sub(/M5/, "M4"); pin = 0 } { print } \
	    END { exit !moved }' $(VIEWS_LEF) > $(VIEWS_BAD_DIR)/moved_pin.lef
	$(lef_check_bad) --lef $(VIEWS_BAD_DIR)/moved_pin.lef > $(VIEWS_BAD_DIR)/moved_pin.txt; test $$? -eq 1
	grep '^FAIL  rx3_fclk: shapes differ, LEF on M4' $(VIEWS_BAD_DIR)/moved_pin.txt
	head -c 20000 $(VIEWS_LEF) > $(VIEWS_BAD_DIR)/cut.lef
	$(lef_check_bad) --lef $(VIEWS_BAD_DIR)/cut.lef > $(VIEWS_BAD_DIR)/cut.txt; test $$? -eq 1
	grep '^FAIL  cannot read the views: .* has no END LIBRARY line' $(VIEWS_BAD_DIR)/cut.txt
	ln -s $(abspath $(VIEWS_DIR))/$(TOP).SS.spef $(abspath $(VIEWS_DIR))/$(TOP).SS.lib $(abspath $(VIEWS_LEF)) \
	    $(abspath $(VIEWS_NETLIST)) $(VIEWS_BAD_DIR)/
	ln -s $(abspath $(VIEWS_DIR))/work/func.SS.port_slack.tsv $(abspath $(VIEWS_DIR))/work/timing.flat.SS.tsv \
	    $(abspath $(VIEWS_DIR))/work/$(TOP).func.SS.model.sdc $(VIEWS_BAD_DIR)/work/
	sed 's/-min \$$rx_window \$$lane_inputs$$/-min [expr {$$rx_window + 10}] $$lane_inputs/' $(VIEWS_DIR)/work/$(TOP).func.SS.sdc \
	    > $(VIEWS_BAD_DIR)/work/$(TOP).func.SS.sdc
	! cmp -s $(VIEWS_BAD_DIR)/work/$(TOP).func.SS.sdc $(VIEWS_DIR)/work/$(TOP).func.SS.sdc
	MODE=func CORNER=SS $(views_bad_env) $(openroad_session) scripts/views_sdc_check.tcl \
	    > $(VIEWS_BAD_DIR)/sdc_check.log 2>&1; test $$? -eq 1
	grep '^FAIL  rx0_data\[1\]: setup .* and hold ' $(VIEWS_BAD_DIR)/work/func.SS.sdc_check.txt
	rm $(VIEWS_BAD_DIR)/$(TOP).SS.lib
	awk '/^    pin\("/ { pin = $$0 } \
	    /^      timing\(\) \{/ { held = $$0 "\n"; holding = 1; next } \
	    holding { held = held $$0 "\n"; if ($$0 != "      }") next; holding = 0; \
	        if (pin ~ /"rx5_(data|frame)/ && held ~ /related_pin : "rx5_fclk"/) dropped++; else printf "%s", held; next } \
	    { print } END { exit !dropped }' $(VIEWS_DIR)/$(TOP).SS.lib > $(VIEWS_BAD_DIR)/$(TOP).SS.lib
	VIEW=macro CORNER=SS FIGURES=$(abspath $(VIEWS_BAD_DIR))/work/timing.macro.SS.tsv $(views_bad_env) \
	    $(openroad_session) scripts/views_timing.tcl > $(VIEWS_BAD_DIR)/timing_macro.log 2>&1 \
	    || { tail -n 20 $(VIEWS_BAD_DIR)/timing_macro.log; exit 1; }
	$(PYTHON) scripts/views_table.py --views-dir $(VIEWS_BAD_DIR) --design $(TOP) --corners SS \
	    > $(VIEWS_BAD_DIR)/comparison.txt; test $$? -eq 1
	grep '^FAIL  SS rx5_data\[1\]: the abstract lacks hold_falling hold_rising setup_falling setup_rising' \
	    $(VIEWS_BAD_DIR)/comparison.txt
	grep '^FAIL  SS rx5 setup: rx5_data\[1\] is timed in one view only' $(VIEWS_BAD_DIR)/comparison.txt
	! grep -E '^FAIL  SS (rx[0-46-7]|tx|reg)' $(VIEWS_BAD_DIR)/comparison.txt
