#!/bin/bash
# Mutant equivalence hook: DIR TOP [--clock, --reset, --const].. FILE..

set -euo pipefail

# Take the case folder, which holds original/ and mutant/ with the files named
dir=$(realpath -m "$1")
top=$2
shift 2
clocks=()
resets=()
constants=()
while [ $# -gt 0 ]; do
  case $1 in
    --clock) clocks+=("$2"); shift 2 ;;
    --reset) resets+=("$2"); shift 2 ;;
    --const) constants+=("$2"); shift 2 ;;
    *) break ;;
  esac
done
files=("$@")
library=${SLOW_LIB:?SLOW_LIB names the slow Liberty}

# Join NAME=VALUE words into a map
map() {
  local text=""
  for pair in "$@"; do
    text="$text${text:+, }${pair%%=*}: ${pair#*=}"
  done
  echo "{$text}"
}

# Read the original as the reference
# The checker refuses inputs in its working folder, so they go one folder below.
rm -rf "$dir/inputs"
mkdir -p "$dir/inputs"
echo "mutant equivalence: $top, reference of the original"
gatesyn ref --top "$top" -o "$dir/inputs/original.v" "${files[@]/#/$dir/original/}" >"$dir/reference.log" 2>&1

# Synthesize the mutant
# Registers are kept as written, so that the checker pairs them by name where it can.
echo "mutant equivalence: $top, synthesis of the mutant"
gatesyn --top "$top" --lib "$library" --same-polarity --registers keep --threads "${THREADS:-3}" \
  --stages "$dir/inputs/stages" -o "$dir/inputs/mutant.v" "${files[@]/#/$dir/mutant/}" >"$dir/synthesis.log" 2>&1

# Compare both from a reset
# With several clocks the control rule asks for registers paired one to one, which a mutant can
# break, so it is off, as for the whole block.
{
  echo "input_paths:"
  echo "  - ['inputs/original.v', 'inputs/original.v.boxes']"
  echo "  - ['inputs/mutant.v', 'inputs/original.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: ['$(realpath "$library")']"
  echo "mode: reset"
  echo "reset: $(map "${resets[@]}")"
  echo "reset_cycles: 3"
  echo "clock: [$(IFS=,; echo "${clocks[*]}" | sed 's/,/, /g')]"
  if [ ${#constants[@]} -gt 0 ]; then
    echo "constants: $(map "${constants[@]}")"
  fi
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "coarse_cells: true"
  echo "golden_x: free"
  echo "hints: ['inputs/stages']"
  echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-600}"
  echo "threads: ${THREADS:-3}"
  echo "report_json: report.json"
  echo "log_file: equivalence.log"
  echo "trace_vcd: difference.vcd"
} >"$dir/job.yaml"

# Pass on the checker's exit code
# 0 is equivalent, 1 not equivalent, 2 no answer, and 3 or more a run that could not be judged.

echo "mutant equivalence: $top, checking"
status=0
(cd "$dir" && eqcheck --config job.yaml >checker.out 2>&1) || status=$?
grep -h 'Verdict:' "$dir/checker.out" | sed 's/^.*\] //' || echo "mutant equivalence: no verdict in $dir/checker.out"

# Name the first difference and the inputs of its last frame
if [ "$status" -eq 1 ] && [ -f "$dir/report.json" ]; then
  python3 - "$dir/report.json" <<'EOF'
import json
import re
import sys

report = json.load(open(sys.argv[1]))
print(f"mutant equivalence: {report['why']}")
for difference in report["comparison"]["differences"]:
    buses = {}
    for name, value in difference["witness"].items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        buses[base] = buses.get(base, 0) | (int(value) << bit)
    inputs = ", ".join(f"{name}={value:#x}" for name, value in sorted(buses.items()) if not name.startswith("$"))
    print(f"mutant equivalence: differs at {difference['golden']} after {difference['frames']} frames")
    print(f"mutant equivalence: inputs in that frame {inputs}")
EOF
fi
exit "$status"
