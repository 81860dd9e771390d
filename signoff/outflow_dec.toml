include = "signoff/outflow_dec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/outflow_dec/1_synth.v"
odb = "build/outflow_dec/6_final.odb"
gds = "build/outflow_dec/6_final.gds"

# the 1105.92 MHz grade: clk_fs at 904.225 ps, which the constraints read as FS_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { FS_PERIOD_PS = "904.225" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { FS_PERIOD_PS = "904.225" }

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
# feed points at most 20 um apart on every M7 strap, an integration assumption of the specification
# (Power grid); written by flow/power_sources.tcl from the floorplan, to be written again if the grid moves
sources.VDD = [
  ["M7", 3.848, 1.571], ["M7", 3.848, 20.892], ["M7", 3.848, 40.214], ["M7", 3.848, 59.535], ["M7", 3.848, 78.856], ["M7", 3.848, 98.178], ["M7", 3.848, 117.499],
  ["M7", 14.648, 1.571], ["M7", 14.648, 20.892], ["M7", 14.648, 40.214], ["M7", 14.648, 59.535], ["M7", 14.648, 78.856], ["M7", 14.648, 98.178], ["M7", 14.648, 117.499],
  ["M7", 25.448, 1.571], ["M7", 25.448, 20.892], ["M7", 25.448, 40.214], ["M7", 25.448, 59.535], ["M7", 25.448, 78.856], ["M7", 25.448, 98.178], ["M7", 25.448, 117.499],
  ["M7", 36.248, 1.571], ["M7", 36.248, 20.892], ["M7", 36.248, 40.214], ["M7", 36.248, 59.535], ["M7", 36.248, 78.856], ["M7", 36.248, 98.178], ["M7", 36.248, 117.499],
  ["M7", 47.048, 1.571], ["M7", 47.048, 20.892], ["M7", 47.048, 40.214], ["M7", 47.048, 59.535], ["M7", 47.048, 78.856], ["M7", 47.048, 98.178], ["M7", 47.048, 117.499],
  ["M7", 57.848, 1.571], ["M7", 57.848, 20.892], ["M7", 57.848, 40.214], ["M7", 57.848, 59.535], ["M7", 57.848, 78.856], ["M7", 57.848, 98.178], ["M7", 57.848, 117.499],
  ["M7", 68.648, 1.571], ["M7", 68.648, 20.892], ["M7", 68.648, 40.214], ["M7", 68.648, 59.535], ["M7", 68.648, 78.856], ["M7", 68.648, 98.178], ["M7", 68.648, 117.499],
  ["M7", 79.448, 1.571], ["M7", 79.448, 20.892], ["M7", 79.448, 40.214], ["M7", 79.448, 59.535], ["M7", 79.448, 78.856], ["M7", 79.448, 98.178], ["M7", 79.448, 117.499],
  ["M7", 90.248, 1.571], ["M7", 90.248, 20.892], ["M7", 90.248, 40.214], ["M7", 90.248, 59.535], ["M7", 90.248, 78.856], ["M7", 90.248, 98.178], ["M7", 90.248, 117.499],
  ["M7", 101.048, 1.571], ["M7", 101.048, 20.892], ["M7", 101.048, 40.214], ["M7", 101.048, 59.535], ["M7", 101.048, 78.856], ["M7", 101.048, 98.178], ["M7", 101.048, 117.499],
  ["M7", 111.848, 1.571], ["M7", 111.848, 20.892], ["M7", 111.848, 40.214], ["M7", 111.848, 59.535], ["M7", 111.848, 78.856], ["M7", 111.848, 98.178], ["M7", 111.848, 117.499],
  ["M7", 122.648, 1.571], ["M7", 122.648, 20.892], ["M7", 122.648, 40.214], ["M7", 122.648, 59.535], ["M7", 122.648, 78.856], ["M7", 122.648, 98.178], ["M7", 122.648, 117.499],
  ["M7", 133.448, 1.571], ["M7", 133.448, 20.892], ["M7", 133.448, 40.214], ["M7", 133.448, 59.535], ["M7", 133.448, 78.856], ["M7", 133.448, 98.178], ["M7", 133.448, 117.499],
  ["M7", 144.248, 1.571], ["M7", 144.248, 20.892], ["M7", 144.248, 40.214], ["M7", 144.248, 59.535], ["M7", 144.248, 78.856], ["M7", 144.248, 98.178], ["M7", 144.248, 117.499],
  ["M7", 155.048, 1.571], ["M7", 155.048, 20.892], ["M7", 155.048, 40.214], ["M7", 155.048, 59.535], ["M7", 155.048, 78.856], ["M7", 155.048, 98.178], ["M7", 155.048, 117.499],
  ["M7", 165.848, 1.571], ["M7", 165.848, 20.892], ["M7", 165.848, 40.214], ["M7", 165.848, 59.535], ["M7", 165.848, 78.856], ["M7", 165.848, 98.178], ["M7", 165.848, 117.499],
  ["M7", 176.648, 1.571], ["M7", 176.648, 20.892], ["M7", 176.648, 40.214], ["M7", 176.648, 59.535], ["M7", 176.648, 78.856], ["M7", 176.648, 98.178], ["M7", 176.648, 117.499],
  ["M7", 187.448, 1.571], ["M7", 187.448, 20.892], ["M7", 187.448, 40.214], ["M7", 187.448, 59.535], ["M7", 187.448, 78.856], ["M7", 187.448, 98.178], ["M7", 187.448, 117.499],
]
sources.VSS = [
  ["M7", 3.080, 1.571], ["M7", 3.080, 20.892], ["M7", 3.080, 40.214], ["M7", 3.080, 59.535], ["M7", 3.080, 78.856], ["M7", 3.080, 98.178], ["M7", 3.080, 117.499],
  ["M7", 13.880, 1.571], ["M7", 13.880, 20.892], ["M7", 13.880, 40.214], ["M7", 13.880, 59.535], ["M7", 13.880, 78.856], ["M7", 13.880, 98.178], ["M7", 13.880, 117.499],
  ["M7", 24.680, 1.571], ["M7", 24.680, 20.892], ["M7", 24.680, 40.214], ["M7", 24.680, 59.535], ["M7", 24.680, 78.856], ["M7", 24.680, 98.178], ["M7", 24.680, 117.499],
  ["M7", 35.480, 1.571], ["M7", 35.480, 20.892], ["M7", 35.480, 40.214], ["M7", 35.480, 59.535], ["M7", 35.480, 78.856], ["M7", 35.480, 98.178], ["M7", 35.480, 117.499],
  ["M7", 46.280, 1.571], ["M7", 46.280, 20.892], ["M7", 46.280, 40.214], ["M7", 46.280, 59.535], ["M7", 46.280, 78.856], ["M7", 46.280, 98.178], ["M7", 46.280, 117.499],
  ["M7", 57.080, 1.571], ["M7", 57.080, 20.892], ["M7", 57.080, 40.214], ["M7", 57.080, 59.535], ["M7", 57.080, 78.856], ["M7", 57.080, 98.178], ["M7", 57.080, 117.499],
  ["M7", 67.880, 1.571], ["M7", 67.880, 20.892], ["M7", 67.880, 40.214], ["M7", 67.880, 59.535], ["M7", 67.880, 78.856], ["M7", 67.880, 98.178], ["M7", 67.880, 117.499],
  ["M7", 78.680, 1.571], ["M7", 78.680, 20.892], ["M7", 78.680, 40.214], ["M7", 78.680, 59.535], ["M7", 78.680, 78.856], ["M7", 78.680, 98.178], ["M7", 78.680, 117.499],
  ["M7", 89.480, 1.571], ["M7", 89.480, 20.892], ["M7", 89.480, 40.214], ["M7", 89.480, 59.535], ["M7", 89.480, 78.856], ["M7", 89.480, 98.178], ["M7", 89.480, 117.499],
  ["M7", 100.280, 1.571], ["M7", 100.280, 20.892], ["M7", 100.280, 40.214], ["M7", 100.280, 59.535], ["M7", 100.280, 78.856], ["M7", 100.280, 98.178], ["M7", 100.280, 117.499],
  ["M7", 111.080, 1.571], ["M7", 111.080, 20.892], ["M7", 111.080, 40.214], ["M7", 111.080, 59.535], ["M7", 111.080, 78.856], ["M7", 111.080, 98.178], ["M7", 111.080, 117.499],
  ["M7", 121.880, 1.571], ["M7", 121.880, 20.892], ["M7", 121.880, 40.214], ["M7", 121.880, 59.535], ["M7", 121.880, 78.856], ["M7", 121.880, 98.178], ["M7", 121.880, 117.499],
  ["M7", 132.680, 1.571], ["M7", 132.680, 20.892], ["M7", 132.680, 40.214], ["M7", 132.680, 59.535], ["M7", 132.680, 78.856], ["M7", 132.680, 98.178], ["M7", 132.680, 117.499],
  ["M7", 143.480, 1.571], ["M7", 143.480, 20.892], ["M7", 143.480, 40.214], ["M7", 143.480, 59.535], ["M7", 143.480, 78.856], ["M7", 143.480, 98.178], ["M7", 143.480, 117.499],
  ["M7", 154.280, 1.571], ["M7", 154.280, 20.892], ["M7", 154.280, 40.214], ["M7", 154.280, 59.535], ["M7", 154.280, 78.856], ["M7", 154.280, 98.178], ["M7", 154.280, 117.499],
  ["M7", 165.080, 1.571], ["M7", 165.080, 20.892], ["M7", 165.080, 40.214], ["M7", 165.080, 59.535], ["M7", 165.080, 78.856], ["M7", 165.080, 98.178], ["M7", 165.080, 117.499],
  ["M7", 175.880, 1.571], ["M7", 175.880, 20.892], ["M7", 175.880, 40.214], ["M7", 175.880, 59.535], ["M7", 175.880, 78.856], ["M7", 175.880, 98.178], ["M7", 175.880, 117.499],
  ["M7", 186.680, 1.571], ["M7", 186.680, 20.892], ["M7", 186.680, 40.214], ["M7", 186.680, 59.535], ["M7", 186.680, 78.856], ["M7", 186.680, 98.178], ["M7", 186.680, 117.499],
]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_port.ack_level", "u_reg_port.busy_level"]
reason = "four-phase register handshake; each level crosses on a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fs_n"]
to = ["u_clock_reset.u_sync_fs_reset.stage1_q"]
reason = "synchronized by two flops on clk_fs and used as a synchronous reset, so clk_fs must run while the pin is low"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_clock_reset.u_sync_reg_reset.stage1_q"]
reason = "synchronized by two flops on clk_reg and used as a synchronous reset, so clk_reg must run while the pin is low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "request fields are held from before the request level rises until the handshake closes; clk_d4 loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held while the acknowledge level is high; clk_reg loads it on the synchronized acknowledge"

[[extra_bench]]
top = "outflow_dec_bypass_tb"
files = ["tb/outflow_dec_bypass_tb.sv"]
plusargs = ["+test=bypass"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "outflow_dec_regport_tb"
files = ["tb/outflow_dec_regport_tb.sv"]
plusargs = ["+test=regport"]
timescale = "1ns/1ps"
