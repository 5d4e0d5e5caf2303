#!/bin/bash
# ==============================================================================
# equiv.sh: prove a netlist equal to the RTL
# ==============================================================================

# Words: the options read below, then the RTL files in elaboration order.
set -euo pipefail

libs=() clocks=() holds=() removed=() parameters=()
wall=600
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --work)    work=$2; shift 2 ;;
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --stages)  stages=$(realpath "$2"); shift 2 ;;
    --top)     top=$2; shift 2 ;;
    --lib)     libs+=("$(realpath "$2")"); shift 2 ;;
    --clock)   clocks+=("$2"); shift 2 ;;
    --hold)    holds+=("$2"); shift 2 ;;
    --remove)  removed+=("$2"); shift 2 ;;
    --parameter) parameters+=("$2"); shift 2 ;;
    --wall)    wall=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --)        shift; break ;;
    -*)        echo "equiv.sh: unknown option $1" >&2; exit 2 ;;
    *)         break ;;
  esac
done
rtl=()
for file in "$@"; do rtl+=("$(realpath "$file")"); done
project=$(pwd -P)

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
cd -P "$work"

# ------------------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------------------

lib_words=() remove_words=() port_words=() parameter_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
for parameter in "${parameters[@]}"; do parameter_words+=(-G "$parameter"); done
for port in "${removed[@]}"; do
  remove_words+=(--remove-port "$port")
  port_words+=(--port "$port")
done

gatesyn ref --top "$top" "${parameter_words[@]}" "${lib_words[@]}" "${remove_words[@]}" --threads "$threads" \
    -o in/ref.v --findings in/ref.findings "${rtl[@]}" > ref.log 2>&1 || {
  tail -n 20 ref.log
  echo "equiv.sh: the reference could not be written, see $work/ref.log" >&2
  exit 4
}

if [ ${#removed[@]} -gt 0 ]; then
  python3 -B "$project/scripts/remove_ports.py" "$netlist" in/netlist.v --top "$top" "${port_words[@]}"
else
  cp "$netlist" in/netlist.v
fi
cp -r "$stages" in/stages

# An x of the reference (an out-of-range read, say) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
  golden_x=dont_care
  echo "reference holds x or incomplete cases: $(grep -cE '^(x|undriven|full_case|parallel_case) ' in/ref.findings) findings, golden_x is dont_care"
fi

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted() {
  local out="" item
  for item in "$@"; do out+="${out:+, }'$item'"; done
  echo "[$out]"
}

constants=""
for hold in "${holds[@]}"; do constants+="${constants:+, }${hold%%=*}: ${hold#*=}"; done

# The pulse guard is not used with several clocks, so it is left off there and the pass line says so.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
  [ -n "$constants" ] && echo "constants: {$constants}"
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
  echo "trace_vcd: trace.vcd"
  echo "budget_wall_s: $wall"
  echo "threads: $threads"
} > job.yaml

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict:|diagnosis:' run.log | cut -c1-400 | tail -n 12
echo "equivalence: exit $status in $work"
exit $status
