#!/bin/bash
# usage: [THREADS=..] [EQUIV_BUDGET_S=..] tools/mutant_equiv.sh DRAW-NUMBER OUTDIR
#
# Proves that a survivor of sign-off's mutant check changes no output of the
# module named for it: the original RTL, as gatesyn's reference, against the
# mutated RTL, as Yosys's gate cells, from a reset and with registers unpaired.
# Only exit code 0 is a proof.
set -euo pipefail

mutant=$1
out=$2
budget=${EQUIV_BUDGET_S:-1800}
threads=${THREADS:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
kit_lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

top_rtl="rtl/adare_pkg.sv rtl/adare_sync.sv rtl/adare_reset_sync.sv rtl/adare_clock_gate.sv
  rtl/adare_clock_test_mux.sv rtl/adare_clock_mux.sv rtl/adare_clock_ctrl.sv rtl/adare_bridge_requester.sv
  rtl/adare_bridge_target.sv rtl/adare_bridge_events.sv rtl/adare_regs.sv rtl/adare_write_path.sv
  rtl/adare_acc_ram.sv rtl/adare_res_ram.sv rtl/adare_acc_bank.sv rtl/adare_capture.sv rtl/adare_broadcast.sv
  rtl/adare_results.sv rtl/adare_regressor.sv rtl/adare_lane.sv rtl/adare_wpc.sv"
top_libs="asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib fakeregfile_128x64.lib fakeram_256x64.lib"

# settings of one proof, with their defaults
libs=""
boxes=""
constants=""
reset_cycles=1
unset=fixed
golden_x=free
harness=()
mutation=()

# mutant table
# mutation: file, line, text and its replacement. harness: changes made to
# both designs alike, so that the mutant's own instance can be told apart
# (copy FILE NEWFILE OLDNAME NEWNAME, or replace FILE TEXT NEWTEXT).
case $mutant in
  seed3-22)
    mutation=(rtl/adare_broadcast.sv 154 "passes_left - 5'd1" "{1'b0, passes_left[3:0]} - 5'd1")
    top=adare_broadcast
    sources="rtl/adare_pkg.sv rtl/adare_broadcast.sv"
    clocks="eng_clk" reset="eng_rst_n: 0"
    ;;
  seed3-22-control)
    # a change of the same count that does show, to see the method find it
    mutation=(rtl/adare_broadcast.sv 154 "passes_left - 5'd1" "{1'b1, passes_left[3:0]} - 5'd1")
    top=adare_broadcast
    sources="rtl/adare_pkg.sv rtl/adare_broadcast.sv"
    clocks="eng_clk" reset="eng_rst_n: 0"
    ;;
  default-28)
    # Sign-off's mutant ORs the reset term of access_pending alone with 1, so the
    # flag takes its running value in reset. The other registers of that block
    # keep their reset. Every macro runs from its model.
    mutation=(rtl/adare_capture.sv 472 "access_pending <= 1'b0;"
              "access_pending <= (access_pending & ~firmware_go) | (access_start & select_accumulators & ~accumulator_refused);")
    top=adare_capture
    sources="rtl/adare_pkg.sv rtl/adare_acc_bank.sv rtl/adare_acc_ram.sv rtl/adare_capture.sv"
    clocks="eng_clk ch_clk" reset="eng_rst_n: 0, ch_rst_n: 0" reset_cycles=2
    golden_x=dont_care
    ;;
  default-28-engine)
    # as default-28, with the engine's reset synchronizer and bus bridge around
    # the unit (scripts/capture_engine.sv)
    mutation=(rtl/adare_capture.sv 472 "access_pending <= 1'b0;"
              "access_pending <= (access_pending & ~firmware_go) | (access_start & select_accumulators & ~accumulator_refused);")
    top=capture_engine
    sources="rtl/adare_pkg.sv rtl/adare_sync.sv rtl/adare_reset_sync.sv rtl/adare_bridge_target.sv
      rtl/adare_acc_bank.sv rtl/adare_acc_ram.sv rtl/adare_capture.sv scripts/capture_engine.sv"
    clocks="eng_clk ch_clk" reset="sys_rst_n: 0, ch_rst_n: 0" reset_cycles=2
    golden_x=dont_care
    ;;
  default-104)
    # The bank's read enable feeds only its macro's read enable, so the
    # mutant is that pin held at 1. Macro 6 runs from its model, the other
    # seven are boxes alike in both.
    harness=(copy models/fakeregfile_128x64.v rtl/fakeregfile_128x64_model.v fakeregfile_128x64 fakeregfile_128x64_model
             copy rtl/adare_acc_ram.sv rtl/adare_acc_ram_six.sv adare_acc_ram adare_acc_ram_six
             replace rtl/adare_acc_ram_six.sv "  fakeregfile_128x64 u_macro (" "  fakeregfile_128x64_model u_macro ("
             replace rtl/adare_capture.sv "  adare_acc_ram u_acc_ram6 (" "  adare_acc_ram_six u_acc_ram6 (")
    mutation=(rtl/adare_capture.sv 603 ".read_enable(ram_read_enable[6])" ".read_enable(1'b1)")
    top=adare_capture
    sources="rtl/adare_pkg.sv rtl/adare_acc_bank.sv rtl/adare_acc_ram.sv rtl/adare_capture.sv
      rtl/adare_acc_ram_six.sv rtl/fakeregfile_128x64_model.v"
    libs="fakeregfile_128x64.lib"
    clocks="eng_clk ch_clk" reset="eng_rst_n: 0, ch_rst_n: 0"
    golden_x=dont_care
    ;;
  default-101)
    # regressor 0 of lane 0 only; the other seven lanes are boxes alike in both
    harness=(copy rtl/adare_lane.sv rtl/adare_lane_zero.sv adare_lane adare_lane_zero
             replace rtl/adare_wpc.sv "  adare_lane u_lane0 (" "  adare_lane_zero u_lane0 (")
    mutation=(rtl/adare_lane_zero.sv 167 ".sum_enable(stage2_valid)" ".sum_enable(j == 0 ? 1'b1 : stage2_valid)")
    top=adare_wpc
    sources="$top_rtl rtl/adare_lane_zero.sv"
    libs=$top_libs boxes="adare_lane"
    clocks="sys_clk ch_clk scan_clk" reset="sys_rst_n: 0, ch_rst_n: 0" reset_cycles=40
    constants="test_mode: 0, scan_en: 0"
    unset=chosen_after_reset
    ;;
  default-104-top)
    # as default-104, in the whole top, whose bridge holds the address of an
    # access; the lanes are boxes
    harness=(copy models/fakeregfile_128x64.v rtl/fakeregfile_128x64_model.v fakeregfile_128x64 fakeregfile_128x64_model
             copy rtl/adare_acc_ram.sv rtl/adare_acc_ram_six.sv adare_acc_ram adare_acc_ram_six
             replace rtl/adare_acc_ram_six.sv "  fakeregfile_128x64 u_macro (" "  fakeregfile_128x64_model u_macro ("
             replace rtl/adare_capture.sv "  adare_acc_ram u_acc_ram6 (" "  adare_acc_ram_six u_acc_ram6 (")
    mutation=(rtl/adare_capture.sv 603 ".read_enable(ram_read_enable[6])" ".read_enable(1'b1)")
    top=adare_wpc
    sources="$top_rtl rtl/adare_acc_ram_six.sv rtl/fakeregfile_128x64_model.v"
    libs=$top_libs boxes="adare_lane"
    clocks="sys_clk ch_clk scan_clk" reset="sys_rst_n: 0, ch_rst_n: 0" reset_cycles=40
    constants="test_mode: 0, scan_en: 0"
    unset=chosen_after_reset golden_x=dont_care
    ;;
  seed2-96)
    mutation=(rtl/adare_regs.sv 180 "eng_done && !eng_err &&" "eng_done && 1'b0 &&")
    top=adare_wpc
    sources=$top_rtl
    libs=$top_libs boxes="adare_lane"
    clocks="sys_clk ch_clk scan_clk" reset="sys_rst_n: 0, ch_rst_n: 0" reset_cycles=40
    constants="test_mode: 0, scan_en: 0"
    unset=chosen_after_reset
    ;;
  seed3-110)
    # the engine side's target only; the results macros run from their model
    # because the address follows the requester to their idle pins
    harness=(copy rtl/adare_bridge_target.sv rtl/adare_bridge_target_eng.sv adare_bridge_target adare_bridge_target_eng
             replace rtl/adare_wpc.sv "  adare_bridge_target u_eng_target (" "  adare_bridge_target_eng u_eng_target ("
             copy models/fakeram_256x64.v rtl/fakeram_256x64_model.v fakeram_256x64 fakeram_256x64_model
             replace rtl/adare_res_ram.sv "  fakeram_256x64 u_macro (" "  fakeram_256x64_model u_macro (")
    mutation=(rtl/adare_bridge_target_eng.sv 59 "end else if (start) begin"
              "end else if (1'b1) begin bus_addr <= addr; end if (rst_n && start) begin")
    top=adare_wpc
    sources="$top_rtl rtl/adare_bridge_target_eng.sv rtl/fakeram_256x64_model.v"
    libs=$top_libs boxes="adare_lane"
    clocks="sys_clk ch_clk scan_clk" reset="sys_rst_n: 0, ch_rst_n: 0" reset_cycles=40
    constants="test_mode: 0, scan_en: 0"
    unset=chosen_after_reset golden_x=dont_care
    ;;
  *)
    echo "unknown mutant $mutant" >&2
    exit 4
    ;;
esac

# The checker refuses paths through links and inputs in its working folder,
# so the job runs in the real folder with its inputs one level below.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/job.yaml" "$out/report.json" "$out/eqcheck.log" "$out"/eqcheck.work.*
mkdir -p "$out/in/golden/rtl" "$out/in/mutant/rtl" "$out/in/lib"

for design in golden mutant; do
  for source in $sources; do
    if [[ -f $root/$source ]]; then
      cp "$root/$source" "$out/in/$design/rtl/"
    fi
  done
  cp "$root"/models/*.v "$out/in/$design/rtl/"
done

# harness changes and the mutation, each of which must match exactly once
edit() {
  python3 - "$@" <<'PY'
import re, sys
kind, path = sys.argv[1], sys.argv[2]
if kind == "copy":
    new_path, old_name, new_name = sys.argv[3:6]
    text = open(path).read()
    text, count = re.subn(rf"^module {old_name}\b", f"module {new_name}", text, flags=re.M)
    if count != 1:
        sys.exit(f"{path}: module {old_name} not found once")
    open(new_path, "w").write(text)
    sys.exit()
lines = open(path).read().split("\n")
if kind == "replace":
    old, new = sys.argv[3:5]
    hits = [i for i, line in enumerate(lines) if old in line]
else:
    line, old, new = int(sys.argv[3]), sys.argv[4], sys.argv[5]
    hits = [line - 1] if lines[line - 1].count(old) == 1 else []
if len(hits) != 1:
    sys.exit(f"{path}: '{old}' is not found exactly once")
lines[hits[0]] = lines[hits[0]].replace(old, new)
open(path, "w").write("\n".join(lines))
PY
}

for design in golden mutant; do
  base=$out/in/$design
  index=0
  while (( index < ${#harness[@]} )); do
    if [[ ${harness[index]} == copy ]]; then
      edit copy "$base/rtl/$(basename "${harness[index+1]}")" "$base/rtl/$(basename "${harness[index+2]}")" \
        "${harness[index+3]}" "${harness[index+4]}"
      index=$((index + 5))
    else
      edit replace "$base/rtl/$(basename "${harness[index+1]}")" "${harness[index+2]}" "${harness[index+3]}"
      index=$((index + 4))
    fi
  done
done
edit line "$out/in/mutant/rtl/$(basename "${mutation[0]}")" "${mutation[1]}" "${mutation[2]}" "${mutation[3]}"
diff -r "$out/in/golden/rtl" "$out/in/mutant/rtl" > "$out/mutation.diff" || true
cat "$out/mutation.diff"

lib_args=()
lib_yaml=()
lib_reads=""
for lib in $libs; do
  base=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then
    gunzip -c "$kit_lib_dir/$lib" > "$out/in/lib/$base"
  else
    cp "$kit_lib_dir/$lib" "$out/in/lib/$base"
  fi
  lib_args+=(--lib "$out/in/lib/$base")
  lib_yaml+=("'in/lib/$base'")
  lib_reads+="read_liberty -lib $out/in/lib/$base; "
done

golden_files=()
mutant_files=()
for source in $sources; do
  golden_files+=("$out/in/golden/rtl/$(basename "$source")")
  mutant_files+=("$out/in/mutant/rtl/$(basename "$source")")
done
# a macro that has no Liberty here is simulated from its model
for model in "$out"/in/golden/rtl/fake*.v; do
  name=$(basename "$model" .v)
  if [[ " $libs " != *" $name.lib "* ]] && grep -q "\b$name\b" "${golden_files[@]}"; then
    golden_files+=("$model")
    mutant_files+=("$out/in/mutant/rtl/$name.v")
  fi
done

box_args=()
box_reads=""
for box in $boxes; do
  box_args+=(--blackbox "$box")
  box_reads+=" --blackboxed-module $box"
done

gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" -o "$out/in/golden.v" "${golden_files[@]}" \
  > "$out/ref.log" 2>&1
if [[ ! -s $out/in/golden.v.boxes ]]; then
  echo "/* no boxes */" > "$out/in/golden.v.boxes"
fi

# Asynchronous loads with a constant value become clears. An x left by the
# processes becomes the other input of its multiplexer, and any other x
# (the macro model's read of the word being written) 0: each is one of the
# values that the x may take. Registers are kept as written.
yosys -q -l "$out/yosys.log" -p "$lib_reads read_slang ${mutant_files[*]} --top $top$box_reads; \
  hierarchy -top $top; proc; opt_dff -nodffe -nosdff -keepdc; flatten; memory -nomap; memory_map; \
  opt_expr -mux_undef; opt_clean; techmap; opt_expr -mux_undef; setundef -zero; opt_clean; \
  write_verilog -noattr -noexpr $out/in/mutant.v"

# the boxes take no parameters, as in the reference
python3 - "$out/in/mutant.v" $boxes <<'PY'
import re, sys
path, boxes = sys.argv[1], sys.argv[2:]
text = open(path).read()
for box in boxes:
    text = re.sub(rf"(\n\s*){box} #\(.*?\n\s*\) ", rf"\1{box} ", text, flags=re.S)
open(path, "w").write(text)
PY

join() {
  local IFS=,
  echo "$*"
}
clock_list=()
for clock in $clocks; do
  clock_list+=("'$clock'")
done

{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  if (( ${#lib_yaml[@]} > 0 )); then
    echo "liberty_files: [$(join "${lib_yaml[@]}")]"
  fi
  echo "mode: reset"
  echo "reset: {$reset}"
  echo "reset_cycles: $reset_cycles"
  echo "unset_registers: $unset"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "golden_x: $golden_x"
  echo "clock: [$(join "${clock_list[@]}")]"
  if [[ -n $constants ]]; then
    echo "constants: {$constants}"
  fi
  # with several clocks the pulse guard is off, and the proof says nothing of crossings
  if (( ${#clock_list[@]} > 1 )); then
    echo "control_rule: off"
  fi
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "trace_vcd: 'difference.vcd'"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log | tail -1
exit $status
