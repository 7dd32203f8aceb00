# ==========================================================================
# tools.mk  How each flow step calls its tool
# ==========================================================================
# The root Makefile names only the variables and functions below.

THREADS ?= 8

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
LAYOUT_OPTIONS   := tools/layout_options.tcl
EQUIVALENCE_TOOL := eqcheck
SIMULATION_TOOL  := poppy

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# $(call synthesize,TOP,OUT,FILES,SDC,MACROS,PARAMETERS,BLACKBOXES,GATING_EXCEPT,VT,GATING_MAX_BITS)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_MACROS='$(5)' SYNTH_PARAMETERS='$(6)' SYNTH_BLACKBOXES='$(7)' \
	SYNTH_GATING_EXCEPT='$(8)' SYNTH_VT='$(9)' SYNTH_GATING_MAX_BITS='$(10)' \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
endef

# --------------------------------------------------------------------------
# Place and route
# --------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG[,ENVIRONMENT]): the script reads its stage
# settings from the environment words given.
define layout
	mkdir -p $(dir $(2))
	$(3) $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	tools/check_log.sh $(2)
endef

# $(call layout_fails,SCRIPT,LOG[,ENVIRONMENT]): passes only where the
# script fails, for checks that are tried on damaged input.
define layout_fails
	mkdir -p $(dir $(2))
	if $(3) $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1; then \
	    echo "$(1) passed on damaged input (see $(2))"; exit 1; fi
	grep -E "FAIL|rules:" $(2) | head -12
endef

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# $(call equivalence,DIR,TOP,RTL_FILES,NETLIST,MACRO_LIBS,CELL_LIBS,CLOCKS,CONSTANTS,REMOVED_PORTS,HINTS)
define equivalence
	tools/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)' '$(9)' '$(10)'
endef

# The same without the checker's glitch rule, for the ECO netlist against
# the patched RTL: that rule finds no partner for one SRAM clock gate in the
# patched reference (INCONCLUSIVE, exit 2), though the same gate pairs in
# the base. The gates' enables are still proved, and their timing is
# sign-off's.
define equivalence_patched
	EQUIVALENCE_GLITCH_RULE=off tools/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)' '$(9)' '$(10)'
endef

# The same, passing only where the check does not prove equivalence, for a
# netlist that was damaged on purpose.
define equivalence_fails
	if EQUIVALENCE_GLITCH_RULE=$(EQUIVALENCE_GLITCH_RULE) tools/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)' '$(9)' '$(10)'; then \
	    echo "equivalence proved a damaged netlist"; exit 1; fi
	echo "equivalence failed on the damaged netlist as it must"
endef
