#!/bin/bash
set -euo pipefail

work=$(realpath "$1")
top=$2
netlist=$3
stages=$4
libs=($5)
boxes=($6)
threads=$7
wall=$8
shift 8

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/synth.v"
cp -r "$stages" "$work/in/stages"

# the reference, with the hardened blocks as black boxes
options=()
for lib in "${libs[@]}"; do
    options+=(--lib "$lib")
done
for box in "${boxes[@]}"; do
    options+=(--blackbox "$box")
done
"${GATESYN:-gatesyn}" ref --top "$top" "${options[@]}" --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# every clock, and the glitch rule off where there are two
clocks=clk
if grep -qw pclk "$work/in/ref.v"; then
    clocks="clk, pclk"
fi

write_job() {
    local golden_x=$1
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/synth.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(IFS=,; echo "${libs[*]}" | sed 's/,/, /g')]"
        echo "mode: replace"
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
        echo "clock: [$clocks]"
        if [[ $clocks == *,* ]]; then
            echo "control_rule: off"
        fi
        echo "constants: {scan_en: 0}"
        echo "hints: ['in/stages']"
        echo "threads: $threads"
        echo "budget_wall_s: $wall"
        echo "report_json: 'report.json'"
    } > "$work/job.yaml"
}

cd "$work"
start=$(date +%s)
write_job free
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.log 2>&1 || status=$?

# An x of the RTL (a read past an end, an undriven net, a case without default) may take any
# value in the netlist, so a difference is tried again with each x taking the value that serves.
if [[ $status -eq 1 ]] && grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
    mv eqcheck.log eqcheck_x_free.log
    write_job dont_care
    status=0
    "${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.log 2>&1 || status=$?
fi

echo "eqcheck ended with exit code $status after $(( $(date +%s) - start )) s" >> eqcheck.log
exit $status
