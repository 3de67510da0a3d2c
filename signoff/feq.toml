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
committed = "views/feq_func.sdc"
built     = "build/views/feq_func.sdc"

[[rebuilt]]
committed = "views/feq_shift.sdc"
built     = "build/views/feq_shift.sdc"

[[rebuilt]]
committed = "views/feq_func_SS.lib"
built     = "build/views/feq_func_SS.lib"

[[rebuilt]]
committed = "views/feq_func_FF.lib"
built     = "build/views/feq_func_FF.lib"

[[rebuilt]]
committed = "views/feq_shift_SS.lib"
built     = "build/views/feq_shift_SS.lib"

[[rebuilt]]
committed = "views/feq_shift_FF.lib"
built     = "build/views/feq_shift_FF.lib"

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
from   = ["u_apb.req", "u_core_regs.ack", "u_core_regs.evt_toggle", "u_apb.evt_taken"]
reason = "request and acknowledge of the register handshake, the event toggles and the toggles that pclk has taken"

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

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# RTL bugs that the bench must catch
[[fault]]
name  = "llr_clip_16"
patch = "tests/faults/llr_clip_16.patch"
fails = "bench"

[[fault]]
name  = "llr_round_tie"
patch = "tests/faults/llr_round_tie.patch"
fails = "bench"

# Own checks on damaged builds
#
# Each damaged database is written beside the built one and renamed over
# it. Paths stay relative, because an absolute one would reach the real
# build behind the copy's build link.
[[fault]]
name    = "scan_shift"
build   = "odb=build/flow/results/asap7/feq/base/6_final.odb; FEQ_ODB=$odb FEQ_DAMAGED_ODB=$odb.damaged FEQ_SCAN_CHAINS=build/flow/reports/asap7/feq/base/scan_chains.txt openroad -threads 3 -no_init -exit tests/faults/damage_scan.tcl; mv $odb.damaged $odb"
command = "make check-scan"
says    = "do not shift"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb"]

[[fault]]
name    = "scan_order"
build   = "odb=build/flow/results/asap7/feq/base/6_final.odb; FEQ_ODB=$odb FEQ_DAMAGED_ODB=$odb.damaged FEQ_SCAN_CHAINS=build/flow/reports/asap7/feq/base/scan_chains.txt openroad -threads 3 -no_init -exit tests/faults/damage_scan_order.tcl; mv $odb.damaged $odb"
command = "make check-scan"
says    = "(recorded at 700) traced"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb"]

# Two flops of chain 2 trade places in the database and in the chain
# report, so that the chain shifts as recorded but leaves its leaf.
[[fault]]
name    = "scan_tree_order"
build   = "odb=build/flow/results/asap7/feq/base/6_final.odb; chains=build/flow/reports/asap7/feq/base/scan_chains.txt; FEQ_ODB=$odb FEQ_DAMAGED_ODB=$odb.damaged FEQ_SCAN_CHAINS=$chains FEQ_DAMAGED_CHAINS=$chains.damaged openroad -threads 3 -no_init -exit tests/faults/damage_scan_rule.tcl; mv $odb.damaged $odb; mv $chains.damaged $chains"
command = "make check-scan"
says    = "chains [2] leave a leaf or gate and enter it again"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb"]

[[fault]]
name    = "xprop_pready"
build   = "odb=build/flow/results/asap7/feq/base/6_final.odb; FEQ_ODB=$odb FEQ_DAMAGED_ODB=$odb.damaged openroad -threads 3 -no_init -exit tests/faults/damage_xprop.tcl; mv $odb.damaged $odb"
command = "make check-xprop"
says    = "pready is x"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb"]

[[fault]]
name    = "cells"
build   = "odb=build/flow/results/asap7/feq/base/6_final.odb; FEQ_ODB=$odb FEQ_DAMAGED_ODB=$odb.damaged FEQ_FLOW_CONFIG=flow/config.mk FEQ_DAMAGED_CONFIG=flow/config.mk.damaged openroad -threads 3 -no_init -exit tests/faults/damage_cells.tcl; mv $odb.damaged $odb; mv flow/config.mk.damaged flow/config.mk"
command = "make check-cells"
says    = "of flops are behind clock gates, under 90%"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb", "build/flow/results/asap7/feq/base/2_floorplan.odb"]

[[fault]]
name    = "placed"
build   = "odb=build/flow/results/asap7/feq/base/6_final.odb; FEQ_ODB=$odb FEQ_DAMAGED_ODB=$odb.damaged openroad -threads 3 -no_init -exit tests/faults/damage_floorplan.tcl; mv $odb.damaged $odb"
command = "make check-placed"
says    = "T0 is R0, not MY"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb"]

# Clock faults are timed at the typical corner alone
[[fault]]
name    = "clock_open"
build   = "odb=build/flow/results/asap7/feq/base/6_final.odb; FEQ_ODB=$odb FEQ_DAMAGED_ODB=$odb.damaged openroad -threads 3 -no_init -exit tests/faults/damage_clocks.tcl; mv $odb.damaged $odb"
command = "make check-clocks OWN_CORNERS=typical"
says    = "is reached by 0 clocks"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb", "build/flow/results/asap7/feq/base/6_final.spef"]

[[fault]]
name    = "clock_tree"
build   = "odb=build/flow/results/asap7/feq/base/6_final.odb; FEQ_ODB=$odb FEQ_DAMAGED_ODB=$odb.damaged openroad -threads 3 -no_init -exit tests/faults/damage_clock_tree.tcl; mv $odb.damaged $odb"
command = "make check-clocks OWN_CORNERS=typical"
says    = "ps is over 445 ps"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb", "build/flow/results/asap7/feq/base/6_final.spef"]

# The shift constraints of releases 1.0 to 1.2 held scan_en at 1 at the
# port, which closes every clock gate in a timer that reads the kit's
# Liberty: the clock report of shift mode must find the gated registers
# without a clock arrival.
[[fault]]
name    = "shift_case_1_2"
build   = "cp tests/cases/feq_shift_1_2.sdc constraints/feq_shift.sdc"
command = "make check-clocks OWN_CORNERS=typical OWN_MODES=shift"
says    = "register clock pins have no clock arrival"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb", "build/flow/results/asap7/feq/base/6_final.spef"]

# The view check is called without make views, which would build the
# views again where a flow script is newer than them.
[[fault]]
name    = "views_pins"
build   = "python3 tests/faults/damage_views.py --views build/views --damaged build/own/fault/views; mv build/own/fault/views/feq_func_SS.lib build/own/fault/views/feq.lef build/views/"
command = "openroad -python scripts/check_views.py --odb build/flow/results/asap7/feq/base/6_final.odb --views build/views"
says    = "feq_func_SS.lib does not list port fft_tvalid"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb", "build/views/feq.gds", "build/views/feq.lef", "build/views/feq.v", "build/views/feq_SS.spef", "build/views/feq_FF.spef", "build/views/feq_func.sdc", "build/views/feq_shift.sdc", "build/views/feq_func_SS.lib", "build/views/feq_func_FF.lib", "build/views/feq_shift_SS.lib", "build/views/feq_shift_FF.lib"]

[[fault]]
name    = "views_lef_1_0"
build   = "rm build/views/feq.lef; gzip -dc tests/cases/views_1_0/feq.lef.gz > build/views/feq.lef"
command = "openroad -python scripts/check_views.py --odb build/flow/results/asap7/feq/base/6_final.odb --views build/views"
says    = "obstruction shapes on M4 in the keep-out"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb", "build/views/feq.gds", "build/views/feq.lef", "build/views/feq.v", "build/views/feq_SS.spef", "build/views/feq_FF.spef", "build/views/feq_func.sdc", "build/views/feq_shift.sdc", "build/views/feq_func_SS.lib", "build/views/feq_func_FF.lib", "build/views/feq_shift_SS.lib", "build/views/feq_shift_FF.lib"]

# The SDC and slow model of release 1.2.1 were written from the flow's
# own SDC, which leaves scan_en free and gives it no setup arc.
[[fault]]
name    = "views_1_2_1"
build   = "rm build/views/feq_func.sdc build/views/feq_shift_SS.lib; gzip -dc tests/cases/views_1_2_1/feq.sdc.gz > build/views/feq_func.sdc; gzip -dc tests/cases/views_1_2_1/feq_SS.lib.gz > build/views/feq_shift_SS.lib"
command = "openroad -python scripts/check_views.py --odb build/flow/results/asap7/feq/base/6_final.odb --views build/views"
says    = "feq_shift_SS.lib has no setup arc from scan_en"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb", "build/views/feq.gds", "build/views/feq.lef", "build/views/feq.v", "build/views/feq_SS.spef", "build/views/feq_FF.spef", "build/views/feq_func.sdc", "build/views/feq_shift.sdc", "build/views/feq_func_SS.lib", "build/views/feq_func_FF.lib", "build/views/feq_shift_SS.lib", "build/views/feq_shift_FF.lib"]

[[fault]]
name    = "views_keepout"
build   = "odb=build/flow/results/asap7/feq/base/6_final.odb; FEQ_ODB=$odb FEQ_DAMAGED_ODB=$odb.damaged openroad -no_init -exit tests/faults/damage_keepout.tcl; mv $odb.damaged $odb"
command = "openroad -python scripts/check_views.py --odb build/flow/results/asap7/feq/base/6_final.odb --views build/views"
says    = "the database has a shape of VSS on M3 in the keep-out"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb", "build/views/feq.gds", "build/views/feq.lef", "build/views/feq.v", "build/views/feq_SS.spef", "build/views/feq_FF.spef", "build/views/feq_func.sdc", "build/views/feq_shift.sdc", "build/views/feq_func_SS.lib", "build/views/feq_func_FF.lib", "build/views/feq_shift_SS.lib", "build/views/feq_shift_FF.lib"]

# Power and the summary read the outputs of the own checks, which make
# signoff writes after its sign-off run, so both faults wait for a release.
# check-power fails on a clean copy while the partial load is pending, so
# the power fault remakes power.log from a damaged SPEF and the workload
# dumps, and the summary judges it.
[[fault]]
name    = "power_spef"
build   = "spef=build/flow/results/asap7/feq/base/6_final.spef; POWER_SPEF=$spef POWER_DAMAGED_SPEF=$spef.damaged tclsh tests/faults/damage_power.tcl; mv $spef.damaged $spef; status=0; POWER_ACTIVITY=build/own/power make check-power POWER_FINAL_WORK=build/own/fault/power > build/own/power.log 2>&1 || status=$?; echo $status > build/own/power.status"
command = "make own-summary"
says    = "power_idle_ratio is not pending"
needs   = ["build/flow/results/asap7/feq/base/6_final.odb", "build/flow/results/asap7/feq/base/6_final.spef", "build/own/power/feq_final.v", "build/own/power/workload.vcd", "build/own/power/partial4.vcd", "build/own/power/partial.vcd", "build/own/power/idle.vcd"]
release = true

[[fault]]
name    = "own_summary"
build   = "cd build/own; rm cells.log; grep -v '^result' clocks.log > clocks.log.damaged; mv clocks.log.damaged clocks.log; grep -v '^SIGNOFF ' signoff.log > signoff.log.damaged; mv signoff.log.damaged signoff.log"
command = "make own-summary"
says    = "OWN FAIL (cells: no output"
release = true
