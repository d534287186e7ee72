#!/bin/bash
# Unit equivalence hook: DIR NAME TOP GOLDEN CANDIDATE [--param, --clock, --const, --expect-difference]..

set -euo pipefail

# Take the work folder, the unit's name and top, and the two source folders
dir=$(realpath -m "$1")
name=$2
top=$3
golden=$(realpath "$4")
candidate=$(realpath "$5")
shift 5
params=()
clocks=()
constants=()
expected=""
while [ $# -gt 0 ]; do
  case $1 in
    --param) params+=("$2"); shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --const) constants+=("$2"); shift 2 ;;
    --expect-difference) expected=$2; shift 2 ;;
    *) echo "unit equivalence: unknown option $1" >&2; exit 5 ;;
  esac
done
library=${SLOW_LIB:?SLOW_LIB names the slow Liberty}
libraries=(--lib "$library")
liberty="'$library'"
for macro in ${MACRO_LIBS:-}; do
  libraries+=(--lib "$(realpath "$macro")")
  liberty="$liberty, '$(realpath "$macro")'"
done
results=$(dirname "$dir")/results.tsv
cell_ports="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"

# List a folder's sources with the package first
sources() {
  echo "$1/fbc_pkg.sv"
  ls "$1"/*.sv | grep -v '/fbc_pkg\.sv$'
}
mapfile -t golden_files < <(sources "$golden")
mapfile -t candidate_files < <(sources "$candidate")
top_params=()
for pair in "${params[@]}"; do
  top_params+=(-G "$pair")
done

# Join NAME=VALUE words into a map
map() {
  local text=""
  for pair in "$@"; do
    text="$text${text:+, }${pair%%=*}: ${pair#*=}"
  done
  echo "{$text}"
}

# Record one line of the results table
record() {
  printf '%s\t%s\t%s\t%s\n' "$name" "$1" "$SECONDS" "$2" >>"$results"
}

rm -rf "$dir"
mkdir -p "$dir/inputs"
SECONDS=0

# Tie a new test enable low behind the golden's ports
# The candidate's gates pass the clock while test_enable is high, as in shift, so the functional
# mode that the golden has is the one with test_enable at 0. Both designs then sit in a wrapper of
# the same name and instance, so that the checker pairs their macros by name. Parameters make the
# port lists elaborate, which needs the cells' and macros' ports.
echo "unit equivalence: $name, ports of both designs"
if ! gatesyn ports --top "$top" "${top_params[@]}" -v "$cell_ports" -y "$golden/models" +libext+.v \
    "${golden_files[@]}" >"$dir/golden_ports.json" 2>"$dir/ports.log" ||
  ! gatesyn ports --top "$top" "${top_params[@]}" -v "$cell_ports" -y "$candidate/models" +libext+.v \
    "${candidate_files[@]}" >"$dir/candidate_ports.json" 2>>"$dir/ports.log"; then
  record refused "no port list, see ports.log"
  exit 4
fi
design_top=$top
golden_wrapper=()
candidate_wrapper=()
if ! python3 - "$dir" "$top" "${params[@]}" <<'EOF'
import json
import sys

folder, top, params = sys.argv[1], sys.argv[2], sys.argv[3:]
golden = json.load(open(f"{folder}/golden_ports.json"))["modules"][top]["ports"]
candidate = json.load(open(f"{folder}/candidate_ports.json"))["modules"][top]["ports"]
added = sorted(set(candidate) - set(golden))
lost = sorted(set(golden) - set(candidate))
if lost or added not in ([], ["test_enable"]):
    print(f"unit equivalence: ports differ, {lost} only in the golden, {added} only in the candidate")
    sys.exit(1)
if added:
    declarations = []
    for port, entry in golden.items():
        width = len(entry["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {entry['direction']} logic {vector}{port}")
    overrides = ", ".join(f".{pair.split('=')[0]}({pair.split('=', 1)[1]})" for pair in params)
    instance = f"{top} #({overrides}) u_unit" if overrides else f"{top} u_unit"
    header = f"module {top}_tied (\n" + ",\n".join(declarations) + "\n);\n\n"
    for side, tie in (("golden", ""), ("candidate", "    .test_enable(1'b0),\n")):
        with open(f"{folder}/{side}_wrapper.sv", "w") as wrapper:
            wrapper.write(header + f"  {instance} (\n{tie}    .*\n  );\n\nendmodule\n")
EOF
then
  record refused "ports differ"
  exit 3
fi
if [ -f "$dir/candidate_wrapper.sv" ]; then
  design_top=${top}_tied
  top_params=()
  golden_wrapper=("$dir/golden_wrapper.sv")
  candidate_wrapper=("$dir/candidate_wrapper.sv")
  echo "unit equivalence: $name, both designs wrapped, test_enable tied low in the candidate"
fi

# Read the golden as the reference
# The checker refuses inputs in its working folder, so they go one folder below.
echo "unit equivalence: $name, reference of the golden"
if ! gatesyn ref --top "$design_top" "${top_params[@]}" "${libraries[@]}" -o "$dir/inputs/golden.v" \
    "${golden_files[@]}" "${golden_wrapper[@]}" >"$dir/reference.log" 2>&1; then
  record refused "no reference, see reference.log"
  exit 4
fi

# Synthesize the candidate with its registers as written
echo "unit equivalence: $name, synthesis of the candidate"
if ! gatesyn --top "$design_top" "${top_params[@]}" "${libraries[@]}" --same-polarity --registers keep \
    --threads "${THREADS:-4}" --stages "$dir/inputs/stages" -o "$dir/inputs/candidate.v" \
    "${candidate_files[@]}" "${candidate_wrapper[@]}" >"$dir/synthesis.log" 2>&1; then
  record refused "no netlist, see synthesis.log"
  exit 4
fi

# Compare both from any power-up of the candidate
# With several clocks the control rule asks for registers paired one to one, which gated words need
# not be, so it is off, as for the whole block.
{
  echo "input_paths:"
  echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"
  echo "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']"
  echo "verilog_design1_top: '$design_top'"
  echo "verilog_design2_top: '$design_top'"
  echo "liberty_files: [$liberty]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(IFS=,; echo "${clocks[*]}" | sed 's/,/, /g')]"
  if [ ${#constants[@]} -gt 0 ]; then
    echo "constants: $(map "${constants[@]}")"
  fi
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['inputs/stages']"
  echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-900}"
  echo "threads: ${THREADS:-4}"
  echo "report_json: report.json"
  echo "log_file: equivalence.log"
  echo "trace_vcd: difference.vcd"
} >"$dir/job.yaml"

# Pass on the checker's exit code
# 0 is equivalent, 1 not equivalent, 2 no answer, and 3 or more a run that could not be judged.
echo "unit equivalence: $name, checking"
status=0
(cd "$dir" && eqcheck --config job.yaml >checker.out 2>&1) || status=$?
verdict=$(grep -h 'Verdict:' "$dir/checker.out" | tail -n 1 | sed 's/^.*Verdict: //')
echo "unit equivalence: $name, ${verdict:-no verdict in $dir/checker.out} ($SECONDS s)"

# Accept a difference only at exactly the points named
# The points are those of the checker's diagnosis, with registers paired by name or behaviour.
if [ -n "$expected" ]; then
  points=$(grep -h 'points that differ' "$dir/checker.out" | tail -n 1 | sed 's/^.*([0-9]*): //' || true)
  echo "unit equivalence: $name, differs at ${points:-no listed point}, expected $expected"
  if [ "$status" -eq 1 ] && [ "$(echo "$points" | tr -d ' ' | tr ',' '\n' | sort)" = \
      "$(echo "$expected" | tr -d ' ' | tr ',' '\n' | sort)" ]; then
    record "differs as expected" "at $points"
    exit 0
  fi
  record "differs otherwise" "${verdict:-exit $status}, at ${points:-no listed point}"
  exit 1
fi
case $status in
  0) record equivalent "${verdict:-}" ;;
  1) record different "${verdict:-}" ;;
  2) record undecided "${verdict:-}" ;;
  *) record refused "${verdict:-exit $status, no verdict}" ;;
esac
exit "$status"
