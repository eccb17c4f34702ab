# Scan flops and clock-gate test enables
# Every kit flop becomes its scan twin under the same name. SCD stays open until the chains
# are stitched after global placement, and SCE joins scan_en now.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
require {$scan_enable ne "NULL"} "port scan_en has no net"

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    require {$twin ne "NULL"} "[$master getName] has no scan twin"

    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan flops: $swapped"

# Clock gates that synthesis tied off take scan_en, so that shift opens every gate.
set tied 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set driver [$net getFirstOutput]
    require {$driver ne "NULL" && [[$driver getInst] getMaster] eq [$db findMaster sky130_fd_sc_hd__conb_1]} \
        "clock gate [$inst getName] has SCE on [$net getName], which is neither scan_en nor a tie"
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr tied
}
puts "clock gates joined to scan_en: $tied"

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {!$loads} {
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
    }
}
