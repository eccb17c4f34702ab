# clk_mc trunk: root mux at the southwest pin, clkbuf_16 stages up the west side and along the
# spine to its center, and there one tap per SRAM column, which drives the two bank gates that
# face each other in that column. A spine tap takes the other clk_mc sinks east of the west gap, and a root tap
# those beside the pin, so that clock_tree_synthesis builds the leaf trees from tap nets only.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer [$db findMaster $trunk_buffer]
set site_width 0.46
set row_height 2.72

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Place a trunk cell on the site grid; legalization may shift it by a few sites
set trunk_cells {}
proc place_trunk_cell {inst x y} {
    global block dbu site_width row_height trunk_cells
    set core [$block getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set x [expr {$x0 + $site_width * round(($x - $x0) / $site_width)}]
    set row [expr {round(($y - $y0) / $row_height)}]
    set y [expr {$y0 + $row_height * $row}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
}

proc add_buffer {name input x y} {
    global block buffer
    set inst [odb::dbInst_create $block $buffer $name]
    # The net takes its own name, since a netlist may not give a net and an instance one name
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    place_trunk_cell $inst $x $y
    return $output
}

proc move_sink {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Floorplan figures
set sram_insts [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
set columns {}
set south_top 0
set north_bottom 1e9
set west_gap 1e9
foreach inst $sram_insts {
    set box [$inst getBBox]
    lappend columns [expr {round([microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]
    set west_gap [expr {min($west_gap, [microns [$box xMin]])}]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    }
}
set columns [lsort -integer -unique $columns]
require {[llength $columns] == 4} "expected four SRAM columns, found [llength $columns]"
set spine_y [expr {($south_top + $north_bottom) / 2}]
set spine_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]

# Root mux beside the pin
set pin [$block findBTerm clk_mc]
lassign [$pin getFirstPinLocation] found pin_x pin_y
set pin_x [microns $pin_x]
set mux_cells [lmap inst [$block getInsts] {expr {[string match {u_clock_mux_mc.*} [$inst getName]] ? $inst : [continue]}}]
require {[llength $mux_cells] == 4} "expected the four cells of u_clock_mux_mc, found [llength $mux_cells]"
set root_x [expr {$pin_x + 6.0}]
set root_y 20.0
set offset 0.0
foreach inst $mux_cells {
    place_trunk_cell $inst [expr {$root_x + $offset}] $root_y
    set offset [expr {$offset + 4.0}]
}
set root_net [[$block findInst u_clock_mux_mc.output_nand] findITerm Y]
set root_net [$root_net getNet]
$root_net setSigType CLOCK
set sinks [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# Trunk stages along the path from the mux up the west side and east along the spine
set rise_x [expr {$root_x + 20.0}]
set rise_length [expr {$spine_y - $root_y}]
proc along {distance} {
    global rise_x rise_length spine_y root_y
    if {$distance <= $rise_length} {
        return [list $rise_x [expr {$root_y + $distance}]]
    }
    return [list [expr {$rise_x + $distance - $rise_length}] $spine_y]
}
proc distance_to {x} {
    global rise_x rise_length
    return [expr {$rise_length + $x - $rise_x}]
}

# The stages are spread evenly up to the spine's center, and every tap sits there on the last
# stage's net, so that each bank gate is one tap away from the trunk and the far columns see no
# more stages than the near ones.
set center [distance_to $spine_x]
set hops [expr {max(1, int(ceil($center / $trunk_spacing)))}]
set spacing [expr {$center / $hops}]
set stage_nets {}
set input $root_net
for {set stage 0} {$stage < $hops} {incr stage} {
    set input [add_buffer clk_mc_trunk_$stage $input {*}[along [expr {$stage * $spacing}]]]
    lappend stage_nets $input
}
set center_net $input

# Column taps, each feeding the gates of bank b and bank b+4
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^bank\\\[(\d)\\\]\.u_bank_queue\.u_clock_gate\.gate_cell$} [$inst getName] -> bank]} {
        dict set gates $bank $inst
    }
}
require {[dict size $gates] == 8} "expected eight bank gates, found [dict size $gates]"
set column_of {}
foreach inst $sram_insts {
    regexp {bank\\\[(\d)\\\]} [$inst getName] -> bank
    set box [$inst getBBox]
    dict set column_of $bank [lsearch $columns [expr {round([microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]]
}
# Each column tap sits on the spine at its gates' mean x. From the spine's center, the taps'
# nets ran 500 to 930 um to the gates, and the gates' clock pins saw up to 369 ps of slew at tt
# against 150 (run 014).
set tap_nets {}
for {set column 0} {$column < 4} {incr column} {
    set column_gates {}
    dict for {bank column_index} $column_of {
        if {$column_index == $column} { lappend column_gates [dict get $gates $bank] }
    }
    set sum_x 0.0
    foreach gate $column_gates {
        set sum_x [expr {$sum_x + [microns [lindex [$gate getLocation] 0]]}]
    }
    set tap_x [expr {$sum_x / [llength $column_gates]}]
    set net [add_buffer clk_mc_tap_column_$column $center_net $tap_x $spine_y]
    lappend tap_nets $net
    foreach gate $column_gates {
        set clock_pin [$gate findITerm CLK]
        require {[$clock_pin getNet] eq $root_net} "gate [$gate getName] is not on the clk_mc root net"
        move_sink $clock_pin $net
        lassign [$gate getLocation] gate_x gate_y
        puts [format "column %d tap at %.0f um: gate %s %.0f um away" $column $tap_x [$gate getName] \
            [expr {abs([microns $gate_x] - $tap_x) + abs([microns $gate_y] - $spine_y)}]]
    }
}

# Spine and root taps for every other sink
set spine_net [add_buffer clk_mc_tap_spine $center_net $spine_x [expr {$spine_y - 2 * $row_height}]]
set root_sinks {}
set moved_spine 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match clk_mc_* [$inst getName]]} continue
    if {[$iterm getNet] ne $root_net} continue
    lassign [$inst getLocation] x y
    if {[microns $x] < $west_gap} {
        lappend root_sinks $iterm
    } else {
        move_sink $iterm $spine_net
        incr moved_spine
    }
}
if {[llength $root_sinks]} {
    set root_tap_net [add_buffer clk_mc_tap_root $root_net [expr {$root_x + 20.0}] [expr {$root_y + 2 * $row_height}]]
    foreach iterm $root_sinks {
        move_sink $iterm $root_tap_net
    }
}
puts "clk_mc trunk: [llength $stage_nets] stages [format %.0f $spacing] um apart, 4 column taps, spine tap $moved_spine sinks, root tap [llength $root_sinks] sinks"

# Trunk wiring: double width and spacing on met3 and met4
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net [concat [list $root_net] $stage_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
