# ====================================================================
# synth.tcl   Yosys synthesis with inferred clock gates
# ====================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# --------------------------------------------------------------------
# Registers as in the RTL
# --------------------------------------------------------------------

# Memories are mapped to one register per word here, and the CORDIC
# angle ROM that the frontend builds from its case statement to logic.
# Left to synth, memory_dff would register the ROM output and
# opt_mem_widen would merge words, so flop names would no longer
# follow the RTL.
memory_collect
memory_map

# Give pending_beat[104] an init value of 0 so that opt_dff keeps it.
# The bit is only ever loaded with 1 and its start value is free, so it
# would otherwise be folded to a constant. The init value is cleared
# before mapping.
select -assert-count 1 feq_llr_packer*/w:pending_beat
setattr -set init "106'bx0[string repeat x 104]" feq_llr_packer*/w:pending_beat

# --------------------------------------------------------------------
# Coarse synthesis, units kept
# --------------------------------------------------------------------

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# --------------------------------------------------------------------
# Register clock gates
# --------------------------------------------------------------------

# Yosys gates only plain enable flops, so control registers with a
# synchronous reset are first rebuilt with the reset folded into D and the
# enable. Their gate is then open during reset, as the unit gates are.
techmap -map $::env(FEQ_FLOW)/enable_reset_map.v
techmap
opt_merge
opt_clean

# Every group of flops that shares an enable gets one ICG. Its SE pin is
# tied low here and moved to scan_en when the flops are swapped for scan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean

# --------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

setattr -unset init
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# --------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
