LAYOUT_DIR = build/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_SCAN_SDC ?= $(SCAN_SDC)
LAYOUT_SHIFT_SDC ?= $(SHIFT_SDC)
LAYOUT_LIMITS = signoff/$(TOP).limits.toml
LAYOUT_IMAGE = doc/images/$(TOP)_placed.png
LAYOUT_THREADS = 8
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_FLOORPLAN_DEF = $(LAYOUT_DIR)/$(TOP).floorplan.def
LAYOUT_PLACED_ODB = $(LAYOUT_DIR)/$(TOP).placed.odb
LAYOUT_PLACED_DEF = $(LAYOUT_DIR)/$(TOP).placed.def
LAYOUT_PLACED_NETLIST = $(LAYOUT_DIR)/$(TOP).placed.v

.PHONY: floorplan place picture check_floorplan check_floorplan_bad_input check_endpoints_bad_input

floorplan: $(LAYOUT_DIR)/5_scan.odb
place: $(LAYOUT_PLACED_ODB) $(LAYOUT_DIR)/reports/shift_wns.txt $(LAYOUT_DIR)/reports/slvt.txt
picture: $(LAYOUT_IMAGE)

layout_env = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(LAYOUT_NETLIST)) \
    SDC=$(abspath $(LAYOUT_SDC)) SCAN_SDC=$(abspath $(LAYOUT_SCAN_SDC)) SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) \
    LIMITS=$(abspath $(LAYOUT_LIMITS)) LAYOUT_THREADS=$(LAYOUT_THREADS) $(level_env)

# a stage depends on the shared part of flow/settings.tcl and on its own part, so a changed setting
# restarts the flow from the stage that reads it
settings_part = $(shell awk -v part=$(1) 'FNR == 1 { label = "" } /^\# [a-z]+$$/ { label = $$2 } \
    label == "" || label == "libraries" || label == part' flow/settings.tcl $(LEVEL_SETTINGS) | sha256sum)

define layout_stage
@mkdir -p $(LAYOUT_DIR)/logs
$(layout_env) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
    || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

# the stages that build a layout, which the checks of the ECO layout run without (ECO_SUBMAKE), so that they
# take the ECO files as they stand
ifeq ($(ECO_SUBMAKE),)
# stages
$(LAYOUT_DIR)/floorplan.sha256: FORCE $(LAYOUT_NETLIST)
	$(call stamp,flow/floorplan.tcl flow/libraries.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC),$(shell $(PNR) -version) $(call settings_part,floorplan))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_FLOORPLAN_DEF) &: $(LAYOUT_DIR)/floorplan.sha256
	rm -f $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_FLOORPLAN_DEF)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/pins.sha256: FORCE
	$(call stamp,flow/pins.tcl,$(call settings_part,pins) $(call settings_part,macros))

$(LAYOUT_DIR)/2_pins.odb: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/pins.sha256
	rm -f $@
	$(call layout_stage,pins)

$(LAYOUT_DIR)/macros.sha256: FORCE
	$(call stamp,flow/macros.tcl,$(call settings_part,macros))

$(LAYOUT_DIR)/3_macros.odb: $(LAYOUT_DIR)/2_pins.odb $(LAYOUT_DIR)/macros.sha256
	rm -f $@
	$(call layout_stage,macros)

$(LAYOUT_DIR)/pdn.sha256: FORCE
	$(call stamp,flow/pdn.tcl,$(call settings_part,power))

$(LAYOUT_DIR)/4_pdn.odb: $(LAYOUT_DIR)/3_macros.odb $(LAYOUT_DIR)/pdn.sha256
	rm -f $@
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/scan.sha256: FORCE
	$(call stamp,flow/scan.tcl,$(call settings_part,scan))

$(LAYOUT_DIR)/5_scan.odb: $(LAYOUT_DIR)/4_pdn.odb $(LAYOUT_DIR)/scan.sha256
	rm -f $@
	$(call layout_stage,scan)

place_inputs = flow/place.tcl flow/place_checks.tcl flow/scan_chains.tcl flow/clock_cells.tcl $(LAYOUT_SDC) $(LAYOUT_SCAN_SDC) \
    $(LAYOUT_LIMITS)

place_settings = $(foreach part,scan power placement zones,$(call settings_part,$(part)))

$(LAYOUT_DIR)/place.sha256: FORCE
	$(call stamp,$(place_inputs),$(place_settings))

$(LAYOUT_PLACED_ODB) $(LAYOUT_PLACED_DEF) $(LAYOUT_PLACED_NETLIST) &: $(LAYOUT_DIR)/5_scan.odb $(LAYOUT_DIR)/place.sha256
	rm -f $(LAYOUT_PLACED_ODB) $(LAYOUT_PLACED_DEF) $(LAYOUT_PLACED_NETLIST)
	$(call layout_stage,place)
	cat $(LAYOUT_DIR)/reports/place_wns.txt $(LAYOUT_DIR)/reports/place_tns.txt $(LAYOUT_DIR)/reports/place_hold.txt

endif

# share of SLVT cells after the repairs, which change the Vt of cells
$(LAYOUT_DIR)/reports/slvt.txt: $(LAYOUT_PLACED_NETLIST) scripts/slvt_share.tcl
	tclsh scripts/slvt_share.tcl $(LAYOUT_PLACED_NETLIST) $(SLVT_LIMIT_PCT) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

# shift mode on the placed layout
$(LAYOUT_DIR)/reports/shift_wns.txt: $(LAYOUT_PLACED_ODB) flow/shift_timing.tcl flow/shift_mode.tcl $(LAYOUT_SHIFT_SDC)
	rm -f $@
	$(call layout_stage,shift_timing)
	cat $@ $(LAYOUT_DIR)/reports/shift_tns.txt $(LAYOUT_DIR)/reports/shift_hold.txt

# picture, drawn by OpenROAD from the DEF with the larger units highlighted, and kept under 300 KB
$(LAYOUT_IMAGE): $(LAYOUT_PLACED_DEF) flow/picture.tcl scripts/small_png.py
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	rm -f $(LAYOUT_DIR)/picture.ppm
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(LAYOUT_PLACED_DEF)) IMAGE=$(abspath $(LAYOUT_DIR)/picture.ppm) \
	    IMAGE_WIDTH=800 LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) $(OPENROAD) -exit flow/picture.tcl \
	    > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	$(PYTHON) scripts/small_png.py $(LAYOUT_DIR)/picture.ppm $@ --max-bytes 300000

# floorplan and scan targets
check_floorplan_arguments = --floorplan-def $(LAYOUT_FLOORPLAN_DEF) --settings flow/settings.tcl \
    --limits $(LAYOUT_LIMITS)

check_floorplan: $(LAYOUT_FLOORPLAN_DEF) $(LAYOUT_PLACED_DEF)
	$(level_env) $(PYTHON) scripts/check_floorplan.py $(check_floorplan_arguments) --placed-def $(LAYOUT_PLACED_DEF)

# the same check on a copy with rx0_data[0] moved to the east edge must fail on the pin sides
check_floorplan_bad_input: $(LAYOUT_FLOORPLAN_DEF) $(LAYOUT_PLACED_DEF)
	awk '/^DIEAREA/ { east = $$7 } /^    - rx0_data\[0\] / { moving = 1 } \
	    moving && /PLACED|FIXED/ { sub(/(PLACED|FIXED) \( [0-9]+ [0-9]+ \) N/, "FIXED ( " east " 50000 ) W"); moving = 0 } \
	    { print }' $(LAYOUT_PLACED_DEF) > $(LAYOUT_DIR)/damaged.def
	! cmp -s $(LAYOUT_DIR)/damaged.def $(LAYOUT_PLACED_DEF)
	$(level_env) $(PYTHON) scripts/check_floorplan.py $(check_floorplan_arguments) --placed-def $(LAYOUT_DIR)/damaged.def \
	    > $(LAYOUT_DIR)/damaged.txt; test $$? -eq 1
	grep '^FAIL  no pins east, west or inside' $(LAYOUT_DIR)/damaged.txt

# the placement checks on a copy of the constraints without the bound on the asynchronous inputs must fail on the
# first stage of each lane's rx_rst_n synchronizer
check_endpoints_bad_input: $(LAYOUT_PLACED_ODB)
	rm -rf $(LAYOUT_DIR)/damaged_reports
	grep -v '^set_max_delay .* -from $$asynchronous_inputs$$' $(LAYOUT_SDC) > $(LAYOUT_DIR)/damaged.sdc
	! cmp -s $(LAYOUT_DIR)/damaged.sdc $(LAYOUT_SDC)
	$(layout_env) SDC=$(abspath $(LAYOUT_DIR)/damaged.sdc) $(PNR) -exit flow/endpoints_bad_input.tcl \
	    > $(LAYOUT_DIR)/logs/endpoints_bad_input.log 2>&1; test $$? -eq 1
	grep 'unconstrained endpoints$$' $(LAYOUT_DIR)/logs/endpoints_bad_input.log
	grep '^unconstrained: ' $(LAYOUT_DIR)/damaged_reports/place_unconstrained.txt
	grep -q '^unconstrained: g_lane\[0\]\.u_rx_fifo\.u_rx_reset_sync\.chain\[0\]' \
	    $(LAYOUT_DIR)/damaged_reports/place_unconstrained.txt

# clock trees, repairs and routing
LAYOUT_FINAL_ODB = $(LAYOUT_DIR)/$(TOP).final.odb
LAYOUT_FINAL_DEF = $(LAYOUT_DIR)/$(TOP).final.def
LAYOUT_FINAL_NETLIST = $(LAYOUT_DIR)/$(TOP).final.v
LAYOUT_GDS = $(LAYOUT_DIR)/$(TOP).gds
LAYOUT_ROUTED_IMAGE = doc/images/$(TOP)_routed.png
KLAYOUT ?= klayout
TIMING_RUNS = func_slow func_fast shift_slow shift_fast

.PHONY: cts route eco gds timing final check_scan_select_bad_input

cts: $(LAYOUT_DIR)/7_repair.odb
route: $(LAYOUT_DIR)/10_route.odb
eco: $(LAYOUT_FINAL_ODB)
gds: $(LAYOUT_GDS)
timing: $(LAYOUT_DIR)/reports/timing_targets.txt $(LAYOUT_DIR)/reports/scan_select.txt
final: $(LAYOUT_GDS) timing $(LAYOUT_ROUTED_IMAGE)

layout_timing_inputs = flow/corners.tcl flow/shift_mode.tcl flow/corner_report.tcl $(LAYOUT_SDC) $(LAYOUT_SCAN_SDC) $(LAYOUT_SHIFT_SDC)

ifeq ($(ECO_SUBMAKE),)
$(LAYOUT_DIR)/cts.sha256: FORCE
	$(call stamp,flow/cts.tcl flow/clock_cells.tcl $(layout_timing_inputs),$(call settings_part,corners) $(call settings_part,clock))

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_PLACED_ODB) $(LAYOUT_DIR)/cts.sha256
	rm -f $@
	$(call layout_stage,cts)
	cat $(LAYOUT_DIR)/reports/cts_arrivals.txt

$(LAYOUT_DIR)/repair.sha256: FORCE
	$(call stamp,flow/repair.tcl $(layout_timing_inputs),$(call settings_part,corners) $(call settings_part,repair))

$(LAYOUT_DIR)/7_repair.odb: $(LAYOUT_DIR)/6_cts.odb $(LAYOUT_DIR)/repair.sha256
	rm -f $@
	$(call layout_stage,repair)

$(LAYOUT_DIR)/global_route.sha256: FORCE
	$(call stamp,flow/global_route.tcl $(layout_timing_inputs),$(call settings_part,corners) \
	    $(call settings_part,repair) $(call settings_part,routing))

$(LAYOUT_DIR)/9_global_route.odb: $(LAYOUT_DIR)/7_repair.odb $(LAYOUT_DIR)/global_route.sha256
	rm -f $@
	$(call layout_stage,global_route)

$(LAYOUT_DIR)/route.sha256: FORCE
	$(call stamp,flow/route.tcl $(layout_timing_inputs),$(call settings_part,corners) $(call settings_part,repair) \
	    $(call settings_part,routing))

$(LAYOUT_DIR)/10_route.odb: $(LAYOUT_DIR)/9_global_route.odb $(LAYOUT_DIR)/route.sha256
	rm -f $@
	$(call layout_stage,route)

$(LAYOUT_DIR)/eco.sha256: FORCE
	$(call stamp,flow/eco.tcl $(layout_timing_inputs),$(call settings_part,corners) $(call settings_part,repair) \
	    $(call settings_part,routing) $(call settings_part,eco))

$(LAYOUT_FINAL_ODB) $(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_NETLIST) &: $(LAYOUT_DIR)/10_route.odb $(LAYOUT_DIR)/eco.sha256
	rm -f $(LAYOUT_FINAL_ODB) $(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_NETLIST)
	$(call layout_stage,eco)

endif

# gds, merged by KLayout from the DEF and the cells' layouts; the srams have no layout in the platform
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
GDS_CELLS = $(foreach flavor,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(ASAP7_DIR)/lef/fakeram7_64x28.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef

ifeq ($(ECO_SUBMAKE),)
$(LAYOUT_GDS): $(LAYOUT_FINAL_DEF) flow/gds.py
	@mkdir -p $(LAYOUT_DIR)/logs
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd layout=$(abspath $(LAYOUT_FINAL_DEF)) -rd top=$(TOP) -rd out=$(abspath $@) \
	    -rd technology=$(ASAP7_DIR)/KLayout/asap7.lyt -rd cells="$(GDS_CELLS)" -rd lefs="$(GDS_LEFS)" \
	    -rd empty='fakeram.*' \
	    > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	tail -n 3 $(LAYOUT_DIR)/logs/gds.log
endif

# timing of the routed layout, one session for each mode and corner, then the specification's clock and lane
# figures, which fail the target when one is missed
$(LAYOUT_DIR)/reports/timing_%.txt: $(LAYOUT_FINAL_ODB) flow/final_timing.tcl flow/shift_mode.tcl flow/corner_report.tcl \
    $(LAYOUT_SDC) $(LAYOUT_SCAN_SDC) $(LAYOUT_SHIFT_SDC)
	@mkdir -p $(LAYOUT_DIR)/logs
	rm -f $@
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(layout_env) $(PNR) -exit flow/final_timing.tcl \
	    > $(LAYOUT_DIR)/logs/timing_$*.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/timing_$*.log; exit 1; }
	cat $@

$(LAYOUT_DIR)/reports/timing_targets.txt: $(foreach run,$(TIMING_RUNS),$(LAYOUT_DIR)/reports/timing_$(run).txt)
	cat $(LAYOUT_DIR)/reports/timing_func_slow_clocks.txt $(LAYOUT_DIR)/reports/timing_func_slow_lanes.txt \
	    $(LAYOUT_DIR)/reports/timing_func_fast_lanes.txt
	cat $(LAYOUT_DIR)/reports/timing_func_slow_targets.txt $(LAYOUT_DIR)/reports/timing_func_fast_targets.txt > $@.new
	if grep '^FAIL' $@.new; then exit 1; fi
	mv $@.new $@

# slack of the paths that the run records follow from release to release: the scatter and the array read at SS,
# and at FF in shift mode the scan hops into the received-tone maps and tx1_data[15]
THIN_PATH_RUNS = func_slow shift_fast
.PHONY: thin_paths
thin_paths: $(foreach run,$(THIN_PATH_RUNS),$(LAYOUT_DIR)/reports/thin_paths_$(run).txt)

$(LAYOUT_DIR)/reports/thin_paths_%.txt: $(LAYOUT_FINAL_ODB) flow/thin_paths.tcl flow/shift_mode.tcl \
    $(LAYOUT_SDC) $(LAYOUT_SCAN_SDC) $(LAYOUT_SHIFT_SDC)
	@mkdir -p $(LAYOUT_DIR)/logs
	rm -f $@
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(layout_env) $(PNR) -exit flow/thin_paths.tcl \
	    > $(LAYOUT_DIR)/logs/thin_paths_$*.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/thin_paths_$*.log; exit 1; }
	cat $@

# the shift constraints drop the hold check from the rx pins to the capture flops, which holds only while
# scan_en selects their scan input, and scan shift through the gated registers holds only while scan_en opens
# every clock gate. this proves both on the final layout.
$(LAYOUT_DIR)/reports/scan_select.txt: $(LAYOUT_FINAL_ODB) flow/scan_select.tcl
	rm -f $@
	$(call layout_stage,scan_select)
	cat $@

# the same check on a copy with one capture flop's scan enable taken through an inverter and one clock gate's
# test enable tied low must fail on both
check_scan_select_bad_input: $(LAYOUT_FINAL_ODB)
	rm -rf $(LAYOUT_DIR)/damaged_reports
	$(layout_env) $(PNR) -exit flow/scan_select_bad_input.tcl > $(LAYOUT_DIR)/logs/scan_select_bad_input.log 2>&1; \
	    test $$? -eq 1
	grep '^FAIL g_lane\\\[3\\\]\.u_rx_capture\.rise_data\\\[5\\\].* SE passes INVx1' \
	    $(LAYOUT_DIR)/damaged_reports/scan_select.txt
	grep '^FAIL .*: SE passes TIELOx1' $(LAYOUT_DIR)/damaged_reports/scan_select.txt

# picture of the routed block
$(LAYOUT_ROUTED_IMAGE): $(LAYOUT_FINAL_DEF) flow/picture.tcl scripts/small_png.py
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	rm -f $(LAYOUT_DIR)/routed_picture.ppm
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(LAYOUT_FINAL_DEF)) IMAGE=$(abspath $(LAYOUT_DIR)/routed_picture.ppm) \
	    IMAGE_WIDTH=800 LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) $(OPENROAD) -exit flow/picture.tcl \
	    > $(LAYOUT_DIR)/logs/routed_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/routed_picture.log; exit 1; }
	$(PYTHON) scripts/small_png.py $(LAYOUT_DIR)/routed_picture.ppm $@ --max-bytes 300000
