# sweetgum_sched floorplan: SRAM rows around the spine, pins by edge, power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# Outline
set core_width [expr {2 * $core_height + 4 * $core_margin_y - 2 * $core_margin_x}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/make_tracks.tcl

# SRAM placement
# Banks 0 to 3 form the north row with port 0 facing south, and banks 4 to 7 the south row,
# mirrored so that port 0 faces north. Bank b and bank b+4 share a column across the spine.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set row_width [expr {4 * $sram_width + 3 * $channel_width}]
set first_column [expr {$core_margin_x + ($core_width - $row_width) / 2 - $column_shift}]
set first_column [expr {0.46 * round($first_column / 0.46)}]

# A macro's top edge sits 0.8 um above a multiple of 6.9 um, where its pins meet the tracks.
set north_top [expr {floor(($die_height - $edge_strip - $sram_top_offset) / $sram_top_pitch) * $sram_top_pitch + $sram_top_offset}]
set north_bottom [expr {$north_top - $sram_height}]
set south_top [expr {ceil(($edge_strip + $sram_height - $sram_top_offset) / $sram_top_pitch) * $sram_top_pitch + $sram_top_offset}]
set south_bottom [expr {$south_top - $sram_height}]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^bank\[(\d)\]\.u_bank_queue\.u_backlog\.macro$} $name -> bank]} {
        error "unexpected SRAM instance $name"
    }
    set column [expr {$bank % 4}]
    set x [expr {$first_column + $column * ($sram_width + $channel_width)}]
    if {$bank < 4} {
        $inst setOrient R0
        $inst setLocation [to_dbu $x] [to_dbu $north_bottom]
    } else {
        $inst setOrient MX
        $inst setLocation [to_dbu $x] [to_dbu $south_bottom]
    }
    $inst setPlacementStatus FIRM
    incr placed
}
require {$placed == 8} "found $placed SRAM instances, expected 8"

# Rows and taps
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $min_row_width
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Channel blockages
# The placer would fill the channels between SRAMs, and routing then overflows at their
# mouths, so each channel and its two mouths get a soft blockage.
for {set channel 0} {$channel < 3} {incr channel} {
    set left [expr {$first_column + ($channel + 1) * $sram_width + $channel * $channel_width}]
    set right [expr {$left + $channel_width}]
    foreach {bottom top} [list $north_bottom $north_top $south_bottom $south_top] {
        create_blockage -soft -region [list $left [expr {$bottom - $channel_mouth}] \
            $right [expr {min($top + $channel_mouth, $die_height - $core_margin_y)}]]
    }
}

# Pin edges
# Every SRAM's pins lie along the edge that faces the spine, and global routing found its
# tightest edges there (run 007), so a soft blockage keeps the placer off a band in front of it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {[$box yMin] / double($dbu)}]
        create_blockage -soft -region [list $left [expr {$edge - $sram_pin_keepout}] $right $edge]
    } else {
        set edge [expr {[$box yMax] / double($dbu)}]
        create_blockage -soft -region [list $left $edge $right [expr {$edge + $sram_pin_keepout}]]
    }
}

# Pins
# Each group is laid out in its listed order at a fixed pitch of whole tracks. A pin's location
# is its center, so it sits half its length inside the edge.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        if {![llength $group]} {
            error "pin pattern $pattern matches no port"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc place_row {names edge start pitch} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical
    set position $start
    foreach name $names {
        switch $edge {
            north {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position [expr {$die_height - 0.5}]] -pin_size {0.14 1.0}}
            south {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0.5] -pin_size {0.14 1.0}}
            west {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0.5 $position] -pin_size {1.0 0.3}}
            east {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_width - 0.5}] $position] -pin_size {1.0 0.3}}
        }
        set position [expr {$edge in {west east} ? $position - $pitch : $position + $pitch}]
    }
    return $position
}

# north: requestors 0 to 7 from west to east, the fabric clock and reset at the middle
set pitch $north_pin_pitch
set group_gap 13.8
set north {}
for {set requestor 0} {$requestor < 8} {incr requestor} {
    set group [pin_names [list req${requestor}_valid req${requestor}_ready req${requestor}_data*]]
    lappend north $group
}
set north_pins [expr {8 * [llength [lindex $north 0]] + 2}]
set north_span [expr {($north_pins - 1) * $pitch + 8 * $group_gap}]
# The requestor pins follow the SRAM columns, so that their nets come down the same channels.
# Left centered on the die with the columns moved west, they stood over two channels instead of
# three, and global routing left 517 edges over capacity along the north edge (run 017).
set position [expr {0.23 + 0.46 * round((($die_width - $north_span) / 2 - $column_shift) / 0.46)}]
for {set requestor 0} {$requestor < 8} {incr requestor} {
    if {$requestor == 4} {
        set position [expr {[place_row [pin_names {clk_fab rst_fab_n}] north $position $pitch] + $group_gap}]
    }
    set position [expr {[place_row [lindex $north $requestor] north $position $pitch] + $group_gap}]
}

# south, west end: the clk_mc entry at the corner, then the DFI phases in order
# These keep 2.76 um (six met2 tracks), so that the row ends west of the first SRAM column:
# at the north edge's 5.52 um it ran on past the column's west edge (check_floorplan).
set pitch 2.76
set position [place_row [pin_names {clk_mc rst_mc_n}] south 20.01 $pitch]
set dfi {}
foreach phase {p0 p1 p2 p3} {
    lappend dfi dfi_address_$phase* dfi_cs_n_$phase dfi_cke_$phase
}
lappend dfi dfi_init_start dfi_init_complete
place_row [pin_names $dfi] south [expr {$position + $group_gap}] $pitch

# west: ring clock and ports, then scan, from north to south about the middle
set west [pin_names {clk_ring rst_ring_n ring_in_valid ring_in_write ring_in_addr* ring_in_data*
    ring_out_valid ring_out_write ring_out_addr* ring_out_data*
    scan_clk scan_mode scan_en scan_in* scan_out*}]
set pitch 2.72
set start [expr {0.34 + 0.68 * round(($die_height + [llength $west] * $pitch) / 2 / 0.68)}]
place_row $west west $start $pitch

# east: data path at the spine
set east [pin_names {dp_tag_valid dp_tag* dp_wr_ready}]
set spine_middle [expr {($north_bottom + $south_top) / 2}]
set start [expr {0.34 + 0.68 * round(($spine_middle + [llength $east] * $pitch / 2) / 0.68)}]
place_row $east east $start $pitch

# Power grid
# met1 rails and met4 straps feed the cells, met5 straps cross the die as the block's supply
# pins, and each SRAM's met4 ring joins the met5 straps above it.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen
