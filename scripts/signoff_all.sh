#!/usr/bin/env bash
# Sign-off runs and the project's own checks on every revision's final layout, one summary line each
set -uo pipefail

# Sub-makes take no flags of the caller: a dry run's -n would let every check pass unrun.
MAKE="make ${CHECK_MAKE_OPTIONS:-}"
unset MAKEFLAGS MFLAGS
SIM=${SIM:?the simulator comes from tools/tools.mk through make signoff}
BUILD=${BUILD:-build}
SIGNOFF=${SIGNOFF:-signoff}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
VIEWS_JOBS=${VIEWS_JOBS:-3}
# The release bars by default: every check runs and nothing may stand open.
SIGNOFF_OPTIONS=${SIGNOFF_OPTIONS:---release}
SIGNOFF_WAIT_S=${SIGNOFF_WAIT_S:-7200}
REVISIONS=${REVISIONS:-"base eco eco2 eco3 1ghz compact"}
CHECKS=${CHECKS:-"rtl-release views signoff scan-shift four-state stream-table-probe clock-skew settling slvt-share floorplan"}
LOG_DIR=$BUILD/signoff_all
mkdir -p "$LOG_DIR"

# revisions
declare -A NAME LAYOUT CONFIG PARTS FLOORPLAN_GOAL
NAME[base]=quartzsite_tpf
LAYOUT[base]=${LAYOUT_DIR:-$BUILD/layout}
CONFIG[base]=${SIGNOFF_CONFIG:-signoff/quartzsite_tpf.toml}
PARTS[base]="$CHECKS spare-list"
FLOORPLAN_GOAL[base]=check-floorplan
NAME[eco]=quartzsite_tpf_eco
LAYOUT[eco]=${ECO_DIR:-$BUILD/eco}
CONFIG[eco]=${ECO_SIGNOFF_CONFIG:-signoff/quartzsite_tpf_eco.toml}
PARTS[eco]="$CHECKS ${ECO_COUNT_GOAL:-eco-count} eco-spare-list"
FLOORPLAN_GOAL[eco]=${ECO_FLOORPLAN_GOAL:-eco-check-floorplan}
NAME[eco2]=quartzsite_tpf_eco2
LAYOUT[eco2]=${ECO2_DIR:-$BUILD/eco2}
CONFIG[eco2]=${ECO2_SIGNOFF_CONFIG:-signoff/quartzsite_tpf_eco2.toml}
PARTS[eco2]="$CHECKS eco2-count eco2-equiv eco2-equiv-1.0 eco2-spare-list"
FLOORPLAN_GOAL[eco2]=eco2-check-floorplan
NAME[eco3]=quartzsite_tpf_eco3
LAYOUT[eco3]=${ECO3_DIR:-$BUILD/eco3}
CONFIG[eco3]=${ECO3_SIGNOFF_CONFIG:-signoff/quartzsite_tpf_eco3.toml}
PARTS[eco3]="$CHECKS eco3-masks eco3-equiv eco3-equiv-eco2 eco3-spare-list"
FLOORPLAN_GOAL[eco3]=eco3-check-floorplan
NAME[1ghz]=quartzsite_tpf_1ghz
LAYOUT[1ghz]=${GRADE_DIR:-$BUILD/1ghz}
CONFIG[1ghz]=${GRADE_SIGNOFF_CONFIG:-signoff/quartzsite_tpf_1ghz.toml}
PARTS[1ghz]="$CHECKS 1ghz-equiv 1ghz-chain-load 1ghz-bridge-reset 1ghz-spare-list"
FLOORPLAN_GOAL[1ghz]=1ghz-check-floorplan
NAME[compact]=quartzsite_tpf_compact
LAYOUT[compact]=${COMPACT_DIR:-$BUILD/compact}
CONFIG[compact]=${COMPACT_SIGNOFF_CONFIG:-signoff/quartzsite_tpf_compact.toml}
PARTS[compact]="$CHECKS compact-equiv compact-chain-load compact-spare-list"
FLOORPLAN_GOAL[compact]=compact-check-floorplan
# the functional revision's four-state check runs on its patched RTL
declare -A XCHECK
XCHECK[base]=tb/xcheck.f
XCHECK[eco]=tb/xcheck.f
XCHECK[eco2]=${LAYOUT[eco2]}/src/tb/xcheck.f
XCHECK[eco3]=${LAYOUT[eco3]}/src/tb/xcheck.f
XCHECK[1ghz]=${LAYOUT[1ghz]}/src/tb/xcheck.f
XCHECK[compact]=${LAYOUT[compact]}/src/tb/xcheck.f
# the grade's bench, four-state check and skew run at its own period, with its own mode file
declare -A PERIOD SKEW_MODE
PERIOD[base]=1.176; PERIOD[eco]=1.176; PERIOD[eco2]=1.176; PERIOD[eco3]=1.176; PERIOD[1ghz]=1.000; PERIOD[compact]=1.176
SKEW_MODE[base]=constraints/func.sdc; SKEW_MODE[eco]=constraints/func.sdc; SKEW_MODE[eco2]=constraints/func.sdc
SKEW_MODE[eco3]=constraints/func.sdc; SKEW_MODE[1ghz]=1ghz/constraints/func.sdc
SKEW_MODE[compact]=eco/constraints/func.sdc
# the settling time in each level's sign-off mode
declare -A SETTLING_MODE
SETTLING_MODE[base]=constraints/func.sdc; SETTLING_MODE[eco]=eco/constraints/func.sdc; SETTLING_MODE[eco2]=eco/constraints/func.sdc
SETTLING_MODE[eco3]=eco/constraints/func.sdc; SETTLING_MODE[1ghz]=1ghz/constraints/func.sdc
SETTLING_MODE[compact]=eco/constraints/func.sdc
# the stream table probe on each level's RTL, bench and vectors, and on its final netlist
declare -A PROBE_SOURCES
PROBE_SOURCES[base]=""
PROBE_SOURCES[eco]=""
PROBE_SOURCES[eco2]="STREAM_TABLE_RTL=${LAYOUT[eco2]}/src/rtl/files.f STREAM_TABLE_CASES=${LAYOUT[eco2]}/src/tests/cases"
for revision in eco3 1ghz compact; do
  PROBE_SOURCES[$revision]="STREAM_TABLE_RTL=${LAYOUT[$revision]}/src/rtl/files.f STREAM_TABLE_TB=${LAYOUT[$revision]}/src/tb \
STREAM_TABLE_CASES=${LAYOUT[$revision]}/src/tests/cases"
done
declare -A PORT_WINDOW
PORT_WINDOW[base]=58.8; PORT_WINDOW[eco]=58.8; PORT_WINDOW[eco2]=58.8; PORT_WINDOW[eco3]=58.8; PORT_WINDOW[1ghz]=50; PORT_WINDOW[compact]=58.8

# A whole run takes up to 20 GB, so it waits while another one is going on this machine.
wait_for_other_runs() {
  local waited=0
  while pgrep -af "signoff run" | grep -v -e "--only" -e "--early" | grep -q .; do
    [ "$waited" -ge "$SIGNOFF_WAIT_S" ] && return 1
    sleep 60
    waited=$((waited + 60))
  done
}

# One part of one revision, its summary line kept in a file. The final database is never remade
# here: make takes it as it stands.
run_part() {
  local revision=$1 part=$2
  local layout=${LAYOUT[$revision]}
  local keep=() file log status verdict result
  for file in 6_final.odb 6_final.def 6_final.v 6_final.gds; do
    keep+=(-o "$layout/$file")
  done
  log=$LOG_DIR/${revision}_$part.log
  case $part in
    # each mode and corner of the views is a session of its own, so several go at once
    views) $MAKE --no-print-directory -j "$VIEWS_JOBS" "views-$revision" "${keep[@]}" > "$log" 2>&1 ;;
    signoff)
      if wait_for_other_runs; then
        $SIGNOFF run "${CONFIG[$revision]}" $SIGNOFF_OPTIONS -j "$SIGNOFF_JOBS" > "$log" 2>&1
      else
        echo "another whole sign-off run went on for $SIGNOFF_WAIT_S s" > "$log"
        false
      fi ;;
    scan-shift) $MAKE --no-print-directory scan-shift SCAN_NETLIST="$layout/6_final.v" \
                  SCAN_CHAINS="$layout/scan_chains.txt" SCAN_DIR="$BUILD/scan_shift_final_$revision" > "$log" 2>&1 ;;
    four-state) SIM=$SIM PERIOD_NS=${PERIOD[$revision]} XCHECK_FILES=${XCHECK[$revision]} OUT=$BUILD/tb/fourstate_$revision tools/sim_fourstate.sh \
                  > "$log" 2>&1 ;;
    clock-skew) $MAKE --no-print-directory clock-skew LAYOUT_DIR="$layout" SKEW_STAGE=6_final SKEW_SDC="${SKEW_MODE[$revision]}" \
                  SKEW_PORT_WINDOW_PS="${PORT_WINDOW[$revision]}" "${keep[@]}" \
                  > "$log" 2>&1 ;;
    settling) $MAKE --no-print-directory settling LAYOUT_DIR="$layout" SETTLING_SDC="${SETTLING_MODE[$revision]}" "${keep[@]}" \
                > "$log" 2>&1 ;;
    stream-table-probe) $MAKE --no-print-directory stream-table-probe ${PROBE_SOURCES[$revision]} \
                          STREAM_TABLE_PERIOD_NS=${PERIOD[$revision]} STREAM_TABLE_NETLIST="$layout/6_final.v" \
                          STREAM_TABLE_DIR="$BUILD/stream_table_$revision" "${keep[@]}" > "$log" 2>&1 ;;
    rtl-release) $MAKE --no-print-directory "rtl-release-$revision" > "$log" 2>&1 ;;
    slvt-share) $MAKE --no-print-directory slvt-share LAYOUT_DIR="$layout" "${keep[@]}" > "$log" 2>&1 ;;
    # The revision's check reads the base's floorplan, so the base's folder goes with it.
    floorplan) $MAKE --no-print-directory "${FLOORPLAN_GOAL[$revision]}" LAYOUT_DIR="$layout" \
                 ECO_BASE_DIR="${LAYOUT[base]}" "${keep[@]}" \
                 > "$log" 2>&1 ;;
    *) $MAKE --no-print-directory "$part" "${keep[@]}" > "$log" 2>&1 ;;
  esac
  status=$?

  # Only SIGNOFF PASS passes: OPEN exits 0 but is not signed off.
  if [ "$part" = signoff ]; then
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
    case $verdict in
      "SIGNOFF PASS"*) result="pass: $verdict" ;;
      "") result="FAIL: no verdict (exit $status): $(grep -v '^\s*$' "$log" | tail -1)" ;;
      *) result="FAIL: $verdict" ;;
    esac
  elif [ $status -eq 0 ]; then
    result="pass: $(grep -v '^\s*$' "$log" | tail -1)"
  else
    result="FAIL (exit $status): $(grep -v '^\s*$' "$log" | tail -1)"
  fi
  echo "${NAME[$revision]} $part: $result" > "$LOG_DIR/result_${revision}_$part.txt"
}

# The bench regression over seeds and phases, once for every level
run_bench_phases() {
  local log=$LOG_DIR/bench_phases.log status line
  $MAKE --no-print-directory bench-phases > "$log" 2>&1
  status=$?
  line=$(grep -E '^BENCH-PHASES (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [[ $line == "BENCH-PHASES PASS"* ]]; then
    echo "bench-phases: pass: $line"
  else
    echo "bench-phases: FAIL (exit $status): ${line:-$(grep -v '^\s*$' "$log" | tail -1)}"
  fi > "$LOG_DIR/result_bench_phases.txt"
}

# Whole sign-off runs go one after another, while the other parts of every revision and the bench
# regression run beside them.
rm -f "$LOG_DIR"/result_*.txt
(
  for revision in $REVISIONS; do
    for part in ${PARTS[$revision]}; do
      [ "$part" = signoff ] && run_part "$revision" "$part"
    done
  done
) &
signoff_lane=$!
(
  for revision in $REVISIONS; do
    for part in ${PARTS[$revision]}; do
      [ "$part" != signoff ] && run_part "$revision" "$part"
    done
  done
  run_bench_phases
) &
check_lane=$!
wait "$signoff_lane" "$check_lane"

# summary in the order of the revisions and their parts; a missing line fails
failed=0
summary=()
for revision in $REVISIONS; do
  for part in ${PARTS[$revision]}; do
    result_file=$LOG_DIR/result_${revision}_$part.txt
    if [ -s "$result_file" ]; then
      summary+=("$(cat "$result_file")")
      grep -q "^${NAME[$revision]} $part: pass: " "$result_file" || failed=1
    else
      summary+=("${NAME[$revision]} $part: FAIL: no result")
      failed=1
    fi
  done
done
if [ -s "$LOG_DIR/result_bench_phases.txt" ]; then
  summary+=("$(cat "$LOG_DIR/result_bench_phases.txt")")
  grep -q "^bench-phases: pass: " "$LOG_DIR/result_bench_phases.txt" || failed=1
else
  summary+=("bench-phases: FAIL: no result")
  failed=1
fi

echo "sign-off summary (logs in $LOG_DIR)"
printf '  %s\n' "${summary[@]}"
[ $failed -eq 0 ] && echo "SIGNED OFF" || echo "NOT SIGNED OFF"
exit $failed
