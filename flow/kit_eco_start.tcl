source flow/kit_eco_common.tcl

# START PARASITICS
# The signed-off database extracted with the release's rules gives the
# figures before the ECO.
read_db $start_db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $eco_stages/1_start.spef
