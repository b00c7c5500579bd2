#!/bin/bash
set -u -o pipefail

fail() {
  echo "netlist_bench: FAIL: $*"
  exit 1
}

usage="usage: scripts/netlist_bench.sh NETLIST TEST..."
[ $# -ge 2 ] || fail "$usage"
netlist=$(realpath -m "$1")
shift
tests=("$@")
[ -f "$netlist" ] || fail "missing netlist $netlist"

# another bench, for example a patched copy, is named from the caller's folder
bench=tb/slss_tb.sv
[ -z "${NETLIST_BENCH_TB:-}" ] || bench=$(realpath -m "$NETLIST_BENCH_TB")

# the bench reads its cases relative to the checkout
cd "$(dirname "$0")/.."

work=${NETLIST_BENCH_WORK:-build/netlist_bench}
threads=${NETLIST_BENCH_THREADS:-3}
limit=${NETLIST_BENCH_TIMEOUT:-3600}
seed=${NETLIST_BENCH_SEED:-11}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "missing kit Liberty $liberty"
for source in "$bench" tests/scan/sg13g2_slgcp_1.v constraints/slss_func.sdc scripts/gate_workload.py; do
  [ -f "$source" ] || fail "missing $source"
done
mkdir -p "$work/models" || fail "cannot make $work"

period=$(sed -n 's/^create_clock .*-name clk_core .*-period \([0-9.]*\) .*/\1/p' constraints/slss_func.sdc)
[ -n "$period" ] || fail "constraints/slss_func.sdc defines no clk_core period"

# cell models from Liberty, as for the workload on the netlist
sram=$kit/sg13g2_sram/verilog
models=("$work/models/liberty_cells.v" tests/scan/sg13g2_slgcp_1.v)
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist; do
  models+=("$sram/$macro.v")
done
cores=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]:1}" "${cores[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done

# one build serves every call with the same netlist, bench and script
stamp=$(cat "$netlist" "$bench" "$0" | sha256sum | cut -d' ' -f1)
if [ -x "$work/obj/slss_tb" ] && [ "$(cat "$work/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "netlist_bench: reusing the build in $work/obj"
else
  rm -rf "$work/obj" "$work/stamp"
  start=$SECONDS
  yosys -q -l "$work/models/yosys.log" \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/models/liberty_cells.v" \
    > /dev/null 2>&1 || fail "yosys cannot read $liberty, see $work/models/yosys.log"
  python3 scripts/gate_workload.py prepare --netlist "$netlist" --models "${models[@]}" --out "$work/netlist.v" \
    || fail "cannot prepare $netlist"

  # Registers and memories start at random values, and --x-initial-edge gives the regions
  # behind the closed gates the reset edge that a four-state simulator sees at time 0.
  timeout "$limit" verilator --cc --exe --main --timing -j "$threads" --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-initial-edge \
    --output-split 20000 --output-split-cfuncs 2000 \
    --top-module slss_tb --Mdir "$work/obj" -o slss_tb \
    "$bench" "${models[@]}" "${cores[@]}" "$work/netlist.v" > "$work/build.log" 2>&1
  status=$?
  [ $status -ne 124 ] || fail "Verilator ran past $limit s"
  [ $status -eq 0 ] || { grep -m 20 "%Error" "$work/build.log"; fail "Verilator cannot read the design, see $work/build.log"; }

  bash scripts/bench_flags.sh "$work/obj" || fail "no bench flags for $work/obj"
  timeout "$limit" make -C "$work/obj" -f Vslss_tb.mk -f bench_flags.mk -j "$threads" slss_tb \
    >> "$work/build.log" 2>&1
  status=$?
  [ $status -ne 124 ] || fail "the C++ build ran past $limit s"
  [ $status -eq 0 ] || { grep -m 20 "error" "$work/build.log"; fail "the C++ build fails, see $work/build.log"; }
  echo "$stamp" > "$work/stamp"
  echo "netlist_bench: built in $((SECONDS - start)) s"
fi

# A run passes when its last bench line is BENCH PASS with no failure before it.
failed=0
for test in "${tests[@]}"; do
  log=$work/$test.log
  start=$SECONDS
  timeout "$limit" "$work/obj/slss_tb" +test="$test" +period_ns="$period" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  verdict=PASS
  reason=""
  if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    verdict=FAIL
    reason=$(grep -m 1 "BENCH FAIL\|%Error\|Assertion failed" "$log")
  elif [ $status -eq 124 ]; then
    verdict=FAIL
    reason="ran past $limit s"
  elif [ $status -ne 0 ]; then
    verdict=FAIL
    reason="exited with $status"
  elif [ "$(grep "^BENCH " "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict=FAIL
    reason="no verdict"
  fi
  echo "netlist_bench: test=$test $verdict in $((SECONDS - start)) s${reason:+: $reason}"
  [ $verdict = PASS ] || failed=1
done

[ $failed -eq 0 ] || fail "a run fails on $netlist, see $work"
echo "netlist_bench: PASS"
