# ==========================================================================
# checks.mk  Own checks beside sign-off
# ==========================================================================

include tools/simulate_checks.mk

CHECKS         := build/checks
SLICE_NETLIST  ?= build/pqs_slice/route/route.v
ENGINE_NETLIST ?= build/pqs_engine/route/route.v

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
.PHONY: scan-shift scan-shift-slice scan-shift-engine scan-shift-fault
SCAN_DIR ?= $(CHECKS)/scan

scan-shift: scan-shift-slice scan-shift-engine

scan-shift-slice: $(CHECKS)/cells/models.done
	@test -f $(SLICE_NETLIST) || { echo "scan-shift: FAIL no netlist $(SLICE_NETLIST)"; exit 1; }
	tclsh scripts/scan_chains.tcl pqs_slice $(SCAN_DIR)/slice.args $(SLICE_NETLIST)
	$(call check_simulate,scan_shift_tb,tb/models/fakeram7_128x64.sv $(SLICE_NETLIST) tests/scan/scan_shift_tb.sv,,$(SCAN_DIR)/slice.args,$(SCAN_DIR)/slice.log)
	@grep '^SCAN chain' $(SCAN_DIR)/slice.log

# The engine's chains through the slices run inside the slice netlist.
scan-shift-engine: $(CHECKS)/cells/models.done
	@test -f $(SLICE_NETLIST) || { echo "scan-shift: FAIL no netlist $(SLICE_NETLIST)"; exit 1; }
	@test -f $(ENGINE_NETLIST) || { echo "scan-shift: FAIL no netlist $(ENGINE_NETLIST)"; exit 1; }
	tclsh scripts/scan_chains.tcl pqs_engine $(SCAN_DIR)/engine.args $(ENGINE_NETLIST) $(SLICE_NETLIST)
	$(call check_simulate,scan_shift_tb,tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv $(SLICE_NETLIST) $(ENGINE_NETLIST) tests/scan/scan_shift_tb.sv,SCAN_ENGINE,$(SCAN_DIR)/engine.args,$(SCAN_DIR)/engine.log)
	@grep '^SCAN chain' $(SCAN_DIR)/engine.log

# Both must fail: two neighbours on a chain with their SI nets swapped (the
# trace finds a flop on no chain), and one flop whose SE is tied low (the
# trace passes, the shifted pattern does not come out).
scan-shift-fault: $(CHECKS)/cells/models.done
	mkdir -p $(CHECKS)/scan_fault
	for damage in swap enable; do \
	    tclsh scripts/scan_damage.tcl $$damage $(SLICE_NETLIST) $(CHECKS)/scan_fault/$$damage.v || exit 1; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-slice \
	        SLICE_NETLIST=$(CHECKS)/scan_fault/$$damage.v SCAN_DIR=$(CHECKS)/scan_fault/$$damage \
	        > $(CHECKS)/scan_fault/$$damage.log 2>&1; then \
	        echo "scan-shift passed a netlist with damage $$damage"; exit 1; \
	    fi; \
	    grep -h -m2 -E 'FAIL|does not shift' $(CHECKS)/scan_fault/$$damage.log; \
	done
	@echo "scan-shift failed on both damaged netlists as it must"
