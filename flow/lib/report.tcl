# Placement reports: cells, utilization and setup timing at ss
# Usage: REPORT_STAGE=placed openroad flow/lib/report.tcl

source flow/lib/common.tcl
set stage $::env(REPORT_STAGE)
open_stage $stage
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build/$stage.report.txt w]

# cells and areas
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set kinds [dict create flops 0 clock_gates 0 lockups 0 buffers 0 taps 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match *tapvpwrvgnd* $name]} {
        set tap_area [expr {$tap_area + $area}]
        dict incr kinds taps
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sky130_fd_sc_hd__s*df* $name]} { dict incr kinds flops }
    if {[string match sky130_fd_sc_hd__sdlclkp* $name]} { dict incr kinds clock_gates }
    if {[string match sky130_fd_sc_hd__dlxtn* $name]} { dict incr kinds lockups }
    if {[regexp {__(clk)?buf_} $name]} { dict incr kinds buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# core height for the target, keeping the outline 2:1 and the margins
set needed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $utilization_target}]
set linear [expr {4 * $core_margin_y - 2 * $core_margin_x}]
set height_for_target [expr {(-$linear + sqrt($linear * $linear + 8 * $needed)) / 4}]

puts $report [format "placed cells            %d (taps %d left out)" $cells [dict get $kinds taps]]
puts $report [format "  scan flops            %d" [dict get $kinds flops]]
puts $report [format "  clock gates           %d" [dict get $kinds clock_gates]]
puts $report [format "  lockup latches        %d" [dict get $kinds lockups]]
puts $report [format "  buffers               %d" [dict get $kinds buffers]]
puts $report [format "cell area               %.0f um2" $cell_area]
puts $report [format "tap area                %.0f um2" $tap_area]
puts $report [format "macro area              %.0f um2" $macro_area]
puts $report [format "core area               %.0f um2 (%.2f x %.2f um)" $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "utilization             %.2f %%" $utilization]
puts $report [format "core height for %.0f %%  %.1f um" $utilization_target $height_for_target]

# setup slack by clock
puts $report ""
puts $report "setup at ss, ideal clocks, placement parasitics"
foreach clock {clk_mc clk_fab clk_ring} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach pin [sta::endpoints] {
        set slack [sta::endpoint_slack $pin $clock max]
        if {$slack > 1e20} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $report [format "  %-9s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $clock $worst $total $failing]
}

puts $report ""
puts $report "worst clk_mc paths"
foreach path [find_timing_paths -path_group clk_mc -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "  %8.3f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -path_group clk_mc -format full_clock_expanded -fields {slew cap fanout} > $build/$stage.clk_mc_path.txt
