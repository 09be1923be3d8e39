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
