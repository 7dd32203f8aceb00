# ==========================================================================
# macros.tcl  Macro placement by the side that the pins face
# ==========================================================================

proc macro_instances {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return [lsort -command macro_by_name $found]
}

proc macro_by_name {a b} { string compare [$a getName] [$b getName] }

# Side (left, right, bottom, top) of the placed instance that its signal pins face
proc macro_pin_side {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set gaps [list \
        left   [expr {$x - [$box xMin]}] \
        right  [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] \
        top    [expr {[$box yMax] - $y}]]
    set side left
    foreach {name gap} $gaps {
        if {$gap < [dict get $gaps $side]} { set side $name }
    }
    return $side
}

# Size {width height} in microns of a master after an orientation
proc macro_size {master orient} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($unit)}]
    set height [expr {[$master getHeight] / double($unit)}]
    if {$orient in {R90 R270 MXR90 MYR90}} { return [list $height $width] }
    return [list $width $height]
}

# Places a macro with its lower-left corner at x y (microns) in the first
# orientation whose pins face the given side, and fixes it.
proc macro_place_facing {inst x y side {orients {R0 MY MX R180 R90 R270 MXR90 MYR90}}} {
    foreach orient $orients {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        if {[macro_pin_side $inst] eq $side} {
            $inst setPlacementStatus FIRM
            return $orient
        }
    }
    error "macros: no orientation of [$inst getName] faces $side"
}

# First orientation of a macro whose pins face the given side, tried at
# x y (microns) and left there unfixed
proc macro_orient_facing {inst side x y {orients {R0 MY MX R180 R90 R270 MXR90 MYR90}}} {
    set orient [macro_place_facing $inst $x $y $side $orients]
    $inst setPlacementStatus PLACED
    return $orient
}

# Moves a placed macro by less than one pitch so that its signal pins lie on
# the tracks of the layer that reaches them: a vertical layer for pins on
# the top or bottom edge, a horizontal one for the sides.
proc macro_snap_to_tracks {inst vertical_layer horizontal_layer} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set side [macro_pin_side $inst]
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin [$iterm getBBox]; break }
    }
    if {$side in {top bottom}} {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $vertical_layer]]
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    } else {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $horizontal_layer]]
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set shift [expr {($step - ($centre - $origin) % $step) % $step}]
    lassign [$inst getLocation] x y
    if {$side in {top bottom}} { incr x $shift } else { incr y $shift }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return [expr {$shift / double($unit)}]
}
