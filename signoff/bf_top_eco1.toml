# =============================================================================
# bf_top_eco1.toml : sign-off of the top level after ECO 1
# =============================================================================
include  = "signoff/bf_top_eco1.limits.toml"
design   = "designs/bf_top_eco1.json"
# The top's layout holds the four partitions' GDS, 12 macros in all, and
# its tools take longer than the stock time-outs allow.
patience = 3

# The released top, whose GDS takes the ECO partition's, and the patched
# RTL's synthesis
[files]
synth = "build/eco1/bf_top/1_synth.v"
odb   = "build/bf_top/6_final.odb"
gds   = "build/eco1/bf_top/6_final.gds"

# =============================================================================
# ECO
# =============================================================================

# Nothing of the top's layout changes: its netlist, placement, routing,
# pins and outline are the release's.
[frozen]
start  = "build/bf_top/6_final.odb"
keep   = ["netlist", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/bf_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bf_top_shift.sdc"]

# scan_clk on the dfe_clk ports in shift mode, as the partitions' front-end
# registers see it behind their scan_clk pins (constraints/bf_top_shift.sdc)
[[timing.clock]]
name           = "scan_clk_fe*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.120]

# =============================================================================
# Port budgets outside the specification's modes
# =============================================================================

# Functional ports and the core reset in shift mode, timed against
# scan_clk by the tester
[[timing.port]]
name     = "core_rst_n"
modes    = ["shift"]
input_ns = [0.0, 2.5]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "stat_*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "fe*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan ports in functional mode, where the chains are capture paths
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.38]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.38]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and static scan controls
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

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name   = "bf_partition"
lef    = "build/eco1/bf_partition/views/bf_partition.lef"
gds    = "build/eco1/bf_partition/6_final.gds"
lib    = { slow = "build/eco1/bf_partition/views/bf_partition_ss.lib", typical = "build/eco1/bf_partition/views/bf_partition_tt.lib", fast = "build/eco1/bf_partition/views/bf_partition_ff.lib" }
report = "build/signoff/bf_partition_eco1/report.json"

# =============================================================================
# Simulation models of kit cells
# =============================================================================
[sim]
models = ["build/eco1/src/tb/models/ICGx1_ASAP7_75t_R.sv", "build/eco1/src/tb/models/ICGx2_ASAP7_75t_R.sv",
          "build/eco1/src/tb/models/ICGx3_ASAP7_75t_R.sv", "build/eco1/src/tb/models/ICGx4_ASAP7_75t_R.sv"]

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
# In shift mode the tester drives core_rst_n on scan_clk like any input,
# and the synchronizer's bypass passes it.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage[*]_reg"]
reason = "core reset, asserted asynchronously and released through the top's reset synchronizer"

# The partition's pin is no flip-flop: the synchronizer behind it is the
# partition's u_fe_reset_sync, whose reset crossing the partition's own
# sign-off judges.
[[crossing]]
scheme = "other"
from   = ["dfe_rst_n*"]
to     = ["u_part*.dfe_rst_n"]
reason = "each front end's reset into its partition, asserted asynchronously and released through the partition's front-end reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["dfe_rst_n0", "dfe_rst_n1", "dfe_rst_n2", "dfe_rst_n3"]
to     = ["u_dfe_reset_sync*.stage[0]_reg"]
reason = "each front end's reset, read as a status level on core_clk through a two-stage bf_sync"

# =============================================================================
# Supply feed
# =============================================================================

# The block sits under a bump array of 40 um pitch per rail, VDD and VSS
# staggered by 20 um, each bump landing on the M9 strap below it.
[power]
sources.VDD = [
  ["M9", 8.56, 20.0], ["M9", 8.56, 60.0], ["M9", 8.56, 100.0], ["M9", 8.56, 140.0],
  ["M9", 48.56, 20.0], ["M9", 48.56, 60.0], ["M9", 48.56, 100.0], ["M9", 48.56, 140.0],
  ["M9", 88.56, 20.0], ["M9", 88.56, 60.0], ["M9", 88.56, 100.0], ["M9", 88.56, 140.0],
  ["M9", 128.56, 20.0], ["M9", 128.56, 60.0], ["M9", 128.56, 100.0], ["M9", 128.56, 140.0],
  ["M9", 168.56, 20.0], ["M9", 168.56, 60.0], ["M9", 168.56, 100.0], ["M9", 168.56, 140.0],
  ["M9", 208.56, 20.0], ["M9", 208.56, 60.0], ["M9", 208.56, 100.0], ["M9", 208.56, 140.0],
  ["M9", 248.56, 20.0], ["M9", 248.56, 60.0], ["M9", 248.56, 100.0], ["M9", 248.56, 140.0],
  ["M9", 288.56, 20.0], ["M9", 288.56, 60.0], ["M9", 288.56, 100.0], ["M9", 288.56, 140.0],
]
sources.VSS = [
  ["M9", 26.16, 20.0], ["M9", 26.16, 60.0], ["M9", 26.16, 100.0], ["M9", 26.16, 140.0],
  ["M9", 66.16, 20.0], ["M9", 66.16, 60.0], ["M9", 66.16, 100.0], ["M9", 66.16, 140.0],
  ["M9", 106.16, 20.0], ["M9", 106.16, 60.0], ["M9", 106.16, 100.0], ["M9", 106.16, 140.0],
  ["M9", 146.16, 20.0], ["M9", 146.16, 60.0], ["M9", 146.16, 100.0], ["M9", 146.16, 140.0],
  ["M9", 186.16, 20.0], ["M9", 186.16, 60.0], ["M9", 186.16, 100.0], ["M9", 186.16, 140.0],
  ["M9", 226.16, 20.0], ["M9", 226.16, 60.0], ["M9", 226.16, 100.0], ["M9", 226.16, 140.0],
  ["M9", 266.16, 20.0], ["M9", 266.16, 60.0], ["M9", 266.16, 100.0], ["M9", 266.16, 140.0],
  ["M9", 306.16, 20.0], ["M9", 306.16, 60.0], ["M9", 306.16, 100.0], ["M9", 306.16, 140.0],
]
