#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$(realpath "$1")
# The checker refuses paths through links, so it runs in the real build folder.
work=$(realpath "${BUILD_DIR:-build}")/equiv
lib_dir=$PLATFORM_DIR/lib/NLDM
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
echo "equiv: $netlist against the RTL in $work"

# Gather the slow corner libraries of every threshold
libs=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
    done
done

# Write the reference without the scan outputs, which the RTL ties low
# The macros stay boxes, compared at their pins.
lib_flags=()
for lib in "${libs[@]}" "$lib_dir"/fakeregfile_128x64.lib "$lib_dir"/fakeregfile_32x46.lib; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" -G KERNELS="$KERNELS" "${lib_flags[@]}" \
    --remove-port scan_out --findings "$work/ref/findings.txt" \
    -o "$work/ref/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Take the scan outputs off a copy of the netlist
python3 - "$netlist" "$work/net/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", "  wire [15:0] scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + sep + body)
EOF

# Copy the synthesis stages, which guide the search
cp -r "$(dirname "$(realpath "$SYNTH_NETLIST")")/stages" "$work/stages"

# Undriven or unknown values of the RTL may take any value in the netlist
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case)\b" "$work/ref/findings.txt"; then
    golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}" "$lib_dir"/fakeregfile_128x64.lib "$lib_dir"/fakeregfile_32x46.lib)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['dp_clk', 'obs_clk', 'reg_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

# Only a proof passes
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (exit $status)"
    exit 1
fi
echo "equiv: PASS"
