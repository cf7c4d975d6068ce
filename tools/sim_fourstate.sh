#!/usr/bin/env bash
# Four-state simulation with Poppy: the X-check bench, and with "all" every testbench run as
# well, each from X and the resets run also from random register contents.
set -uo pipefail
cd "$(dirname "$0")/.."

SIM=${SIM:-poppy}
PERIOD_NS=${PERIOD_NS:-1.176}
SEED=${SEED:-1}
OUT=${OUT:-build/tb/fourstate}
XCHECK_FILES=${XCHECK_FILES:-tb/xcheck.f}
TESTS="workload latency credits vectors core_reset fabric_reset resets registers random"
mkdir -p "$OUT"

# A run passes when the simulator exits 0 and the bench's last line is BENCH PASS.
judge() {
  local name=$1 status=$2 log=$3 last
  last=$(grep -v '^\s*$' "$log" | grep -E '^(BENCH|FAIL|INFO|FIGURE|CASE)' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "$name: pass"
    return 0
  fi
  echo "$name: FAIL (exit $status, last bench line: ${last:-none}; see $log)"
  return 1
}

failed=0

$SIM sim -f "$XCHECK_FILES" --top tpf_xcheck_tb --seed "$SEED" +period_ns="$PERIOD_NS" > "$OUT/xcheck.log" 2>&1
judge xcheck $? "$OUT/xcheck.log" || failed=1

if [ "${1:-}" = all ]; then
  for test in $TESTS; do
    $SIM sim -f tb/files.f --top tpf_tb --seed "$SEED" +test="$test" +period_ns="$PERIOD_NS" \
      > "$OUT/$test.log" 2>&1
    judge "$test" $? "$OUT/$test.log" || failed=1
  done
  $SIM sim -f tb/files.f --top tpf_tb --seed "$SEED" --two-state=random:"$SEED" \
    --two-state-module quartzsite_tpf +test=resets +period_ns="$PERIOD_NS" > "$OUT/resets_random.log" 2>&1
  judge "resets from random state" $? "$OUT/resets_random.log" || failed=1
fi

exit $failed
