# Liberty view of the block for one corner, in a session of its own
# Usage: VIEW_CORNER=ss_100C_1v60 openroad flow/lib/timing_model.tcl

source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set ::env(SIGNOFF_ROLE) [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]

read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib
read_db $build/final.odb
read_spef $views/${design_top}_$corner.spef
set ::clock_tree_built 1
read_sdc $views/func_model.sdc

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
