# Scan port registers' clock arrivals in shift mode at ss, and delay cells for the early ones
# The registers next to the scan ports must clock within port_skew_limit of their mean, and
# run 023 ended chain 7 on an early clk_ring register, 1.62 ns ahead of the mean against 1.2.
# This session reads the routed database and its ss parasitics in shift mode, and writes, for
# each port register more than port_skew_limit - port_skew_guard ahead of the mean, the pad
# cells that its clock input takes, one line each: "instance cell ...". The ECO's first round
# inserts them.

source flow/lib/common.tcl
source flow/lib/clock_groups.tcl
set ::clock_tree_built 1
open_stage route slow shift [list {} $build/route_ss_100C_1v60.spef]
set block [ord::get_db_block]

# Register at a scan port, through buffers and inverters: for an input the first register
# whose data pin the port reaches, for an output the register whose Q drives it
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![string match *dlclkp* [[$inst getMaster] getName]]}]
}
proc is_repeater {inst} {
    return [regexp {__(buf|inv|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}
proc port_register_in {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} { return $inst }
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { set next [$output getNet] }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    return ""
}
proc port_register_out {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_register $inst]} { return $inst }
        if {![is_repeater $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^scan_in\[\d+\]$} $name]} {
        set inst [port_register_in [$bterm getNet]]
    } elseif {[regexp {^scan_out\[\d+\]$} $name]} {
        set inst [port_register_out [$bterm getNet]]
    } else {
        continue
    }
    require {$inst ne ""} "no register found at scan port $name"
    lappend registers [list $name $inst]
}
require {[llength $registers] == 2 * $scan_chains} "[llength $registers] scan port registers found, against [expr {2 * $scan_chains}]"

set arrivals {}
foreach item $registers {
    lassign $item port inst
    lappend arrivals [clock_arrival [get_pins [$inst getName]/CLK]]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "scan port registers: %d, mean clock arrival %.3f ns in shift mode at ss" [llength $registers] $mean]

# Pad cells for each register short of the mean less limit and guard: the fewest cells whose
# delays reach the deficit with the least overshoot, since every pad also moves the register
# against its own clock's port registers in func mode (2% or 300 ps of the mean, 3% or 500 ps
# with macros). The mean moves with the pads, so the choice is made again until it holds.
proc pad_choice {deficit} {
    global port_pad_cells
    lassign $port_pad_cells large large_delay small small_delay
    set best {}
    set best_delay 1e9
    for {set count_large 0} {$count_large <= 3} {incr count_large} {
        for {set count_small 0} {$count_small <= 3} {incr count_small} {
            set delay [expr {$count_large * $large_delay + $count_small * $small_delay}]
            if {$delay < $deficit} continue
            if {$delay < $best_delay - 1e-6 || (abs($delay - $best_delay) < 1e-6 && $count_large + $count_small < [llength $best])} {
                set best [concat [lrepeat $count_large $large] [lrepeat $count_small $small]]
                set best_delay $delay
            }
        }
    }
    return [list $best $best_delay]
}
set added [lrepeat [llength $registers] 0.0]
set choices [lrepeat [llength $registers] {}]
for {set round 0} {$round < 4} {incr round} {
    set total 0.0
    foreach arrival $arrivals extra $added {
        set total [expr {$total + $arrival + $extra}]
    }
    set padded_mean [expr {$total / [llength $arrivals]}]
    set index 0
    foreach arrival $arrivals {
        set deficit [expr {$padded_mean - $port_skew_limit + $port_skew_guard - $arrival}]
        if {$deficit > 0} {
            lassign [pad_choice $deficit] cells delay
            require {[llength $cells]} "no pad of at most six cells reaches [format %.3f $deficit] ns"
            lset choices $index $cells
            lset added $index $delay
        } else {
            lset choices $index {}
            lset added $index 0.0
        }
        incr index
    }
}
puts [format "mean with the pads %.3f ns" $padded_mean]

set channel [open $build/eco_port_pads.txt.tmp w]
puts $channel [format "# scan port registers more than %.2f ns ahead of the mean %.3f ns (%.3f ns with the pads): instance pad_cells" \
    [expr {$port_skew_limit - $port_skew_guard}] $mean $padded_mean]
foreach item $registers arrival $arrivals cells $choices extra $added {
    lassign $item port inst
    puts [format "  %-13s %-70s %6.3f ns%s" $port [$inst getName] $arrival \
        [expr {[llength $cells] ? [format ", %.2f ns of pads: %s" $extra $cells] : ""}]]
    if {[llength $cells]} {
        puts $channel "[$inst getName] $cells"
    }
}
close $channel
file rename -force $build/eco_port_pads.txt.tmp $build/eco_port_pads.txt
