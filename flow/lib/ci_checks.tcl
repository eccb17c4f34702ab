# CI checks on the placed database: constraint names, unconstrained endpoints, macros, supplies
# Usage: CHECK_MODE=shift, then CHECK_MODE=func, openroad flow/lib/ci_checks.tcl
# An endpoint fails only if no mode constrains it, so the shift run leaves its list for func.

source flow/lib/common.tcl
set mode $::env(CHECK_MODE)
set failures {}

# constraint names that match nothing
set unmatched {}
rename sta::sta_warn sta::sta_warn_plain
proc sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        lappend ::unmatched $message
    }
    sta::sta_warn_plain $id $message
}
read_libraries
read_db $build/global.odb
set_cell_rules
set_wire_model
read_sdc constraints/$mode.sdc
foreach message $unmatched {
    lappend failures "$mode.sdc: $message"
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set endpoints {}
set listing 0
foreach line [split $text \n] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend endpoints $name
    } else {
        set listing 0
    }
}
set list_file $build/ci_unconstrained.$mode.txt
set channel [open $list_file w]
puts $channel [join [lsort -unique $endpoints] \n]
close $channel
if {$mode eq "func"} {
    set other $build/ci_unconstrained.shift.txt
    require {[file exists $other]} "run the shift check first: $other is missing"
    set channel [open $other]
    set shift_endpoints [split [string trim [read $channel]] \n]
    close $channel
    foreach name [lsort -unique $endpoints] {
        if {$name in $shift_endpoints} {
            lappend failures "unconstrained in every mode: $name"
        }
    }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
        }
    }
}
# Cells are not on their rows until detailed placement, so the grid is judged with the macros only.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

puts "ci checks ($mode): [llength $failures] failures"
foreach failure [lrange $failures 0 49] {
    puts "  $failure"
}
require {![llength $failures]} "[llength $failures] CI check failures in mode $mode"
