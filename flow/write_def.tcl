# DEF of the placed design

source flow/platform.tcl
read_db $build_dir/placed.odb
write_def $build_dir/placed.def
