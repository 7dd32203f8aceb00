# ==========================================================================
# checks.mk  Own checks beside sign-off
# ==========================================================================

include tools/simulate_checks.mk

CHECKS         := build/checks
SLICE_NETLIST  ?= build/pqs_slice/final/final.v
ENGINE_NETLIST ?= build/pqs_engine/final/final.v

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# The kit's behavioural models carry the RVT suffix only. Each flavour that
# the netlists use gets a run-time copy under its own suffix.
KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MODEL_VTS   := L SL
CELL_MODELS := $(foreach vt,$(MODEL_VTS),$(foreach group,AO INVBUF OA SIMPLE SEQ EMPTY,$(CHECKS)/cells/$(group)_$(vt).v))

$(CHECKS)/cells/models.done:
	mkdir -p $(CHECKS)/cells
	for vt in $(MODEL_VTS); do \
	    for group in AO INVBUF OA SIMPLE SEQ; do \
	        source=$$(ls $(KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(CHECKS)/cells/$${group}_$$vt.v || exit 1; \
	    done; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS)/empty.v > $(CHECKS)/cells/EMPTY_$$vt.v || exit 1; \
	done
	touch $@

# ==========================================================================
# Scan shift
# ==========================================================================
# Each chain is traced in the netlist, then shifted in the simulator with
# scan_en and test_mode high. Outputs go to SCAN_DIR.
.PHONY: check-scan check-scan-slice check-scan-engine check-scan-fault
SCAN_DIR ?= $(CHECKS)/scan

check-scan: check-scan-slice check-scan-engine

check-scan-slice: $(CHECKS)/cells/models.done
	@test -f $(SLICE_NETLIST) || { echo "check-scan: FAIL no netlist $(SLICE_NETLIST)"; exit 1; }
	tclsh scripts/scan_chains.tcl pqs_slice $(SCAN_DIR)/slice.args $(SLICE_NETLIST)
	$(call check_simulate,scan_shift_tb,tb/models/fakeram7_128x64.sv $(SLICE_NETLIST) tests/scan/scan_shift_tb.sv,,$$(cat $(SCAN_DIR)/slice.args),$(SCAN_DIR)/slice.log)
	@grep '^SCAN chain' $(SCAN_DIR)/slice.log

# The engine's chains through the slices run inside the slice netlist. Each
# shift runs with fabric_clk in phase with core_clk, 2 ns late and 2 ns
# early, the skew that the shift constraints allow between the clock pins.
SCAN_LAGS_NS ?= 0 2 -2

define scan_engine_shift
	$(call check_simulate,scan_shift_tb,tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv $(SLICE_NETLIST) $(ENGINE_NETLIST) tests/scan/scan_shift_tb.sv,SCAN_ENGINE,$$(cat $(SCAN_DIR)/engine.args) +fabric_lag_ns=$(1),$(SCAN_DIR)/engine_lag_$(1).log)
	@grep -h '^SCAN' $(SCAN_DIR)/engine_lag_$(1).log

endef

check-scan-engine: $(CHECKS)/cells/models.done
	@test -f $(SLICE_NETLIST) || { echo "check-scan: FAIL no netlist $(SLICE_NETLIST)"; exit 1; }
	@test -f $(ENGINE_NETLIST) || { echo "check-scan: FAIL no netlist $(ENGINE_NETLIST)"; exit 1; }
	tclsh scripts/scan_chains.tcl pqs_engine $(SCAN_DIR)/engine.args $(ENGINE_NETLIST) $(SLICE_NETLIST)
	$(foreach lag,$(SCAN_LAGS_NS),$(call scan_engine_shift,$(lag)))

# Both must fail: two neighbours on a chain with their SI nets swapped (the
# trace finds a flop on no chain), and one flop whose SE is tied low (the
# trace passes, the shifted pattern does not come out).
check-scan-fault: $(CHECKS)/cells/models.done
	mkdir -p $(CHECKS)/scan_fault
	for damage in swap enable; do \
	    tclsh scripts/scan_damage.tcl $$damage $(SLICE_NETLIST) $(CHECKS)/scan_fault/$$damage.v || exit 1; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-slice \
	        SLICE_NETLIST=$(CHECKS)/scan_fault/$$damage.v SCAN_DIR=$(CHECKS)/scan_fault/$$damage \
	        > $(CHECKS)/scan_fault/$$damage.log 2>&1; then \
	        echo "check-scan passed a netlist with damage $$damage"; exit 1; \
	    fi; \
	    grep -h -m2 -E 'FAIL|does not shift' $(CHECKS)/scan_fault/$$damage.log || exit 1; \
	done
	@echo "check-scan failed on both damaged netlists as it must"

# ==========================================================================
# Reset from an unknown state
# ==========================================================================
# The RTL and the synthesized netlists of both levels start with every
# register unknown. The control outputs must be known from a few cycles
# after the resets assert at power-up, and stay known through a later reset
# of each domain alone.
.PHONY: check-reset-x check-reset-x-slice check-reset-x-engine check-reset-x-fault
RESET_DIR           ?= $(CHECKS)/reset
RESET_SLICE_RTL     ?= $(SLICE_RTL)
RESET_ENGINE_RTL    ?= $(ENGINE_RTL)
SLICE_SYNTH_NETLIST  ?= build/pqs_slice/synth/pqs_slice.v
ENGINE_SYNTH_NETLIST ?= build/pqs_engine/synth/pqs_engine.v
RESET_SLICE_TESTS   := power_up core_alone
RESET_ENGINE_TESTS  := power_up core_alone fabric_alone
SLICE_RESET_FILES   := tb/models/fakeram7_128x64.sv
ENGINE_RESET_FILES  := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv

check-reset-x: check-reset-x-slice check-reset-x-engine

# $(call reset_runs,FUNCTION,TESTS,FILES,DEFINES,LOG_PREFIX)
define reset_runs
$(foreach test,$(2),$(call $(1),reset_tb,$(3) tests/reset/reset_tb.sv,$(4),+test=$(test),$(5)_$(test).log)
)
endef

check-reset-x-slice: $(CHECKS)/cells/models.done
	@test -f $(SLICE_SYNTH_NETLIST) || { echo "check-reset-x: FAIL no netlist $(SLICE_SYNTH_NETLIST)"; exit 1; }
	$(call reset_runs,check_simulate_rtl,$(RESET_SLICE_TESTS),$(SLICE_RESET_FILES) $(RESET_SLICE_RTL),,$(RESET_DIR)/slice_rtl)
	$(call reset_runs,check_simulate,$(RESET_SLICE_TESTS),$(SLICE_RESET_FILES) $(SLICE_SYNTH_NETLIST),,$(RESET_DIR)/slice_netlist)
	@grep -H '^RESET .*samples' $(RESET_DIR)/slice_*.log

check-reset-x-engine: $(CHECKS)/cells/models.done
	@test -f $(SLICE_SYNTH_NETLIST) || { echo "check-reset-x: FAIL no netlist $(SLICE_SYNTH_NETLIST)"; exit 1; }
	@test -f $(ENGINE_SYNTH_NETLIST) || { echo "check-reset-x: FAIL no netlist $(ENGINE_SYNTH_NETLIST)"; exit 1; }
	$(call reset_runs,check_simulate_rtl,$(RESET_ENGINE_TESTS),$(ENGINE_RESET_FILES) $(RESET_ENGINE_RTL),RESET_ENGINE,$(RESET_DIR)/engine_rtl)
	$(call reset_runs,check_simulate,$(RESET_ENGINE_TESTS),$(ENGINE_RESET_FILES) $(SLICE_SYNTH_NETLIST) $(ENGINE_SYNTH_NETLIST),RESET_ENGINE,$(RESET_DIR)/engine_netlist)
	@grep -H '^RESET .*samples' $(RESET_DIR)/engine_*.log

# Must fail: the slice RTL with the reset of its vec_ready register removed
RESET_FAULT_FILE ?= rtl/slice/pqs_slice_intake.sv

check-reset-x-fault:
	mkdir -p $(CHECKS)/reset_fault
	sed 's/vec_ready <= 1.b0;/vec_ready <= vec_ready;/' $(RESET_FAULT_FILE) > $(CHECKS)/reset_fault/$(notdir $(RESET_FAULT_FILE))
	! cmp -s $(RESET_FAULT_FILE) $(CHECKS)/reset_fault/$(notdir $(RESET_FAULT_FILE))
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x-slice RESET_DIR=$(CHECKS)/reset_fault \
	    RESET_SLICE_RTL="$(patsubst $(RESET_FAULT_FILE),$(CHECKS)/reset_fault/$(notdir $(RESET_FAULT_FILE)),$(RESET_SLICE_RTL))" \
	    > $(CHECKS)/reset_fault/run.log 2>&1; then \
	    echo "check-reset-x passed the slice without a vec_ready reset"; exit 1; \
	fi
	grep -h -m3 '^RESET .* controls' $(CHECKS)/reset_fault/run.log
	@echo "check-reset-x failed on the damaged RTL as it must"

# ==========================================================================
# Flat timing
# ==========================================================================
# Both levels are extracted from their routed databases, then the engine is
# timed flat with each slice's netlist and parasitics, one mode and corner a
# session. Every session runs, and the target fails if any of them fails.
.PHONY: flat-timing flat-timing-spef flat-timing-fault
FLAT_DIR  ?= $(CHECKS)/flat_timing
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
SLICE_DB    ?= build/pqs_slice/final/final.odb
ENGINE_DB   ?= build/pqs_engine/final/final.odb
SLICE_SPEF  ?= $(CHECKS)/spef/pqs_slice.spef
ENGINE_SPEF ?= $(CHECKS)/spef/pqs_engine.spef

flat-timing flat-timing-spef flat-timing-%: THREADS := $(CHECK_THREADS)

flat-timing: flat-timing-spef
	status=0; \
	for run in $(FLAT_RUNS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$$run || status=1; \
	done; \
	for run in $(FLAT_RUNS); do \
	    file=$(FLAT_DIR)/$$(echo $$run | tr A-Z a-z).figures; \
	    test -f $$file && grep -E '_ps ' $$file | sed "s/^/$$run  /"; \
	done; \
	exit $$status

# Always extracted again, so that the parasitics follow the latest route
flat-timing-spef:
	@test -f $(SLICE_DB) || { echo "flat-timing: FAIL no routed database $(SLICE_DB)"; exit 1; }
	@test -f $(ENGINE_DB) || { echo "flat-timing: FAIL no routed database $(ENGINE_DB)"; exit 1; }
	$(call layout,scripts/extract_spef.tcl,$(CHECKS)/spef/pqs_slice.log,CHECK_LEVEL=pqs_slice CHECK_DB=$(SLICE_DB) CHECK_SPEF=$(SLICE_SPEF))
	$(call layout,scripts/extract_spef.tcl,$(CHECKS)/spef/pqs_engine.log,CHECK_LEVEL=pqs_engine CHECK_DB=$(ENGINE_DB) CHECK_SPEF=$(ENGINE_SPEF))

flat-timing-%:
	$(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log,CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_REPORT=$(FLAT_DIR) ENGINE_NETLIST=$(ENGINE_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) ENGINE_SPEF=$(ENGINE_SPEF) SLICE_SPEF=$(SLICE_SPEF))
	@grep -E '^(FAIL|flat_timing:)' $(FLAT_DIR)/$*.log

# Both must fail: a slice SPEF that lacks the clock root net, and one that
# is not there at all.
flat-timing-fault: flat-timing-spef
	mkdir -p $(CHECKS)/flat_fault
	net=$$(awk '$$2 == "clknet_0_core_clk" {print $$1; exit}' $(SLICE_SPEF)); \
	test -n "$$net" || { echo "flat-timing-fault: no clock root net in $(SLICE_SPEF)"; exit 1; }; \
	awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net {cut = 1} !cut; cut && $$1 == "*END" {cut = 0}' \
	    $(SLICE_SPEF) > $(CHECKS)/flat_fault/cut.spef
	for spef in cut missing; do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func_SS \
	        SLICE_SPEF=$(CHECKS)/flat_fault/$$spef.spef FLAT_DIR=$(CHECKS)/flat_fault/$$spef \
	        > $(CHECKS)/flat_fault/$$spef.log 2>&1; then \
	        echo "flat-timing passed with the $$spef slice SPEF"; exit 1; \
	    fi; \
	    cat $(CHECKS)/flat_fault/$$spef.log $(CHECKS)/flat_fault/$$spef/func_SS.log 2>/dev/null \
	        | grep -m3 -E '^FAIL|no slice_spef' || exit 1; \
	done
	@echo "flat-timing failed on both damaged inputs as it must"

# ==========================================================================
# Targets that sign-off does not measure
# ==========================================================================
# SLVT share, cell and macro counts, routed layers and the routed slice
# utilization from the final netlists and DEFs; outline, channels, pins and
# macro orientation from the floorplan check on the placed databases, or on
# the routed one where a slice has no placement of its own (SLICE_CHECK_STAGE
# final, as for the ECO slice). Each miss is printed with its key and figure.
.PHONY: check-targets check-targets-fault
TARGETS_DIR         ?= $(CHECKS)/targets
SLICE_DEF           ?= build/pqs_slice/final/final.def
ENGINE_DEF          ?= build/pqs_engine/final/final.def
SLICE_FINAL_FIGURES ?= build/pqs_slice/final/final.figures
SLICE_PLACE_DB      ?= build/pqs_slice/place/place.odb
SLICE_CHECK_STAGE   ?= place
ENGINE_PLACE_DB     ?= build/pqs_engine/place/place.odb

check-targets:
	status=0; \
	tclsh scripts/check_targets.tcl $(TARGETS_DIR)/targets.txt $(ENGINE_NETLIST) $(SLICE_NETLIST) \
	    $(ENGINE_DEF) $(SLICE_DEF) $(SLICE_FINAL_FIGURES) || status=1; \
	for level in pqs_slice pqs_engine; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets-floorplan-$$level || { \
	        status=1; sed -n "s/^FAIL /MISS $${level}_floorplan  /p" $(TARGETS_DIR)/$$level/check.txt; }; \
	done; \
	exit $$status

check-targets-floorplan-%: THREADS := $(CHECK_THREADS)
check-targets-floorplan-%:
	@rm -f $(TARGETS_DIR)/$*/check.txt
	$(call layout,scripts/check_floorplan.tcl,$(TARGETS_DIR)/$*_floorplan.log,CHECK_LEVEL=$* CHECK_DB=$(if $(filter pqs_slice,$*),$(SLICE_PLACE_DB),$(ENGINE_PLACE_DB)) CHECK_STAGE=$(if $(filter pqs_slice,$*),$(SLICE_CHECK_STAGE),place) CHECK_REPORT=$(TARGETS_DIR)/$*)
	@tail -n 1 $(TARGETS_DIR)/$*_floorplan.log

# Both must fail: the slice netlist with every second LVT cell turned SLVT,
# and the slice database with one bank turned and one pin moved.
check-targets-fault: THREADS := $(CHECK_THREADS)
check-targets-fault:
	mkdir -p $(CHECKS)/targets_fault
	awk '/_ASAP7_75t_L / && (count++ % 2 == 0) {sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")} {print}' \
	    $(SLICE_NETLIST) > $(CHECKS)/targets_fault/pqs_slice.v
	if tclsh scripts/check_targets.tcl $(CHECKS)/targets_fault/targets.txt $(ENGINE_NETLIST) $(CHECKS)/targets_fault/pqs_slice.v \
	    $(ENGINE_DEF) $(SLICE_DEF) $(SLICE_FINAL_FIGURES) > $(CHECKS)/targets_fault/run.log 2>&1; then \
	    echo "check-targets passed a slice with half its cells SLVT"; exit 1; \
	fi
	grep -h 'MISS .*slvt' $(CHECKS)/targets_fault/run.log
	$(call layout,scripts/check_floorplan_fault.tcl,$(CHECKS)/targets_fault/damage.log,DAMAGE_SOURCE=$(SLICE_PLACE_DB) DAMAGE_DB=$(CHECKS)/targets_fault/damaged.odb)
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets-floorplan-pqs_slice \
	    SLICE_PLACE_DB=$(CHECKS)/targets_fault/damaged.odb TARGETS_DIR=$(CHECKS)/targets_fault \
	    > $(CHECKS)/targets_fault/floorplan.log 2>&1; then \
	    echo "check-targets passed a slice with a bank turned"; exit 1; \
	fi
	grep -h '^FAIL' $(CHECKS)/targets_fault/pqs_slice/check.txt
	@echo "check-targets failed on the damaged netlist and database as it must"

# ==========================================================================
# Hand-off constraints
# ==========================================================================
# Each level's hand-off netlist, parasitics and resolved SDC files are
# copied to a folder of their own and read there by sta at SS, TT and FF,
# with the kit's Liberty and the slice's hand-off views. A warning fails.
# Functional slacks at SS and FF must be within 1 ps of the flow's final
# report. In shift mode sta holds the clock gates' test enable as a
# constant and stops their clocks, so the layout tool times the same files
# again in the same folder, and its slacks must be within 1 ps of the
# flow's figures for the project's SDC. Every run goes on where another
# failed, and runs go side by side with make -j.
.PHONY: handoff-check handoff-check-fault
HANDOFF_CHECK      ?= build/handoff_check
HANDOFF_CHECK_RUNS := pqs_slice/func pqs_slice/shift pqs_engine/func pqs_engine/shift \
                      pqs_slice_eco/func pqs_slice_eco/shift pqs_engine_eco/func pqs_engine_eco/shift
HANDOFF_FAULT      := build/handoff_check_fault

handoff_libs = $(foreach vt,L SL,$(foreach group,INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(PLATFORM_LIBS)/asap7sc7p5t_$(group))) \
    $(PLATFORM_LIBS)/fakeram7_128x64.lib $(PLATFORM_LIBS)/fakeram_256x128.lib

# $(call handoff_check,LEVEL,MODE,CHECK_DIR)
define handoff_check
	HANDOFF_LIBS_SS="$(call handoff_libs,SS)" HANDOFF_LIBS_TT="$(call handoff_libs,TT)" HANDOFF_LIBS_FF="$(call handoff_libs,FF)" \
	HANDOFF_LEFS="$(CELL_LEFS) $(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeram_256x128.lef" \
	HANDOFF_LAYOUT="$(LAYOUT_TOOL) -no_splash -threads 1 -exit" HANDOFF_LAYOUT_OPTIONS=$(abspath $(LAYOUT_OPTIONS)) scripts/handoff_check.sh \
	    $(HANDOFF)/$(1) $(2) $(3) $(HANDOFF_SDC)/$(1) \
	    $(if $(filter pqs_engine_eco,$(1)),$(ECO_ENGINE_VIEWS),build/$(1))/final \
	    $(if $(filter pqs_engine,$(1)),$(HANDOFF)/pqs_slice,$(if $(filter pqs_engine_eco,$(1)),$(HANDOFF)/pqs_slice_eco))
endef

handoff-check:
	@$(MAKE) --no-print-directory --keep-going --output-sync=target -f $(firstword $(MAKEFILE_LIST)) \
	    $(addprefix handoff-check-,$(subst /,-,$(HANDOFF_CHECK_RUNS)))

handoff-check-%:
	$(call handoff_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(HANDOFF_CHECK)/$(subst -,/,$*))

# Must fail: the slice's functional SDC files with the port ctl_start renamed
handoff-check-fault:
	rm -rf $(HANDOFF_FAULT)/sdc
	mkdir -p $(HANDOFF_FAULT)/sdc
	for corner in ss tt ff; do \
	    sed 's/\<ctl_start\>/ctl_strat/' $(HANDOFF)/pqs_slice/sdc/func_$$corner.sdc > $(HANDOFF_FAULT)/sdc/func_$$corner.sdc; \
	    ! cmp -s $(HANDOFF)/pqs_slice/sdc/func_$$corner.sdc $(HANDOFF_FAULT)/sdc/func_$$corner.sdc || exit 1; \
	done
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-pqs_slice-func \
	    HANDOFF_CHECK=$(HANDOFF_FAULT) CHECK_SDC_DIR=$(CURDIR)/$(HANDOFF_FAULT)/sdc \
	    > $(HANDOFF_FAULT)/run.log 2>&1; then \
	    echo "handoff-check passed SDC files with a port renamed"; exit 1; \
	fi
	grep -h 'FAIL' $(HANDOFF_FAULT)/run.log
	@echo "handoff-check failed on the damaged SDC files as it must"
