#!/usr/bin/env bash
# ====================================================================
# power_estimate.sh   Netlist activity and power of the workloads
# ====================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "power_estimate: FAIL $*" >&2
  exit 1
}

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

netlist=${POWER_NETLIST:-build/flow/results/asap7/feq/base/1_2_yosys.v}
work=${POWER_WORK:-build/power}
threads=${POWER_THREADS:-4}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

[ -f "$netlist" ] || fail "netlist $netlist is missing (make synth)"
[ -f tb/feq_tb.sv ] || fail "testbench tb/feq_tb.sv is missing"
[ -f constraints/feq_func.sdc ] || fail "constraints/feq_func.sdc is missing"

# TT libraries of every flavour in the netlist
nldm=$platform/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$nldm/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
         "$nldm/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
         "$nldm/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
         "$nldm/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
         "$nldm/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz")
done
ram_lib=$nldm/fakeram_256x64.lib
for lib in "${libs[@]}" "$ram_lib"; do
  [ -f "$lib" ] || fail "library $lib is missing"
done

mkdir -p "$work"

# --------------------------------------------------------------------
# Simulators
# --------------------------------------------------------------------

python3 scripts/power_models.py --netlist "$netlist" --output "$work/models.sv" "${libs[@]}"

# Verilator runs judge the netlist and give the windows. Verilator 5.046
# fails inside V3Localize when this bench is built with --trace, so the
# dumps come from Icarus through power_dump.
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module feq_tb --prefix Vpower -o power_bench --Mdir "$work/obj" \
  --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
  -j "$threads" -CFLAGS -O1 \
  "$work/models.sv" "$netlist" tb/feq_tb.sv \
  > "$work/verilator.log" 2>&1 || fail "Verilator build failed, see $work/verilator.log"

iverilog -g2012 -o "$work/power.vvp" -s feq_tb -s power_dump \
  "$work/models.sv" "$netlist" tb/feq_tb.sv scripts/power_dump.sv \
  > "$work/iverilog.log" 2>&1 || fail "Icarus build failed, see $work/iverilog.log"

# --------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------

tests=(workload partial idle)

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value != "") print value }' "$2"
}

window_of() {
  if [ "$1" = idle ]; then echo idle; else echo workload; fi
}

# Traffic lines that both simulators must print alike
traffic() {
  grep -E '^(beats:|registers:|FIGURE )' "$1" || true
}

for test in "${tests[@]}"; do
  log=$work/$test.log
  "$work/obj/power_bench" +verilator+seed+1 +test=$test +period_ns=0.889 > "$log" 2>&1 \
    || fail "run $test exited with an error on the netlist, see $log"
  grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" \
    || fail "run $test did not pass on the netlist, see $log"
  [ -n "$(figure "$(window_of $test)_start_ns" "$log")" ] && [ -n "$(figure "$(window_of $test)_end_ns" "$log")" ] \
    || fail "run $test printed no $(window_of $test) window"
done

# Dumps from each window start. Icarus 13 takes $isunknown of a
# concatenation as unknown, so its bench verdict is not used. The run must
# instead move exactly the traffic of the Verilator run.
for test in "${tests[@]}"; do
  from=$(figure "$(window_of $test)_start_ns" "$work/$test.log")
  rm -f "$work/$test.full.vcd"
  vvp -n "$work/power.vvp" +test=$test +period_ns=0.889 \
    +power_vcd="$work/$test.full.vcd" +power_from_ns="$from" > "$work/$test.icarus.log" 2>&1 &
done
wait

# Cut each dump at its window end
for test in "${tests[@]}"; do
  traffic "$work/$test.log" > "$work/$test.traffic"
  traffic "$work/$test.icarus.log" > "$work/$test.icarus.traffic"
  [ -s "$work/$test.traffic" ] && cmp -s "$work/$test.traffic" "$work/$test.icarus.traffic" \
    || fail "run $test moves other traffic on Icarus than on Verilator, see $work/$test.icarus.log"
  [ -s "$work/$test.full.vcd" ] || fail "run $test wrote no VCD"

  from=$(figure "$(window_of $test)_start_ns" "$work/$test.log")
  to=$(figure "$(window_of $test)_end_ns" "$work/$test.log")
  awk -v end_ps=$((to * 1000)) '
    /^#[0-9]+/ { if (substr($1, 2) + 0 > end_ps) { print "#" end_ps; exit } }
    { print }
  ' "$work/$test.full.vcd" > "$work/$test.vcd"
  rm -f "$work/$test.full.vcd"
  echo "power_estimate: $test window $from to $to ns, $(du -h "$work/$test.vcd" | cut -f1) VCD"
done

# --------------------------------------------------------------------
# Power
# --------------------------------------------------------------------

POWER_NETLIST=$netlist \
POWER_LIBS="${libs[*]} $ram_lib" \
POWER_SDC=constraints/feq_func.sdc \
POWER_FULL_VCD=$work/workload.vcd \
POWER_PARTIAL_VCD=$work/partial.vcd \
POWER_IDLE_VCD=$work/idle.vcd \
POWER_REPORT=$work/power_by_unit.txt \
  sta -no_init -no_splash -threads "$threads" -exit scripts/power_by_unit.tcl > "$work/power.log" 2>&1 \
  || status=$?
grep -v '^\[WARNING STA-1212\]' "$work/power.log" | grep -v '^Warning' || true
grep -q '^power_by_unit: PASS' "$work/power_by_unit.txt" 2>/dev/null \
  || fail "power_by_unit.tcl did not pass (exit ${status:-0}), see $work/power.log"
