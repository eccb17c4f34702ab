# Fill, supply connections, final database and DEF

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage eco_shift

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
write_def $build/final.def
