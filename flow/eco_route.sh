#!/bin/bash
# routing of the round's changed nets with every other wire held, in up to five rounds; from
# the second on, each routes again only the nets at the faults of the round before
# (flow/held_route.py)
set -u -o pipefail

fail() {
  echo "eco_route: FAIL: $*"
  exit 1
}

for name in ECO_WORK ECO_RESULTS ECO_LOGS ECO_LEFS ECO_THREADS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
# a round that changed nothing (flow/eco.tcl) hands its input on as its result
if [ -f "$ECO_WORK/unchanged.txt" ]; then
  for file in edited.odb edited.sdc; do
    [ -f "$ECO_WORK/$file" ] || fail "no $ECO_WORK/$file"
  done
  mkdir -p "$ECO_RESULTS"
  cp "$ECO_WORK/edited.odb" "$ECO_RESULTS/6_1_fill.odb" || fail "copy of the unchanged database"
  cp "$ECO_WORK/edited.sdc" "$ECO_RESULTS/6_1_fill.sdc" || fail "copy of the unchanged constraints"
  echo "eco_route: the round changed nothing: $(cat "$ECO_WORK/unchanged.txt")"
  exit 0
fi
for file in edited.odb edited.def edited.sdc touched.txt changed_cells.txt clock_nets.txt; do
  [ -f "$ECO_WORK/$file" ] || fail "no $ECO_WORK/$file"
done
export ECO_WORK ECO_RESULTS ECO_LEFS ECO_THREADS
python="openroad -python -exit -no_init -threads $ECO_THREADS"
rm -f "$ECO_WORK/blockages.json" "$ECO_WORK/released.txt" "$ECO_WORK/fault_areas.json" "$ECO_WORK/round_faults.json"

for round in 1 2 3 4 5; do
  export ECO_ROUND=$round
  SECONDS=0
  log=$ECO_LOGS/7_2_held_route_$round.log
  $python flow/held_route.py > "$log" 2>&1 || { tail -20 "$log"; fail "routing, round $round"; }
  grep "^held_route:" "$log"
  echo "eco_route: round $round, routing took $((SECONDS / 60)) min"

  SECONDS=0
  log=$ECO_LOGS/7_3_splice_$round.log
  $python flow/splice.py > "$log" 2>&1 || { tail -20 "$log"; fail "splice, round $round"; }
  grep "^splice:" "$log"

  log=$ECO_LOGS/7_4_splice_check_$round.log
  ECO_CHECK_DB=$ECO_RESULTS/6_1_fill.odb openroad -exit -no_init -threads "$ECO_THREADS" flow/splice_check.tcl \
    > "$log" 2>&1 || { tail -20 "$log"; fail "check, round $round"; }
  python3 flow/splice_faults.py "$ECO_WORK" > "$ECO_LOGS/7_5_splice_faults_$round.log"
  status=$?
  cat "$ECO_LOGS/7_5_splice_faults_$round.log"
  echo "eco_route: round $round, splice and check took $((SECONDS / 60)) min"
  if [ $status -eq 0 ]; then
    echo "eco_route: round $round is clean"
    exit 0
  fi
  [ $status -eq 1 ] || fail "the check of round $round could not be read"
done
rm -f "$ECO_RESULTS/6_1_fill.odb"
fail "faults remain after round 5"
