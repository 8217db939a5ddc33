include = "signoff/rtu_top_compact.limits.toml"
design = "designs/rtu_top_compact.json"

# the routed spare tile's views
[vars]
tile_views = "build/rtu_tile_spare/views"

# the synthesis of the mended sources; the layout is that of the sources of release 1.3 with the mend in metal
[files]
synth = "build/rtu_top_compact/synth.v"
def = "build/rtu_top_compact/final.def"
gds = "build/rtu_top_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top_shift.sdc"]

# the neighbours' drivers and loads; the west budget is the tightest of the locked ones, and the
# locked entries bind their own ports in func
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# column A stands mirrored, so the top reads a copy of the tile's abstract that allows it and differs in nothing
# else
[[macro]]
name = "rtu_tile"
lef = "build/rtu_top_compact/tile/rtu_tile.lef"
gds = "build/rtu_tile_spare/final.gds"
lib = { slow = "$tile_views/rtu_tile_slow.lib", typical = "$tile_views/rtu_tile_typical.lib", fast = "$tile_views/rtu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = [
  "pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]",
  "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]",
  "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
  "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
]
reason = "the registers that take writes (CTRL, ERROR, DEBUG and COUNT_FREEZE) hold bit 0 alone, so synthesis removes the held write data above it and these port bits have no load"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, sampled by the two plain flops of u_core_reset_sync in the core domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "apb reset, sampled by the two plain flops of u_apb_reset_sync in the apb domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request$*"]
reason = "request level of the bridge, raised after the held registers are loaded, into u_apb_bridge.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge$*"]
reason = "acknowledge level of the bridge, raised after the response is held, into u_apb_bridge.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_n_out$*"]
reason = "core reset state as seen by the apb side, into u_apb_bridge.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.pwrite_port_reg*", "u_apb_bridge.paddr_port_reg*", "u_apb_bridge.pwdata_port_reg*"]
reason = "held access registers, used in the core domain only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data*", "u_apb_bridge.response_error*"]
reason = "held response, taken into prdata and pslverr only once the synchronized acknowledge is seen"

# a different outline with the ports of release 1.0: each port on its edge, in the same order along it
[frozen]
start = "build/rtu_top/final.def"
keep = ["ports", "pin_order"]
