# ==========================================================================
# placement_picture.tcl  Placement picture of a final DEF, by unit
# ==========================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block  [ord::get_db_block]
set design [$block getName]

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------
# Legend name and instance name pattern of each unit, matched with the DEF
# escapes removed. Registers of the level itself form the top level entry.
# The GUI colours the units from its module palette in the order listed,
# so units placed side by side are kept apart in the lists.
set top_registers {^[^./]+\$_[A-Z]*DFF}

set units(pqs_slice) [list \
    [list "g_lane\[*\].u_lane"        {^g_lane\[\d+\][./]u_lane[./]}] \
    [list "top level registers"       $top_registers] \
    [list "u_crossbar"                {^u_crossbar[./]}] \
    [list "g_bank\[*\].u_bank_read"   {^g_bank\[\d+\][./]u_bank_read[./]}] \
    [list "u_control"                 {^u_control[./]}] \
    [list "u_completion"              {^u_completion[./]}] \
    [list "u_topk"                    {^u_topk[./]}] \
    [list "u_intake"                  {^u_intake[./]}] \
    [list "u_allocator"               {^u_allocator[./]}]]

set units(pqs_engine) [list \
    [list "u_ahb_slave"               {^u_ahb_slave[./]}] \
    [list "u_distributor"             {^u_distributor[./]}] \
    [list "u_build_control"           {^u_build_control[./]}] \
    [list "u_code_intake"             {^u_code_intake[./]}] \
    [list "u_query_store"             {^u_query_store[./]}] \
    [list "u_result_out"              {^u_result_out[./]}] \
    [list "u_distance_0..3"           {^u_distance_\d+[./]}] \
    [list "u_sequencer"               {^u_sequencer[./]}] \
    [list "top level registers"       $top_registers] \
    [list "reset synchronizers"       {^u_(core|fabric)_reset_sync[./]}] \
    [list "u_registers"               {^u_registers[./]}] \
    [list "u_merge"                   {^u_merge[./]}] \
    [list "u_crossing_core"           {^u_crossing_core[./]}] \
    [list "u_table_broadcast"         {^u_table_broadcast[./]}]]

if {![info exists units($design)]} {
    error "no unit list for $design"
}

# --------------------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------------------
# Synthesis names only the registers by hierarchy; its gates are numbered
# (_123_) and its clock gates are not named by unit. Those cells are given
# the unit of the nearest named cell through the signal nets below.
set macros {}
set rest   {}
set queue  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach unit $units($design) {
        if {[regexp [lindex $unit 1] $name]} {
            set unit_of($inst) [lindex $unit 0]
            lappend queue $inst
            break
        }
    }
    if {[info exists unit_of($inst)]} {
        continue
    }
    if {[regexp {^(_\d+_|clockgate\$_\d+)$} $name]} {
        set unnamed($inst) 1
    } else {
        set buffer($inst) 1
        lappend rest $inst
    }
}

foreach inst $queue {
    set used($unit_of($inst)) 1
}
foreach unit $units($design) {
    if {![info exists used([lindex $unit 0])]} {
        error "unit [lindex $unit 0] matches no cell of $design"
    }
}

# Nearest named cell
# Clock, reset and other wide nets are skipped, because they join units
# that share no logic. Buffers are passed through but keep their entry.
set named    [llength $queue]
set max_pins 24
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_pins} {
            continue
        }
        foreach other [$net getITerms] {
            set next [$other getInst]
            if {[info exists unit_of($next)]} {
                continue
            }
            if {[info exists unnamed($next)] || [info exists buffer($next)]} {
                set unit_of($next) $unit_of($inst)
                lappend queue $next
            }
        }
    }
}

set unreached 0
foreach inst [array names unnamed] {
    if {![info exists unit_of($inst)]} {
        lappend rest $inst
        incr unreached
    }
}
foreach inst $rest {
    unset -nocomplain unit_of($inst)
}
puts "placement_picture: $named cells named by unit, [array size unnamed] numbered, $unreached of them out of reach"

# --------------------------------------------------------------------------
# Modules
# --------------------------------------------------------------------------
# The GUI's module view fills each cell in the colour of its module, so
# every unit is made a module of its own here. Nothing is written back.
set top [$block getTopModule]
set entries {}
foreach unit $units($design) {
    lappend entries [lindex $unit 0]
}
lappend entries "clock tree and buffers"

set index 0
foreach entry $entries {
    set module($entry) [odb::dbModule_create $block "unit_$index"]
    odb::dbModInst_create $top $module($entry) "unit_$index"
    incr index
}
foreach inst [array names unit_of] {
    $module($unit_of($inst)) addInst $inst
}
foreach inst $rest {
    $module(clock\ tree\ and\ buffers) addInst $inst
}

# --------------------------------------------------------------------------
# Legend
# --------------------------------------------------------------------------
# Each swatch is a patch of cells of the unit's module, placed right of the
# die, so it takes the colour that the GUI gives the module.
# Sizes in pixels. The border above and below the die holds the names of
# narrow macros.
set width  880
set legend 230
set margin 6
set border 18

set die       [$block getDieArea]
set dbu       [$block getDbUnitsPerMicron]
set scale     [expr {double([$die dx]) / ($width - $legend - 2 * $margin)}]
set pitch     [expr {int(min(double([$die dy]) / ([llength $entries] + 2), 22 * $scale))}]
set left      [expr {[$die xMax] + int(16 * $scale)}]
set caption_x [expr {$left + int(26 * $scale)}]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set library [odb::dbLib_create [ord::get_db] legend [$block getTech] "/"]
set cell [odb::dbMaster_create $library legend_cell]
$cell setWidth [expr {4 * $row_height}]
$cell setHeight $row_height
$cell setType CORE
$cell setFrozen
set columns [expr {max(1, int(20 * $scale / (4 * $row_height)))}]
set rows    [expr {max(1, int(12 * $scale / $row_height))}]

set y [expr {[$die yMax] - $pitch}]
foreach entry $entries {
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set inst [odb::dbInst_create $block $cell "legend_[incr legend_cells]"]
            $inst setLocation [expr {$left + $column * 4 * $row_height}] [expr {$y + $row * $row_height}]
            $inst setPlacementStatus PLACED
            $module($entry) addInst $inst
        }
    }
    set label($entry) [list $caption_x [expr {$y + $rows * $row_height / 2}]]
    set y [expr {$y - $pitch}]
}

set box [odb::dbMaster_create $library legend_macro]
$box setWidth [expr {$columns * 4 * $row_height}]
$box setHeight [expr {$rows * $row_height}]
$box setType BLOCK
$box setFrozen
set inst [odb::dbInst_create $block $box legend_macro]
$inst setLocation $left $y
$inst setPlacementStatus PLACED
set label(macro) [list $caption_x [expr {$y + $rows * $row_height / 2}]]

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
# The GUI commands below need the GUI, which runs here without a window.
set picture $::env(PICTURE_PNG)
file delete -force $picture
gui::show {
    gui::set_display_controls "Misc/Module view" visible true

    foreach entry [array names label] {
        set x [expr {double([lindex $label($entry) 0]) / $dbu}]
        set y [expr {double([lindex $label($entry) 1]) / $dbu}]
        add_label -position [list $x $y] -anchor "left center" -color white -size 9 \
            [expr {$entry eq "macro" ? "macro (named by instance)" : $entry}]
    }

    # SRAMs are named by their wrapper, and a macro narrower than its name
    # (about 7 px a character) is named outside the die, above or below it.
    foreach inst $macros {
        set bbox [$inst getBBox]
        set name [string map {\\ ""} [$inst getName]]
        regsub {[./][^./]+$} $name "" name
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
        if {7 * [string length $name] < [$bbox getDX] / $scale} {
            add_label -position [list $x $y] -anchor center -color white -size 9 $name
        } else {
            set side [expr {2 * $x * $dbu < [$die xMax] ? "right" : "left"}]
            set x [expr {($side eq "right" ? [$bbox xMax] : [$bbox xMin]) / double($dbu)}]
            if {2 * $y * $dbu > [$die yMax]} {
                set y [expr {([$die yMax] + 2 * $scale) / $dbu}]
                add_label -position [list $x $y] -anchor "bottom $side" -color white -size 8 $name
            } else {
                set y [expr {([$die yMin] - 2 * $scale) / $dbu}]
                add_label -position [list $x $y] -anchor "top $side" -color white -size 8 $name
            }
        }
    }

    set area [list \
        [expr {-$margin * $scale / $dbu}] \
        [expr {-$border * $scale / $dbu}] \
        [expr {([$die xMax] + ($legend + $margin) * $scale) / $dbu}] \
        [expr {([$die yMax] + $border * $scale) / $dbu}]]
    save_image -width $width -area $area \
        -display_option {Layers/* false} \
        -display_option {Nets/* false} \
        -display_option [list "Instances/Physical/Fill cell" false] \
        -display_option {Instances/Physical/Endcap false} \
        -display_option {Instances/Physical/Welltap false} \
        -display_option {Misc/Instances/* false} \
        -display_option {Blockages/* false} \
        -display_option [list "Shape Types/Pins" false] \
        -display_option [list "Misc/Scale bar" false] \
        $picture
} false

# A picture that can't be written is only a warning (GUI-0078).
if {![file exists $picture] || [file size $picture] == 0} {
    error "no picture written to $picture"
}
