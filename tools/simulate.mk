# gate-level and RTL runs of the simulator for the project's own checks in scripts/checks.mk

# argument file: $(call simulate_arguments,FILE,CELL_LIBRARIES,SOURCES,DEFINES)
# cell libraries only give modules, and the sources are compiled in the order given
simulate_arguments = { $(foreach file,$(2),echo '-v $(file)';) $(foreach define,$(4),echo '+define+$(define)';) \
    $(foreach file,$(3),echo '$(file)';) } > $(1)

# four states from an unknown start, without cell delays or timing checks, one thread and a fixed seed:
# $(call simulate,ARGUMENT_FILES,TOP)
simulate = $(SIM) sim $(foreach file,$(1),-f $(file)) --top $(2) --seed 1 --threads 1 --build-threads 4 -nospecify
