include = "signoff/wsb_top.limits.toml"
design = "design.json"
patience = 4

# The slice's L is drawn on the OVERLAP layer of its abstract, which the
# platform's technology LEF leaves commented out; the flow writes a copy with
# that layer enabled and nothing else changed.
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[files]
synth = "build/wsb_top/1_synth.v"
def = "build/wsb_top/6_final.def"
gds = "build/wsb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wsb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsb_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wsb_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wsb_top/mbist.sdc"]

# Scan ports carry no transfers outside shift, but the flow gives them a token
# delay so that no port is left unconstrained in the other modes.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "wsb_slice"
lef = "build/wsb_slice/views/wsb_slice.lef"
gds = "build/wsb_slice/6_final.gds"
lib = { slow = "build/wsb_slice/views/wsb_slice_slow.lib", typical = "build/wsb_slice/views/wsb_slice_typical.lib", fast = "build/wsb_slice/views/wsb_slice_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands wherever a top chain passes between clock-gate branches, holding the bit half a cycle"

[[allow]]
what = "unread_input"
names = ["gpu0_awaddr[0]", "gpu0_awaddr[1]", "gpu0_awaddr[2]", "gpu0_awaddr[3]", "gpu0_awaddr[4]",
         "gpu1_awaddr[0]", "gpu1_awaddr[1]", "gpu1_awaddr[2]", "gpu1_awaddr[3]", "gpu1_awaddr[4]"]
reason = "beats are aligned to 32 bytes, so awaddr[4:0] is ignored, as the interface's AW table states"

[[allow]]
what = "unread_input"
names = ["gpu0_wlast", "gpu1_wlast"]
reason = "each port counts a write's beats from awlen, so the last beat is known without wlast"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
         "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
         "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
         "s_axil_wdata[30]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has a writable field in bits 10 to 30, and bit 31 is written only in STREAM_DATA, which ignores the strobes"

# clock-domain crossings
# Synthesis built the test-mode bypass of the core reset as OA222, with a
# consensus term that timing follows from the pin although test_mode = 0
# masks it (Y = s & (p | s) = s), so the pin appears to reach the whole core.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "the core reset pin enters a two-flop synchronizer on core_clk, whose output the mission modes select; the bypass mux's consensus term is masked with test_mode at 0"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func", "mbist"]
reason = "the configuration reset pin enters a two-flop synchronizer on core_clk, whose output the mission modes select"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the tester drives the reset pins straight to the registers through the bypass mux and holds them steady around each capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP's registers asynchronously, as IEEE 1149.1 asks, and is released while tck stands still"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.reset_request", "u_tap.start_request", "u_tap.tap_reset"]
reason = "TAP requests enter core_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_all_done", "u_tap.mbist_refused", "u_tap.mbist_running"]
gated_by = ["u_tap.tap_reset"]
reason = "the memory test's status enters tck through two-flop synchronizers, which the TAP's own reset clears"

[[crossing]]
scheme = "static"
from = ["u_slice*.mbist_fail", "u_stream_map.u_table.bist_fail", "u_resp_queue0.u_next.bist_fail", "u_resp_queue1.u_next.bist_fail"]
reason = "the per-macro fail bits are read through the TAP only after the synchronized done bit shows that every engine has stopped, so they stand still when the TAP captures them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
