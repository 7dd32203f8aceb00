# ==========================================================================
# simulate_checks.mk  Simulator runs of the project's own checks
# ==========================================================================

SIMULATION_TOOL ?= poppy
CHECK_THREADS   ?= 4

# $(call check_simulate,TOP,FILES,DEFINES,PLUSARGS,LOG): a netlist run in
# four states with the kit's cell models, timing paths and checks off. It
# fails on an error exit and on a log whose last bench line is not
# BENCH PASS.
define check_simulate
	mkdir -p $(dir $(5))
	$(SIMULATION_TOOL) sim --top $(1) --threads $(CHECK_THREADS) -nospecify $(addprefix -D ,$(3)) \
	    $(foreach model,$(CELL_MODELS),-v $(model)) $(2) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	test "$$(grep '^BENCH ' $(5) | tail -1)" = "BENCH PASS" || { tail -20 $(5); exit 1; }
endef

# $(call check_simulate_rtl,TOP,FILES,DEFINES,PLUSARGS,LOG): the same for
# RTL, whose assertions stay on. The cell models serve the clock gates that
# the RTL instantiates.
define check_simulate_rtl
	mkdir -p $(dir $(5))
	$(SIMULATION_TOOL) sim --top $(1) --threads $(CHECK_THREADS) -nospecify $(addprefix -D ,$(3)) \
	    $(foreach model,$(CELL_MODELS),-v $(model)) $(2) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	test "$$(grep '^BENCH ' $(5) | tail -1)" = "BENCH PASS" || { tail -20 $(5); exit 1; }
endef
