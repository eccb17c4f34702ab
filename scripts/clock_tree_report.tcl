# clk_mc insertion delay and skew per regional gate at ss, and clock-path slew where the SDC limits it
# Usage: CLOCK_DATABASE=build/flow/final.odb [CLOCK_SPEF=ss.spef] [CLOCK_LIMITS=file.tcl]
#        [CLOCK_REPORT=file.txt] openroad -exit scripts/clock_tree_report.tcl

source flow/lib/common.tcl
source flow/lib/clock_groups.tcl
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build/clock_tree.report.txt"}]
if {[info exists ::env(CLOCK_LIMITS)]} {
    source $::env(CLOCK_LIMITS)
}

read_libraries
read_db $::env(CLOCK_DATABASE)
set_wire_model
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set failures 0
set lines {}
proc judge {condition text} {
    global failures lines
    if {[uplevel 1 [list expr $condition]]} {
        lappend lines "PASS $text"
    } else {
        lappend lines "FAIL $text"
        incr failures
    }
}

# insertion and skew
set arrivals {}
foreach {pin group} [clock_sinks] {
    if {$group in {fab ring unclocked}} continue
    dict lappend arrivals $group [list [clock_arrival $pin] [get_full_name $pin]]
}
set everything {}
lappend lines "clk_mc at ss, $parasitics, limits $insertion_limit ns insertion and $skew_limit ns skew"
lappend lines [format "  %-8s %6s %8s %8s %8s  %s" group sinks min max skew "latest sink"]
foreach group [lsort -dictionary [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $group]]
    set early [lindex $sorted 0 0]
    lassign [lindex $sorted end] late latest
    lappend everything {*}$sorted
    lappend lines [format "  %-8s %6d %8.3f %8.3f %8.3f  %s" $group [llength $sorted] $early $late [expr {$late - $early}] $latest]
}
judge {[dict size $arrivals] >= 9 && [dict exists $arrivals bank7]} "clk_mc sinks found under every bank gate and the spine ([dict size $arrivals] groups)"
foreach group [lsort -dictionary [dict keys $arrivals]] {
    set times [lmap item [dict get $arrivals $group] {lindex $item 0}]
    set late [tcl::mathfunc::max {*}$times]
    set spread [expr {$late - [tcl::mathfunc::min {*}$times]}]
    judge {$late <= $insertion_limit} [format "%s insertion %.3f ns within %.2f ns" $group $late $insertion_limit]
    judge {$spread <= $skew_limit} [format "%s skew %.3f ns within %.2f ns" $group $spread $skew_limit]
}
set times [lmap item $everything {lindex $item 0}]
set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
judge {$spread <= $skew_limit} [format "clk_mc skew over all %d sinks %.3f ns within %.2f ns" [llength $times] $spread $skew_limit]

# clock-path slew
# Only a limit that the SDC itself sets on clock paths is judged here.
set slew_limit ""
foreach sdc {constraints/func.sdc constraints/shift.sdc} {
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)([0-9.]+)} $line -> value]} {
            set slew_limit $value
        }
    }
    close $channel
}
if {[info exists clock_slew_limit]} {
    set slew_limit $clock_slew_limit
}
if {$slew_limit eq ""} {
    lappend lines "clock-path slew: the SDC sets no clock-path limit"
} else {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    judge {$worst <= $slew_limit} [format "clock-path slew at ss %.3f ns within %.2f ns (%s)" $worst $slew_limit $worst_pin]
}

lappend lines "clock_tree_report: $failures failures"
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} {
    exit 1
}
