# ==========================================================================
# bench.mk  Testbench runs in the simulator
# ==========================================================================

SIMULATION_TOOL ?= poppy

# $(call simulate,TOP,FILES,PLUSARGS,LOG): one run in four states. It fails
# on an error exit and on a log whose last bench line is not BENCH PASS.
define simulate
	mkdir -p $(dir $(4))
	$(SIMULATION_TOOL) sim --top $(1) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	test "$$(grep '^BENCH ' $(4) | tail -1)" = "BENCH PASS" || { tail -20 $(4); exit 1; }
endef

# $(call simulate_runs,TOP,FILES,RUNS,DIR): every run of RUNS, named by its
# test, with the functional clock period.
define simulate_runs
	$(foreach run,$(3),$(call simulate,$(1),$(2),+test=$(run) +period_ns=0.909,$(4)/$(run).log)
)
endef
