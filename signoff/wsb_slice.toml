include = "signoff/wsb_slice.limits.toml"
design = "designs/wsb_slice.json"
patience = 3

[files]
synth = "build/wsb_slice/1_synth.v"
def = "build/wsb_slice/6_final.def"
gds = "build/wsb_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wsb_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsb_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wsb_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wsb_slice/mbist.sdc"]

# slice port budgets: the top takes 500 ps of each cycle, so every port is registered inside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# the slice is tested where it stands, so the bench also needs the top's macros
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
