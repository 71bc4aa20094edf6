# register load rates on the workload run of the testbench
# LOAD_RATES_TREE names the checkout whose design.json, RTL, SRAM models and testbench are compiled with the monitor
LOAD_RATES_TREE ?= .
LOAD_RATES_DIR ?= build/load_rates
LOAD_RATES_THREADS = 4
PYTHON ?= python3

LOAD_RATES_MONITOR = scripts/load_rate_cells.sv scripts/load_rate_monitor.sv
LOAD_RATES_REPORT = $(LOAD_RATES_DIR)/load_rates.txt

.PHONY: load_rates load_rates_bad_input
load_rates: $(LOAD_RATES_REPORT)

# compiler arguments, renewed only when the sources or their content change
$(LOAD_RATES_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/load_rates.py arguments $(LOAD_RATES_TREE) $(LOAD_RATES_MONITOR) > $(@D)/arguments.f
	@{ sha256sum $$(grep -v '^-' $(@D)/arguments.f) scripts/load_rates.mk; cat $(@D)/arguments.f; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the sign-off's bench options, with lint left on so that a port of the monitor that no longer fits its register
# stops the build
LOAD_RATES_OPTIONS = --timing -f $(LOAD_RATES_DIR)/arguments.f -Wno-fatal -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY

# The testbench's main process comes out as one coroutine of over 100,000 lines, which takes the compiler many
# minutes to optimize, so a file that large is compiled without optimization and without the precompiled header.
LOAD_RATES_LARGE = $$1 ~ /\.cpp$$/ { sub(/\.cpp$$/, ".o"); print $$1 ": override OPT_FAST = -O0"; \
    print $$1 ": override VK_PCH_I_FAST = -include Vbench__pch.h" }

$(LOAD_RATES_DIR)/obj/bench: $(LOAD_RATES_DIR)/sources.sha256
	rm -rf $(LOAD_RATES_DIR)/obj
	verilator --lint-only $(LOAD_RATES_OPTIONS) > $(LOAD_RATES_DIR)/lint.log 2>&1 \
	    || { tail -n 30 $(LOAD_RATES_DIR)/lint.log; exit 1; }
	! grep -A 2 '^%Warning.*load_rate_' $(LOAD_RATES_DIR)/lint.log
	verilator --cc --main --exe $(LOAD_RATES_OPTIONS) --prefix Vbench --x-initial unique --x-assign unique \
	    --output-split-cfuncs 1000 --Mdir $(LOAD_RATES_DIR)/obj -o bench > $(LOAD_RATES_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(LOAD_RATES_DIR)/build.log; exit 1; }
	find $(LOAD_RATES_DIR)/obj -name 'Vbench*.cpp' -size +4M -printf '%f\n' | awk '$(LOAD_RATES_LARGE)' \
	    > $(LOAD_RATES_DIR)/obj/large.mk
	$(MAKE) -s -C $(LOAD_RATES_DIR)/obj -f Vbench.mk -f large.mk -j $(LOAD_RATES_THREADS) OPT_FAST=-O1 OPT_SLOW=-O0 \
	    OPT_GLOBAL=-O0 bench >> $(LOAD_RATES_DIR)/build.log 2>&1 || { tail -n 30 $(LOAD_RATES_DIR)/build.log; exit 1; }

# the first run finds the traffic, and the second, which must repeat the first, counts over it
load_rates_bench = $(LOAD_RATES_DIR)/obj/bench +verilator+seed+1 +test=workload \
    +period_ns=$$($(PYTHON) scripts/load_rates.py period $(LOAD_RATES_TREE))

$(LOAD_RATES_DIR)/workload.log: $(LOAD_RATES_DIR)/obj/bench
	$(load_rates_bench) > $@.run 2>&1 || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@

$(LOAD_RATES_DIR)/traffic.log: $(LOAD_RATES_DIR)/workload.log
	$(load_rates_bench) $$(awk -F'\t' '$$1 == "LOAD_ACTIVITY" { print "+load_window_first=" $$2, \
	    "+load_window_last=" $$3 }' $<) > $@.run 2>&1 || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@

load_rates_report = $(PYTHON) scripts/load_rates.py report $(1) $(2) --arguments $(LOAD_RATES_DIR)/arguments.f \
    --period $$($(PYTHON) scripts/load_rates.py period $(LOAD_RATES_TREE)) --text $(3) --table $(4)

$(LOAD_RATES_REPORT): $(LOAD_RATES_DIR)/workload.log $(LOAD_RATES_DIR)/traffic.log scripts/load_rates.py
	rm -f $(LOAD_RATES_DIR)/load_rates.rst $(LOAD_RATES_DIR)/load_rates.rst.run
	$(call load_rates_report,$(LOAD_RATES_DIR)/workload.log,$(LOAD_RATES_DIR)/traffic.log,$@.run, \
	    $(LOAD_RATES_DIR)/load_rates.rst.run)
	mv $(LOAD_RATES_DIR)/load_rates.rst.run $(LOAD_RATES_DIR)/load_rates.rst
	mv $@.run $@

# lane 5's FIFO word 3 with no cycles, and a group of the round window left out
LOAD_RATES_BAD = $(LOAD_RATES_DIR)/bad
LOAD_RATES_ZERO = $$1 == "LOAD" && $$2 == "g_lane[5].u_rx_fifo entries[3]" \
    { $$5 = $$6 = $$7 = $$8 = $$9 = $$10 = 0; done = 1 } { print } END { exit !done }
LOAD_RATES_MISSING = $$1 == "LOAD" && $$2 == "u_round_window feedline_error[1]" { done = 1; next } \
    { print } END { exit !done }

load_rates_bad_input: $(LOAD_RATES_DIR)/workload.log $(LOAD_RATES_DIR)/traffic.log
	rm -rf $(LOAD_RATES_BAD)
	mkdir -p $(LOAD_RATES_BAD)
	awk -F'\t' -v OFS='\t' '$(LOAD_RATES_ZERO)' $(LOAD_RATES_DIR)/workload.log > $(LOAD_RATES_BAD)/zero_workload.log
	awk -F'\t' -v OFS='\t' '$(LOAD_RATES_ZERO)' $(LOAD_RATES_DIR)/traffic.log > $(LOAD_RATES_BAD)/zero_traffic.log
	$(call load_rates_report,$(LOAD_RATES_BAD)/zero_workload.log,$(LOAD_RATES_BAD)/zero_traffic.log, \
	    $(LOAD_RATES_BAD)/zero.txt,$(LOAD_RATES_BAD)/zero.rst); test $$? -eq 1
	grep -F 'FAIL  g_lane[5].u_rx_fifo entries[3] (rx5_fclk): no workload cycles' $(LOAD_RATES_BAD)/zero.txt
	awk -F'\t' '$(LOAD_RATES_MISSING)' $(LOAD_RATES_DIR)/traffic.log > $(LOAD_RATES_BAD)/missing_traffic.log
	$(call load_rates_report,$(LOAD_RATES_DIR)/workload.log,$(LOAD_RATES_BAD)/missing_traffic.log, \
	    $(LOAD_RATES_BAD)/missing.txt,$(LOAD_RATES_BAD)/missing.rst); test $$? -eq 1
	grep -F 'FAIL  missing group u_round_window feedline_error[1] (core_clk) in the traffic run' \
	    $(LOAD_RATES_BAD)/missing.txt
	! test -e $(LOAD_RATES_BAD)/zero.rst
	! test -e $(LOAD_RATES_BAD)/missing.rst
check_bad_inputs: load_rates_bad_input
