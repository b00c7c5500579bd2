#!/bin/bash
set -u -o pipefail

fail() {
  echo "gate_workload: FAIL: $*"
  exit 1
}

usage="usage: scripts/gate_workload.sh [--self-test] NETLIST"
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
[ $# -eq 1 ] || fail "$usage"
netlist=$(realpath -m "$1")
[ -f "$netlist" ] || fail "missing netlist $netlist"

# the bench reads its cases relative to the checkout
cd "$(dirname "$0")/.."

work=${GATE_WORKLOAD_WORK:-build/power}
out=${GATE_WORKLOAD_OUT:-build/checks}
threads=${GATE_WORKLOAD_THREADS:-4}
limit=${GATE_WORKLOAD_TIMEOUT:-7200}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "missing kit Liberty $liberty"
for source in tb/slss_tb.sv tests/power/workload_dump.sv tests/power/workload_trace.vlt tests/scan/sg13g2_slgcp_1.v \
    constraints/slss_func.sdc scripts/vcd_window.py; do
  [ -f "$source" ] || fail "missing $source"
done
mkdir -p "$work/models" "$out" || fail "cannot make $work or $out"

# clk_core period of the SDC
period=$(sed -n 's/^create_clock .*-name clk_core .*-period \([0-9.]*\) .*/\1/p' constraints/slss_func.sdc)
[ -n "$period" ] || fail "constraints/slss_func.sdc defines no clk_core period"

# Cell models come from Liberty, as in the scan shift check, because the kit's own Verilog
# models race a zero-delay clock tree. The clock gate has no function there.
yosys -q -l "$work/models/yosys.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/models/liberty_cells.v" \
  > /dev/null 2>&1 || fail "yosys cannot read $liberty, see $work/models/yosys.log"
python3 scripts/gate_workload.py cells --models "$work/models/liberty_cells.v" --out "$work/models/cells.v" \
  || fail "cannot write the traced cell models"
sram=$kit/sg13g2_sram/verilog
macros=()
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist; do
  macros+=("$sram/$macro.v")
done
models=("$work/models/cells.v" tests/scan/sg13g2_slgcp_1.v "${macros[@]}")
cores=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}" "${cores[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done

# Returns 0 when the bench passes and the dump covers both windows, 1 when the bench fails
# and 2 when the run cannot be judged.
run_workload() {
  local label=$1 design=$2 log=$3
  local folder=$work/$label
  rm -rf "$folder"
  mkdir -p "$folder"

  python3 scripts/gate_workload.py prepare --netlist "$design" --models "${models[@]}" \
    --out "$folder/netlist.v" || return 2

  # Registers and memories start at random values. A reset that starts at 0 gives no falling
  # edge, and the regions behind the closed gates get no clock during reset, so they would keep
  # their random state, which hardware never does, and the bench would fail on some seeds.
  # --x-initial-edge fires the edges that a four-state simulator sees from X at time 0.
  local start=$SECONDS
  timeout "$limit" verilator --cc --exe --main --timing --trace --trace-underscore -j "$threads" --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-initial-edge \
    --output-split 20000 --output-split-cfuncs 2000 \
    --top-module slss_tb --Mdir "$folder/obj" -o slss_tb \
    tests/power/workload_trace.vlt tb/slss_tb.sv tests/power/workload_dump.sv \
    "${models[@]}" "${cores[@]}" "$folder/netlist.v" > "$folder/build.log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "gate_workload: $label: Verilator ran past $limit s"
    return 2
  elif [ $status -ne 0 ]; then
    echo "gate_workload: $label: Verilator cannot read the design, see $folder/build.log"
    grep -m 20 "%Error" "$folder/build.log"
    return 2
  fi

  bash scripts/bench_flags.sh "$folder/obj" || { echo "gate_workload: $label: no bench flags"; return 2; }
  timeout "$limit" make -C "$folder/obj" -f Vslss_tb.mk -f bench_flags.mk -j "$threads" slss_tb \
    >> "$folder/build.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "gate_workload: $label: the C++ build ran past $limit s"
    return 2
  elif [ $status -ne 0 ]; then
    echo "gate_workload: $label: the C++ build fails, see $folder/build.log"
    grep -m 20 "error" "$folder/build.log"
    return 2
  fi
  local built=$SECONDS

  local dump=$folder/workload.vcd
  timeout "$limit" "$folder/obj/slss_tb" +test=workload +period_ns="$period" +dump_file="$dump" \
    +verilator+rand+reset+2 +verilator+seed+11 > "$log" 2>&1
  status=$?
  [ $status -ne 124 ] || echo "gate_workload: $label: the simulation ran past $limit s"
  echo "gate_workload: $label: build $((built - start)) s, simulation $((SECONDS - built)) s"
  if [ -f "$dump" ]; then
    echo "gate_workload: $label: dump of $(du -BM "$dump" | cut -f1)"
  fi

  python3 scripts/gate_workload.py judge --log "$log" --vcd "$dump" --status "$status"
}

# A netlist whose result register has a stuck bit must fail the bench, and a missing netlist
# must stop the run before it builds anything. A bad input's output, whose FAIL lines are the
# outcome that the self-test wants, is shown only when the self-test fails on it.
case_fail() {
  local log=$1
  shift
  [ -f "$log" ] && sed 's/^/  | /' "$log"
  fail "$@"
}

if [ $self_test -eq 1 ]; then
  cases=$work/self_test
  mkdir -p "$cases"
  bash scripts/gate_workload.sh "$cases/missing.v" > "$cases/missing.log" 2>&1
  status=$?
  [ $status -ne 0 ] && grep -q "missing netlist" "$cases/missing.log" \
    || case_fail "$cases/missing.log" "self-test: a missing netlist was not refused (status $status)"
  echo "gate_workload: self-test: a missing netlist is refused, as it must be ($cases/missing.log)"

  python3 scripts/gate_workload.py corrupt --netlist "$netlist" --models "${models[@]}" --port "res_tdata[63]" \
    --out "$cases/stuck.v" || fail "self-test: cannot make the bad netlist"
  run_workload stuck "$cases/stuck.v" "$cases/stuck.log" > "$cases/stuck.out"
  status=$?
  [ $status -eq 1 ] || case_fail "$cases/stuck.out" "self-test: the netlist with a stuck result bit was not caught (status $status)"
  echo "gate_workload: self-test: the netlist with a stuck result bit fails the bench, as it must ($cases/stuck.out)"
  rm -f "$work/stuck/workload.vcd"
  echo "gate_workload: self-test PASS"
  exit 0
fi

run_workload netlist "$netlist" "$out/workload.log"
case $? in
  0) ;;
  1) fail "the bench fails on $netlist, see $out/workload.log" ;;
  *) fail "the run could not be judged, see $out/workload.log" ;;
esac

# windows for the power tool
dump=$work/netlist/workload.vcd
for window in full_load idle; do
  python3 scripts/vcd_window.py "$dump" "$out/$window.vcd" --log "$out/workload.log" --window "$window" \
    || fail "cannot cut the $window window from $dump"
done
du -BM "$dump" "$out/full_load.vcd" "$out/idle.vcd"
if [ -z "${GATE_WORKLOAD_KEEP:-}" ]; then
  rm -f "$dump"
fi
echo "gate_workload: PASS"
