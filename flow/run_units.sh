#!/bin/sh
# unit testbenches of every unit, side by side
set -u
cd "$(dirname "$0")/.."

out=${1:-build/units}
mkdir -p "$out"

# start each bench in the background
run() {
  name=$1
  shift
  echo "units: starting $name"
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

rm -f "$out"/*.rc
run engine_front sh sim/unit/engine_front/run.sh
run engine_back sh sim/unit/engine_back/run.sh
run engine sh sim/unit/engine_back/run_engine.sh
run ingress sh sim/unit/ingress/run.sh verilator
run supervisor sh sim/unit/supervisor/run.sh verilator
run egress sh sim/unit/egress/run.sh
run check sh sim/unit/check/run.sh
run parity sh sim/unit/parity/run.sh
run regs sh sim/unit/regs/run.sh
run dict sh sim/unit/dict/run.sh
wait

# collect the results
passed=0
failed=0
for log in "$out"/*.log; do
  name=$(basename "$log" .log)
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo missing)
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
  if [ "$rc" = 0 ] && echo "$summary" | grep -q " 0 failed"; then
    echo "units: $name: $summary"
    passed=$((passed + 1))
  else
    echo "units: $name FAILED (exit $rc, ${summary:-no summary line}), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
