#!/usr/bin/env bash
# Sign-off run and the project's own checks on the final layout, one summary line each
set -uo pipefail

# Sub-makes take no flags of the caller: a dry run's -n would let every check pass unrun.
MAKE="make ${CHECK_MAKE_OPTIONS:-}"
unset MAKEFLAGS MFLAGS
SIM=${SIM:?the simulator comes from tools/tools.mk through make signoff}
BUILD=${BUILD:-build}
LAYOUT_DIR=${LAYOUT_DIR:-$BUILD/layout}
SIGNOFF=${SIGNOFF:-signoff}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
SIGNOFF_CONFIG=${SIGNOFF_CONFIG:-signoff/quartzsite_tpf.toml}
PARTS=${PARTS:-"signoff scan-shift four-state clock-skew slvt-share floorplan"}
LOG_DIR=$BUILD/signoff_all
mkdir -p "$LOG_DIR"

failed=0
summary=()

# Only SIGNOFF PASS passes: OPEN exits 0 but is not signed off.
for part in $PARTS; do
  log=$LOG_DIR/$part.log
  case $part in
    signoff) $SIGNOFF run "$SIGNOFF_CONFIG" -j "$SIGNOFF_JOBS" > "$log" 2>&1 ;;
    scan-shift) $MAKE --no-print-directory scan-shift SCAN_NETLIST="$LAYOUT_DIR/6_final.v" \
                  SCAN_DIR="$BUILD/scan_shift_final" > "$log" 2>&1 ;;
    four-state) SIM=$SIM tools/sim_fourstate.sh > "$log" 2>&1 ;;
    clock-skew) $MAKE --no-print-directory clock-skew SKEW_STAGE=6_final > "$log" 2>&1 ;;
    slvt-share) $MAKE --no-print-directory slvt-share > "$log" 2>&1 ;;
    floorplan) $MAKE --no-print-directory check-floorplan > "$log" 2>&1 ;;
    *) echo "unknown part $part" > "$log"; false ;;
  esac
  status=$?
  if [ "$part" = signoff ]; then
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
    case $verdict in
      "SIGNOFF PASS"*) result="pass: $verdict" ;;
      "") result="FAIL: no verdict (exit $status)"; failed=1 ;;
      *) result="FAIL: $verdict"; failed=1 ;;
    esac
  elif [ $status -eq 0 ]; then
    result="pass: $(grep -v '^\s*$' "$log" | tail -1)"
  else
    result="FAIL (exit $status): $(grep -v '^\s*$' "$log" | tail -1)"
    failed=1
  fi
  summary+=("$part: $result")
done

echo "sign-off summary (logs in $LOG_DIR)"
printf '  %s\n' "${summary[@]}"
[ $failed -eq 0 ] && echo "SIGNED OFF" || echo "NOT SIGNED OFF"
exit $failed
