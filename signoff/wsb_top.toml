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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
