# ==========================================================================
# clock.tcl  Engine clock trees and the repair behind them
# ==========================================================================

set corners {SS FF}
source flow/pqs_engine/setup.tcl

# --------------------------------------------------------------------------
# Slice clock balance
# --------------------------------------------------------------------------
# Mean of the fastest entries of a block view's min and max clock tree
# paths: the latency from the block's clock pin to its registers
proc clock_block_insertion {lib_file} {
    set text [read [set file [open $lib_file]]]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $type]
        if {![regexp $pattern $text -> first]} {
            error "clock: no $type in $lib_file"
        }
        lappend values $first
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Arrival at a pin, midway between early and late, at one corner
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Feeds hardened blocks from their clock port through one buffer placed
# among their clock pins, ahead of the registers' tree, and delays that
# tree with buffers at its root until the registers inside the blocks and
# the registers outside them are clocked together at the given corner.
proc clock_balance_blocks {detached clock lib_file corner buffer} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set insertion [clock_block_insertion $lib_file]
    set port [lindex $detached 0 2]
    set source [[$block findBTerm $port] getNet]

    # The tree's root buffer is the port net's one load.
    set roots {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { lappend roots $iterm }
    }
    if {[llength $roots] != 1} { error "clock: $port has [llength $roots] loads, expected the tree's root" }
    set root [lindex $roots 0]
    set root_pin [[$root getInst] getName]/[[$root getMTerm] getName]

    # A strong buffer at the port drives both the tree and the blocks' feed,
    # so that neither sees the port's own slow edge on a long wire.
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -buffer_cell $buffer -net [$source getName] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]] \
        -buffer_name ${clock}_port -net_name ${clock}_root
    set source [$root getNet]

    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $detached {
        lassign $entry name pin
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm connect $source
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        lappend pins $name/$pin
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name ${clock}_blocks_feed -net_name ${clock}_blocks

    for {set stage 0} {$stage < 32} {incr stage} {
        estimate_parasitics -placement
        set outside [mean_clock_arrival $clock $corner]
        set inside 0.0
        foreach pin $pins { set inside [expr {$inside + [clock_pin_arrival $pin $corner]}] }
        set inside [expr {$inside / $count + $insertion}]
        puts [format "clock: registers at %.1f ps, block registers at %.1f ps (%.1f ps inside)" $outside $inside $insertion]
        if {$outside >= $inside - 8.0} break
        insert_buffer -buffer_cell $buffer -load_pins [list $root_pin] \
            -buffer_name ${clock}_tree_delay -net_name ${clock}_tree_delay
    }
    return [list $outside $inside]
}

# Delays a clock's tree with buffers at its root until its registers are
# clocked no earlier than the given latency, less 8 ps
proc clock_delay_tree {clock port target corner buffer} {
    set source [[[ord::get_db_block] findBTerm $port] getNet]
    set roots {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { lappend roots $iterm }
    }
    if {[llength $roots] != 1} { error "clock: $port has [llength $roots] loads, expected the tree's root" }
    set root [lindex $roots 0]
    set root_pin [[$root getInst] getName]/[[$root getMTerm] getName]
    for {set stage 0} {$stage < 32} {incr stage} {
        estimate_parasitics -placement
        set latency [mean_clock_arrival $clock $corner]
        puts [format "clock: %s registers at %.1f ps, %.1f ps wanted" $clock $latency $target]
        if {$latency >= $target - 8.0} break
        insert_buffer -buffer_cell $buffer -load_pins [list $root_pin] \
            -buffer_name ${clock}_tree_delay -net_name ${clock}_tree_delay
    }
    return $latency
}

flow_load_stage $build/place/place.odb $func_sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL* DHLx* DLLx* ICG* *_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
# The slices' clock pins and the codebook gates' clock pins are taken off
# while the trees are built, so that neither gets a macro tree of its own.
# Each codebook gate then hangs two levels above the leaf of its nearest
# register, one for the gate's own delay, which clocks the SRAM ahead of
# the registers that feed it and spares hold buffers on its inputs, as in
# the slice.
set slices [clock_detach pqs_slice core_clk]
set codebook [clock_detach $codebook_ram clk]

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$::layout_options(tree_skew)
clock_attach_leaves $codebook [flow_setting CLOCK_CODEBOOK_LEVELS 2]

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The slices are clocked from the port through one buffer among their clock
# pins, and the engine's tree is delayed at its root by the slices' own
# insertion delay (from their slow view), so that the registers on both
# sides of every slice port are clocked together.
lassign [clock_balance_blocks $slices core_clk $slice_build/abstract/pqs_slice_ss.lib SS BUFx12f_ASAP7_75t_L] core_latency

# The fabric tree is delayed to the core tree's latency. The chains of
# release 2.0 changed clock and needed it in shift. It is kept because the
# fabric port timing and the AHB-Lite side of the timing views then stay as
# they were.
clock_delay_tree fabric_clk fabric_clk $core_latency SS BUFx12f_ASAP7_75t_L

read_sdc $func_sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Scan chains by clock leaf
# --------------------------------------------------------------------------
# As in the slice, the chains stitched before the trees are ordered again
# with the flops of each leaf together, so that shift needs few hold buffers.
estimate_parasitics -placement
scan_order_by_leaf {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_hold 5
detailed_placement
check_placement -verbose

report_clock_skew
flow_check_rules $build/clock clock

# The reset pins bypass their synchronizers in shift and have a hold check
# there alone, so the shift constraints replace the functional ones for
# this repair. Paths between two registers of one clock, and the data
# ports' paths, have the same hold check in both modes and were repaired
# above. The crossing's paths have no hold check in shift since the chains
# keep to one clock, and release 2.0 spent about 1,000 buffers on them here
# and in the route stage.
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
set core_registers [all_registers -clock core_clk]
set fabric_registers [all_registers -clock fabric_clk]
set data_ports [lmap port [all_inputs] {
    if {[get_property $port name] in {core_clk fabric_clk core_rst_n fabric_rst_n}} continue
    set port
}]
set_false_path -hold -from $core_registers -to $core_registers
set_false_path -hold -from $fabric_registers -to $fabric_registers
set_false_path -hold -from $data_ports
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement
repair_hold 10
detailed_placement
check_placement -verbose

flow_save_stage $build/clock clock
