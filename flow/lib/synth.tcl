# Yosys synthesis to sky130hd, run as: yosys -c flow/lib/synth.tcl
# Environment: BLOCK (flow/NAME folder), DESIGN_JSON, PLATFORM_DIR (run-time views), OUT_DIR

yosys -import
source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT_DIR)
set cells_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib

# source list from the design description
set channel [open $::env(DESIGN_JSON)]
set description [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> quoted]} {
    error "no \"files\" list in $::env(DESIGN_JSON)"
}
set sources [regexp -all -inline {[^",\s]+} $quoted]

# cells that must never be mapped
set dont_use {}
foreach pattern {*lpflow* *probe* *_0 sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdlclkp* sky130_fd_sc_hd__dlclkp*} {
    lappend dont_use -dont_use $pattern
}

# read
read_liberty -lib -overwrite $cells_lib
read_liberty -lib $sram_lib
read_slang --top $design_top {*}$sources
hierarchy -check -top $design_top

# generic synthesis, flat
synth -flatten -top $design_top -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

splitnets

# clock gates
# Every register group with a shared enable gets a gate, and its SCE is tied low here and
# joined to scan_en after the floorplan. Registers behind a bank's own gate keep their enables
# in the flop (edfxtp), because that gate already stops them while the bank is idle, and a
# second gate below it would not fit the clk_mc insertion budget.
# clockgate takes whole modules only, so their enables are moved out of the way and back.
select -set banked w:*.u_bank_queue.bank_clk {%co1:+[C]}
dffunmap -ce-only @banked
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
opt_dff -nosdff @banked

# keep register names
# Each flop is named after the register bit it holds, so that equivalence, crossings and
# the SDC find it after flattening.
yosys rename -wire {t:$_*DFF*}

# flops
dfflibmap -liberty $cells_lib {*}$dont_use
opt

# logic
# The delay-oriented ABC script, with no adder cells, because a full adder takes 1.2 ns at ss.
setundef -zero
set script $out/abc.script
set channel [open $script w]
puts $channel "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $channel
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__inv_2\nset_load 0.005"
close $channel
abc -script $script -liberty $cells_lib {*}$dont_use -constr $constraints -D $synthesis_period_ps

# clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

tee -o $out/synth_stat.txt stat -liberty $cells_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
