# ------------------------------------------------------------------
# feq.toml   Mitchell-FEQ sign-off configuration
# ------------------------------------------------------------------

include = "signoff/feq.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/feq/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/feq/base/6_final.odb"
gds   = "build/flow/results/asap7/feq/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/feq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/feq_shift.sdc"]

# ------------------------------------------------------------------
# Scan added after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after global placement"

# ------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
