# ==========================================================================
# views.tcl  Technology, cell and macro views of the kit
# ==========================================================================

set ::platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::lib_dir      $::platform_dir/lib/NLDM
source tools/layout_options.tcl

proc flow_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Cell Liberty files of one threshold flavour (L, SL, R) at one corner (SS, FF, TT)
proc flow_cell_libs {vt corner} {
    set files {}
    foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz AO_%sVT_%s_nldm_211120.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib} {
        lappend files $::lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
    return $files
}

# LEF and Liberty of the kit, the kit's macros and the project's own blocks,
# at one corner or several. A block's Liberty is named for the first corner
# and found for the others by its corner suffix (_ss, _tt, _ff).
proc flow_read_views {vts corners macros {blocks {}}} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $::platform_dir/lef/$macro.lef
    }
    foreach {lef lib} $blocks {
        read_lef $lef
    }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $vts {
            foreach file [flow_cell_libs $vt $corner] { read_liberty {*}$option $file }
        }
        # The kit's SRAM views are typical only and serve every corner.
        foreach macro $macros {
            read_liberty {*}$option $::lib_dir/$macro.lib
        }
        foreach {lef lib} $blocks {
            regsub {_(ss|tt|ff)\.lib$} $lib _[string tolower $corner].lib lib
            read_liberty {*}$option $lib
        }
    }
}

# Wire parasitics for estimates before routing
proc flow_wire_rc {} {
    source $::platform_dir/setRC.tcl
}
