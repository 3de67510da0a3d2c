# ------------------------------------------------------------------
# feq.toml   Mitchell-FEQ sign-off configuration
# ------------------------------------------------------------------

include = "signoff/feq.limits.toml"
design  = "design.json"

# The flow variant and stage that the checks read; an earlier stage serves
# while the layout is not yet routed (-D stage=4_cts).
[vars]
variant = "base"
stage   = "6_final"

[files]
synth = "build/flow/results/asap7/feq/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/feq/$variant/$stage.odb"
gds   = "build/flow/results/asap7/feq/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------
# Committed hand-off views, written by make views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/feq.lef"
built     = "build/views/feq.lef"

[[rebuilt]]
committed = "views/feq_SS.lib"
built     = "build/views/feq_SS.lib"

[[rebuilt]]
committed = "views/feq_FF.lib"
built     = "build/views/feq_FF.lib"

[[rebuilt]]
committed = "views/feq.sdc"
built     = "build/views/feq.sdc"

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

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned and 16 bits wide at most, so the byte offset and the upper write data are not decoded"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_clk.stage"]
modes  = ["func"]
reason = "datapath reset pin, both edges synchronized by three flops"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_rst_pclk.stage"]
modes  = ["func"]
reason = "APB reset pin, both edges synchronized by three flops"

[[crossing]]
scheme = "reset"
from   = ["u_rst_clk.stage[2]", "u_rst_pclk.stage[2]"]
reason = "each domain's synchronized reset, seen by the other domain through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_core_regs.ack", "u_core_regs.evt_toggle"]
reason = "request and acknowledge of the register handshake, and the event toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_index", "u_apb.req_write", "u_apb.req_wdata"]
to     = ["u_core_regs.index_held", "u_core_regs.write_held", "u_core_regs.wdata_held"]
reason = "held stable by the APB side while the request is up, taken on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.rdata"]
to     = ["u_apb.prdata"]
reason = "held stable by the core side while the acknowledge is up, taken on the synchronized acknowledge"
