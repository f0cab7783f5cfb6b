include = "signoff/adare_wpc.limits.toml"
design = "$design"

[vars]
design = "design.json"
workload = "test=workload +ch_period_ps=941"

[files]
synth = "build/adare_wpc/synth.v"
def = "build/adare_wpc/final.def"
gds = "build/adare_wpc/final.gds"

[[extra_bench]]
top = "adare_status_reset_tb"
files = ["tb/adare_status_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[extra_bench]]
top = "adare_forced_switch_tb"
files = ["tb/adare_forced_switch_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "sys_clk"
modes = ["shift", "scan_capture"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ch_clk"
modes = ["shift", "scan_capture"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["compute", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift", "scan_capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[mode]]
name = "compute"
sdc = ["constraints/adare_wpc_compute.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/adare_wpc_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adare_wpc_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/adare_wpc_scan_capture.sdc"]

[power]
workload = "$workload"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "adare_lane"
lef = "build/adare_lane/views/adare_lane.lef"
gds = "build/adare_lane/final.gds"
lib = { slow = "build/adare_lane/views/adare_lane_slow.lib", typical = "build/adare_lane/views/adare_lane_typical.lib", fast = "build/adare_lane/views/adare_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "ch_rst_n"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["u_clock_ctrl.u_eng_mux.clear_delay[31]"]
to = ["u_clock_ctrl.u_eng_mux.ch_on"]
reason = "the last stage of the mux's ch_clk side is cleared 8 cycles after the two ahead of it, which stay cleared until the clear is released with it, so its input is 0 then and the release changes nothing; both its readers are synchronizers of their own"

[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.u_eng_mux.clear_delay[23]", "u_clock_ctrl.u_eng_mux.clear_delay[31]"]
reason = "the mux's ch_clk side is cleared asynchronously, after delays in the sys_clk domain, by the core reset or the force bit, its enable stages after 24 cycles and its last stage and clear gate after 32; its stages hold zeros until the next request, and the clear gate opens only after two falling-edge stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ch_requester.req", "u_regs.u_eng_requester.req", "u_ch_target.ack", "u_eng_target.ack"]
reason = "request and acknowledge levels of the bridge's four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.u_eng_mux.ch_request", "u_clock_ctrl.u_eng_mux.ch_on"]
gated_by = ["u_clock_ctrl.u_eng_mux.clear_delay[31]"]
reason = "the glitch-free mux's handshake between its two sides, and its status that the engine runs from ch_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.ch_activity", "u_events.event_toggle", "u_broadcast.run_busy", "u_capture.capture_busy", "u_clock_ctrl.u_ch_reset_sync.rst_sync_n"]
reason = "status for the register block and the engine: the ch_clk activity toggle, event toggles, busy levels and the channel reset state"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ch_requester.we", "u_regs.u_ch_requester.addr", "u_regs.u_ch_requester.wdata", "u_regs.u_eng_requester.we", "u_regs.u_eng_requester.addr", "u_regs.u_eng_requester.wdata", "u_ch_target.rdata", "u_ch_target.err", "u_eng_target.rdata", "u_eng_target.err"]
reason = "held by the bridge while its request or acknowledge crosses, and taken only once that has passed its synchroniser"

[[crossing]]
scheme = "static"
modes = ["compute"]
from = ["u_capture.in_valid", "u_capture.in_toggle", "u_capture.in_reset", "u_capture.in_sample", "u_capture.in_phase"]
reason = "with the engine on sys_clk nothing that the capture input flops reach is used: every use goes through in_fresh, which eng_on_ch gates; a capture is armed only while eng_on_ch is high, the select can move the engine to sys_clk only while no capture is armed, and a forced switch lowers eng_on_ch in the cycle after its request, cycles before its handshake or its clear can move eng_clk to sys_clk"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_clock_ctrl.u_eng_mux.leaving"]
reason = "the mux's flag that a forced switch has been requested, which lowers eng_on_ch; it rises while the engine is in reset (sys_rst_n) or has no ch_clk edges (FORCE_SYS is accepted only while ch_clk is absent), unless ch_clk came back within the activity detector's latency before the write, and it falls only after the clear, with eng_clk on sys_clk"

[[crossing]]
scheme = "other"
modes = ["shift", "scan_capture"]
from = ["u_regs.eng_sel", "u_regs.force_sys", "u_clock_ctrl.u_sys_reset_sync.rst_sync_n", "u_clock_ctrl.u_eng_mux.*"]
reason = "in scan test the registers that drive and watch the glitch-free mux run on scan_clk while the mux runs on the port clocks; test_mode shuts its output out of eng_clk at the combining gate, and nothing it sends back is used until the reset that ends scan test"
