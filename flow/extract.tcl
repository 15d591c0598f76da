set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session of
# its own that writes only the SPEF.
read_db $::env(ULC_BUILD)/$::env(ULC_EXTRACT_SOURCE).odb
source $flow_dir/settings.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ULC_BUILD)/$::env(ULC_EXTRACT_SOURCE).spef
