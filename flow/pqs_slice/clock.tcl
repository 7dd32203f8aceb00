# ==========================================================================
# clock.tcl  Slice clock tree and the repair behind it
# ==========================================================================

set corners {SS FF}
source flow/pqs_slice/setup.tcl
flow_load_stage $build/place/place.odb $func_sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL* DHLx* DLLx* ICG* *_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
# The clock pins of the banks' clock gates are taken off while the tree is
# built. Left on, the banks get a macro tree of their own that clocks them
# well ahead of the address and data registers, which then need a chain of
# hold buffers on every pin. After the tree each gate hangs two levels above
# the leaf of its nearest register, one for the gate's own delay: a bank on
# the leaf's own parent came out up to 53 ps behind the registers that feed
# it, against a hold time of 50 ps at its inputs.
set banks [clock_detach $bank_ram clk]

# The tree is routed on M4 to M6; its wires are priced on M5, whose
# resistance is well below the platform's clock default.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$::layout_options(tree_skew)
clock_attach_leaves $banks [flow_setting CLOCK_BANK_LEVELS 2]

# The lanes copy their shadows whole, over paths of one inverter. The
# shadows' gates get one buffer more, so that each copy meets hold by that
# buffer's delay instead of a delay cell on every bit.
set delayed [clock_delay_gates {*.shadow_codes* *.shadow_id*} BUFx4_ASAP7_75t_L]
puts "clock: $delayed gates of copied registers one buffer late"

# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Scan chains by clock leaf
# --------------------------------------------------------------------------
# The chains were stitched by place before the tree, across leaves. Each is
# ordered again with the flops of a leaf together, so that shift needs few
# hold buffers; flops, ports and lengths stay.
if {[flow_setting CLOCK_SCAN_ORDER 1]} {
    scan_order_by_leaf {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
repair_timing -setup -setup_margin [flow_setting CLOCK_SETUP_MARGIN 20] -skip_pin_swap

# The grants must keep 40 ps for the ECO after routing, which took up to
# 30 ps from them. Their paths within 70 ps take SLVT first, before any
# other change, because the allocation loop is where the budget allows it.
repair_slvt_paths [get_pins u_allocator.grant_*/D] 70

# Hold into the banks is repaired with 10 ps in hand, because extraction
# reads it up to 14 ps worse there than placed wires do. Every other path
# gets none here, and the route stage repairs it again on global routes.
# The ports need no more: the engine's flat timing gives them about 45 ps
# of hold beyond the slice's own 0 ps budget.
set others [concat \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "direction == input && name != CLK"] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"] \
    [all_outputs]]
set_false_path -hold -to $others
repair_timing -hold -hold_margin [flow_setting CLOCK_BANK_HOLD_MARGIN 10]
unset_path_exceptions -hold -to $others
repair_timing -hold -hold_margin [flow_setting CLOCK_HOLD_MARGIN 0]
detailed_placement
check_placement -verbose

report_clock_skew
flow_check_rules $build/clock clock
flow_save_stage $build/clock clock
