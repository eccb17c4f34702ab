# Parasitics of the final database for one corner, with the PDK's extraction rules
# Usage: VIEW_CORNER=ss_100C_1v60 openroad flow/lib/extract.tcl

source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

read_db $build/final.odb
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(VIEWS_DIR)/${design_top}_$corner.spef
