include = "signoff/sweetgum_sched.limits.toml"
design = "design.json"

[files]
synth = "build/sweetgum_sched/synth/synth.v"
odb = "build/sweetgum_sched/final/final.odb"
gds = "build/sweetgum_sched/final/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
