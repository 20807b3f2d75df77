include = "signoff/llx_port.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/llx_port.v"
def = "build/flow/final/llx_port.def"
gds = "build/flow/final/llx_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/llx_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llx_port.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"
