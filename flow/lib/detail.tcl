# Legal placement

source flow/lib/common.tcl
open_stage repair

# A tie cell beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage placed
write_def $build/placed.def
