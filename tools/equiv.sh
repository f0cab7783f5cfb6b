#!/bin/bash
# usage: [EQUIV_CLOCKS=..] [EQUIV_BUDGET_S=..] equiv.sh TOP NETLIST HINTS OUTDIR "LIBS" "SOURCES"
set -euo pipefail

top=$1
netlist=$2
hints=$3
out=$4
libs=$5
sources=$6
budget=${EQUIV_BUDGET_S:-1200}
threads=${THREADS:-8}
clocks=${EQUIV_CLOCKS:-eng_clk}

# The checker refuses paths through links and inputs in its working folder,
# so the job runs in the real folder with its inputs one level below.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/job.yaml" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"

lib_args=()
lib_list=()
for lib in $libs; do
  base=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then
    gunzip -c "$lib" > "$out/in/$base"
  else
    cp "$lib" "$out/in/$base"
  fi
  lib_args+=(--lib "$out/in/$base")
  lib_list+=("'in/$base'")
done

gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  -o "$out/in/ref.v" $sources

# scan outputs come off the netlist as they did off the reference
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY

cp -r "$(realpath "$hints")" "$out/in/hints"

golden="'in/ref.v'"
candidate="'in/net.v'"
if [[ -s $out/in/ref.v.boxes ]]; then
  golden="['in/ref.v', 'in/ref.v.boxes']"
  candidate="['in/net.v', 'in/ref.v.boxes']"
fi
libs_yaml=$(IFS=,; echo "${lib_list[*]}")
clock_list=()
for clock in $clocks; do
  clock_list+=("'$clock'")
done
clocks_yaml=$(IFS=,; echo "${clock_list[*]}")

# With several clocks the pulse guard is off; glitches and crossings are
# then left to other checks.
control=""
if (( ${#clock_list[@]} > 1 )); then
  control="control_rule: off"
fi
cat > "$out/job.yaml" <<YAML
input_paths:
  - $golden
  - $candidate
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs_yaml]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks_yaml]
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: $threads
YAML
if [[ -n $control ]]; then
  echo "$control" >> "$out/job.yaml"
fi

cd "$out"
eqcheck --config job.yaml
