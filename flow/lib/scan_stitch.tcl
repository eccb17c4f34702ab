# Scan chains by location
# Flops are taken clock root by clock root and cut into equal chains, each of which runs out
# and back across a band of the die from its west end (see "chains by band"). A chain that
# runs from one clock root into another gets a lockup latch on the launching flop's clock,
# and every synchronizer's second stage follows its first stage, so that no chain ends on a
# first stage and a first stage drives only its own second stage.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain_name {inst} {
    return [regsub {\$_.*$} [string map {\\ ""} [$inst getName]] ""]
}

# flops by domain
set flops {}
set by_name [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops $root $inst
    dict set by_name [plain_name $inst] $inst
}

# second stages travel with their first stages
set follower [dict create]
set followed [dict create]
dict for {name inst} $by_name {
    if {![string match *first_stage* $name]} continue
    set partner [string map {first_stage second_stage} $name]
    require {[dict exists $by_name $partner]} "synchronizer flop $name has no $partner"
    dict set follower $inst [dict get $by_name $partner]
    dict set followed [dict get $by_name $partner] 1
}

# chains by band
# Chains take the clock roots in the order given and are filled to equal lengths. Each chain's
# share of a clock root is a band of that root's flops, taken from north to south, and runs
# east along the band's north half and back west along its south half, so that every chain
# starts and ends at the west end of its bands, where the scan ports are. A synchronizer's
# second stage travels with its first stage as one unit.
require {[lsort [dict keys $flops]] eq [lsort $scan_domain_order]} \
    "clock roots [dict keys $flops] differ from the scan domain order $scan_domain_order"
set chains $scan_chains
set total 0
set units_by_root [dict create]
foreach root $scan_domain_order {
    set units {}
    foreach inst [dict get $flops $root] {
        if {[dict exists $followed $inst]} continue
        set members [list $inst]
        if {[dict exists $follower $inst]} {
            lappend members [dict get $follower $inst]
        }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $members]
        incr total [llength $members]
    }
    dict set units_by_root $root [lsort -integer -decreasing -index 1 $units]
}

# a band's units: east along its north half, west along its south half
proc band_order {units} {
    set half [expr {[llength $units] / 2}]
    set north [lsort -integer -index 0 [lrange $units 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 0 [lrange $units $half end]]
    set order {}
    foreach unit [concat $north $south] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

set chain_members [lrepeat $chains {}]
set chain 0
set filled 0
foreach root $scan_domain_order {
    set band {}
    foreach unit [dict get $units_by_root $root] {
        set target [expr {round(double($chain + 1) * $total / $chains)}]
        if {$filled >= $target && $chain < $chains - 1} {
            lset chain_members $chain [concat [lindex $chain_members $chain] [band_order $band]]
            set band {}
            incr chain
        }
        lappend band $unit
        incr filled [llength [lindex $unit 2]]
    }
    lset chain_members $chain [concat [lindex $chain_members $chain] [band_order $band]]
}
require {[tcl::mathop::+ {*}[lmap members $chain_members {llength $members}]] == $total} "chains lost flops"

# wiring
proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[plain_name $inst].scan_out"]
        $q connect $net
    }
    return $net
}

proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    if {[llength $loads]} return
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
        if {$input ne "NULL"} { remove_unloaded $input }
    }
}

set report [open $build/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_members $chain]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    require {$source ne "NULL"} "scan_in\[$chain\] has no net"
    set previous ""
    set domains_seen {}
    foreach inst $members {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous ne "" && [clock_root [[$previous findITerm CLK] getNet]] ne $root} {
            # lockup latch, open while the launching clock is low
            set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$chain.$lockups"]
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $source
            set source [odb::dbNet_create $block "scan_lockup_$chain.$lockups.q"]
            [$latch findITerm Q] connect $source
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set source [output_net $inst]
        set previous $inst
        if {$root ni $domains_seen} { lappend domains_seen $root }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    if {$old ne "NULL"} { remove_unloaded $old }
    puts $report "chain $chain: [llength $members] flops, domains $domains_seen, first [plain_name [lindex $members 0]], last [plain_name [lindex $members end]]"
}
puts $report "lockup latches: $lockups"
close $report
puts "scan chains: $chains over $total flops, $lockups lockup latches"
