include = "signoff/sweetgum_sched.limits.toml"
design = "design.json"
patience = 4

# The power check's run; the idle power script sets them to the idle run
[vars]
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Run-time LEF with antenna gate areas on the input pins; the kit's Liberty
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports, budgeted against scan_clk in shift; in func both are asynchronous, bounded by
# one clk_mc period (constraints/func.sdc)
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Clock-domain crossings
# scan_out needs no entry: in functional mode it is bounded like scan_in, with no clock, so no
# crossing reaches it (constraints/func.sdc).
[[crossing]]
scheme = "synchroniser"
from = ["requestor[*].u_request_fifo.fab_ack", "requestor[*].u_request_fifo.fab_request", "requestor[*].u_request_fifo.mc_ack", "requestor[*].u_request_fifo.mc_request", "requestor[*].u_request_fifo.read_gray", "requestor[*].u_request_fifo.write_gray", "u_config_registers.apply_ack", "u_config_registers.apply_request", "u_config_registers.manual_pending", "u_config_registers.mc_reset", "u_dfi_command.init_complete"]
reason = "FIFO pointers cross in Gray code; the flush and apply handshakes and the status bits are levels held until the other side answers (doc/plan.rst, Clocks, resets and scan)"

[[crossing]]
scheme = "reset"
from = ["rst_mc_n"]
to = ["u_reset_sync_mc.first_stage", "u_reset_sync_mc.second_stage"]
reason = "each reset asserts at once and is released through its own domain's reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_mc_n"]
to = ["u_reset_sync_mc_fab.first_stage", "u_reset_sync_mc_fab.second_stage"]
reason = "rst_mc_n also closes the requestor ports on clk_fab: it asserts there at once and is released through a clk_fab reset_sync of its own (doc/plan.rst, FIFO flush handshake)"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_reset_sync_fab.first_stage", "u_reset_sync_fab.second_stage"]
reason = "each reset asserts at once and is released through its own domain's reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_sync_ring.first_stage", "u_reset_sync_ring.second_stage"]
reason = "each reset asserts at once and is released through its own domain's reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.staged_streak_limit", "u_config_registers.staged_refresh_interval", "u_config_registers.staged_refill", "u_config_registers.staged_rank", "u_config_registers.staged_period", "u_config_registers.staged_manual_mrw", "u_config_registers.staged_manual_command", "u_config_registers.staged_cost_hit", "u_config_registers.staged_cost_act", "u_config_registers.staged_control"]
reason = "staged values are held while the apply request is up, and clk_mc copies them at the edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["requestor[*].u_request_fifo.storage"]
reason = "a FIFO word is written before its write pointer moves, and clk_mc reads it only behind the synchronized Gray pointer"

# The SRAM's address and mask pins carry a 0.04 ns slew limit that no kit cell meets
[[timing.macro_pin]]
name = ["bank*.u_bank_queue.u_backlog.macro/addr0*", "bank*.u_bank_queue.u_backlog.macro/wmask0*", "bank*.u_bank_queue.u_backlog.macro/addr1*"]
reason = "the macro's typical view sets 0.04 ns on these pins, below any kit driver; they are held to the SDC's limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join chain sections of different clock roots"

[[allow]]
what = "unread_input"
names = ["req*_data[33]", "req*_data[32]", "req*_data[31]", "req*_data[30]", "req*_data[29]", "req*_data[1]", "req*_data[0]"]
reason = "address bits 33 to 29 select the channel in the chip's map and bits 1 to 0 are byte lanes, so the scheduler does not store them"
