# Detailed routing on met1 to met4

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage grt

detailed_route -output_drc $build/route.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $build/route.antennas.txt

save_stage route
