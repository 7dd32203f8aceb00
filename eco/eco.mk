# ==========================================================================
# eco.mk  ECO revision targets: bank pointer rule
# ==========================================================================

ECO_RTL_DIR := build/eco
ECO_SLICE   := build/pqs_slice_eco
ECO_ENGINE  := build/pqs_engine_eco
ECO_PATCH   := eco/pqs_bank_pointer_next.patch
ECO_SIGNOFF := build/signoff_full

.PHONY: eco-help
eco-help:
	@echo "ECO:      eco-rtl eco-bench eco-synth eco-slice eco-gds eco-equivalence eco-report"
	@echo "          eco-abstract eco-engine-gds eco-signoff-slice eco-signoff-engine eco"
	@echo "Hand-off: eco-lef-check eco-lef-check-fault"

# --------------------------------------------------------------------------
# Patched RTL
# --------------------------------------------------------------------------
# The frozen RTL stays as it is; the ECO revision is a patched copy.
.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/rtl/patched

$(ECO_RTL_DIR)/rtl/inputs.sha: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*/*.sv)) $(ECO_PATCH)

$(ECO_RTL_DIR)/rtl/patched: $(ECO_RTL_DIR)/rtl/inputs.sha
	find $(ECO_RTL_DIR)/rtl -name '*.sv' -delete 2> /dev/null || true
	mkdir -p $(ECO_RTL_DIR)
	cp -r rtl $(ECO_RTL_DIR)/
	patch -p1 -d $(ECO_RTL_DIR) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

ECO_SLICE_RTL  = $(shell python3 scripts/design_files.py designs/pqs_slice_eco.json)
ECO_ENGINE_RTL = $(shell python3 scripts/design_files.py designs/pqs_engine_eco.json)

# --------------------------------------------------------------------------
# Testbench on the patched RTL
# --------------------------------------------------------------------------
# Every slice run with the ECO's pointer rule in the reference model
.PHONY: eco-bench
eco-bench: $(ECO_RTL_DIR)/rtl/patched
	signoff run signoff/pqs_slice_eco.toml --only design,bench --out $(ECO_RTL_DIR)/bench

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------
# The base revision's recipe, so that register names match the routed base
.PHONY: eco-synth
eco-synth: $(ECO_SLICE)/synth/pqs_slice.v

$(ECO_SLICE)/synth/inputs.sha: $(ECO_RTL_DIR)/rtl/patched FORCE
	@$(STAMP) $@ $(ECO_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk -- $(SYNTH_VT) $(SLICE_GATING_MAX_BITS) $(SLICE_PARAMETERS)

$(ECO_SLICE)/synth/pqs_slice.v: $(ECO_SLICE)/synth/inputs.sha
	$(call synthesize,pqs_slice,$(ECO_SLICE)/synth,$(ECO_SLICE_RTL),constraints/pqs_slice_func.sdc,fakeram7_128x64,$(SLICE_PARAMETERS),,*loop_*,$(SYNTH_VT),$(SLICE_GATING_MAX_BITS))
	@grep -E '^(cells|registers|area)' $(ECO_SLICE)/synth/results.txt

# --------------------------------------------------------------------------
# Netlist patch
# --------------------------------------------------------------------------
# The routed base is copied first, so that a rerun of the base flow during
# the ECO does not mix two databases. The copy follows the base by content
# and never starts the base flow itself.
# Expanded when used, because the root Makefile reads this file before it
# names the slice's build folder and the kit's libraries.
ECO_BASE_STAGE = $(SLICE)/final
ECO_LIBS = $(call slow_libs,L SL)

.PHONY: eco-plan
eco-plan: $(ECO_SLICE)/plan/plan.tcl

$(ECO_SLICE)/base/inputs.sha: FORCE
	@test -f $(ECO_BASE_STAGE)/final.odb || { echo "eco: no routed base slice, run make slice-final"; exit 1; }
	@$(STAMP) $@ $(ECO_BASE_STAGE)/final.odb

$(ECO_SLICE)/base/final.odb: $(ECO_SLICE)/base/inputs.sha
	rm -rf $(ECO_SLICE)/base/hints
	cp $(ECO_BASE_STAGE)/final.odb $(ECO_BASE_STAGE)/final.def $(ECO_BASE_STAGE)/final.v $(ECO_SLICE)/base/
	cp -r $(SLICE)/synth/hints $(ECO_SLICE)/base/hints

$(ECO_SLICE)/plan/plan.tcl: $(ECO_SLICE)/base/final.odb $(ECO_SLICE)/synth/pqs_slice.v eco/plan.py
	mkdir -p $(ECO_SLICE)/plan
	python3 eco/plan.py --base $(ECO_SLICE)/base/final.v --new $(ECO_SLICE)/synth/pqs_slice.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --registers u_allocator.loop_bank_pointer \
	    --hold scan_en=0 --max-cells 300 --out $@ > $(ECO_SLICE)/plan/plan.log 2>&1 || { cat $(ECO_SLICE)/plan/plan.log; exit 1; }
	@cat $(ECO_SLICE)/plan/plan.log

# --------------------------------------------------------------------------
# Layout ECO
# --------------------------------------------------------------------------
.PHONY: eco-slice eco-report eco-gds
eco-slice: $(ECO_SLICE)/final/final.odb

$(ECO_SLICE)/final/final.odb: $(ECO_SLICE)/plan/plan.tcl flow/pqs_slice/eco.tcl $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl
	$(call layout,flow/pqs_slice/eco.tcl,$(ECO_SLICE)/final/eco.log,FLOW_BUILD=$(ECO_SLICE) ECO_BASE=$(ECO_SLICE)/base/final.odb ECO_PLAN=$(ECO_SLICE)/plan/plan.tcl)
	@cat $(ECO_SLICE)/final/eco.figures

eco-report: $(ECO_SLICE)/final/final.figures
	@cat $(ECO_SLICE)/final/final.figures $(ECO_SLICE)/final/final_ff.figures

# The hand-off check compares the ECO slice's standalone slacks with these.
$(ECO_SLICE)/final/final.figures: $(ECO_SLICE)/final/final.odb flow/report.tcl
	$(call layout,flow/report.tcl,$(ECO_SLICE)/final/report_ss.log,FLOW_BUILD=$(ECO_SLICE) REPORT_LEVEL=pqs_slice REPORT_STAGE=final FLOW_CORNER=SS)
	$(call layout,flow/report.tcl,$(ECO_SLICE)/final/report_ff.log,FLOW_BUILD=$(ECO_SLICE) REPORT_LEVEL=pqs_slice REPORT_STAGE=final FLOW_CORNER=FF)

eco-gds: $(ECO_SLICE)/final/pqs_slice.gds $(ECO_SLICE)/final/pqs_slice.png

$(ECO_SLICE)/final/pqs_slice.gds: $(ECO_SLICE)/final/final.odb flow/lib/stream.py
	$(call stream,pqs_slice,$(ECO_SLICE)/final/final.def,$(CELL_LEFS) $(PLATFORM)/lef/fakeram7_128x64.lef,$(CELL_GDS),$@)

$(ECO_SLICE)/final/pqs_slice.png: $(ECO_SLICE)/final/final.odb flow/picture.tcl
	$(call picture,$(CELL_LEFS) $(PLATFORM)/lef/fakeram7_128x64.lef,$(ECO_SLICE)/final/final.def,$@)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# The ECO netlist against the patched RTL, with the base synthesis' hints
# because the netlist is the base one with the patch. The base netlist
# against the same RTL must fail.
.PHONY: eco-equivalence eco-equivalence-fault
eco-equivalence: $(ECO_SLICE)/final/final.odb
	$(call equivalence_patched,$(ECO_SLICE)/equivalence,pqs_slice,$(ECO_SLICE_RTL),$(ECO_SLICE)/final/final.v,$(PLATFORM_LIBS)/fakeram7_128x64.lib,$(ECO_LIBS),core_clk,scan_en=0,scan_out,$(ECO_SLICE)/base/hints)

eco-equivalence-fault: EQUIVALENCE_GLITCH_RULE = off
eco-equivalence-fault: $(ECO_SLICE)/base/final.odb $(ECO_RTL_DIR)/rtl/patched
	$(call equivalence_fails,$(ECO_SLICE)/equivalence_fault,pqs_slice,$(ECO_SLICE_RTL),$(ECO_SLICE)/base/final.v,$(PLATFORM_LIBS)/fakeram7_128x64.lib,$(ECO_LIBS),core_clk,scan_en=0,scan_out,$(ECO_SLICE)/base/hints)

# --------------------------------------------------------------------------
# Slice views for the engine
# --------------------------------------------------------------------------
.PHONY: eco-abstract
eco-abstract: $(ECO_SLICE)/abstract/pqs_slice.lef

$(ECO_SLICE)/abstract/pqs_slice.lef: $(ECO_SLICE)/final/final.odb flow/pqs_slice/abstract.tcl
	$(call layout,flow/pqs_slice/abstract.tcl,$(ECO_SLICE)/abstract/abstract_ss.log,FLOW_BUILD=$(ECO_SLICE) FLOW_CORNER=SS)
	$(call layout,flow/pqs_slice/abstract.tcl,$(ECO_SLICE)/abstract/abstract_tt.log,FLOW_BUILD=$(ECO_SLICE) FLOW_CORNER=TT)
	$(call layout,flow/pqs_slice/abstract.tcl,$(ECO_SLICE)/abstract/abstract_ff.log,FLOW_BUILD=$(ECO_SLICE) FLOW_CORNER=FF)

# --------------------------------------------------------------------------
# Engine of the ECO revision
# --------------------------------------------------------------------------
# The base engine layout, copied unchanged and streamed with the ECO
# slice's GDS. Sign-off compares the copy with the base.
.PHONY: eco-engine-gds
eco-engine-gds: $(ECO_ENGINE)/pqs_engine.gds

$(ECO_ENGINE)/inputs.sha: FORCE
	@test -f $(ENGINE)/final/final.def || { echo "eco: no routed base engine, run make engine-final"; exit 1; }
	@$(STAMP) $@ $(ENGINE)/final/final.def

$(ECO_ENGINE)/final.def: $(ECO_ENGINE)/inputs.sha
	cp $(ENGINE)/final/final.def $@

$(ECO_ENGINE)/pqs_engine.gds: $(ECO_ENGINE)/final.def $(ECO_SLICE)/final/pqs_slice.gds $(ECO_SLICE)/abstract/pqs_slice.lef flow/lib/stream.py
	$(call stream,pqs_engine,$(ECO_ENGINE)/final.def,$(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef $(ECO_SLICE)/abstract/pqs_slice.lef,$(CELL_GDS) $(ECO_SLICE)/final/pqs_slice.gds,$@)

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
.PHONY: eco eco-signoff-slice eco-signoff-engine
eco:
	@failed=""; \
	for step in eco-signoff-slice eco-signoff-engine; do \
	    $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "eco: failed:$$failed"; exit 1; }

eco-signoff-slice: $(ECO_SLICE)/final/pqs_slice.gds $(ECO_SLICE)/final/pqs_slice.png $(ECO_SLICE)/synth/pqs_slice.v $(ECO_SLICE)/abstract/pqs_slice.lef
	signoff run signoff/pqs_slice_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/pqs_slice_eco

eco-signoff-engine: $(ECO_ENGINE)/pqs_engine.gds $(ECO_SLICE)/abstract/pqs_slice.lef
	signoff run signoff/pqs_engine_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/pqs_engine_eco

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------
# The checks of scripts/checks.mk on the ECO slice, alone and in the base
# engine, whose layout the ECO revision keeps: its routed netlist, database
# and parasitics, and the patched RTL. The reset check takes the routed
# netlist, because the ECO writes no synthesized one. Outputs go under
# build/checks_eco.
.PHONY: eco-checks eco-checks-fault
ECO_CHECKS := build/checks_eco

eco_check_settings = CHECKS=$(ECO_CHECKS) \
    SLICE_NETLIST=$(ECO_SLICE)/final/final.v \
    SLICE_SYNTH_NETLIST=$(ECO_SLICE)/final/final.v \
    RESET_SLICE_RTL="$(ECO_SLICE_RTL)" \
    RESET_ENGINE_RTL="$(ECO_ENGINE_RTL)" \
    RESET_FAULT_FILE=$(ECO_RTL_DIR)/rtl/slice/pqs_slice_intake.sv \
    SLICE_DB=$(ECO_SLICE)/final/final.odb \
    SLICE_DEF=$(ECO_SLICE)/final/final.def \
    SLICE_FINAL_FIGURES=$(ECO_SLICE)/final/final.figures \
    SLICE_PLACE_DB=$(ECO_SLICE)/final/final.odb \
    SLICE_CHECK_STAGE=final

# $(call eco_checks,CHECKS): each runs where another failed
define eco_checks
	@failed=""; \
	for check in $(1); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(eco_check_settings) $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "eco-checks: failed:$$failed"; exit 1; }
endef

eco-checks: $(ECO_RTL_DIR)/rtl/patched $(ECO_SLICE)/final/final.figures
	$(call eco_checks,$(PROJECT_CHECKS))

eco-checks-fault: $(ECO_RTL_DIR)/rtl/patched $(ECO_SLICE)/final/final.figures
	$(call eco_checks,check-scan-fault check-reset-x-fault flat-timing-fault check-targets-fault)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# Recipes name the base levels by variable, which the root Makefile sets
# only after this file is read.
$(ECO_SLICE)/final/pqs_slice.spef: $(ECO_SLICE)/final/final.odb flow/spef.tcl
	$(call layout,flow/spef.tcl,$(ECO_SLICE)/final/spef.log,REPORT_LEVEL=pqs_slice FLOW_BUILD=$(ECO_SLICE))

# The engine of the ECO revision has the base engine's database, netlist
# and parasitics, as long as its DEF copy still matches the base. Its timing
# views and final report are made again with the ECO slice's views.
ECO_ENGINE_VIEWS    := build/handoff_views/pqs_engine_eco
ECO_ENGINE_SETTINGS := FLOW_BUILD=$(ECO_ENGINE_VIEWS) SLICE_BUILD=$(ECO_SLICE)

$(ECO_ENGINE_VIEWS)/inputs.sha: $(ECO_ENGINE)/final.def FORCE
	@cmp -s $(ECO_ENGINE)/final.def $(ENGINE)/final/final.def || { echo "eco: $(ECO_ENGINE)/final.def differs from the base engine"; exit 1; }
	@$(STAMP) $@ $(ENGINE)/final/final.odb $(ENGINE)/final/final.v $(ENGINE)/final/pqs_engine.spef

$(ECO_ENGINE_VIEWS)/final/final.odb: $(ECO_ENGINE_VIEWS)/inputs.sha
	mkdir -p $(ECO_ENGINE_VIEWS)/final
	cp $(ENGINE)/final/final.odb $(ENGINE)/final/final.v $(ENGINE)/final/pqs_engine.spef $(ECO_ENGINE_VIEWS)/final/

$(ECO_ENGINE_VIEWS)/abstract/pqs_engine.lef: $(ECO_ENGINE_VIEWS)/final/final.odb $(ECO_SLICE)/abstract/pqs_slice.lef flow/pqs_engine/abstract.tcl
	$(call layout,flow/pqs_engine/abstract.tcl,$(ECO_ENGINE_VIEWS)/abstract/abstract_ss.log,$(ECO_ENGINE_SETTINGS) FLOW_CORNER=SS)
	$(call layout,flow/pqs_engine/abstract.tcl,$(ECO_ENGINE_VIEWS)/abstract/abstract_tt.log,$(ECO_ENGINE_SETTINGS) FLOW_CORNER=TT)
	$(call layout,flow/pqs_engine/abstract.tcl,$(ECO_ENGINE_VIEWS)/abstract/abstract_ff.log,$(ECO_ENGINE_SETTINGS) FLOW_CORNER=FF)

$(ECO_ENGINE_VIEWS)/final/final.figures: $(ECO_ENGINE_VIEWS)/final/final.odb $(ECO_SLICE)/abstract/pqs_slice.lef flow/report.tcl
	$(call layout,flow/report.tcl,$(ECO_ENGINE_VIEWS)/final/report_ss.log,$(ECO_ENGINE_SETTINGS) REPORT_LEVEL=pqs_engine REPORT_STAGE=final FLOW_CORNER=SS)
	$(call layout,flow/report.tcl,$(ECO_ENGINE_VIEWS)/final/report_ff.log,$(ECO_ENGINE_SETTINGS) REPORT_LEVEL=pqs_engine REPORT_STAGE=final FLOW_CORNER=FF)
	@cat $(ECO_ENGINE_VIEWS)/final/final.figures $(ECO_ENGINE_VIEWS)/final/final_ff.figures

# --------------------------------------------------------------------------
# Abstracts of both revisions
# --------------------------------------------------------------------------
# The chip takes either revision without a change, so outline, pins and
# obstructions of each level must be equal. A copy of the engine's abstract
# with one pin shape moved by 0.1 um must fail.
.PHONY: eco-lef-check eco-lef-check-fault
ECO_LEF_FAULT := build/handoff_check_fault/lef

eco-lef-check:
	@status=0; \
	python3 scripts/lef_compare.py $(SLICE)/abstract/pqs_slice.lef $(ECO_SLICE)/abstract/pqs_slice.lef || status=1; \
	python3 scripts/lef_compare.py $(ENGINE)/abstract/pqs_engine.lef $(ECO_ENGINE_VIEWS)/abstract/pqs_engine.lef || status=1; \
	exit $$status

eco-lef-check-fault:
	mkdir -p $(ECO_LEF_FAULT)
	awk '!moved && $$1 == "RECT" {$$2 += 0.1; $$4 += 0.1; moved = 1} {print}' \
	    $(ECO_ENGINE_VIEWS)/abstract/pqs_engine.lef > $(ECO_LEF_FAULT)/pqs_engine.lef
	if python3 scripts/lef_compare.py $(ENGINE)/abstract/pqs_engine.lef $(ECO_LEF_FAULT)/pqs_engine.lef; then \
	    echo "eco-lef-check passed an abstract with a pin shape moved"; exit 1; \
	fi
	@echo "eco-lef-check failed on the damaged abstract as it must"
