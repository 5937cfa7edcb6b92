#!/bin/bash
# Writes the reference and the job for the equivalence checker, and runs it. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real folder with the inputs
# one folder below. Only exit 0 is a pass.
set -euo pipefail

work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

quote_list() {
  local first=1
  printf '['
  for item in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

reference_options=()
for lib in $EQUIV_LIBS; do
  reference_options+=(--lib "$lib")
done
for port in ${EQUIV_REMOVE:-}; do
  reference_options+=(--remove-port "$port")
done
for box in ${EQUIV_BLACKBOXES:-}; do
  reference_options+=(--blackbox "$box")
done
$EQUIV_REFERENCE --top "$EQUIV_TOP" "${reference_options[@]}" --threads "$EQUIV_THREADS" \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $EQUIV_RTL

cp "$EQUIV_NETLIST" "$work/in/netlist.v"
cp -r "$EQUIV_STAGES" "$work/in/stages"

# The stages name the black boxes without declaring them, and eqcheck leaves out a ladder whose stages it
# cannot read, so each stage gets the boxes' ports behind its first line.
if [ -n "${EQUIV_BLACKBOXES:-}" ]; then
  for stage in $(awk '$1 == "stage" { print $3 }' "$work/in/stages/ladder.txt"); do
    { head -1 "$work/in/stages/$stage"; grep -v '^/\*' "$work/in/ref.v.boxes"; tail -n +2 "$work/in/stages/$stage"; } \
      > "$work/in/stages/$stage.boxes"
    mv "$work/in/stages/$stage.boxes" "$work/in/stages/$stage"
  done
fi

# an x of the RTL may take any value where the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found" | sed 's/^/reference: /'
fi

constants=""
for pair in ${EQUIV_CONSTANTS:-}; do
  constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quote_list $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $EQUIV_CLOCKS)"
  [ -z "$constants" ] || echo "constants: {$constants}"
  [ -z "${EQUIV_CLOCK_RULE:-}" ] || echo "control_rule: $EQUIV_CLOCK_RULE"
  [ -z "${EQUIV_IGNORED:-}" ] || echo "ignored_cells: $(quote_list $EQUIV_IGNORED)"
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: ${EQUIV_WALL:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
$EQUIV_CHECKER --config job.yaml > run.txt 2>&1 || status=$?
grep -E "Verdict|difference" run.txt | tail -3
echo "equivalence exit $status" | tee result.txt
exit $status
