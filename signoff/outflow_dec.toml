include = "signoff/outflow_dec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/outflow_dec/1_synth.v"
odb = "build/outflow_dec/6_final.odb"
gds = "build/outflow_dec/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added after synthesis"

[power]
mode = "func"
workload = "test=workload"

[[extra_bench]]
top = "outflow_dec_bypass_tb"
files = ["tb/outflow_dec_bypass_tb.sv"]
plusargs = ["+test=bypass"]
timescale = "1ns/1ps"
