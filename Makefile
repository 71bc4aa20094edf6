TOP = corona_sag
THREADS = 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES = $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/$(TOP).func.sdc
SHIFT_SDC = constraints/$(TOP).shift.sdc
SCAN_SDC = constraints/$(TOP).scan.sdc
SIGNOFF_CONFIG = signoff/$(TOP).toml

# empty builds the size that the RTL gives
STABILIZERS ?=

# settings of a level other than release 1.1, which flow/settings.tcl reads after its own, one file or more in order
LEVEL_SETTINGS ?=
level_env = $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS="$(abspath $(LEVEL_SETTINGS))")

# core_clk period in ps of a level that runs faster than 888.9 ps, which the constraints take from the
# environment, and the plan's bound in ps for the clock of its lane capture flops at SS (200 ps when unset)
CORE_PERIOD_PS ?=
CAPTURE_LIMIT_PS ?=
ifneq ($(CORE_PERIOD_PS),)
export CORE_PERIOD_PS
endif
ifneq ($(CAPTURE_LIMIT_PS),)
export CAPTURE_LIMIT_PS
endif

# the specification's share of SLVT cells
SLVT_LIMIT_PCT = 32

.DEFAULT_GOAL := synth
.PHONY: synth equivalence early signoff-ci FORCE
FORCE:

# content stamps
# $(call stamp,FILES,WORDS) rewrites the stamp only when the content of its files or its words change, so a step
# that depends on it is redone for a change of content and not for a newer date. a level's core_clk period joins
# the words, since the constraints read it. the new stamp is named after the
# writing shell's process id, since makes that run side by side write the same stamps.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; $(if $(CORE_PERIOD_PS),echo 'core_clk $(CORE_PERIOD_PS) ps';) } > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

include tools/tools.mk
-include flow/layout.mk
-include flow/views.mk
-include model/model.mk
-include flow/eco.mk
-include flow/derivative.mk
-include flow/grade.mk
-include scripts/checks.mk
-include scripts/load_rates.mk
-include scripts/seq_equivalence.mk

# the last netlist and layout of the flow
# the equivalence check pairs no copy of a clock gate that placement makes, and ends without an answer on the
# placed netlist, so it compares the synthesized netlist with the RTL. sign-off's equiv and rtl checks compare
# the final netlist.
LAYOUT_PLACED_NETLIST ?= build/layout/$(TOP).placed.v
LAYOUT_PLACED_DEF ?= build/layout/$(TOP).placed.def
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
ifneq ($(wildcard flow/layout.mk),)
EARLY_INPUT ?= $(LAYOUT_PLACED_DEF)
else
EARLY_INPUT ?= $(SYNTH_NETLIST)
endif

# synthesis
synth: $(SYNTH_UNITS) $(SYNTH_DIR)/slvt.txt

$(SYNTH_DIR)/slvt.txt: $(SYNTH_NETLIST) scripts/slvt_share.tcl
	tclsh scripts/slvt_share.tcl $(SYNTH_NETLIST) $(SLVT_LIMIT_PCT) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

# equivalence of the last netlist with the RTL
equivalence: $(EQUIV_PASSED)

$(EQUIV_PASSED): $(EQUIV_NETLIST)

# constraints and taps before routing
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# landing checks of the bench through sign-off
# coverage and mutants run on every landing now that the bench passes
SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants
SIGNOFF_CORES = 8
SIGNOFF_CI_OUT ?= build/signoff-ci

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI_OUT)
