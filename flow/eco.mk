# functional eco of release 1.2 on the routed database of release 1.1
# the rtl and bench of release 1.1 stay as they are. eco/ holds the changes as patches, which are applied to a
# copy under build/eco/src, and the patched rtl is synthesized with the frozen synthesis script.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_BENCH = tb/corona_sag_tb_pkg.sv tb/corona_sag_tb.sv
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(ECO_BENCH))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT = build/signoff/$(TOP)_eco
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_FINAL_ODB = $(ECO_LAYOUT_DIR)/$(TOP).final.odb
ECO_FINAL_DEF = $(ECO_LAYOUT_DIR)/$(TOP).final.def
ECO_FINAL_NETLIST = $(ECO_LAYOUT_DIR)/$(TOP).final.v
ECO_GDS = $(ECO_LAYOUT_DIR)/$(TOP).gds

.PHONY: eco_sources eco_synth eco_layout eco_views eco_equivalence eco_checks signoff-ci-eco check_eco_patch_bad_input
check_bad_inputs: check_eco_patch_bad_input

# the checks of the eco layout run the release's own rules in a second make with LAYOUT_DIR set to the eco's
# folder, which sees neither the eco's rules nor the release's stages for the same files
ifeq ($(ECO_SUBMAKE)$(DERIVATIVE_SUBMAKE),)

eco_sources: $(ECO_DESIGN)
eco_synth: $(ECO_SYNTH_NETLIST)
eco_layout: $(ECO_GDS)

# sources
# design.json names the patched copies, so that sign-off runs the patched bench on the patched rtl
$(ECO_DIR)/sources.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_BENCH) design.json $(ECO_PATCHES),$(RTL_FILES))

$(ECO_DESIGN) $(ECO_RTL_FILES) $(ECO_BENCH_FILES) &: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SRC) $(ECO_DESIGN)
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) $(ECO_BENCH) $(ECO_SRC)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $(ECO_DESIGN).run
	mv $(ECO_DESIGN).run $(ECO_DESIGN)

# synthesis of the patched rtl, by the release's own rule in a folder of its own
$(ECO_SYNTH_NETLIST): $(ECO_RTL_FILES) FORCE
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# the patch: changed registers and their cones, worked out from the routed netlist of release 1.1 and the
# synthesized netlist of the patched rtl
$(ECO_LAYOUT_DIR)/patch.txt: $(LAYOUT_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) flow/eco_patch.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_patch.py --routed $(LAYOUT_FINAL_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --liberty $(SLOW_LIBS) --hold scan_en=0 --ignore 'scan_out*' --out $@.run > $(@D)/patch.log \
	    || { cat $(@D)/patch.log; exit 1; }
	mv $@.run $@
	cat $(@D)/patch.log

# the patch's own check must fail when the first simulation has a single block of patterns, too few to tell the
# read data bits apart
check_eco_patch_bad_input: $(LAYOUT_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) flow/eco_patch.py
	@mkdir -p $(ECO_DIR)/bad
	$(PYTHON) flow/eco_patch.py --blocks 1 --routed $(LAYOUT_FINAL_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --liberty $(SLOW_LIBS) --hold scan_en=0 --ignore 'scan_out*' --out $(ECO_DIR)/bad/patch.txt \
	    > $(ECO_DIR)/bad/patch.log; test $$? -eq 1
	grep '^FAIL  [0-9]* inputs of the patched routed netlist differ' $(ECO_DIR)/bad/patch.log

# stages on the routed database of release 1.1
eco_env = $(layout_env) LAYOUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) ECO_START=$(abspath $(LAYOUT_FINAL_ODB)) \
    ECO_PATCH=$(abspath $(ECO_LAYOUT_DIR)/patch.txt)

define eco_stage
@mkdir -p $(ECO_LAYOUT_DIR)/logs
$(eco_env) $(PNR) -exit flow/$(1).tcl > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 \
    || { tail -n 30 $(ECO_LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

eco_stage_inputs = flow/settings.tcl flow/eco_settings.tcl flow/corners.tcl flow/shift_mode.tcl \
    flow/corner_report.tcl $(LAYOUT_SDC) $(LAYOUT_SCAN_SDC) $(LAYOUT_SHIFT_SDC)

$(ECO_LAYOUT_DIR)/netlist.sha256: FORCE
	$(call stamp,flow/eco_netlist.tcl $(eco_stage_inputs),$(shell $(PNR) -version))

$(ECO_LAYOUT_DIR)/1_eco_route.odb: $(LAYOUT_FINAL_ODB) $(ECO_LAYOUT_DIR)/patch.txt $(ECO_LAYOUT_DIR)/netlist.sha256
	rm -f $@
	$(call eco_stage,eco_netlist)
	cat $(ECO_LAYOUT_DIR)/reports/eco_netlist.txt | sed -n '/^removed/,$$p' | grep -v '^  '

$(ECO_LAYOUT_DIR)/finish.sha256: FORCE
	$(call stamp,flow/eco_finish.tcl $(eco_stage_inputs),$(shell $(PNR) -version))

$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: $(ECO_LAYOUT_DIR)/1_eco_route.odb $(ECO_LAYOUT_DIR)/finish.sha256
	rm -f $(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST)
	$(call eco_stage,eco_finish)
	cat $(ECO_LAYOUT_DIR)/reports/eco_function_before_corners.txt $(ECO_LAYOUT_DIR)/reports/eco_function_corners.txt

# gds, merged as for release 1.1
$(ECO_GDS): $(ECO_FINAL_DEF) flow/gds.py
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd layout=$(abspath $(ECO_FINAL_DEF)) -rd top=$(TOP) -rd out=$(abspath $@) \
	    -rd technology=$(ASAP7_DIR)/KLayout/asap7.lyt -rd cells="$(GDS_CELLS)" -rd lefs="$(GDS_LEFS)" \
	    -rd empty='fakeram.*' \
	    > $(ECO_LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/logs/gds.log; exit 1; }
	tail -n 3 $(ECO_LAYOUT_DIR)/logs/gds.log

# the same checks and views as for release 1.1, on the eco layout
eco_make = $(MAKE) --no-print-directory ECO_SUBMAKE=1 LAYOUT_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
    CHECKS_DEF=$(ECO_FINAL_DEF) CHECKS_NETLIST=$(ECO_FINAL_NETLIST) CHECKS_GDS=$(ECO_GDS) RTL_FILES="$(ECO_RTL_FILES)"

# the floorplan and scan targets are held against the floorplan of release 1.1, which the eco keeps
eco_checks: $(ECO_GDS) $(ECO_RTL_FILES) $(LAYOUT_FLOORPLAN_DEF)
	status=0; \
	$(eco_make) -k -j 3 final views check_lane_skew check_tx_timing check_clock_insertion link_report check_slvt \
	    check_scan_shift check_known hold_census thin_paths || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(check_floorplan_arguments) --placed-def $(ECO_FINAL_DEF) || status=1; \
	exit $$status

# the hand-off views of the eco layout alone, in build/eco/layout/views
eco_views: $(ECO_GDS)
	$(eco_make) views

# equivalence of the eco netlist with the patched rtl
eco_equivalence: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 equivalence \
	    EQUIV_DIR=$(shell realpath -m $(ECO_DIR)/equivalence) EQUIV_NETLIST=$(ECO_FINAL_NETLIST) \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# landing checks of the patched bench through sign-off
signoff-ci-eco: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff-ci-eco
endif
