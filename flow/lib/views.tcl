# ==========================================================================
# views.tcl  Technology, cell and macro views of the kit
# ==========================================================================

set ::platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::lib_dir      $::platform_dir/lib/NLDM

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

# LEF and Liberty of the kit, the kit's macros and the project's own blocks
proc flow_read_views {vts corner macros {blocks {}}} {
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

    foreach vt $vts {
        foreach file [flow_cell_libs $vt $corner] { read_liberty $file }
    }
    foreach macro $macros {
        read_liberty $::lib_dir/$macro.lib
    }
    foreach {lef lib} $blocks {
        read_liberty $lib
    }
}

# Wire parasitics for estimates before routing
proc flow_wire_rc {} {
    source $::platform_dir/setRC.tcl
}
