# ==========================================================================
# stage.tcl  Load and save the database of a flow stage
# ==========================================================================

# Database of an earlier stage, with the mode's constraints
proc flow_load_stage {odb sdc} {
    read_db $odb
    read_sdc $sdc
    flow_wire_rc
}

# Database, DEF and netlist of this stage
proc flow_save_stage {folder name} {
    file mkdir $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
    write_verilog $folder/$name.v
}
