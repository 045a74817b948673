include = "signoff/vpu_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/vpu_top/results/asap7/vpu_top/base/1_2_yosys.v"
odb = "build/backend/vpu_top/results/asap7/vpu_top/base/6_final.odb"
gds = "build/backend/vpu_top/results/asap7/vpu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the 32 chains through the spine and the tiles after synthesis, so the RTL ties scan_out low and reads no scan_in"

# The lane tile, from its hand-off views (make views-tile)
[[macro]]
name = "vpu_tile"
lef = "build/views/vpu_tile/vpu_tile.lef"
gds = "build/views/vpu_tile/vpu_tile.gds"

[macro.lib]
slow = "build/views/vpu_tile/vpu_tile_slow.lib"
typical = "build/views/vpu_tile/vpu_tile_typical.lib"
fast = "build/views/vpu_tile/vpu_tile_fast.lib"
