# Routed results: timing at ss and ff with extracted parasitics, routing and cells
# Each corner is timed in a session of its own (REPORT_CORNER slow or fast): with both loaded,
# the fast corner took the slow corner's delays and its rows repeated the slow ones (run 029).
# The fast session writes its rows for the slow one, which writes the report.

source flow/lib/common.tcl
set ::clock_tree_built 1
set corner $::env(REPORT_CORNER)
set views $::env(VIEWS_DIR)
open_stage final $corner func [list {} $views/${design_top}_[dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner].spef]

proc timing_rows {corner} {
    set rows {}
    foreach clock {clk_mc clk_fab clk_ring} {
        foreach side {max min} {
            set worst 1e30
            set total 0.0
            set failing 0
            foreach pin [sta::endpoints] {
                set slack [sta::endpoint_slack $pin $clock $side]
                if {$slack > 1e20} continue
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            lappend rows [format "  %-5s %-9s %-5s WNS %8.3f ns  TNS %10.3f ns  failing %d" $corner $clock \
                [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing]
        }
    }
    return $rows
}

proc hold_paths {} {
    set lines {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        lappend lines [format "  %8.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    return $lines
}

set fast_file $build/final.report_fast.txt
if {$corner eq "fast"} {
    set channel [open $fast_file w]
    puts $channel [join [timing_rows fast] \n]
    puts $channel "worst hold paths at ff"
    puts $channel [join [hold_paths] \n]
    close $channel
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} > $build/final.hold_path_ff.txt
    exit
}
require {[file exists $fast_file]} "no fast-corner rows in $fast_file: run the fast session first"
set channel [open $fast_file]
set fast_rows [read -nonewline $channel]
close $channel

set block [ord::get_db_block]
set report [open $build/final.report.txt w]

# setup and hold by clock and corner
puts $report "timing, func mode, extracted parasitics, propagated clocks, one corner a session"
puts $report [join [timing_rows slow] \n]
puts $report $fast_rows

puts $report ""
puts $report "worst clk_mc setup paths"
foreach path [find_timing_paths -path_group clk_mc -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "  %8.3f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "worst hold paths at ss"
puts $report [join [hold_paths] \n]

# routing
set markers 0
if {[file exists $build/route.drc.rpt]} {
    set channel [open $build/route.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $report ""
puts $report [format "router violations       %d" $markers]

# cells
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $report [format "placed cells            %d (no taps or fill)" $cells]
puts $report [format "cell area               %.0f um2" $area]
close $report

report_checks -path_delay max -path_group clk_mc -format full_clock_expanded -fields {slew cap fanout} > $build/final.clk_mc_path.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} > $build/final.hold_path.txt
