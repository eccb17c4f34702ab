# Hand-off SDC of one mode, as the timer reads constraints/MODE.sdc on the final layout at ss
# Usage: VIEW_MODE=func openroad flow/lib/handoff_sdc.tcl

source flow/lib/common.tcl
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set corner ss_100C_1v60
set ::env(SIGNOFF_ROLE) slow

read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib
read_db $build/final.odb
read_spef $views/${design_top}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# mean register arrival of each clock
set means {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    dict set means $name [mean_clock_arrival $name]
}

set written $views/$mode.timer.sdc
write_sdc -no_timestamp -digits 4 $written
set channel [open $written]
set lines [split [read -nonewline $channel] \n]
close $channel

# Port delays count from the mean register arrival, which the timer holds as a reference pin
# inside the block. A macro has no such pin, so the delays are moved to the clock pin by the
# mean arrival at ss, which reads the same in flat and macro timing. An input arrives that
# much later, and an output is captured that much later, so its delay shrinks by it.
set output {}
set moved 0
set sign {set_input_delay 1 set_output_delay -1}
foreach line $lines {
    if {[regexp {^(set_(?:input|output)_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $line -> command value head tail]} {
        regexp {\-clock \[get_clocks \{(\w+)\}\]} $head -> clock
        set value [expr {$value + [dict get $sign $command] * [dict get $means $clock]}]
        set line [format "%s %.4f %s%s" $command $value $head $tail]
        incr moved
    }
    require {![string match *reference_pin* $line]} "reference pin left in $line"
    lappend output $line
}

set channel [open $views/$mode.sdc w]
puts $channel "# $design_top, $mode mode, written by OpenSTA from the block's constraints on its final layout"
puts $channel "#"
puts $channel "# Port delays count from each clock's edge at its port, ahead of the driving cell set there."
puts $channel "# The block's own constraints count them from the clock's mean arrival at its registers, so"
puts $channel "# that mean arrival at ss is added here to every input delay and taken from every output delay:"
dict for {clock mean} $means {
    puts $channel [format "#   %-9s %.3f ns" $clock $mean]
}
puts $channel "# At another corner the registers' mean arrival differs (see the Liberty views' clock tree"
puts $channel "# paths), and the delays move with it."
puts $channel "#"
puts $channel "# The SRAM derates, on its delays and its check arcs alike, are those of ss. At ff the SRAM"
puts $channel "# takes 1.1 late and 0.6 early, and at tt 1.1 late and 0.9 early, because the SRAM has a"
puts $channel "# typical Liberty view only."
puts $channel "#"
puts $channel [dict get {
    func "# Resets assert asynchronously and leave through reset synchronizers, scan_in reaches only
# deselected scan inputs in this mode and scan_out carries no scan data in it, so all three are
# bounded by one clk_mc period without a hold check. Between clocks run only Gray pointers, handshake levels and held words behind two-flop
# synchronizers, bounded the same way."
    shift "# No functional input is captured and no functional output is read while the chains shift,
# so those ports are false paths in this mode."
} $mode]
puts $channel [join $output \n]
close $channel
file delete $written
puts "hand-off $mode.sdc: $moved port delays moved to the clock pins"
