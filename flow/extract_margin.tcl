# ------------------------------------------------------------------------------
# extract_margin.tcl    Nominal and heavier parasitics of a routed stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(EXTRACT_STAGE)
read_stage $stage

# Extraction drops the router's patches from the database, so this session
# only writes the SPEF files and never the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/$stage.spef

# Sign-off reads the slow corner's wires with 12% more capacitance than the
# nominal rules give, so the last round finds its slew and capacitance
# violators on wires heavier again, to keep a margin under each limit
set margin_res_factor 1.10
set margin_cap_factor 1.25
adjust_rc -res_factor $margin_res_factor -cc_factor $margin_cap_factor -gndc_factor $margin_cap_factor
write_spef $flow_dir/${stage}_margin.spef
