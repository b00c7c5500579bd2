#!/bin/bash
# the change on the start database, then up to three routing rounds
set -u -o pipefail

fail() {
  echo "eco: FAIL: $*"
  exit 1
}

for name in ECO_START_DB ECO_WORK ECO_LAYOUT ECO_LEFS ECO_THREADS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -f "$ECO_START_DB" ] || fail "no start database $ECO_START_DB"
logs=$ECO_LAYOUT/logs
results=$ECO_LAYOUT/results
python="openroad -python -exit -no_init -threads $ECO_THREADS"
export ECO_START_DB ECO_WORK ECO_LEFS ECO_THREADS

ECO_WORK=$ECO_WORK $python eco/overrun.py > "$logs/9_1_eco_edit.log" 2>&1 \
  || { tail -20 "$logs/9_1_eco_edit.log"; fail "edit"; }
grep "^eco:" "$logs/9_1_eco_edit.log"

for round in 1 2 3; do
  $python eco/route.py > "$logs/9_2_eco_route_$round.log" 2>&1 \
    || { tail -20 "$logs/9_2_eco_route_$round.log"; fail "routing, round $round"; }
  grep "^eco_route:" "$logs/9_2_eco_route_$round.log"
  ECO_RESULTS=$results ECO_SDC=$(dirname "$ECO_START_DB")/6_final.sdc $python eco/splice.py \
    > "$logs/9_3_eco_splice_$round.log" 2>&1 || { tail -20 "$logs/9_3_eco_splice_$round.log"; fail "splice, round $round"; }
  grep "^eco_splice:" "$logs/9_3_eco_splice_$round.log"
  ECO_CHECK_DB=$results/6_1_fill.odb openroad -exit -no_init -threads "$ECO_THREADS" eco/check.tcl \
    > "$logs/9_4_eco_check_$round.log" 2>&1 || { tail -20 "$logs/9_4_eco_check_$round.log"; fail "check, round $round"; }
  if python3 eco/faults.py "$ECO_WORK"; then
    echo "eco: round $round is clean"
    cp "$ECO_WORK/changes.json" "$ECO_LAYOUT/reports/eco_changes.json"
    exit 0
  fi
done
fail "faults remain after round 3"
