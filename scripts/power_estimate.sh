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
odb=${POWER_ODB:-}
spef=${POWER_SPEF:-}
work=${POWER_WORK:-build/power}
activity=${POWER_ACTIVITY:-$work}
threads=${POWER_THREADS:-3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

if [ -n "$odb" ]; then
  [ -f "$odb" ] || fail "database $odb is missing"
  [ -n "$spef" ] || fail "the routed database needs its SPEF (POWER_SPEF)"
else
  [ -f "$netlist" ] || fail "netlist $netlist is missing (make synth)"
fi
[ -z "$spef" ] || [ -f "$spef" ] || fail "SPEF $spef is missing"
[ -f tb/feq_tb.sv ] || fail "testbench tb/feq_tb.sv is missing"
for tool in openroad verilator iverilog vvp sta; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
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
rm -f "$work/power.txt" "$work/power_by_unit.txt" "$work/power_domains.txt"

# Fillers, taps and decaps leave the routed netlist, every other cell stays
if [ -n "$odb" ]; then
  netlist=$work/feq_final.v
  rm -f "$netlist"
  POWER_ODB=$odb POWER_FINAL_NETLIST=$netlist \
    openroad -no_init -exit scripts/power_netlist.tcl > "$work/netlist.log" 2>&1 \
    || fail "openroad wrote no netlist from $odb, see $work/netlist.log"
  grep '^power_netlist:' "$work/netlist.log"
fi

# --------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------

tests=(workload partial4 partial idle)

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

digest=$(md5sum < "$netlist" | cut -d' ' -f1)

# A folder given as POWER_ACTIVITY lends its dumps to a check of other
# parasitics, so the netlist it simulated must be this one.
if [ "$activity" != "$work" ]; then
  [ -f "$activity/netlist.md5" ] || fail "activity folder $activity holds no finished run"
  [ "$(cat "$activity/netlist.md5")" = "$digest" ] || fail "activity in $activity is of another netlist"
else
  for file in netlist.md5 "${tests[@]/%/.vcd}"; do
    rm -f "$work/$file"
  done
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

  for test in "${tests[@]}"; do
    log=$work/$test.log
    "$work/obj/power_bench" +verilator+seed+1 +test=$test +period_ns=0.889 > "$log" 2>&1 \
      || fail "run $test exited with an error on the netlist, see $log"
    grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" \
      || fail "run $test did not pass on the netlist, see $log"
    [ -n "$(figure "$(window_of $test)_start_ns" "$log")" ] && [ -n "$(figure "$(window_of $test)_end_ns" "$log")" ] \
      || fail "run $test printed no $(window_of $test) window"
  done

  # Dumps from each window start, at most $threads at once. Icarus 13 takes
  # $isunknown of a concatenation as unknown, so its bench verdict is not
  # used. The run must instead move exactly the traffic of the Verilator run.
  pids=()
  for test in "${tests[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      sleep 5
    done
    from=$(figure "$(window_of $test)_start_ns" "$work/$test.log")
    rm -f "$work/$test.full.vcd"
    vvp -n "$work/power.vvp" +test=$test +period_ns=0.889 \
      +power_vcd="$work/$test.full.vcd" +power_from_ns="$from" > "$work/$test.icarus.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!tests[@]}"; do
    wait "${pids[$index]}" || fail "Icarus run ${tests[$index]} exited with an error, see $work/${tests[$index]}.icarus.log"
  done

  # Cut each dump at its window end, which the dump must pass
  for test in "${tests[@]}"; do
    traffic "$work/$test.log" > "$work/$test.traffic"
    traffic "$work/$test.icarus.log" > "$work/$test.icarus.traffic"
    [ -s "$work/$test.traffic" ] && cmp -s "$work/$test.traffic" "$work/$test.icarus.traffic" \
      || fail "run $test moves other traffic on Icarus than on Verilator, see $work/$test.icarus.log"
    [ -s "$work/$test.full.vcd" ] || fail "run $test wrote no VCD"

    from=$(figure "$(window_of $test)_start_ns" "$work/$test.log")
    to=$(figure "$(window_of $test)_end_ns" "$work/$test.log")
    awk -v end_ps=$((to * 1000)) '
      /^#[0-9]+/ { if (substr($1, 2) + 0 > end_ps) { print "#" end_ps; cut = 1; exit } }
      { print }
      END { if (!cut) exit 2 }
    ' "$work/$test.full.vcd" > "$work/$test.vcd" || fail "run $test dump ends before its window end $to ns"
    rm -f "$work/$test.full.vcd"
    echo "power_estimate: $test window $from to $to ns, $(du -h "$work/$test.vcd" | cut -f1) VCD"
  done
  echo "$digest" > "$work/netlist.md5"
fi

for test in "${tests[@]}"; do
  [ -s "$activity/$test.vcd" ] || fail "dump $activity/$test.vcd is missing"
done

# --------------------------------------------------------------------
# Power
# --------------------------------------------------------------------

POWER_NETLIST=$netlist \
POWER_LIBS="${libs[*]} $ram_lib" \
POWER_SDC=constraints/feq_func.sdc \
POWER_SPEF=$spef \
POWER_FULL_VCD=$activity/workload.vcd \
POWER_PARTIAL_VCD=$activity/partial4.vcd \
POWER_MIXED_VCD=$activity/partial.vcd \
POWER_IDLE_VCD=$activity/idle.vcd \
POWER_REPORT=$work/power_by_unit.txt \
POWER_SUMMARY=$work/power.txt \
POWER_DOMAINS=$work/power_domains.txt \
  sta -no_init -no_splash -threads "$threads" -exit scripts/power_by_unit.tcl > "$work/power.log" 2>&1 \
  || status=$?
grep -v '^\[WARNING STA-1212\]' "$work/power.log" | grep -v '^Warning' || true
grep -q '^power_by_unit: PASS' "$work/power_by_unit.txt" 2>/dev/null \
  || fail "power_by_unit.tcl did not pass (exit ${status:-0}), see $work/power.log"
echo "power_estimate: PASS, figures in $work/power.txt"
