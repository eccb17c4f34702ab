# Shared OpenROAD set-up for every stage after synthesis

source flow/$::env(BLOCK)/setup.tcl
set build $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set cell_lib(slow) $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib(fast) $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib

proc read_libraries {} {
    global cell_lib sram_master
    read_liberty $cell_lib(slow)
    read_liberty $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib
}

# The fast corner alone, for hold: with both corners in one session the fast corner takes the
# slow corner's delays, as the final report's equal slow and fast rows show (run 020), and the
# ECO's shift-mode round found none of the three hold misses that sign-off found at ff there.
proc read_fast_libraries {} {
    global cell_lib sram_master
    set ::env(SIGNOFF_ROLE) fast
    read_liberty $cell_lib(fast)
    read_liberty $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib
}

# Slow and fast corners in one session, the SRAM's typical view in both
proc read_corner_libraries {} {
    global cell_lib sram_master
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib
    }
}

# Cells that repair must not use: low-power variants, probes and clock delay lines
proc set_cell_rules {} {
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__clkdlybuf4s*}]
}

proc read_views {} {
    global platform sram_master
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $::env(PLATFORM_DIR)/$sram_master.lef
    read_libraries
}

# Wire parasitics and routing layers for estimates before routing
proc set_wire_model {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    source flow/$::env(BLOCK)/wire_rc.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Stages after the clock tree set ::clock_tree_built first, so that the port budgets count
# from the registers' mean clock arrival.
proc read_constraints {{mode func}} {
    global sram_master
    read_sdc constraints/$mode.sdc
    # With both corners in one session, the SRAM gets the fast corner's early derate too.
    if {[sta::multi_scene]} {
        set_timing_derate -cell_delay -early 0.6 [get_lib_cells */$sram_master]
        set_timing_derate -cell_check -early 0.6 [get_lib_cells */$sram_master]
    }
}

# spef: parasitics to read before the constraints, {} or {corner file ...} (a single corner
# takes the corner name {}). The port budgets count from a register near the clock's mean
# arrival, which the constraints pick when they are read, so they must see the extracted tree.
proc open_stage {name {corners slow} {mode func} {spef {}}} {
    global build
    switch -- $corners {
        both {read_corner_libraries}
        fast {read_fast_libraries}
        default {read_libraries}
    }
    read_db $build/$name.odb
    set_cell_rules
    set_wire_model
    foreach {corner file} $spef {
        if {$corner eq ""} {
            read_spef $file
        } else {
            read_spef -corner $corner $file
        }
    }
    read_constraints $mode
}

# Legalization padding
# A tie cell beside some cells breaks npc.2. RESET_B of a scan flop with a tap cell abutting its
# left edge had no access point in every detailed route after the first (DRT-1231, runs 014 and
# 015), so those flops keep a site free on their left. Padding lives in the session, so every
# stage that legalizes sets it.
proc set_padding {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -masters {sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfrtp_2 sky130_fd_sc_hd__sdfrtp_4} -left 1
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
}

# Stop on a condition that the flow must not carry into the next stage
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "flow stopped: $message"
    }
}

# Clock root of a net: the clock mux it comes from, through buffers, inverters and gates
proc clock_root {net} {
    global root_of
    set start $net
    set seen 0
    while {![info exists root_of($net)]} {
        if {[incr seen] > 64} {
            error "clock of [$start getName] does not reach a root mux within 64 stages"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            require {[llength $ports]} "clock net [$net getName] has no driver"
            set root_of($net) port:[[lindex $ports 0] getName]
            break
        }
        set inst [$driver getInst]
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^u_clock_mux_(\w+)\.} $name -> root]} {
            set root_of($net) $root
            break
        }
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master ([$inst getName]), which is no buffer, gate or root mux"
        }
    }
    set root_of($start) $root_of($net)
    return $root_of($net)
}

set_thread_count $::env(THREADS)
