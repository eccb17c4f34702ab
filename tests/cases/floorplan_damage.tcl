# Damage for check_floorplan: each edit below must turn one of its checks into a failure

set block [ord::get_db_block]

# bank 5 turned so that port 0 faces south
foreach inst [$block getInsts] {
    if {[string match {bank\\\[5\\\]*.macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# the first channel loses its keep-out
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        break
    }
}

# a data path pin moved to the north edge
set pin [lindex [[$block findBTerm dp_tag_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met2] 100000 [expr {[$die yMax] - 1000}] 100140 [$die yMax]

# chain 3 cut short: its second flop is skipped
set first [lindex [lmap iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {$iterm getInst}] 0]
set second_net [[$first findITerm Q] getNet]
foreach iterm [$second_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set second [$iterm getInst]
    }
}
set third_scan [lindex [lmap iterm [[[$second findITerm Q] getNet] getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}] 0]
$third_scan disconnect
$third_scan connect $second_net

# met5 allowed for signals
set signal_layers met1-met5
