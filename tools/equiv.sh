#!/bin/bash
# Equivalence of a stitched netlist with the RTL
#
# Usage: tools/equiv.sh NETLIST STAGES OUT RTL...
# NETLIST is the layout's netlist, STAGES the synthesis stages folder, OUT the
# check's folder. Exits 0 only on a proof.

set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
out=$3
shift 3
sources=("$@")
root=$PWD

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one folder below
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json" "$out/eq.log"
mkdir -p "$out/in"

# Read the libraries as synthesis does, the macro views last
libs=()
while read -r lib; do
  libs+=("$lib")
done < <(cd "$root" && tclsh <<'EOF'
source flow/settings.tcl
foreach vt $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    puts [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $macro_masters {
  puts $lib_dir/$macro.lib
}
EOF
)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: writing the reference from ${#sources[@]} sources"
(cd "$root" && gatesyn ref --top wfst_decoder "${lib_args[@]}" --remove-port scan_out \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${sources[@]}") > "$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; exit 1; }

# Take the scan outputs off the netlist's ports too
echo "equiv: copying $netlist without scan_out"
perl -0pe 's/(module wfst_decoder \()(.*?)(\);)/$1 . join(",", grep { !\/^\s*scan_out\s*$\/ } split(",", $2)) . $3/se;
            s/^(\s*)output(\s+\[\d+:0\])?\s+scan_out;/$1wire$2 scan_out;/m' \
  "$netlist" > "$out/in/net.v"
if grep -q "output.*scan_out" "$out/in/net.v"; then
  echo "equiv: scan_out is still an output of the netlist"
  exit 1
fi
cp -r "$stages" "$out/in/stages"

# Hold scan_en low, list both clocks and bound the run
lib_list=$(printf "'%s'," "${libs[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: wfst_decoder
verilog_design2_top: wfst_decoder
liberty_files: [${lib_list%,}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, hclk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 900
report_json: report.json
log_file: eq.log
EOF

echo "equiv: proving"
status=0
(cd "$out" && eqcheck --config job.yaml) > "$out/eq.out" 2>&1 || status=$?
grep -E "Verdict" "$out/eq.out" || tail -5 "$out/eq.out"
if [ "$status" -ne 0 ]; then
  echo "equiv: no proof (exit $status)"
  exit 1
fi
echo "equiv: proved"
