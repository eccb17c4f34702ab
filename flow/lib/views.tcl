# Hand-off views of the final database: scan-inserted netlist, abstract and pin order

source flow/lib/common.tcl
read_libraries
read_db $build/final.odb
set views $::env(VIEWS_DIR)

write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $views/$design_top.v
write_abstract_lef -bloat_occupied_layers $views/$design_top.lef

# pin order by edge, each edge listed in the direction of its coordinate
set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$die yMax] - 1000} {
        lappend pins [list north $x [$bterm getName]]
    } elseif {$y <= [$die yMin] + 1000} {
        lappend pins [list south $x [$bterm getName]]
    } elseif {$x <= [$die xMin] + 1000} {
        lappend pins [list west $y [$bterm getName]]
    } else {
        lappend pins [list east $y [$bterm getName]]
    }
}
set channel [open $views/$design_top.pins.txt w]
puts $channel "# edge position_um pin"
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge position name
    puts $channel [format "%-5s %9.3f %s" $edge [expr {$position / 1000.0}] $name]
}
close $channel
