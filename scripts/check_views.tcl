# Port timing of the hand-off views at ss, flat and as a macro
# Usage: CHECK_VIEW=flat sta -exit scripts/check_views.tcl
#        CHECK_VIEW=macro openroad -exit scripts/check_views.tcl
# Both read only the delivered views and the kit's Liberty, and write one line per port and
# check. The macro side then compares its slacks with the flat ones and fails on a difference
# past the tolerance, or on a port that only one side times.

set block sweetgum_sched
set corner ss_100C_1v60
set views $::env(VIEWS_DIR)
set out $::env(CHECK_DIR)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/func.sdc"}]
set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$views/${block}_$corner.lib"}]
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out

read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_views/lib/${sram}_TT_1p8V_25C.lib

# Ports of the delivered netlist: {name direction width}
proc netlist_ports {file} {
    global block
    set channel [open $file]
    set ports {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^module $block " $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);} $line -> direction msb name]} {
            lappend ports [list $name $direction [expr {$msb eq "" ? 0 : $msb + 1}]]
        } elseif {$inside && [regexp {^\s*(wire|sky130|endmodule)} $line]} {
            break
        }
    }
    close $channel
    return $ports
}
set ports [netlist_ports $views/$block.v]

if {$::env(CHECK_VIEW) eq "flat"} {
    read_verilog $views/$block.v
    link_design $block
    read_spef $views/${block}_$corner.spef
} else {
    set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
    read_lef $platform/sky130_fd_sc_hd.tlef
    read_lef $platform/sky130_fd_sc_hd_merged.lef
    read_lef $sram_views/lef/$sram.lef
    read_lef $views/$block.lef
    read_liberty $liberty

    # wrapper with one instance of the block
    set wrapper $out/wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${block}_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
        lassign $port name direction width
        puts $channel [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    }
    puts $channel "  $block u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${block}_top

    # LEF, Liberty and netlist name the same pins
    set master [[ord::get_db] findMaster $block]
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend lef_pins [string map {\\ ""} [$mterm getName]]:[string tolower [$mterm getIoType]]
    }
    set lib_pins {}
    foreach pin [get_lib_pins */$block/*] {
        set name [get_name $pin]
        if {[llength [get_lib_pins -quiet */$block/$name\[*\]]]} continue
        lappend lib_pins $name:[get_property $pin direction]
    }
    set netlist_pins {}
    foreach port $ports {
        lassign $port name direction width
        if {$width} {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend netlist_pins $name\[$bit\]:$direction
            }
        } else {
            lappend netlist_pins $name:$direction
        }
    }
}
read_sdc $sdc

# worst slack at each port
# A port budget is a path between registers and a port on one clock. Ports that reach no cell,
# and paths that only a set_max_delay bounds (resets, crossings, scan_in and scan_out in func mode), are
# marked, because the Liberty can hold no delay bound that ignores the clock tree.
proc port_kind {port direction} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set path [find_timing_paths $side $port -path_delay max]
    if {$path eq ""} {
        return open
    }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch in {"" NULL} || $capture in {"" NULL} || [get_name $launch] ne [get_name $capture]} {
        return bound
    }
    return budget
}
set table $out/ports_$::env(CHECK_VIEW).txt
set channel [open $table w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && [get_clocks -quiet $name] ne ""} continue
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set kind [expr {$::env(CHECK_VIEW) eq "flat" ? [port_kind $port $direction] : "-"}]
    puts $channel [format "%s %s %s %s %s" $name $direction $setup $hold $kind]
}
close $channel
puts "port slacks written to $table"
if {$::env(CHECK_VIEW) eq "flat"} {
    exit 0
}

# comparison
source scripts/judge.tcl
judge {[lsort $lef_pins] eq [lsort $netlist_pins]} "LEF and netlist have the same [llength $lef_pins] pins and directions"
set extra [lmap pin $lib_pins {expr {$pin in $netlist_pins ? [continue] : $pin}}]
set missing [lmap pin $netlist_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
judge {![llength $extra] && ![llength $missing]} "Liberty and netlist have the same pins and directions (Liberty only: $extra, netlist only: [lrange $missing 0 3])"

proc read_table {file} {
    set channel [open $file]
    set found {}
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name direction setup hold kind
        dict set found $name [list $direction $setup $hold $kind]
    }
    close $channel
    return $found
}
set flat [read_table $out/ports_flat.txt]
set macro [read_table $table]
judge {[lsort [dict keys $flat]] eq [lsort [dict keys $macro]]} "the same [dict size $flat] ports in both sessions"

# Input setup and hold and output setup come from the Liberty's arcs. The Liberty holds one
# clock-to-output delay, the late one, so output hold is listed but not judged.
set tolerance 0.05
set kinds {input_setup input_hold output_setup output_hold}
foreach kind $kinds {
    set differences($kind) {}
    set only($kind) {}
}
set skipped {}
dict for {name values} $flat {
    if {![dict exists $macro $name]} continue
    lassign $values direction flat_setup flat_hold kind
    if {$kind ne "budget"} {
        dict lappend skipped $kind $name
        continue
    }
    lassign [dict get $macro $name] - macro_setup macro_hold
    foreach side {setup hold} flat_slack [list $flat_setup $flat_hold] macro_slack [list $macro_setup $macro_hold] {
        set kind ${direction}_$side
        set flat_timed [expr {[string is double -strict $flat_slack] && abs($flat_slack) < 1e20}]
        set macro_timed [expr {[string is double -strict $macro_slack] && abs($macro_slack) < 1e20}]
        if {$flat_timed && $macro_timed} {
            lappend differences($kind) [list [expr {$macro_slack - $flat_slack}] $name $flat_slack $macro_slack]
        } elseif {$flat_timed || $macro_timed} {
            lappend only($kind) "$name (flat $flat_slack, macro $macro_slack)"
        }
    }
}
dict for {kind names} $skipped {
    lappend lines "not compared, $kind: [llength $names] ports ([lindex $names 0] ...)"
}
lappend lines [format "%-13s %6s %10s %10s %10s  %s" check ports "mean (ns)" "min (ns)" "max (ns)" "worst port"]
foreach kind $kinds {
    set items [lsort -real -index 0 $differences($kind)]
    if {![llength $items]} {
        lappend lines [format "%-13s %6d" $kind 0]
        continue
    }
    set values [lmap item $items {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [lindex $items 0]
    set high [lindex $items end]
    set worst [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
    lappend lines [format "%-13s %6d %10.3f %10.3f %10.3f  %s (flat %.3f, macro %.3f)" $kind [llength $items] $mean \
        [lindex $low 0] [lindex $high 0] [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]
    set agreement($kind) [expr {max(abs([lindex $low 0]), abs([lindex $high 0]))}]
}
foreach kind {input_setup input_hold output_setup} {
    judge {[llength $differences($kind)] > 0} "$kind timed at [llength $differences($kind)] ports"
    if {[info exists agreement($kind)]} {
        judge {$agreement($kind) <= $tolerance} [format "%s macro slack within %.3f ns of flat (%.3f ns)" $kind $tolerance $agreement($kind)]
    }
    judge {![llength $only($kind)]} "$kind timed on both sides or neither ([llength $only($kind)] on one side[expr {[llength $only($kind)] ? ": [lindex $only($kind) 0]" : ""}])"
}

lappend lines "check_views: $failures failures"
set channel [open $out/check_views.report.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} {
    exit 1
}
