#!/usr/bin/env python3
# Writes a copy of the lane netlist whose eng_clk reaches its tree through
# eight more buffers, so that every lane sink lands later than the top's.
import re
import sys

STAGES = 8
BUFFER = "BUFx2_ASAP7_75t_L"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

last = f"eng_clk_delay_{STAGES}"
text, loads = re.subn(r"(\.\w+\()\s*eng_clk\s*\)", rf"\g<1>{last})", text)
if loads == 0:
    sys.exit(f"no pin on eng_clk in {source}")
chain = [f" wire eng_clk_delay_{stage};" for stage in range(1, STAGES + 1)]
for stage in range(1, STAGES + 1):
    driver = "eng_clk" if stage == 1 else f"eng_clk_delay_{stage - 1}"
    chain.append(f" {BUFFER} eng_clk_delay_buffer_{stage} (.A({driver}), .Y(eng_clk_delay_{stage}));")
text = re.sub(r"^endmodule", "\n".join(chain) + "\nendmodule", text, count=1, flags=re.M)
with open(target, "w") as handle:
    handle.write(text)
print(f"{loads} pins moved behind {STAGES} buffers in {target}")
