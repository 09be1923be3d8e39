# =============================================================================
# bf_partition.toml : sign-off configuration of the hardened partition
# =============================================================================
include = "signoff/bf_partition.limits.toml"
design  = "designs/bf_partition.json"

[files]
synth = "build/bf_partition/1_synth.v"
odb   = "build/bf_partition/6_final.odb"
gds   = "build/bf_partition/6_final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/bf_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bf_partition_shift.sdc"]

# scan_clk on the scan_clk port in shift mode, as the front-end registers
# see it (constraints/bf_partition_shift.sdc)
[[timing.clock]]
name           = "scan_clk_fe"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.120]

# =============================================================================
# Port budgets of the partition, derived in its SDC
# =============================================================================

# Broadcast, load and control inputs from top registers across the trunk
[[timing.port]]
name     = "bc_*"
input_ns = [0.0, 0.45]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "wl_*"
input_ns = [0.0, 0.45]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "ctl_*"
input_ns = [0.0, 0.45]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

# Status events and st_idle to the top's sticky bits and gate enables
[[timing.port]]
name      = "st_*"
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Front-end outputs, counted from the dfe_clk pin as at the top
[[timing.port]]
name      = "fe_*"
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
against   = "pin"

# The core reset in shift mode, from the tester through the top's bypass
[[timing.port]]
name     = "core_rst_n"
modes    = ["shift"]
input_ns = [0.0, 3.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

# Clocks, resets and static scan controls from the top
[[timing.port]]
name    = "core_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "dfe_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "scan_clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "scan_en"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "scan_mode"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.45]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# =============================================================================
# Bench of the partition on its own, for its regional gate and st_idle
# =============================================================================
[[extra_bench]]
top      = "bf_partition_tb"
files    = ["tb/bf_model_pkg.sv", "tb/bf_partition_tb.sv"]
plusargs = ["+test=gate"]

# =============================================================================
# Macros of the top's RTL, which the bench simulates around the partition
# =============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# =============================================================================
# Simulation models of kit cells
# =============================================================================
[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/ICGx2_ASAP7_75t_R.sv",
          "tb/models/ICGx3_ASAP7_75t_R.sv", "tb/models/ICGx4_ASAP7_75t_R.sv"]

# =============================================================================
# Scan added by the flow
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and scan_mode low"

# =============================================================================
# Clock-domain crossings and asynchronous inputs
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["stop_reg", "u_fifo.read_binary[5]_reg", "u_fifo.read_gray[*]_reg", "u_fifo.read_idle_reg",
          "u_fifo.u_underflow_sync.d_reg", "u_fifo.u_write_pointer_sync.d[*]_reg"]
reason = "FIFO pointers in Gray code (the top bit is shared with the binary count), the stop, idle and underflow flags and the write pointer's launch register, each into a two-stage bf_sync of the other side"

# In shift mode the tester drives core_rst_n on scan_clk like any input,
# and the synchronizer's bypass passes it.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage[*]_reg"]
reason = "core reset, asserted asynchronously and released through the partition's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["dfe_rst_n"]
to     = ["u_fe_reset_sync.stage[*]_reg"]
reason = "front-end reset, asserted asynchronously and released through the front-end reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage[1]_reg", "u_fe_reset_sync.stage[1]_reg"]
reason = "each side's synchronized reset reaches the other side only through a two-stage bf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.entry[*][*]_reg"]
to     = ["fe_data[*]_reg"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.period_start[*]_reg"]
reason = "period flags written with the FIFO words, read only at entries that the synchronized write pointer shows as written"
