# ============================================================================
# extract.tcl
# Parasitics of a routed DEF as sign-off extracts them
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file  [setting_from_env PNR_EXTRACT_DEF]
set spef_file [setting_from_env PNR_EXTRACT_SPEF]

read_lef $tech_lef
foreach lef [concat $cell_lefs $cell_lefs_slvt $macro_lef] {
    read_lef $lef
}
read_def $def_file

# Cut resistance per via, which the extraction rules lack
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
