#!/bin/bash
# proves EQUIV_NETLIST equal to the RTL; eqcheck refuses inputs behind a symbolic link or in
# its own folder, so it runs in the real folder with the inputs one folder below
set -euo pipefail

work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp -r "$EQUIV_STAGES" "$work/stages"

libraries=()
library_list=""
for library in $EQUIV_LIBERTY; do
  libraries+=(--lib "$library")
  library_list+="${library_list:+, }'$(realpath "$library")'"
done
boxes=()
for module in $EQUIV_BLACKBOXES; do
  boxes+=(--blackbox "$module")
done
removed=()
for port in $EQUIV_REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done

gatesyn ref --threads "$THREADS" --top "$EQUIV_TOP" "${libraries[@]}" "${boxes[@]}" "${removed[@]}" \
  -y "$EQUIV_RTL_DIR" -o "$work/ref/ref.v" --findings "$work/ref/findings.txt" $EQUIV_SOURCES
"$PYTHON" flow/scripts/remove_ports.py "$EQUIV_NETLIST" "$work/net/net.v" $EQUIV_REMOVE_PORTS

clocks=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')
held=$(echo $EQUIV_HELD | sed 's/=/: /g; s/ \([a-z_]*:\)/, \1/g')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {$held}
hints: ['stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
JOB
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
