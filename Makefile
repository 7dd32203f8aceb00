# ==========================================================================
# Makefile  Babol-PQS implementation flow
# ==========================================================================
# Each stage keeps its database under build/LEVEL/STAGE and reruns only when
# the content of its inputs changes (stamps by content, not by date).

include tools/tools.mk
-include scripts/checks.mk
-include eco/eco.mk
-include tests/proofs/proofs.mk

.DEFAULT_GOAL := help
.PHONY: help FORCE

SLICE  := build/pqs_slice
ENGINE := build/pqs_engine
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) flow/report.tcl tools/layout_options.tcl
STAMP  := scripts/stamp.sh
PLATFORM      := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIBS := $(PLATFORM)/lib/NLDM
CELL_LEFS     := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS      := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# --------------------------------------------------------------------------
# GDS and pictures
# --------------------------------------------------------------------------
# $(call stream,TOP,DEF,LEFS,GDS,OUT): the kit's SRAMs have no layout and
# stay black boxes.
define stream
	klayout -zz -r flow/lib/stream.py -rd top=$(1) -rd def_file=$(2) -rd lef_files="$(3)" \
	    -rd gds_files="$(4)" -rd out_file=$(5) -rd allow_empty='fakeram.*' > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
	@tail -1 $(5).log
endef

# $(call picture,LEFS,DEF,PNG[,SCRIPT]): the routed layout, or with
# flow/placement_picture.tcl the cells coloured by unit.
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$(3) \
	    openroad -no_splash -exit $(or $(4),flow/picture.tcl) > $(3).log 2>&1 || { rm -f $(3); tail -20 $(3).log; exit 1; }
endef

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
design_files = $(if $(wildcard $(1)),$(shell python3 scripts/design_files.py $(1)),$(2))

SLICE_RTL  := $(call design_files,designs/pqs_slice.json,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)))
ENGINE_RTL := $(call design_files,design.json,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/slice/*.sv)))

SLICE_SDC  := constraints/pqs_slice_common.sdc constraints/pqs_slice_func.sdc constraints/pqs_slice_shift.sdc
ENGINE_SDC := constraints/pqs_engine_common.sdc constraints/pqs_engine_func.sdc constraints/pqs_engine_shift.sdc

# Threshold flavours that synthesis may use, and a lane count for trials
SYNTH_VT ?= L
SLICE_PARAMETERS ?=

# Registers behind one clock gate in the slice, above the largest set of one
# enable (192), so that each enable has one gate and a tree behind it and
# fewer gates take the free-running clock
SLICE_GATING_MAX_BITS ?= 256

# Cell Liberty files of the slow corner, for the equivalence check
slow_libs = $(foreach vt,$(1),$(PLATFORM_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(PLATFORM_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz $(PLATFORM_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz $(PLATFORM_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

help:
	@echo "Stages:   slice-synth slice-floorplan slice-power slice-place slice-clock"
	@echo "          slice-route slice-final slice-gds slice-abstract"
	@echo "          engine-synth engine-floorplan engine-power engine-place engine-clock"
	@echo "          engine-route engine-final engine-gds"
	@echo "Views:    handoff (build/handoff)"
	@echo "Sign-off: signoff signoff-slice signoff-engine signoff-checks"
	@echo "Checks:   slice-check slice-check-fault slice-flow-faults slice-equivalence slice-early"
	@echo "          engine-check engine-equivalence engine-early ci-flow ci-early ci"
	@echo "Trials:   slice-lanes"

# ==========================================================================
# Slice
# ==========================================================================
.PHONY: slice-synth slice-floorplan slice-power slice-place slice-abstract slice-clock slice-route slice-final slice-gds
slice-synth:     $(SLICE)/synth/pqs_slice.v
slice-floorplan: $(SLICE)/floorplan/floorplan.odb
slice-power:     $(SLICE)/power/power.odb
slice-place:     $(SLICE)/place/place.odb
slice-abstract:  $(SLICE)/abstract/pqs_slice.lef
slice-clock:     $(SLICE)/clock/clock.odb
slice-route:     $(SLICE)/route/route.odb
slice-final:     $(SLICE)/final/final.odb
slice-gds:       $(SLICE)/final/pqs_slice.gds $(SLICE)/final/pqs_slice.png $(SLICE)/final/pqs_slice_place.png

$(SLICE)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk -- $(SYNTH_VT) $(SLICE_GATING_MAX_BITS) $(SLICE_PARAMETERS)

$(SLICE)/synth/pqs_slice.v: $(SLICE)/synth/inputs.sha
	$(call synthesize,pqs_slice,$(SLICE)/synth,$(SLICE_RTL),constraints/pqs_slice_func.sdc,fakeram7_128x64,$(SLICE_PARAMETERS),,*loop_*,$(SYNTH_VT),$(SLICE_GATING_MAX_BITS))
	@grep -E '^(cells|registers|area)' $(SLICE)/synth/results.txt

$(SLICE)/floorplan/inputs.sha: $(SLICE)/synth/pqs_slice.v FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/floorplan.tcl

$(SLICE)/floorplan/floorplan.odb: $(SLICE)/floorplan/inputs.sha
	$(call layout,flow/pqs_slice/floorplan.tcl,$(SLICE)/floorplan/floorplan.log)

$(SLICE)/power/inputs.sha: $(SLICE)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/power.tcl

# The feed points of sign-off's drop analysis must be the grid's pin sites.
$(SLICE)/power/power.odb: $(SLICE)/power/inputs.sha
	$(call layout,flow/pqs_slice/power.tcl,$(SLICE)/power/power.log)
	python3 scripts/power_sources.py signoff/pqs_slice.toml $(SLICE)/power/sources.toml
	python3 scripts/power_sources.py signoff/pqs_slice_eco.toml $(SLICE)/power/sources.toml

$(SLICE)/place/inputs.sha: $(SLICE)/power/power.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/place.tcl

$(SLICE)/place/place.odb: $(SLICE)/place/inputs.sha
	$(call layout,flow/pqs_slice/place.tcl,$(SLICE)/place/place.log)
	$(call layout,flow/report.tcl,$(SLICE)/place/report.log,REPORT_LEVEL=pqs_slice REPORT_STAGE=place)
	@cat $(SLICE)/place/place.figures

$(SLICE)/clock/inputs.sha: $(SLICE)/place/place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/clock.tcl

$(SLICE)/clock/clock.odb: $(SLICE)/clock/inputs.sha
	$(call layout,flow/pqs_slice/clock.tcl,$(SLICE)/clock/clock.log)
	$(call layout,flow/report.tcl,$(SLICE)/clock/report.log,REPORT_LEVEL=pqs_slice REPORT_STAGE=clock)

$(SLICE)/route/inputs.sha: $(SLICE)/clock/clock.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/route.tcl

$(SLICE)/route/route.odb: $(SLICE)/route/inputs.sha
	$(call layout,flow/pqs_slice/route.tcl,$(SLICE)/route/route.log)
	$(call layout,flow/report.tcl,$(SLICE)/route/report.log,REPORT_LEVEL=pqs_slice REPORT_STAGE=route)
	@cat $(SLICE)/route/route.figures

$(SLICE)/final/inputs.sha: $(SLICE)/route/route.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/final.tcl

$(SLICE)/final/final.odb: $(SLICE)/final/inputs.sha
	$(call layout,flow/pqs_slice/final.tcl,$(SLICE)/final/final.log)
	$(call layout,flow/report.tcl,$(SLICE)/final/report_ss.log,REPORT_LEVEL=pqs_slice REPORT_STAGE=final FLOW_CORNER=SS)
	$(call layout,flow/report.tcl,$(SLICE)/final/report_ff.log,REPORT_LEVEL=pqs_slice REPORT_STAGE=final FLOW_CORNER=FF)
	@cat $(SLICE)/final/final.figures $(SLICE)/final/final_ff.figures

$(SLICE)/final/pqs_slice.gds: $(SLICE)/final/final.odb flow/lib/stream.py
	$(call stream,pqs_slice,$(SLICE)/final/final.def,$(CELL_LEFS) $(PLATFORM)/lef/fakeram7_128x64.lef,$(CELL_GDS),$@)

$(SLICE)/final/pqs_slice.png: $(SLICE)/final/final.odb flow/picture.tcl
	$(call picture,$(CELL_LEFS) $(PLATFORM)/lef/fakeram7_128x64.lef,$(SLICE)/final/final.def,$@)

$(SLICE)/final/pqs_slice_place.png: $(SLICE)/final/final.odb flow/placement_picture.tcl
	$(call picture,$(CELL_LEFS) $(PLATFORM)/lef/fakeram7_128x64.lef,$(SLICE)/final/final.def,$@,flow/placement_picture.tcl)

# The engine sees the slice through views of the final layout, which carry
# its tree's latency and clock pin load. Each corner is written in a
# session of its own.
$(SLICE)/abstract/inputs.sha: $(SLICE)/final/final.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/abstract.tcl

$(SLICE)/abstract/pqs_slice.lef: $(SLICE)/abstract/inputs.sha
	$(call layout,flow/pqs_slice/abstract.tcl,$(SLICE)/abstract/abstract_ss.log,FLOW_CORNER=SS)
	$(call layout,flow/pqs_slice/abstract.tcl,$(SLICE)/abstract/abstract_tt.log,FLOW_CORNER=TT)
	$(call layout,flow/pqs_slice/abstract.tcl,$(SLICE)/abstract/abstract_ff.log,FLOW_CORNER=FF)

# Cell count of the slice at each lane count, for the choice of LANES
.PHONY: slice-lanes
slice-lanes: $(SLICE)/lanes/6/pqs_slice.v $(SLICE)/lanes/7/pqs_slice.v $(SLICE)/lanes/8/pqs_slice.v
	@for lanes in 6 7 8; do printf 'LANES=%s ' $$lanes; grep -E '^(cells|area)' $(SLICE)/lanes/$$lanes/results.txt | tr '\n' ' '; echo; done

$(SLICE)/lanes/%/pqs_slice.v: $(SLICE)/synth/inputs.sha
	$(call synthesize,pqs_slice,$(SLICE)/lanes/$*,$(SLICE_RTL),constraints/pqs_slice_func.sdc,fakeram7_128x64,LANES=$*,,*loop_*,$(SYNTH_VT),$(SLICE_GATING_MAX_BITS))

# --------------------------------------------------------------------------
# Slice checks
# --------------------------------------------------------------------------
.PHONY: slice-check slice-check-fault slice-flow-faults slice-equivalence slice-early
slice-check: $(SLICE)/place/place.odb
	$(call layout,scripts/check_floorplan.tcl,$(SLICE)/check/check.log)
	@tail -25 $(SLICE)/check/check.log

# The check must fail on a damaged copy: one bank turned, one pin moved.
slice-check-fault: $(SLICE)/place/place.odb
	$(call layout,scripts/check_floorplan_fault.tcl,$(SLICE)/check_fault/damage.log)
	$(call layout_fails,scripts/check_floorplan.tcl,$(SLICE)/check_fault/check.log,CHECK_DB=$(SLICE)/check_fault/damaged.odb CHECK_REPORT=$(SLICE)/check_fault)

# The same damage, planted by sign-off's fault runs in a copy of the
# project: the placed database is damaged in place, then checked alone.
.PHONY: slice-damage slice-check-db
slice-damage:
	$(call layout,scripts/check_floorplan_fault.tcl,$(SLICE)/check_fault/damage.log,DAMAGE_DB=$(SLICE)/place/place.odb)

slice-check-db:
	$(call layout,scripts/check_floorplan.tcl,$(SLICE)/check/check.log)
	@tail -25 $(SLICE)/check/check.log

# The flow's rules and its log check must fail on damaged input, and so must
# the equivalence check on a netlist with one gate changed.
slice-flow-faults: $(SLICE)/place/place.odb
	$(call layout_fails,scripts/flow_faults.tcl,$(SLICE)/faults/rules.log,FAULT=rules)
	$(call layout_fails,scripts/flow_faults.tcl,$(SLICE)/faults/macro.log,FAULT=macro)
	$(call layout,scripts/flow_faults.tcl,$(SLICE)/faults/sdc.log,FAULT=sdc) && { echo "unmatched port passed"; exit 1; } || echo "unmatched port failed as it must"
	sed '0,/AND2x2_ASAP7_75t_L/s//OR2x2_ASAP7_75t_L/' $(SLICE)/place/place.v > $(SLICE)/faults/damaged.v
	$(call equivalence_fails,$(SLICE)/faults/equivalence,pqs_slice,$(SLICE_RTL),$(SLICE)/faults/damaged.v,$(PLATFORM_LIBS)/fakeram7_128x64.lib,$(call slow_libs,L SL),core_clk,scan_en=0,scan_out,$(SLICE)/synth/hints)

slice-equivalence: $(SLICE)/place/place.odb
	$(call equivalence,$(SLICE)/equivalence,pqs_slice,$(SLICE_RTL) $(SLICE_PARAMETERS:%=-G %),$(SLICE)/place/place.v,$(PLATFORM_LIBS)/fakeram7_128x64.lib,$(call slow_libs,L SL),core_clk,scan_en=0,scan_out,$(SLICE)/synth/hints)

slice-early: $(SLICE)/place/place.odb
	signoff run signoff/pqs_slice.toml --early $(SLICE)/place/place.def --out $(SLICE)/early

# ==========================================================================
# Engine
# ==========================================================================
.PHONY: engine-synth engine-floorplan engine-power engine-place engine-clock engine-route engine-final engine-gds
engine-synth:     $(ENGINE)/synth/pqs_engine.v
engine-floorplan: $(ENGINE)/floorplan/floorplan.odb
engine-power:     $(ENGINE)/power/power.odb
engine-place:     $(ENGINE)/place/place.odb
engine-clock:     $(ENGINE)/clock/clock.odb
engine-route:     $(ENGINE)/route/route.odb
engine-final:     $(ENGINE)/final/final.odb
engine-gds:       $(ENGINE)/final/pqs_engine.gds $(ENGINE)/final/pqs_engine.png $(ENGINE)/final/pqs_engine_place.png

# The slice is a black box to synthesis; its ports are timed at 40% and
# 60% of the period, near the split that the slice's own budgets use.
$(ENGINE)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk -- $(SYNTH_VT)

$(ENGINE)/synth/pqs_engine.v: $(ENGINE)/synth/inputs.sha
	$(call synthesize,pqs_engine,$(ENGINE)/synth,$(ENGINE_RTL),constraints/pqs_engine_func.sdc,fakeram_256x128 fakeram7_128x64,,pqs_slice,,$(SYNTH_VT))
	@grep -E '^(cells|registers|area)' $(ENGINE)/synth/results.txt

$(ENGINE)/floorplan/inputs.sha: $(ENGINE)/synth/pqs_engine.v $(SLICE)/abstract/pqs_slice.lef FORCE
	@$(STAMP) $@ $< $(SLICE)/abstract/pqs_slice.lef $(SLICE)/abstract/pqs_slice_ss.lib $(SLICE)/abstract/pqs_slice_ff.lib $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/floorplan.tcl

$(ENGINE)/floorplan/floorplan.odb: $(ENGINE)/floorplan/inputs.sha
	$(call layout,flow/pqs_engine/floorplan.tcl,$(ENGINE)/floorplan/floorplan.log)

$(ENGINE)/power/inputs.sha: $(ENGINE)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/power.tcl

# The feed points of sign-off's drop analysis must be the bumps' places.
$(ENGINE)/power/power.odb: $(ENGINE)/power/inputs.sha
	$(call layout,flow/pqs_engine/power.tcl,$(ENGINE)/power/power.log)
	python3 scripts/power_sources.py signoff/pqs_engine.toml $(ENGINE)/power/bumps.toml
	python3 scripts/power_sources.py signoff/pqs_engine_eco.toml $(ENGINE)/power/bumps.toml

$(ENGINE)/place/inputs.sha: $(ENGINE)/power/power.odb FORCE
	@$(STAMP) $@ $< $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/place.tcl

$(ENGINE)/place/place.odb: $(ENGINE)/place/inputs.sha
	$(call layout,flow/pqs_engine/place.tcl,$(ENGINE)/place/place.log)
	$(call layout,flow/report.tcl,$(ENGINE)/place/report.log,REPORT_LEVEL=pqs_engine REPORT_STAGE=place)
	@cat $(ENGINE)/place/place.figures

$(ENGINE)/clock/inputs.sha: $(ENGINE)/place/place.odb FORCE
	@$(STAMP) $@ $< $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/clock.tcl

$(ENGINE)/clock/clock.odb: $(ENGINE)/clock/inputs.sha
	$(call layout,flow/pqs_engine/clock.tcl,$(ENGINE)/clock/clock.log)
	$(call layout,flow/report.tcl,$(ENGINE)/clock/report.log,REPORT_LEVEL=pqs_engine REPORT_STAGE=clock)

$(ENGINE)/route/inputs.sha: $(ENGINE)/clock/clock.odb FORCE
	@$(STAMP) $@ $< $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/route.tcl

$(ENGINE)/route/route.odb: $(ENGINE)/route/inputs.sha
	$(call layout,flow/pqs_engine/route.tcl,$(ENGINE)/route/route.log)
	$(call layout,flow/report.tcl,$(ENGINE)/route/report.log,REPORT_LEVEL=pqs_engine REPORT_STAGE=route)
	@cat $(ENGINE)/route/route.figures

$(ENGINE)/final/inputs.sha: $(ENGINE)/route/route.odb FORCE
	@$(STAMP) $@ $< $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/final.tcl

$(ENGINE)/final/final.odb: $(ENGINE)/final/inputs.sha
	$(call layout,flow/pqs_engine/final.tcl,$(ENGINE)/final/final.log)
	$(call layout,flow/report.tcl,$(ENGINE)/final/report_ss.log,REPORT_LEVEL=pqs_engine REPORT_STAGE=final FLOW_CORNER=SS)
	$(call layout,flow/report.tcl,$(ENGINE)/final/report_ff.log,REPORT_LEVEL=pqs_engine REPORT_STAGE=final FLOW_CORNER=FF)
	@cat $(ENGINE)/final/final.figures $(ENGINE)/final/final_ff.figures

# The slices' GDS goes in whole; the engine's DEF places it by name.
ENGINE_LEFS := $(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef $(SLICE)/abstract/pqs_slice.lef

$(ENGINE)/final/pqs_engine.gds: $(ENGINE)/final/final.odb $(SLICE)/final/pqs_slice.gds flow/lib/stream.py
	$(call stream,pqs_engine,$(ENGINE)/final/final.def,$(ENGINE_LEFS),$(CELL_GDS) $(SLICE)/final/pqs_slice.gds,$@)

$(ENGINE)/final/pqs_engine.png: $(ENGINE)/final/final.odb flow/picture.tcl
	$(call picture,$(ENGINE_LEFS),$(ENGINE)/final/final.def,$@)

$(ENGINE)/final/pqs_engine_place.png: $(ENGINE)/final/final.odb flow/placement_picture.tcl
	$(call picture,$(ENGINE_LEFS),$(ENGINE)/final/final.def,$@,flow/placement_picture.tcl)

# The slices are compared at their pins, as black boxes.
.PHONY: engine-equivalence
engine-equivalence: $(ENGINE)/place/place.odb
	$(call equivalence,$(ENGINE)/equivalence,pqs_engine,--blackbox pqs_slice $(ENGINE_RTL),$(ENGINE)/place/place.v,$(PLATFORM_LIBS)/fakeram_256x128.lib $(PLATFORM_LIBS)/fakeram7_128x64.lib,$(call slow_libs,L SL),core_clk fabric_clk,scan_en=0 test_mode=0,scan_out,$(ENGINE)/synth/hints)

.PHONY: engine-early engine-check
engine-early: $(ENGINE)/place/place.odb
	signoff run signoff/pqs_engine.toml --early $(ENGINE)/place/place.def --out $(ENGINE)/early

engine-check: $(ENGINE)/place/place.odb
	$(call layout,scripts/check_floorplan.tcl,$(ENGINE)/check/check.log,CHECK_LEVEL=pqs_engine)
	@tail -25 $(ENGINE)/check/check.log

# Sign-off's fault run: one slice mirrored in the placed database, which is
# then checked alone
.PHONY: engine-damage engine-check-db
engine-damage:
	$(call layout,scripts/check_floorplan_fault.tcl,$(ENGINE)/check_fault/damage.log,DAMAGE_LEVEL=pqs_engine DAMAGE_DB=$(ENGINE)/place/place.odb)

engine-check-db:
	$(call layout,scripts/check_floorplan.tcl,$(ENGINE)/check/check.log,CHECK_LEVEL=pqs_engine)
	@tail -25 $(ENGINE)/check/check.log

# ==========================================================================
# Hand-off views
# ==========================================================================
# GDS, abstract, Liberty per corner, netlist, parasitics and resolved
# constraints of both levels in both revisions, under build/handoff/LEVEL.
# The ECO engine's own views are made in eco/eco.mk.
HANDOFF     := build/handoff
HANDOFF_SDC := build/handoff_sdc

$(SLICE)/final/pqs_slice.spef: $(SLICE)/final/final.odb flow/spef.tcl
	$(call layout,flow/spef.tcl,$(SLICE)/final/spef.log,REPORT_LEVEL=pqs_slice)

$(ENGINE)/final/pqs_engine.spef: $(ENGINE)/final/final.odb flow/spef.tcl
	$(call layout,flow/spef.tcl,$(ENGINE)/final/spef.log,REPORT_LEVEL=pqs_engine)

$(ENGINE)/abstract/inputs.sha: $(ENGINE)/final/final.odb FORCE
	@$(STAMP) $@ $< $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/abstract.tcl

$(ENGINE)/abstract/pqs_engine.lef: $(ENGINE)/abstract/inputs.sha
	$(call layout,flow/pqs_engine/abstract.tcl,$(ENGINE)/abstract/abstract_ss.log,FLOW_CORNER=SS)
	$(call layout,flow/pqs_engine/abstract.tcl,$(ENGINE)/abstract/abstract_tt.log,FLOW_CORNER=TT)
	$(call layout,flow/pqs_engine/abstract.tcl,$(ENGINE)/abstract/abstract_ff.log,FLOW_CORNER=FF)

# --------------------------------------------------------------------------
# Resolved constraints
# --------------------------------------------------------------------------
# The chip team has neither the project nor the sign-off helper, so each
# mode's SDC is written out as the final layout evaluates it, every value
# and reference register in place. Each corner is resolved in a session of
# its own, loaded as the final report loads it, because the helper's
# reference register depends on the corners loaded. The layout tool's
# figures for the project's SDC are written beside each file.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
lowercase = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# $(call resolved_sdc,LEVEL): the level's files, one a mode and corner
resolved_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC)/$(1)/$(mode)_$(call lowercase,$(corner)).sdc))

# $(call resolve_sdc,LEVEL,ENVIRONMENT)
resolve_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call resolve_sdc_session,$(1),$(2),$(mode),$(corner))))

define resolve_sdc_session
$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_SDC)/$(1)/$(3)_$(call lowercase,$(4)).log,$(2) HANDOFF_MODE=$(3) FLOW_CORNER=$(4) HANDOFF_OUT=$(HANDOFF_SDC)/$(1))

endef

$(call resolved_sdc,pqs_slice) &: $(SLICE)/final/final.odb $(SLICE_SDC) flow/handoff_sdc.tcl
	$(call resolve_sdc,pqs_slice,REPORT_LEVEL=pqs_slice)

$(call resolved_sdc,pqs_engine) &: $(ENGINE)/final/final.odb $(SLICE)/abstract/pqs_slice.lef $(ENGINE_SDC) flow/handoff_sdc.tcl
	$(call resolve_sdc,pqs_engine,REPORT_LEVEL=pqs_engine)

$(call resolved_sdc,pqs_slice_eco) &: $(ECO_SLICE)/final/final.odb $(SLICE_SDC) flow/handoff_sdc.tcl
	$(call resolve_sdc,pqs_slice_eco,REPORT_LEVEL=pqs_slice FLOW_BUILD=$(ECO_SLICE))

$(call resolved_sdc,pqs_engine_eco) &: $(ECO_ENGINE_VIEWS)/final/final.odb $(ECO_SLICE)/abstract/pqs_slice.lef $(ENGINE_SDC) flow/handoff_sdc.tcl
	$(call resolve_sdc,pqs_engine_eco,REPORT_LEVEL=pqs_engine $(ECO_ENGINE_SETTINGS))

# --------------------------------------------------------------------------
# Hand-off folders
# --------------------------------------------------------------------------
# $(call handoff,LEVEL,DESIGN,GDS,LEF,LIBERTY FOLDER,NETLIST,SPEF)
define handoff
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/liberty $(HANDOFF)/$(1)/sdc
	cp $(3) $(HANDOFF)/$(1)/$(2).gds
	cp $(4) $(HANDOFF)/$(1)/$(2).lef
	cp $(5)/$(2)_ss.lib $(5)/$(2)_tt.lib $(5)/$(2)_ff.lib $(HANDOFF)/$(1)/liberty/
	cp $(6) $(HANDOFF)/$(1)/$(2).v
	cp $(7) $(HANDOFF)/$(1)/$(2).spef
	cp $(call resolved_sdc,$(1)) $(HANDOFF)/$(1)/sdc/
	cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
endef

.PHONY: handoff slice-handoff engine-handoff eco-slice-handoff eco-engine-handoff
handoff: slice-handoff engine-handoff eco-slice-handoff eco-engine-handoff

slice-handoff: $(SLICE)/final/pqs_slice.gds $(SLICE)/final/pqs_slice.spef $(SLICE)/abstract/pqs_slice.lef $(call resolved_sdc,pqs_slice)
	$(call handoff,pqs_slice,pqs_slice,$(SLICE)/final/pqs_slice.gds,$(SLICE)/abstract/pqs_slice.lef,$(SLICE)/abstract,$(SLICE)/final/final.v,$(SLICE)/final/pqs_slice.spef)

engine-handoff: $(ENGINE)/final/pqs_engine.gds $(ENGINE)/final/pqs_engine.spef $(ENGINE)/abstract/pqs_engine.lef $(call resolved_sdc,pqs_engine)
	$(call handoff,pqs_engine,pqs_engine,$(ENGINE)/final/pqs_engine.gds,$(ENGINE)/abstract/pqs_engine.lef,$(ENGINE)/abstract,$(ENGINE)/final/final.v,$(ENGINE)/final/pqs_engine.spef)

eco-slice-handoff: $(ECO_SLICE)/final/pqs_slice.gds $(ECO_SLICE)/final/pqs_slice.spef $(ECO_SLICE)/abstract/pqs_slice.lef $(call resolved_sdc,pqs_slice_eco) $(ECO_SLICE)/final/final.figures
	$(call handoff,pqs_slice_eco,pqs_slice,$(ECO_SLICE)/final/pqs_slice.gds,$(ECO_SLICE)/abstract/pqs_slice.lef,$(ECO_SLICE)/abstract,$(ECO_SLICE)/final/final.v,$(ECO_SLICE)/final/pqs_slice.spef)

# The chip places either engine revision in the same place, so the ECO
# engine's abstract must be the base engine's, byte for byte.
eco-engine-handoff: $(ECO_ENGINE)/pqs_engine.gds $(ECO_ENGINE_VIEWS)/abstract/pqs_engine.lef $(ENGINE)/abstract/pqs_engine.lef $(call resolved_sdc,pqs_engine_eco) \
                    $(ECO_ENGINE_VIEWS)/final/final.figures
	cmp $(ENGINE)/abstract/pqs_engine.lef $(ECO_ENGINE_VIEWS)/abstract/pqs_engine.lef
	$(call handoff,pqs_engine_eco,pqs_engine,$(ECO_ENGINE)/pqs_engine.gds,$(ECO_ENGINE_VIEWS)/abstract/pqs_engine.lef,$(ECO_ENGINE_VIEWS)/abstract,$(ECO_ENGINE_VIEWS)/final/final.v,$(ECO_ENGINE_VIEWS)/final/pqs_engine.spef)

# ==========================================================================
# Sign-off
# ==========================================================================
# Both levels and both revisions from their sources to GDS, the whole
# sign-off run of each, then the project's own checks and the hand-off
# views with their standalone check and the comparison of both revisions'
# abstracts. Independent steps run side by side, the engine's two runs of
# the sign-off command among them (about 11 GB each at their peak). Every
# step runs even where one before it failed, and the target fails if any
# did.
# Each run records its figures in runs/signoff.csv, which is committed with
# the run's record, so that a later run is compared with them;
# SIGNOFF_FLAGS=--release gives the release runs instead.
SIGNOFF_OUT    := build/signoff_full
SIGNOFF_FLAGS  ?= --record
PROJECT_CHECKS ?= check-scan check-reset-x flat-timing check-targets

.PHONY: signoff signoff-slice signoff-engine signoff-checks
signoff:
	@failed=""; \
	$(MAKE) -k -j3 slice-gds slice-abstract engine-synth eco-synth || failed="$$failed slice-gds,engine-synth,eco-synth"; \
	$(MAKE) -k -j3 signoff-slice engine-gds eco-signoff-slice || failed="$$failed signoff-slice,engine-gds,eco-signoff-slice"; \
	$(MAKE) -k -j3 signoff-engine eco-signoff-engine signoff-checks || failed="$$failed signoff-engine,eco-signoff-engine,signoff-checks"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	$(MAKE) -k -j4 handoff-check eco-lef-check || failed="$$failed handoff-check,eco-lef-check"; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }

signoff-slice: $(SLICE)/final/pqs_slice.gds $(SLICE)/final/pqs_slice.png $(SLICE)/final/pqs_slice_place.png $(SLICE)/abstract/pqs_slice.lef
	signoff run signoff/pqs_slice.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pqs_slice

signoff-engine: $(ENGINE)/final/pqs_engine.gds $(ENGINE)/final/pqs_engine.png $(ENGINE)/final/pqs_engine_place.png
	signoff run signoff/pqs_engine.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pqs_engine

# A check that has no target here fails, as a check that can't run must.
# The ECO revision's runs follow the base's.
signoff-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	    if $(MAKE) -pRrq -f $(firstword $(MAKEFILE_LIST)) : 2> /dev/null | grep -q "^$$check:"; then \
	        $(MAKE) $$check || failed="$$failed $$check"; \
	    else \
	        echo "signoff-checks: no target $$check"; failed="$$failed $$check"; \
	    fi; \
	done; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	test -z "$$failed" || { echo "signoff-checks: failed:$$failed"; exit 1; }

# ==========================================================================
# Continuous integration
# ==========================================================================
# The slice through placement (the flow stops on unconstrained endpoints,
# unmatched constraints, illegal macros and open supplies), its floorplan
# and scan targets, and the placed netlist proved against the RTL. Each of
# these checks is also run on damaged input, where it must fail.
.PHONY: ci-flow
ci-flow: slice-place slice-check slice-equivalence slice-check-fault slice-flow-faults

# Early sign-off of both levels on their placed DEFs
.PHONY: ci-early
ci-early: slice-early engine-early

.PHONY: ci
ci:
	scripts/ci.sh

FORCE:
