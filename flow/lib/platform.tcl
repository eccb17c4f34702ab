# Run-time copies of the SRAM views, written under the build folder
# Usage: tclsh flow/lib/platform.tcl OUT_DIR

set out [lindex $argv 0]
set macro sky130_sram_1kbyte_1rw1r_32x256_8
set views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Liberty without the pin slew limit
# The 0.04 ns limit on addr and wmask is met by no kit cell and stops repair_design at ss
# (RSZ-0090), so the flow drops it and the SDC's own limit applies to those pins instead.
set liberty [slurp $views/lib/${macro}_TT_1p8V_25C.lib]
set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $liberty "" liberty]
if {$removed != 3} {
    error "expected the 0.04 ns limit on addr0, wmask0 and addr1, found $removed"
}
spill $out/${macro}_TT_1p8V_25C.lib $liberty

# LEF with antenna gate area
# The kit's LEF states no gate area, so check_antennas would see nothing on nets into the macro.
set lef [slurp $views/lef/$macro.lef]
set lef [string map {"VERSION 5.4 ;" "VERSION 5.7 ;" "NAMESCASESENSITIVE ON ;\n" ""} $lef]
set added [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $lef "\\1\n\\2ANTENNAGATEAREA 0.06 ;" lef]
if {$added != 57} {
    error "expected 57 input pins in $macro.lef, found $added"
}
spill $out/$macro.lef $lef
