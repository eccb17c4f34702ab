# Holds a placed database and the flow's settings to the floorplan and scan targets
# Usage: CHECK_DATABASE=build/flow/global.odb [CHECK_DAMAGE=script] openroad -exit scripts/check_floorplan.tcl

source flow/lib/common.tcl
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc judge {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
judge {abs($die_width / $die_height - 2.0) < 0.005} [format "outline %.2f x %.2f um is 2:1, long side east-west" $die_width $die_height]

# Utilization
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
judge {abs($utilization - $utilization_target) <= $utilization_tolerance} \
    [format "utilization %.2f %% of the core is within %.1f of %.1f %%" $utilization $utilization_tolerance $utilization_target]

# SRAM rows and columns
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {[regexp {^bank\[(\d)\]\.u_bank_queue\.u_backlog\.macro$} [plain [$inst getName]] -> bank]} {
        dict set banks $bank $inst
    }
}
judge {[dict size $banks] == 8} "eight SRAMs named bank\[0..7\].u_bank_queue.u_backlog.macro"
if {[dict size $banks] == 8} {
    set north_top [microns [[[dict get $banks 0] getBBox] yMax]]
    set south_bottom [microns [[[dict get $banks 4] getBBox] yMin]]
    for {set bank 0} {$bank < 8} {incr bank} {
        set inst [dict get $banks $bank]
        set box [$inst getBBox]
        set top [microns [$box yMax]]
        set bottom [microns [$box yMin]]
        if {$bank < 4} {
            judge {[$inst getOrient] eq "R0" && $top == $north_top} "bank $bank is in the north row, R0, port 0 facing south"
        } else {
            judge {[$inst getOrient] eq "MX" && $bottom == $south_bottom} "bank $bank is in the south row, MX, port 0 facing north"
            set partner [[dict get $banks [expr {$bank - 4}]] getBBox]
            judge {[$box xMin] == [$partner xMin]} "bank $bank faces bank [expr {$bank - 4}] across the spine"
        }
        set offset [expr {fmod($top - $sram_top_offset, $sram_top_pitch)}]
        judge {min($offset, $sram_top_pitch - $offset) < 0.01} [format "bank %d top edge %.2f um is %.1f um above a multiple of %.1f um" $bank $top $sram_top_offset $sram_top_pitch]
    }
    judge {$die_height - $north_top >= $edge_strip && $die_height - $north_top < $edge_strip + $sram_top_pitch} \
        [format "north strip %.1f um" [expr {$die_height - $north_top}]]
    judge {$south_bottom >= $edge_strip && $south_bottom < $edge_strip + $sram_top_pitch} \
        [format "south strip %.1f um" $south_bottom]

    # channels and their keep-outs
    set blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
    foreach row {{0 1 2 3} {4 5 6 7}} {
        for {set column 0} {$column < 3} {incr column} {
            set west [[dict get $banks [lindex $row $column]] getBBox]
            set east [[dict get $banks [lindex $row [expr {$column + 1}]]] getBBox]
            set gap [microns [expr {[$east xMin] - [$west xMax]}]]
            judge {abs($gap - $channel_width) < 0.5} [format "channel west of bank %d is %.2f um" [lindex $row [expr {$column + 1}]] $gap]
            set covered 0
            foreach box $blockages {
                if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin]
                    && [microns [expr {[$west yMin] - [$box yMin]}]] >= min($channel_mouth, [microns [expr {[$west yMin] - [$core yMin]}]])
                    && [microns [expr {[$box yMax] - [$west yMax]}]] >= min($channel_mouth, [microns [expr {[$core yMax] - [$west yMax]}]])} {
                    set covered 1
                }
            }
            judge {$covered} "channel west of bank [lindex $row [expr {$column + 1}]] and its mouths have a soft blockage"
        }
    }
    set west_gap [microns [[[dict get $banks 0] getBBox] xMin]]
    set spine_bottom [microns [[[dict get $banks 4] getBBox] yMax]]
    set spine_top [microns [[[dict get $banks 0] getBBox] yMin]]
} else {
    set west_gap 0
    set spine_bottom 0
    set spine_top 0
}

# Rows beside macros
set short 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < $min_row_width} { incr short }
}
judge {$short == 0} "no row is shorter than $min_row_width um ($short found)"

# Pins by edge
proc pin_side {bterm} {
    global die_width die_height
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set side inside
    if {$y >= $die_height - 1.0} { set side north }
    if {$y <= 1.0} { set side south }
    if {$x <= 1.0} { set side west }
    if {$x >= $die_width - 1.0} { set side east }
    return [list $side $x $y [$layer getName]]
}

set expected {
    {req*} north {clk_fab rst_fab_n} north {clk_mc rst_mc_n} south {dfi_*} south
    {dp_*} east {ring_* clk_ring rst_ring_n scan_*} west
}
set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set sides [$bterm getName] [pin_side $bterm]
}
foreach {patterns side} $expected {
    set wrong {}
    set count 0
    dict for {name place} $sides {
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            incr count
            lassign $place found x y layer
            set layer_wanted [expr {$side in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
            if {$found ne $side || $layer ne $layer_wanted} { lappend wrong $name }
            if {$side eq "south" && $x >= $west_gap} { lappend wrong $name }
            if {$side eq "east" && ($y <= $spine_bottom || $y >= $spine_top)} { lappend wrong $name }
        }
    }
    judge {$count > 0 && ![llength $wrong]} "$count pins [join $patterns {, }] on the $side edge [expr {[llength $wrong] ? "except [lrange $wrong 0 4]" : ""}]"
}
set order {}
for {set requestor 0} {$requestor < 8} {incr requestor} {
    lappend order [lindex [dict get $sides req${requestor}_valid] 1]
}
judge {$order eq [lsort -real $order]} "requestor groups run 0 to 7 from west to east"

# Scan chains
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    }
}
# Scan inputs and ports that a net reaches, through any buffers that repair added
proc next_stage {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {($pin eq "SCD" && [regexp {__se?df} $master]) || ($pin eq "D" && [string match *dlxtn* $master])} {
            lappend found $inst
        } elseif {[regexp {__(clk)?buf_} $master] && $depth < 8} {
            lappend found {*}[next_stage [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found port:[$bterm getName]
        }
    }
    return $found
}
set lengths {}
set chain_errors {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        lappend chain_errors "chain $chain has no scan ports"
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set previous_root ""
    set latch_pending 0
    while {1} {
        set next [next_stage $net]
        if {$next eq [list port:[$output getName]]} break
        if {[llength $next] != 1 || [string match port:* $next]} {
            lappend chain_errors "chain $chain forks or stops after $length flops at [$net getName]"
            break
        }
        set inst [lindex $next 0]
        if {[string match *dlxtn* [[$inst getMaster] getName]]} {
            set latch_pending 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
            lappend chain_errors "chain $chain meets [plain [$inst getName]] twice or off the list"
            break
        }
        dict set scan_flops $inst 1
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous_root ne "" && $root ne $previous_root && !$latch_pending} {
            lappend chain_errors "chain $chain passes from $previous_root to $root without a lockup latch"
        }
        if {$last ne "" && [string match *first_stage* [plain [$last getName]]]} {
            set partner [string map {first_stage second_stage} [regsub {\$_.*$} [plain [$last getName]] ""]]
            if {![string equal -length [string length $partner] $partner [plain [$inst getName]]]} {
                lappend chain_errors "first stage [plain [$last getName]] feeds [plain [$inst getName]]"
            }
        }
        set previous_root $root
        set latch_pending 0
        set last $inst
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_errors "chain $chain stops at [plain [$inst getName]] with Q open"
            break
        }
    }
    if {$last ne "" && [string match *first_stage* [plain [$last getName]]]} {
        lappend chain_errors "chain $chain ends on the first stage [plain [$last getName]]"
    }
    lappend lengths $length
}
set unchained [llength [lmap {inst seen} $scan_flops {expr {$seen ? [continue] : $inst}}]]
judge {![llength $chain_errors]} "chains are whole, with lockup latches between clock roots and no chain ending on a first stage [lrange $chain_errors 0 2]"
judge {$unchained == 0} "every scan flop is on a chain ($unchained left over)"
if {[llength $lengths] == $scan_chains} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $scan_chains}]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    judge {$spread <= max(2, 0.01 * $mean) && $mean >= 1} "$scan_chains chains of balanced length: $lengths"
} else {
    judge 0 "$scan_chains chains of balanced length"
}

# Routing layers
set layers {}
foreach setting [list $signal_layers $clock_layers] {
    lassign [split $setting -] bottom top
    lappend layers $bottom $top
}
judge {[lsearch -not -inline -all -regexp $layers {^met[1-4]$}] eq ""} "signal and clock routing stays on met1 to met4 ($signal_layers, $clock_layers)"
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getName] eq "met5"} { incr high }
    }
}
judge {$high == 0} "no signal wire on met5 ($high found)"

puts "check_floorplan: $failures failures"
if {$failures} {
    exit 1
}
