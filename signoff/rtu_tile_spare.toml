include = "signoff/rtu_tile_spare.limits.toml"
design = "designs/rtu_tile_spare.json"

[files]
synth = "build/rtu_tile_spare/synth.v"
def = "build/rtu_tile_spare/final.def"
gds = "build/rtu_tile_spare/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile_shift.sdc"]

# the top's buffers drive the tile and its first OR stage loads it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
input_ns = [0.02, 0.45]
output_ns = [0.02, 0.45]

# budgets of the operand bus and result collection, derived in the specification (Floorplan and clocking)
[[timing.port]]
name = ["op_*", "rst_sync"]
modes = ["func"]
input_ns = [0.005, 0.45]

[[timing.port]]
name = ["scan_in*"]
input_ns = [-0.01, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.02, 0.45]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the SRAMs of the top, which the top-level testbench needs around the tile
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# pin-compatible with release 1.0: a chip's floorplan and routing take either base unchanged
[frozen]
start = "build/rtu_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
