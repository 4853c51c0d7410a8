# Parasitics of a routed database, in a session of its own: the extractor reorders the database's
# wires, which the detailed router's checker then reads as shorts and opens, so this session never
# writes the database

source [file dirname [info script]]/common.tcl
read_db $::env(INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
