#!/usr/bin/env bash
# One testbench run in Poppy with the stream table probe bound in
set -uo pipefail

SIM=${SIM:-poppy}
SEED=${SEED:-1}
KIND=${1:?usage: stream_table_sim.sh rtl|netlist FILES LOG PLUSARGS...}
FILES=${2:?usage: stream_table_sim.sh rtl|netlist FILES LOG PLUSARGS...}
LOG=${3:?usage: stream_table_sim.sh rtl|netlist FILES LOG PLUSARGS...}
shift 3

[ -s "$FILES" ] || { echo "stream table run: no file list $FILES" > "$LOG"; exit 1; }

# The kit's cell models carry specify blocks with delayed signals, which -nospecify turns into
# plain wires, so a netlist runs with zero delays.
case $KIND in
  rtl) options=() ;;
  netlist) options=(-nospecify --threads 2) ;;
  *) echo "stream table run: unknown kind $KIND" > "$LOG"; exit 1 ;;
esac

$SIM sim -f "$FILES" --top tpf_tb --seed "$SEED" "${options[@]}" "$@" > "$LOG" 2>&1
