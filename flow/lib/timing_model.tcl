# Liberty view of the block for one corner, in a session of its own
# Usage: VIEW_CORNER=ss_100C_1v60 openroad flow/lib/timing_model.tcl

source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set ::env(SIGNOFF_ROLE) [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]

read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib
read_db $build/final.odb
read_spef $views/${design_top}_$corner.spef
set ::clock_tree_built 1
read_sdc $views/func_model.sdc

# The model's arcs count from the ports, so each port gets the slew of the block's driving cell
# in place of the cell itself. Without it clk_fab and clk_ring, with about 0.24 pF of wire each,
# switch at once and every arc counts from too short a tree.
read_sdc $views/port_slew_$corner.sdc
puts "mean clock arrival at $corner: [join [lmap clock {clk_mc clk_fab clk_ring} {format "%s %.3f ns" $clock [mean_clock_arrival $clock]}] {, }]"

set model $views/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model.tmp

proc slurp {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}
proc spill {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# derated model for the input checks
# write_timing_model sets the SDC's derates aside, so the input checks came out nominal where
# flat timing derates data and clock apart (0.40 ns optimistic at ss on run 025). A second
# model is written on Liberty and SPEF copies scaled by the early and late factors and read as
# the corner's min and max views, and only its setup and hold arcs are kept, because the top
# derates the clock-to-output arcs on the block's instance itself.
set constraints [slurp $views/func_model.sdc]
require {[regexp {\nset_timing_derate -early ([0-9.]+)\n} $constraints -> factor(min)]} "no early derate in func_model.sdc"
require {[regexp {\nset_timing_derate -late ([0-9.]+)\n} $constraints -> factor(max)]} "no late derate in func_model.sdc"
set cells [slurp $cell_libs/sky130_fd_sc_hd__$corner.lib]
foreach side {min max} {
    # With k_process 1.0 on a nominal process of 1.0, a process of 1.05 scales every cell delay
    # by 1.05 and leaves slews and check times as they are, as set_timing_derate does.
    set scale "\\1\n    k_process_cell_rise : 1.0;\n    k_process_cell_fall : 1.0;"
    require {[regsub {(\n    nom_voltage : [0-9.]+;)} $cells $scale text]} "no nominal voltage in the $corner cell library"
    require {[regsub "library \\(\"sky130_fd_sc_hd__$corner" $text "&_$side" text]} "no library name in the $corner cell library"
    set process [format {(operating_conditions \("%s"\) \{[^\}]*process : )[0-9.]+;} $corner]
    require {[regsub $process $text "\\1$factor($side);" text]} "no process in the $corner operating conditions"
    spill $build/model_${side}_$corner.lib $text
    read_liberty -$side $build/model_${side}_$corner.lib

    # Resistance alone is scaled, so that every net keeps its load.
    exec awk -v factor=$factor($side) {/^\*RES/ {resistors = 1} /^\*END/ {resistors = 0} resistors && NF == 4 {$4 *= factor} 1} \
        $views/${design_top}_$corner.spef > $build/model_${side}_$corner.spef
    read_spef -$side $build/model_${side}_$corner.spef
}
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model.ocv
file delete {*}[glob $build/model_*_$corner.*]

# check arcs from the derated model
set number {-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?}
set lines {}
set check 0
foreach line [split [slurp $model.tmp] \n] derated [split [slurp $model.ocv] \n] {
    require {[regsub -all -- $number $line {}] eq [regsub -all -- $number $derated {}]} "the two models differ at: $line"
    if {[regexp {^\s*timing\(\)} $line]} {
        set check 0
    } elseif {[regexp {timing_type : (setup|hold)_} $line]} {
        set check 1
    }
    lappend lines [expr {$check ? $derated : $line}]
}
spill $model.tmp [join $lines \n]
file delete $model.ocv

# supplies as pg_pin groups
# The timer writes the supply nets as plain input pins, which a top netlist would then have to drive.
set volts [dict get {ss_100C_1v60 1.60 tt_025C_1v80 1.80 ff_n40C_1v95 1.95} $corner]
set text [slurp $model.tmp]
set text [regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n"]
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pin "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    require {[regsub $pin $text $group text] == 1} "no supply pin $supply in the timing model"
}
spill $model $text
file delete $model.tmp
