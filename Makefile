# ==========================================================================
# Makefile  Babol-PQS implementation flow
# ==========================================================================
# Each stage keeps its database under build/LEVEL/STAGE and reruns only when
# the content of its inputs changes (stamps by content, not by date).

include tools/tools.mk

.DEFAULT_GOAL := help
.PHONY: help FORCE

SLICE  := build/pqs_slice
ENGINE := build/pqs_engine
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) flow/report.tcl
STAMP  := scripts/stamp.sh
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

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

# Cell Liberty files of the slow corner, for the equivalence check
slow_libs = $(foreach vt,$(1),$(PLATFORM_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(PLATFORM_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz $(PLATFORM_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz $(PLATFORM_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

help:
	@echo "Stages:  slice-synth slice-floorplan slice-power slice-place slice-abstract"
	@echo "         slice-clock slice-route (first drafts)"
	@echo "         engine-synth engine-floorplan engine-power engine-place"
	@echo "         engine-clock engine-route (first drafts)"
	@echo "Checks:  slice-check slice-check-fault slice-flow-faults slice-eqcheck slice-early"
	@echo "         engine-check engine-eqcheck engine-early ci-flow ci-early"
	@echo "Trials:  slice-lanes"

# ==========================================================================
# Slice
# ==========================================================================
.PHONY: slice-synth slice-floorplan slice-power slice-place slice-abstract slice-clock slice-route
slice-synth:     $(SLICE)/synth/pqs_slice.v
slice-floorplan: $(SLICE)/floorplan/floorplan.odb
slice-power:     $(SLICE)/power/power.odb
slice-place:     $(SLICE)/place/place.odb
slice-abstract:  $(SLICE)/abstract/pqs_slice.lef
slice-clock:     $(SLICE)/clock/clock.odb
slice-route:     $(SLICE)/route/route.odb

$(SLICE)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk -- $(SYNTH_VT) $(SLICE_PARAMETERS)

$(SLICE)/synth/pqs_slice.v: $(SLICE)/synth/inputs.sha
	$(call synthesize,pqs_slice,$(SLICE)/synth,$(SLICE_RTL),constraints/pqs_slice_func.sdc,fakeram7_128x64,$(SLICE_PARAMETERS),,*loop_*,$(SYNTH_VT))
	@grep -E '^(cells|registers|area)' $(SLICE)/synth/results.txt

$(SLICE)/floorplan/inputs.sha: $(SLICE)/synth/pqs_slice.v FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/floorplan.tcl

$(SLICE)/floorplan/floorplan.odb: $(SLICE)/floorplan/inputs.sha
	$(call layout,flow/pqs_slice/floorplan.tcl,$(SLICE)/floorplan/floorplan.log)

$(SLICE)/power/inputs.sha: $(SLICE)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/power.tcl

$(SLICE)/power/power.odb: $(SLICE)/power/inputs.sha
	$(call layout,flow/pqs_slice/power.tcl,$(SLICE)/power/power.log)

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

$(SLICE)/route/inputs.sha: $(SLICE)/clock/clock.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/route.tcl

$(SLICE)/route/route.odb: $(SLICE)/route/inputs.sha
	$(call layout,flow/pqs_slice/route.tcl,$(SLICE)/route/route.log)

# The engine sees the slice through views written behind the slice's clock
# tree, so that they carry its latency and the tree's clock pin load.
$(SLICE)/abstract/inputs.sha: $(SLICE)/clock/clock.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(FLOW_LIB) flow/pqs_slice/setup.tcl flow/pqs_slice/abstract.tcl

$(SLICE)/abstract/pqs_slice.lef: $(SLICE)/abstract/inputs.sha
	$(call layout,flow/pqs_slice/abstract.tcl,$(SLICE)/abstract/abstract_ss.log,ABSTRACT_STAGE=clock FLOW_CORNER=SS)
	$(call layout,flow/pqs_slice/abstract.tcl,$(SLICE)/abstract/abstract_tt.log,ABSTRACT_STAGE=clock FLOW_CORNER=TT)
	$(call layout,flow/pqs_slice/abstract.tcl,$(SLICE)/abstract/abstract_ff.log,ABSTRACT_STAGE=clock FLOW_CORNER=FF)

# Cell count of the slice at each lane count, for the choice of LANES
.PHONY: slice-lanes
slice-lanes: $(SLICE)/lanes/6/pqs_slice.v $(SLICE)/lanes/7/pqs_slice.v $(SLICE)/lanes/8/pqs_slice.v
	@for lanes in 6 7 8; do printf 'LANES=%s ' $$lanes; grep -E '^(cells|area)' $(SLICE)/lanes/$$lanes/results.txt | tr '\n' ' '; echo; done

$(SLICE)/lanes/%/pqs_slice.v: $(SLICE)/synth/inputs.sha
	$(call synthesize,pqs_slice,$(SLICE)/lanes/$*,$(SLICE_RTL),constraints/pqs_slice_func.sdc,fakeram7_128x64,LANES=$*,,*loop_*,$(SYNTH_VT))

# --------------------------------------------------------------------------
# Slice checks
# --------------------------------------------------------------------------
.PHONY: slice-check slice-check-fault slice-flow-faults slice-eqcheck slice-early
slice-check: $(SLICE)/place/place.odb
	$(call layout,scripts/check_floorplan.tcl,$(SLICE)/check/check.log)
	@tail -25 $(SLICE)/check/check.log

# The check must fail on a damaged copy: one bank turned, one pin moved.
slice-check-fault: $(SLICE)/place/place.odb
	$(call layout,scripts/check_floorplan_fault.tcl,$(SLICE)/check_fault/damage.log)
	$(call layout_fails,scripts/check_floorplan.tcl,$(SLICE)/check_fault/check.log,CHECK_DB=$(SLICE)/check_fault/damaged.odb CHECK_REPORT=$(SLICE)/check_fault)

# The flow's rules and its log check must fail on damaged input, and so must
# the equivalence check on a netlist with one gate changed.
slice-flow-faults: $(SLICE)/place/place.odb
	$(call layout_fails,scripts/flow_faults.tcl,$(SLICE)/faults/rules.log,FAULT=rules)
	$(call layout_fails,scripts/flow_faults.tcl,$(SLICE)/faults/macro.log,FAULT=macro)
	$(call layout,scripts/flow_faults.tcl,$(SLICE)/faults/sdc.log,FAULT=sdc) && { echo "unmatched port passed"; exit 1; } || echo "unmatched port failed as it must"
	sed '0,/AND2x2_ASAP7_75t_L/s//OR2x2_ASAP7_75t_L/' $(SLICE)/place/place.v > $(SLICE)/faults/damaged.v
	$(call equivalence_fails,$(SLICE)/faults/eqcheck,pqs_slice,$(SLICE_RTL),$(SLICE)/faults/damaged.v,$(PLATFORM_LIBS)/fakeram7_128x64.lib,$(call slow_libs,L SL),core_clk,scan_en=0,scan_out,$(SLICE)/synth/hints)

slice-eqcheck: $(SLICE)/place/place.odb
	$(call equivalence,$(SLICE)/eqcheck,pqs_slice,$(SLICE_RTL) $(SLICE_PARAMETERS:%=-G %),$(SLICE)/place/place.v,$(PLATFORM_LIBS)/fakeram7_128x64.lib,$(call slow_libs,L SL),core_clk,scan_en=0,scan_out,$(SLICE)/synth/hints)

slice-early: $(SLICE)/place/place.odb
	signoff run signoff/pqs_slice.toml --early $(SLICE)/place/place.def --out $(SLICE)/early

# ==========================================================================
# Engine
# ==========================================================================
.PHONY: engine-synth engine-floorplan engine-power engine-place engine-clock engine-route
engine-synth:     $(ENGINE)/synth/pqs_engine.v
engine-floorplan: $(ENGINE)/floorplan/floorplan.odb
engine-power:     $(ENGINE)/power/power.odb
engine-place:     $(ENGINE)/place/place.odb
engine-clock:     $(ENGINE)/clock/clock.odb
engine-route:     $(ENGINE)/route/route.odb

# The slice is a black box to synthesis; its ports are timed at 40% and
# 60% of the period, near the split that the slice's own budgets use.
$(ENGINE)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk -- $(SYNTH_VT)

$(ENGINE)/synth/pqs_engine.v: $(ENGINE)/synth/inputs.sha
	$(call synthesize,pqs_engine,$(ENGINE)/synth,$(ENGINE_RTL),constraints/pqs_engine_func.sdc,fakeram_256x128 fakeram7_128x64,,pqs_slice,,$(SYNTH_VT))
	@grep -E '^(cells|registers|area)' $(ENGINE)/synth/results.txt

$(ENGINE)/floorplan/inputs.sha: $(ENGINE)/synth/pqs_engine.v $(SLICE)/abstract/pqs_slice.lef FORCE
	@$(STAMP) $@ $< $(SLICE)/abstract/pqs_slice.lef $(SLICE)/abstract/pqs_slice_ss.lib $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/floorplan.tcl

$(ENGINE)/floorplan/floorplan.odb: $(ENGINE)/floorplan/inputs.sha
	$(call layout,flow/pqs_engine/floorplan.tcl,$(ENGINE)/floorplan/floorplan.log)

$(ENGINE)/power/inputs.sha: $(ENGINE)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/power.tcl

$(ENGINE)/power/power.odb: $(ENGINE)/power/inputs.sha
	$(call layout,flow/pqs_engine/power.tcl,$(ENGINE)/power/power.log)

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

$(ENGINE)/route/inputs.sha: $(ENGINE)/clock/clock.odb FORCE
	@$(STAMP) $@ $< $(ENGINE_SDC) $(FLOW_LIB) flow/pqs_engine/setup.tcl flow/pqs_engine/route.tcl

$(ENGINE)/route/route.odb: $(ENGINE)/route/inputs.sha
	$(call layout,flow/pqs_engine/route.tcl,$(ENGINE)/route/route.log)

# The slices are compared at their pins, as black boxes.
.PHONY: engine-eqcheck
engine-eqcheck: $(ENGINE)/place/place.odb
	$(call equivalence,$(ENGINE)/eqcheck,pqs_engine,--blackbox pqs_slice $(ENGINE_RTL),$(ENGINE)/place/place.v,$(PLATFORM_LIBS)/fakeram_256x128.lib $(PLATFORM_LIBS)/fakeram7_128x64.lib,$(call slow_libs,L SL),core_clk fabric_clk,scan_en=0 test_mode=0,scan_out,$(ENGINE)/synth/hints)

.PHONY: engine-early engine-check
engine-early: $(ENGINE)/place/place.odb
	signoff run signoff/pqs_engine.toml --early $(ENGINE)/place/place.def --out $(ENGINE)/early

engine-check: $(ENGINE)/place/place.odb
	$(call layout,scripts/check_floorplan.tcl,$(ENGINE)/check/check.log,CHECK_LEVEL=pqs_engine)
	@tail -25 $(ENGINE)/check/check.log

# ==========================================================================
# Continuous integration
# ==========================================================================
# The slice through placement (the flow stops on unconstrained endpoints,
# unmatched constraints, illegal macros and open supplies), its floorplan
# and scan targets, and the placed netlist proved against the RTL. Each of
# these checks is also run on damaged input, where it must fail.
.PHONY: ci-flow
ci-flow: slice-place slice-check slice-eqcheck slice-check-fault slice-flow-faults

# Early sign-off of both levels on their placed DEFs
.PHONY: ci-early
ci-early: slice-early engine-early

FORCE:
