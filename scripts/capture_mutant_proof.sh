#!/bin/bash
# usage: [PROOF_BUDGET_S=..] scripts/capture_mutant_proof.sh MUTANT OUTDIR
#
# Proves that a mutant of the capture unit changes none of its outputs and
# none of its macro writes, with the unit's engine side as in the top, and
# that the engine reset synchronizer gives the reset that the proof assumes.
# Only exit code 0 is a proof.
set -euo pipefail

mutant=$1
out=$2
budget=${PROOF_BUDGET_S:-1800}
root=$(cd "$(dirname "$0")/.." && pwd)

# mutant table: the reset of access_pending in the capture unit and the
# synchronizer's line 15, each with its replacement or kept as it is
ports=0
capture_old="access_pending <= 1'b0;"
capture_new=$capture_old
sync_old="rst_sync_n <= stage;"
sync_new=$sync_old
default_28="access_pending <= (access_pending & ~firmware_go) | (access_start & select_accumulators & ~accumulator_refused);"
case $mutant in
  default-28)
    capture_new=$default_28
    ;;
  default-28-ports)
    # eng_rst_n and the bus as free inputs, as the unit's own ports see them
    capture_new=$default_28
    ports=1
    ;;
  default-28-control)
    # a reset value that does show, to see the method find it
    capture_new="access_pending <= 1'b1;"
    ;;
  sync-control)
    # a synchronizer that releases after one edge, to see the reset check fail
    sync_new="rst_sync_n <= 1'b1;"
    ;;
  *)
    echo "unknown mutant $mutant" >&2
    exit 4
    ;;
esac

mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/src" "$out/proof" "$out/proof.sby" "$out"/*.log "$out"/model.*
mkdir -p "$out/src"
cp "$root/scripts/capture_mutant_miter.sv" "$out/src/"
for file in adare_pkg.sv adare_sync.sv adare_bridge_target.sv adare_acc_bank.sv; do
  cp "$root/rtl/$file" "$out/src/"
done

# Both capture copies lose their macros, whose pins become ports, and their
# channel-side input flops, whose outputs become ports that are free in every
# engine cycle. Each changed line must match exactly once.
python3 - "$root/rtl" "$out/src" "$capture_old" "$capture_new" "$sync_old" "$sync_new" <<'PY'
import re, sys
rtl, folder, capture_old, capture_new, sync_old, sync_new = sys.argv[1:7]

def change(text, line, old, new, path):
    lines = text.split("\n")
    if lines[line - 1].count(old) != 1:
        sys.exit(f"{path}:{line}: '{old}' is not found exactly once")
    lines[line - 1] = lines[line - 1].replace(old, new)
    return "\n".join(lines)

def once(pattern, replacement, text, count=1, flags=re.M):
    text, found = re.subn(pattern, replacement, text, flags=flags)
    if found != count:
        sys.exit(f"'{pattern}' found {found} times, not {count}")
    return text

text = open(f"{rtl}/adare_reset_sync.sv").read()
open(f"{folder}/adare_reset_sync.sv", "w").write(change(text, 15, sync_old, sync_new, "adare_reset_sync.sv"))

ports = """  output logic ev_overflow,

  input  logic ch_valid,
  input  logic ch_toggle,
  input  logic ch_reset,
  input  logic [SAMPLES_PER_CYCLE*SAMPLE_BITS-1:0] ch_sample,
  input  logic [PHASE_BITS-1:0] ch_phase,

  output logic [ACC_MACROS-1:0] macro_read_enable,
  output logic [ACC_MACROS*ACC_ADDR_BITS-1:0] macro_read_address,
  input  logic [ACC_MACROS*WORD_BITS-1:0] macro_read_data,
  output logic [ACC_MACROS-1:0] macro_write_enable,
  output logic [ACC_MACROS*ACC_ADDR_BITS-1:0] macro_write_address,
  output logic [ACC_MACROS*WORD_BITS-1:0] macro_write_mask,
  output logic [ACC_MACROS*WORD_BITS-1:0] macro_write_data,

  output logic probe_pending,
  output logic probe_fetch,
  output logic probe_broadcast_fetch,
  output logic [2:0] probe_broadcast_bank
);"""
pins = """  assign in_valid = ch_valid;
  assign in_toggle = ch_toggle;
  assign in_reset = ch_reset;
  assign in_sample = ch_sample;
  assign in_phase = ch_phase;

  assign macro_read_enable = ram_read_enable;
  assign macro_read_address = ram_read_address;
  assign ram_read_data = macro_read_data;
  assign macro_write_enable = ram_write_enable;
  assign macro_write_address = ram_write_address;
  assign macro_write_mask = ram_write_mask;
  assign macro_write_data = ram_write_data;

  assign probe_pending = access_pending;
  assign probe_fetch = access_fetch;
  assign probe_broadcast_fetch = broadcast_fetch;
  assign probe_broadcast_bank = broadcast_bank;

endmodule"""

# The flag's reset is the only line of its text at the reset arm's depth, so
# it is found by that and not by a line number that RTL edits move.
text = open(f"{rtl}/adare_capture.sv").read()
hits = [number + 1 for number, line in enumerate(text.split("\n")) if line == "      " + capture_old]
if len(hits) != 1:
    sys.exit(f"adare_capture.sv: the reset of access_pending is found {len(hits)} times, not once")
for name, body in (("golden", text), ("mutant", change(text, hits[0], capture_old, capture_new, "adare_capture.sv"))):
    body = once(r"^module adare_capture\b", f"module adare_capture_{name}", body)
    body = once(r"^  output logic ev_overflow\n\);", ports, body)
    body = once(r"\n  always_ff @\(posedge ch_clk\) begin\n.*?\n  end\n", "\n", body, 3, re.S)
    body = once(r"\n  adare_acc_ram u_acc_ram\d \(\n.*?\n  \);\n", "\n", body, 8, re.S)
    body = once(r"^endmodule", pins, body)
    open(f"{folder}/adare_capture_{name}.sv", "w").write(body)
PY
diff "$out/src/adare_capture_golden.sv" "$out/src/adare_capture_mutant.sv" > "$out/mutation.diff" || true
diff "$root/rtl/adare_reset_sync.sv" "$out/src/adare_reset_sync.sv" >> "$out/mutation.diff" || true
cat "$out/mutation.diff"

sources="adare_pkg.sv adare_sync.sv adare_reset_sync.sv adare_bridge_target.sv adare_acc_bank.sv
  adare_capture_golden.sv adare_capture_mutant.sv"

# Every register starts at zero, as in sign-off's own proofs. The x of an
# index out of range becomes 0 in both designs alike.
read="read_slang $(echo $sources); read_verilog -formal -sv capture_mutant_miter.sv"
prepare="flatten; techmap; opt -fast; setundef -zero; setundef -zero -init"

# reset synchronizer, with its clock and reset as they come
cat > "$out/proof.sby" <<EOF
[options]
mode prove
multiclock on
timeout $budget

[engines]
abc pdr

[script]
$read
prep -top reset_sync_check
$prepare

[files]
$(for file in $sources capture_mutant_miter.sv; do echo "src/$file"; done)
EOF

cd "$out"
status=0
sby -f proof.sby > reset.log 2>&1 || status=$?
grep -E "summary: +failed assertion|DONE" reset.log || true

# sby's codes: 0 pass, 2 fail, 4 unknown, 8 timeout, 16 error
case $status in
  0) reset=proved ;;
  2) reset=fails ;;
  4|8) reset=open ;;
  *) reset=broken ;;
esac
echo "reset synchronizer: $reset"

# capture unit
cd "$out/src"
status=0
yosys -q -l ../model.log -p "$read; chparam -set PORTS $ports capture_mutant_miter; \
  prep -top capture_mutant_miter; $prepare; chformal -lower; formalff -clk2ff; \
  setundef -undriven -anyseq; dffunmap; aigmap; opt_clean; write_aiger -zinit -map ../model.map ../model.aig" 2>/dev/null \
  || status=$?
cd "$out"

# A bounded search comes first, because correspondence needs the assumptions
# to hold in the first cycles. Register correspondence over two cycles then
# merges every register pair that it shows equal, which leaves the property
# checker a small design.
if (( status != 0 )); then
  capture=broken
elif [[ $sync_new != "$sync_old" ]]; then
  capture=skipped
else
  timeout 300 yosys-abc -c "read_aiger model.aig; print_stats; fold; orpos; bmc3 -F 16 -T 240" \
    > capture_bounded.log 2>&1 || true
  grep -E "was asserted|No output asserted" capture_bounded.log || true
  if grep -q "was asserted in frame" capture_bounded.log; then
    capture=fails
  elif ! grep -q "No output asserted in" capture_bounded.log; then
    capture=broken
  else
    status=0
    timeout $(( budget + 60 )) yosys-abc -c "read_aiger model.aig; scorr -c -F 2; print_stats; \
      fold; orpos; pdr -T $budget" > capture.log 2>&1 || status=$?
    grep -E "i/o =|Property proved|was asserted|[Tt]imeout" capture.log || true
    if grep -q "Property proved" capture.log; then
      capture=proved
    elif grep -q "was asserted in frame" capture.log; then
      capture=fails
    elif (( status == 124 )) || grep -qi "timeout\|undecided" capture.log; then
      capture=open
    else
      capture=broken
    fi
  fi
fi
echo "capture unit: $capture"

case "$reset $capture" in
  *broken*|"proved skipped") exit 3 ;;
  *fails*) exit 1 ;;
  *open*) exit 2 ;;
esac
