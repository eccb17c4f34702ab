# Regional groups of clock sinks: each bank gate and the spine and root taps of clk_mc, and
# the fab and ring roots

# Group of a clock net, found by walking up through buffers, inverters and clock gates
proc clock_group {net} {
    global group_of
    set start $net
    set visited {}
    while {![info exists group_of($net)]} {
        if {[llength $visited] > 64} {
            error "clock net [$start getName] reaches no group within 64 stages"
        }
        lappend visited $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set group_of($net) unclocked
            break
        }
        set inst [$driver getInst]
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^bank\[(\d)\]\.u_bank_queue\.u_clock_gate\.gate_cell$} $name -> bank]} {
            set group_of($net) bank$bank
            break
        }
        if {[regexp {^clk_mc_tap_(spine|root)} $name -> tap]} {
            set group_of($net) $tap
            break
        }
        if {[regexp {^u_clock_mux_(\w+)\.} $name -> root]} {
            set group_of($net) [expr {$root eq "mc" ? "trunk" : $root}]
            break
        }
        set master [[$inst getMaster] getName]
        if {[string match *conb* $master]} {
            set group_of($net) unclocked
            break
        }
        if {[string match *dlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match clk_mc_* $name]} {
            set group_of($net) trunk
            break
        } else {
            error "clock net [$net getName] is driven by $master ($name), which is no buffer, gate or root"
        }
    }
    foreach seen $visited {
        set group_of($seen) $group_of($net)
    }
    return $group_of($net)
}

# Clock pins of every register and SRAM, with their group: {pin group ...}
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sinks $pin [clock_group $net]
    }
    return $sinks
}

# Latest rising clock arrival at a pin over the loaded corners, in ns
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
