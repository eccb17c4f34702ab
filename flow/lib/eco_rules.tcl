# Rule repairs on the routed database, for the ECO's first round
# Each reads the timing of the session's extracted parasitics, so it must run before any edit
# that leaves a net without them. New buffers and copies are placed where they are wanted and
# legalized by the round's detailed placement; their nets are laid again by eco_reroute.

proc rules_location {x y} {
    return [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}

# Latest slew at a pin over the loaded corners, in ns (an unconstrained pin reads 0)
proc rules_slew {pin} {
    set slew [get_property $pin slew_max]
    return [expr {$slew eq "" ? 0.0 : $slew}]
}

# Input pins of a net, antenna diodes included
proc rules_loads {net} {
    return [get_pins -of_objects $net -filter "direction==input"]
}

# Data nets with a load pin over the slew limit less the margin, or a driver over its
# capacitance limit; clock nets are left to rules_clock_slew.
# A net that a clock driver's copy joined (its enables) is held to rules_grown_margin, since its
# new pins have no extracted parasitics: in trial 5 the scan enable pins of gate copies read
# 1.566 ns at sign-off on a net that had stood under the 1.35 ns figure before the copies.
proc rules_electrical_nets {} {
    global rules_slew_limit rules_slew_margin rules_grown_margin rules_grown_nets
    set threshold [expr {$rules_slew_limit * (1.0 - $rules_slew_margin / 100.0)}]
    set grown_threshold [expr {$rules_slew_limit * (1.0 - $rules_grown_margin / 100.0)}]
    if {![info exists rules_grown_nets]} {
        set rules_grown_nets [dict create]
    }
    set nets [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [rules_slew $pin]
        if {$slew <= $grown_threshold} continue
        set net [get_nets -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        if {$slew <= $threshold && ![dict exists $rules_grown_nets [[sta::sta_to_db_net $net] getName]]} continue
        dict set nets [get_full_name $net] [format "slew %.3f ns at %s" [rules_slew $pin] [get_full_name $pin]]
    }
    set output ""
    tee -quiet -variable output {report_check_types -max_capacitance -violators}
    foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $output] {
        set pins [get_pins -quiet $pin]
        if {![llength $pins]} {
            set ports [get_ports -quiet $pin]
            require {[llength $ports] == 1} "capacitance violator $pin not found"
            dict set nets [[[[ord::get_db_block] findBTerm $pin] getNet] getName] "port:$pin"
            continue
        }
        set net [get_nets -of_objects $pins]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        dict set nets [get_full_name $net] "capacitance at $pin"
    }
    return $nets
}

# Splits every such net under buffers. A net driven by a macro or a logic cell gets one buffer
# at its driver, so that the driver sees only a short wire; a net driven by a repeater, whose
# slew comes from its wire, gets one buffer at the center of each cluster of its loads, at most
# rules_split_loads each and within rules_split_span um: the first trial's one buffer at the
# center of the clock mux select net's nine loads, which lie at the three clock roots, drove
# all three branches and left the mux pins at 1.97 ns. An input port over the capacitance that its driving cell allows gets
# a buffer at the port, a clock buffer on a clock net.
proc rules_electrical {} {
    global rules_split_loads rules_split_span rules_buffer rules_small_buffer rules_clock_buffer
    set nets [rules_electrical_nets]
    set index 0
    dict for {name reason} $nets {
        set net [get_nets $name]
        set loads [rules_loads $net]
        set db_net [sta::sta_to_db_net $net]
        if {[string match port:* $reason]} {
            set port [string range $reason 5 end]
            lassign [[lindex [$db_net getBTerms] 0] getFirstPinLocation] found px py
            require {$found} "port $port has no pin location"
            set cell [expr {[$db_net getSigType] eq "CLOCK" ? $rules_clock_buffer : $rules_buffer}]
            insert_buffer -net $net -load_pins $loads -buffer_cell $cell -buffer_name rules_split_$index -location [rules_location $px $py]
            puts "rules: port $port over its capacitance limit: [llength $loads] loads under a $cell at the port"
            incr index
            continue
        }
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        require {$driver ne ""} "net $name ($reason) has no driving pin"
        set driver_inst [[sta::sta_to_db_pin $driver] getInst]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
        set repeater [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$driver_inst getMaster] getName]]
        if {!$repeater} {
            insert_buffer -net $net -load_pins $loads -buffer_cell $rules_small_buffer \
                -buffer_name rules_split_$index -location [rules_location $dx $dy]
            puts "rules: net $name ($reason): [llength $loads] loads under one buffer at the driver"
            incr index
            continue
        }
        set points [lmap pin $loads {concat [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] [list $pin]}]
        set groups [spanned_clusters $points $rules_split_loads $rules_split_span]
        foreach cluster $groups {
            lassign $cluster center pins
            insert_buffer -net $net -load_pins $pins -buffer_cell $rules_buffer \
                -buffer_name rules_split_$index -location [rules_location {*}$center]
            incr index
        }
        puts "rules: net $name ($reason): [llength $loads] loads under [llength $groups] buffers at their centers"
    }
    return [dict size $nets]
}

# Clock nets over the clock slew figure at ss
# A clkbuf_8 becomes a clkbuf_16. A driver that cannot grow, or a net still over the figure
# after the resize or wider than rules_clock_split_span, keeps one cluster of its loads and
# hands each further cluster to a copy of itself that shares its inputs. Copies stand beside the driver, so that the net above gains only a
# short stub: run 023's trial put them at their clusters' centers, and the level-one net above
# one split leaf grew to 0.62 pF and 0.93 ns of slew, which made every register below it late.
proc rules_clock_slew {} {
    global rules_clock_slew_ss rules_clock_upsize rules_clock_split_span
    set worst [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set name [get_full_name $net]
        set slew [rules_slew $pin]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
            dict set worst $name $slew
        }
    }
    set block [ord::get_db_block]
    set resized 0
    set copies 0
    dict for {name slew} $worst {
        if {$slew <= $rules_clock_slew_ss} continue
        set db_net [sta::sta_to_db_net [get_nets $name]]
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set action ""
        if {[dict exists $rules_clock_upsize $master]} {
            replace_cell [get_cells [$inst getName]] [dict get $rules_clock_upsize $master]
            incr resized
            set action "resized to [dict get $rules_clock_upsize $master]"
            # The net keeps its extracted parasitics, so the new slew is read again: a leaf whose
            # slew comes from its wire keeps it (a clk_ring leaf of 16 registers stood at 176 ps
            # at tt after the resize in the second trial).
            set slew [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {rules_slew $pin}]]
            append action [format " (%.3f ns)" $slew]
        }
        # A net wider than rules_clock_split_span is split whatever the new slew reads: the
        # resize reads on the old wires, and a clk_ring leaf of 16 registers over 296 um read
        # 0.187 ns at ss after it, but 176 ps at tt at sign-off once laid again.
        set db_points {}
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend db_points [list $x $y]
        }
        set span [span_of $db_points]
        set parts [expr {int(ceil(max($slew / $rules_clock_slew_ss, $span / $rules_clock_split_span)))}]
        if {![dict exists $rules_clock_upsize $master]} {
            set parts [expr {max(2, $parts)}]
        }
        if {$parts > 1} {
            incr copies [rules_copy_driver $inst $parts]
            append action " split over $parts drivers"
        }
        puts [format "rules: clock net %s %.3f ns at ss over %.0f um, driver %s (%s) %s" $name $slew $span [$inst getName] $master $action]
    }
    puts "rules: clock slew: $resized drivers resized, $copies copies"
}

# Copies of a driver, each taking one cluster of its loads; returns the number of copies
proc rules_copy_driver {inst parts} {
    global rules_grown_nets
    set block [ord::get_db_block]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set groups [clusters $points [expr {min($parts, [llength $points])}]]
    lassign [$inst getLocation] x y
    set index 0
    foreach cluster $groups {
        lassign $cluster center members
        if {$index == 0} {
            incr index
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_rules_$index"]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {$input ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $input
                dict set rules_grown_nets [$input getName] 1
            }
        }
        set copy_net [odb::dbNet_create $block "[$inst getName]_rules_$index.out"]
        $copy_net setSigType CLOCK
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
    return [expr {$index - 1}]
}

# Pad cells ahead of the clock input of each scan port register that flow/lib/port_skew.tcl
# listed
proc rules_port_pads {file} {
    set block [ord::get_db_block]
    set channel [open $file]
    set count 0
    foreach line [split [read $channel] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        require {[regexp {^(\S+)\s+(.+)$} [string trim $line] -> name cells]} "unreadable line in $file: $line"
        set inst [$block findInst $name]
        require {$inst ne "NULL"} "port register $name not found"
        lassign [$inst getLocation] x y
        foreach cell [split $cells] {
            set net [[$inst findITerm CLK] getNet]
            insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/CLK] \
                -buffer_cell $cell -buffer_name rules_port_pad_$count -location [rules_location $x $y]
            incr count
        }
        puts "rules: $name: pad cells $cells ahead of its clock"
    }
    close $channel
    return $count
}
