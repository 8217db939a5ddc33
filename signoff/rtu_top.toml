include = "signoff/rtu_top.limits.toml"
design = "designs/rtu_top.json"

# the routed tile's views; CI points this at the views of the placed tile
[vars]
tile_views = "build/rtu_tile/views"

[files]
synth = "build/rtu_top/synth.v"
def = "build/rtu_top/final.def"
gds = "build/rtu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "rtu_tile"
lef = "$tile_views/rtu_tile.lef"
gds = "build/rtu_tile/final.gds"
lib = { slow = "$tile_views/rtu_tile_slow.lib", typical = "$tile_views/rtu_tile_typical.lib", fast = "$tile_views/rtu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
