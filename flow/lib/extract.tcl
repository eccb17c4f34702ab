# Parasitics of a routed database for one corner, with the PDK's extraction rules
# Usage: VIEW_CORNER=ss_100C_1v60 [EXTRACT_DATABASE=route.odb EXTRACT_SPEF=file.spef]
#        openroad flow/lib/extract.tcl
# Without the two names, the final database goes to the hand-off views.

source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

set database [expr {[info exists ::env(EXTRACT_DATABASE)] ? $::env(EXTRACT_DATABASE) : "$build/final.odb"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$::env(VIEWS_DIR)/${design_top}_$corner.spef"}]
read_db $database
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $spef
