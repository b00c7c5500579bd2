#!/bin/bash
set -u -o pipefail

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

usage="usage: scripts/scan_shift.sh [--self-test] NETLIST CHAIN_REPORT"
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
[ $# -eq 2 ] || fail "$usage"
netlist=$(realpath -m "$1")
report=$(realpath -m "$2")
cd "$(dirname "$0")/.."
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$report" ] || fail "missing chain report $report"

work=${SCAN_WORK:-build/scan}
threads=${SCAN_THREADS:-2}
limit=${SCAN_TIMEOUT:-1200}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "missing kit Liberty $liberty"
mkdir -p "$work/models" || fail "cannot make $work"

# Cell models come from Liberty, with flip-flops as nonblocking processes and buffers as
# continuous assignments, so that a zero-delay clock tree cannot race its own flip-flops.
# Clock gates have no function there and get their own model.
yosys -q -l "$work/models/yosys.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/models/cells.v" \
  > /dev/null 2>&1 || fail "yosys cannot read $liberty, see $work/models/yosys.log"
models=("$work/models/cells.v" tests/scan/sg13g2_slgcp_1.v)

# Returns 0 when every chain passes, 1 when the check fails and 2 when it cannot run.
run_check() {
  local label=$1 design=$2 chains=$3
  local folder=$work/$label
  rm -rf "$folder"
  mkdir -p "$folder"

  python3 scripts/scan_shift.py prepare --netlist "$design" --report "$chains" \
    --models "${models[@]}" --sram-models "$kit/sg13g2_sram/verilog" --out "$folder" || return 2

  local simulated=$design
  [ -f "$folder/simulated.v" ] && simulated=$folder/simulated.v
  local start=$SECONDS
  timeout "$limit" verilator --binary --timing -j "$threads" --threads 1 --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb --Mdir "$folder/obj" -o scan_shift_tb \
    tests/scan/scan_shift_tb.sv "${models[@]}" "$folder/sram_stubs.v" "$simulated" \
    > "$folder/build.log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "scan_shift: $label: the Verilator build ran past $limit s"
    return 2
  elif [ $status -ne 0 ]; then
    echo "scan_shift: $label: Verilator cannot build the simulation, see $folder/build.log"
    grep -m 20 "%Error" "$folder/build.log"
    return 2
  fi
  local built=$SECONDS

  mapfile -t plusargs < "$folder/plusargs"
  timeout "$limit" "$folder/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 \
    "${plusargs[@]}" > "$folder/sim.log" 2>&1
  status=$?
  [ $status -ne 124 ] || echo "scan_shift: $label: the simulation ran past $limit s"
  echo "scan_shift: $label: build $((built - start)) s, simulation $((SECONDS - built)) s"

  python3 scripts/scan_shift.py judge --out "$folder" --log "$folder/sim.log" --status "$status"
}

# The two bad netlists must each fail on their own chain and only there, and the garbled
# report and a missing netlist must stop the check before it simulates. A bad input's log,
# whose FAIL lines are the outcome that the self-test wants, is shown only when the
# self-test fails on it.
case_fail() {
  local log=$1
  shift
  [ -f "$log" ] && sed 's/^/  | /' "$log"
  fail "$@"
}

if [ $self_test -eq 1 ]; then
  cases=$work/self_test
  mkdir -p "$cases"
  python3 scripts/scan_shift.py corrupt --netlist "$netlist" --report "$report" --out "$cases" \
    > "$cases/cases.txt" || { cat "$cases/cases.txt"; fail "cannot make the bad inputs"; }
  sed 's/^/scan_shift: self-test: bad input: /' "$cases/cases.txt"
  for bad in swapped cut; do
    chain=$(awk -v bad=$bad '$1 == bad { print $2 }' "$cases/cases.txt")
    log=$cases/$bad.log
    run_check "$bad" "$cases/$bad.v" "$report" > "$log"
    status=$?
    [ $status -eq 1 ] || case_fail "$log" "self-test: the $bad netlist was not caught (status $status)"
    grep -q "^chain $chain .* FAIL$" "$log" || case_fail "$log" "self-test: chain $chain of the $bad netlist did not fail"
    grep -q "^  chain $chain: shift:" "$log" || case_fail "$log" "self-test: the shift through chain $chain of the $bad netlist did not fail"
    others=$(grep -c "^chain [0-9] .* FAIL$" "$log")
    [ "$others" -eq 1 ] || case_fail "$log" "self-test: $others chains of the $bad netlist fail, 1 expected"
    echo "scan_shift: self-test: the $bad netlist fails on chain $chain alone, as it must ($log)"
  done

  log=$cases/garbled.log
  run_check garbled "$netlist" "$cases/garbled.rpt" > "$log"
  status=$?
  [ $status -eq 2 ] && grep -q "cannot read" "$log" \
    || case_fail "$log" "self-test: the garbled report was not refused (status $status)"
  echo "scan_shift: self-test: the garbled report is refused before simulation, as it must be ($log)"

  log=$cases/missing.log
  run_check missing "$cases/missing.v" "$report" > "$log"
  status=$?
  [ $status -eq 2 ] || case_fail "$log" "self-test: a missing netlist was not refused (status $status)"
  echo "scan_shift: self-test: a missing netlist is refused, as it must be ($log)"
  echo "scan_shift: self-test PASS"
  exit 0
fi

run_check netlist "$netlist" "$report"
case $? in
  0) exit 0 ;;
  1) exit 1 ;;
  *) fail "the check could not run" ;;
esac
