# Scan chains by location
# Flops are ordered domain by domain along a serpentine of vertical strips, then cut into
# equal chains. A chain that runs from one clock root into another gets a lockup latch on
# the launching flop's clock, and every synchronizer's second stage follows its first stage,
# so that no chain ends on a first stage and a first stage drives only its own second stage.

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

# serpentine order, domain by domain
set strip [expr {200.0 * $dbu}]
set order {}
require {[lsort [dict keys $flops]] eq [lsort $scan_domain_order]} \
    "clock roots [dict keys $flops] differ from the scan domain order $scan_domain_order"
foreach root $scan_domain_order {
    set keyed {}
    foreach inst [dict get $flops $root] {
        if {[dict exists $followed $inst]} continue
        lassign [$inst getLocation] x y
        set column [expr {int($x / $strip)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        lappend order $inst
        if {[dict exists $follower $inst]} {
            lappend order [dict get $follower $inst]
        }
    }
}

# equal chains, never cut after a first stage
set chains $scan_chains
set total [llength $order]
set start 0
set cuts {}
for {set chain 1} {$chain <= $chains} {incr chain} {
    set end [expr {$chain == $chains ? $total : round(double($chain) * $total / $chains)}]
    while {$end < $total && [dict exists $follower [lindex $order [expr {$end - 1}]]]} {
        incr end
    }
    lappend cuts [list $start $end]
    set start $end
}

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
    lassign [lindex $cuts $chain] first last
    set members [lrange $order $first [expr {$last - 1}]]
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
