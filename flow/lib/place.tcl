# Global placement and scan stitching

source flow/lib/common.tcl
open_stage floorplan

global_placement -timing_driven -routability_driven -density $place_density -skip_io
source flow/lib/scan_stitch.tcl

global_connect
save_stage global
