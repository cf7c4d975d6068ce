#!/usr/bin/env bash
# Scan shift simulation in Poppy, on the file list and chain arguments that scripts/scan_shift.py
# writes into DIR. The kit's cell models carry specify blocks with delayed signals, which
# -nospecify turns into plain wires, so the netlist runs with zero delays from X.
set -uo pipefail

SIM=${SIM:-poppy}
SEED=${SEED:-1}
DIR=${1:?usage: sim_scan.sh DIR}
LOG=$DIR/sim.log

for file in files.f chains.args; do
  [ -s "$DIR/$file" ] || { echo "scan shift: FAIL (no $DIR/$file)"; exit 1; }
done

start=$(date +%s)
$SIM sim -f "$DIR/files.f" -f "$DIR/chains.args" --top scan_shift_tb -nospecify --seed "$SEED" --threads 4 \
  > "$LOG" 2>&1
status=$?
end=$(date +%s)

grep -E '^(chain|MISMATCH|ORDER)' "$LOG" | head -60
last=$(grep -E '^(SCAN|chains:)' "$LOG" | tail -1)
echo "scan shift: $((end - start)) s, simulator exit $status"

# A run passes only when the simulator exits 0 and the bench's last word is SCAN PASS.
if [ "$status" -eq 0 ] && [ "$last" = "SCAN PASS" ]; then
  echo "scan shift: pass"
  exit 0
fi
grep -E 'error|fatal' "$LOG" | head -10
echo "scan shift: FAIL (exit $status, last bench line: ${last:-none}; see $LOG)"
exit 1
