set level $::env(VIEW_LEVEL)
source [file dirname [info script]]/../$level/setup.tcl

read_db $build_dir/6_final.odb

# The kit's rules hold a single model (index 0), so every corner's file is the same extraction of the
# final database, written under the corner's name.
set corner [string toupper $::env(VIEW_CORNER)]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
