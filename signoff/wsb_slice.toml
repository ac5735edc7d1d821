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
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "wdat_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "close_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ack_*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "drain_*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "chi_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.5]

# Scan ports carry data only in shift, at 40% of the shift period. The chains
# end in lockup latches that open on the falling edge, so in the other modes
# the ports have a token budget.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.1]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each scan chain before scan_out, so the top's chain samples it half a cycle later"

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
