# ==========================================================================
# simulate_checks.mk  Simulator runs of the project's own checks
# ==========================================================================

SIMULATION_TOOL ?= poppy
CHECK_THREADS   ?= 4

# $(call check_simulate,TOP,FILES,DEFINES,ARGUMENT_FILE,LOG): one run in
# four states, timing paths and checks of the cell models off. The argument
# file holds plusargs. It fails on an error exit and on a log whose last
# bench line is not BENCH PASS.
define check_simulate
	mkdir -p $(dir $(5))
	$(SIMULATION_TOOL) sim --top $(1) --threads $(CHECK_THREADS) -nospecify $(addprefix -D ,$(3)) \
	    $(foreach model,$(CELL_MODELS),-v $(model)) $(2) $(if $(4),$$(cat $(4))) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	test "$$(grep '^BENCH ' $(5) | tail -1)" = "BENCH PASS" || { tail -20 $(5); exit 1; }
endef
