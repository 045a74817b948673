include = "signoff/vpu_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/vpu_top/results/asap7/vpu_top/base/1_2_yosys.v"
odb = "build/backend/vpu_top/results/asap7/vpu_top/eco/6_final.odb"
gds = "build/backend/vpu_top/results/asap7/vpu_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "vpu_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the 32 chains through the spine and the tiles after synthesis, so the RTL ties scan_out and the tiles' scan_in low and reads no scan_in; with scan_en low the tiles ignore their scan_in"

# Reserved and constant bits of the interface
[[allow]]
what = "unread_input"
names = ["op_data[22]", "op_data[23]", "op_data[31]", "op_data[38]", "op_data[39]", "op_data[46]", "op_data[47]", "op_data[48]", "op_data[49]", "op_data[50]", "op_data[51]", "op_data[52]", "op_data[53]", "op_data[54]", "op_data[55]", "op_data[56]", "op_data[57]", "op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]", "op_data[62]", "op_data[63]"]
reason = "reserved bits of the decoded operation, which the interface says are ignored"

[[allow]]
what = "constant_output"
names = ["status[12]", "status[13]", "status[14]", "status[15]"]
reason = "status[15:12] reads zero by the interface"

# The lane tile, from its hand-off views (make views-tile)
[[macro]]
name = "vpu_tile"
lef = "build/views/vpu_tile/vpu_tile.lef"
gds = "build/views/vpu_tile/vpu_tile.gds"

[macro.lib]
slow = "build/views/vpu_tile/vpu_tile_slow.lib"
typical = "build/views/vpu_tile/vpu_tile_typical.lib"
fast = "build/views/vpu_tile/vpu_tile_fast.lib"

# Supply sources: the SoC's bumps over the top. Each rail has a bump every
# 43.2 um (four M9 strap pitches) in both directions, the VDD and VSS arrays
# staggered by about half a pitch, so neighbouring bumps of the two rails
# are about 29 um apart. A bump is three points on its M9 strap within a
# 16 um pad.
[power]
sources.VDD = [
    ["M9", 7.032, 23.52], ["M9", 7.032, 29.52], ["M9", 7.032, 35.52],
    ["M9", 50.232, 23.52], ["M9", 50.232, 29.52], ["M9", 50.232, 35.52],
    ["M9", 93.432, 23.52], ["M9", 93.432, 29.52], ["M9", 93.432, 35.52],
    ["M9", 136.632, 23.52], ["M9", 136.632, 29.52], ["M9", 136.632, 35.52],
    ["M9", 179.832, 23.52], ["M9", 179.832, 29.52], ["M9", 179.832, 35.52],
    ["M9", 223.032, 23.52], ["M9", 223.032, 29.52], ["M9", 223.032, 35.52],
    ["M9", 266.232, 23.52], ["M9", 266.232, 29.52], ["M9", 266.232, 35.52],
    ["M9", 309.432, 23.52], ["M9", 309.432, 29.52], ["M9", 309.432, 35.52],
    ["M9", 352.632, 23.52], ["M9", 352.632, 29.52], ["M9", 352.632, 35.52],
    ["M9", 7.032, 66.72], ["M9", 7.032, 72.72], ["M9", 7.032, 78.72],
    ["M9", 50.232, 66.72], ["M9", 50.232, 72.72], ["M9", 50.232, 78.72],
    ["M9", 93.432, 66.72], ["M9", 93.432, 72.72], ["M9", 93.432, 78.72],
    ["M9", 136.632, 66.72], ["M9", 136.632, 72.72], ["M9", 136.632, 78.72],
    ["M9", 179.832, 66.72], ["M9", 179.832, 72.72], ["M9", 179.832, 78.72],
    ["M9", 223.032, 66.72], ["M9", 223.032, 72.72], ["M9", 223.032, 78.72],
    ["M9", 266.232, 66.72], ["M9", 266.232, 72.72], ["M9", 266.232, 78.72],
    ["M9", 309.432, 66.72], ["M9", 309.432, 72.72], ["M9", 309.432, 78.72],
    ["M9", 352.632, 66.72], ["M9", 352.632, 72.72], ["M9", 352.632, 78.72],
    ["M9", 7.032, 109.92], ["M9", 7.032, 115.92], ["M9", 7.032, 121.92],
    ["M9", 50.232, 109.92], ["M9", 50.232, 115.92], ["M9", 50.232, 121.92],
    ["M9", 93.432, 109.92], ["M9", 93.432, 115.92], ["M9", 93.432, 121.92],
    ["M9", 136.632, 109.92], ["M9", 136.632, 115.92], ["M9", 136.632, 121.92],
    ["M9", 179.832, 109.92], ["M9", 179.832, 115.92], ["M9", 179.832, 121.92],
    ["M9", 223.032, 109.92], ["M9", 223.032, 115.92], ["M9", 223.032, 121.92],
    ["M9", 266.232, 109.92], ["M9", 266.232, 115.92], ["M9", 266.232, 121.92],
    ["M9", 309.432, 109.92], ["M9", 309.432, 115.92], ["M9", 309.432, 121.92],
    ["M9", 352.632, 109.92], ["M9", 352.632, 115.92], ["M9", 352.632, 121.92],
    ["M9", 7.032, 153.12], ["M9", 7.032, 159.12], ["M9", 7.032, 165.12],
    ["M9", 50.232, 153.12], ["M9", 50.232, 159.12], ["M9", 50.232, 165.12],
    ["M9", 93.432, 153.12], ["M9", 93.432, 159.12], ["M9", 93.432, 165.12],
    ["M9", 136.632, 153.12], ["M9", 136.632, 159.12], ["M9", 136.632, 165.12],
    ["M9", 179.832, 153.12], ["M9", 179.832, 159.12], ["M9", 179.832, 165.12],
    ["M9", 223.032, 153.12], ["M9", 223.032, 159.12], ["M9", 223.032, 165.12],
    ["M9", 266.232, 153.12], ["M9", 266.232, 159.12], ["M9", 266.232, 165.12],
    ["M9", 309.432, 153.12], ["M9", 309.432, 159.12], ["M9", 309.432, 165.12],
    ["M9", 352.632, 153.12], ["M9", 352.632, 159.12], ["M9", 352.632, 165.12]
]
sources.VSS = [
    ["M9", 26.032, 1.92], ["M9", 26.032, 7.92], ["M9", 26.032, 13.92],
    ["M9", 69.232, 1.92], ["M9", 69.232, 7.92], ["M9", 69.232, 13.92],
    ["M9", 112.432, 1.92], ["M9", 112.432, 7.92], ["M9", 112.432, 13.92],
    ["M9", 155.632, 1.92], ["M9", 155.632, 7.92], ["M9", 155.632, 13.92],
    ["M9", 198.832, 1.92], ["M9", 198.832, 7.92], ["M9", 198.832, 13.92],
    ["M9", 242.032, 1.92], ["M9", 242.032, 7.92], ["M9", 242.032, 13.92],
    ["M9", 285.232, 1.92], ["M9", 285.232, 7.92], ["M9", 285.232, 13.92],
    ["M9", 328.432, 1.92], ["M9", 328.432, 7.92], ["M9", 328.432, 13.92],
    ["M9", 26.032, 45.12], ["M9", 26.032, 51.12], ["M9", 26.032, 57.12],
    ["M9", 69.232, 45.12], ["M9", 69.232, 51.12], ["M9", 69.232, 57.12],
    ["M9", 112.432, 45.12], ["M9", 112.432, 51.12], ["M9", 112.432, 57.12],
    ["M9", 155.632, 45.12], ["M9", 155.632, 51.12], ["M9", 155.632, 57.12],
    ["M9", 198.832, 45.12], ["M9", 198.832, 51.12], ["M9", 198.832, 57.12],
    ["M9", 242.032, 45.12], ["M9", 242.032, 51.12], ["M9", 242.032, 57.12],
    ["M9", 285.232, 45.12], ["M9", 285.232, 51.12], ["M9", 285.232, 57.12],
    ["M9", 328.432, 45.12], ["M9", 328.432, 51.12], ["M9", 328.432, 57.12],
    ["M9", 26.032, 88.32], ["M9", 26.032, 94.32], ["M9", 26.032, 100.32],
    ["M9", 69.232, 88.32], ["M9", 69.232, 94.32], ["M9", 69.232, 100.32],
    ["M9", 112.432, 88.32], ["M9", 112.432, 94.32], ["M9", 112.432, 100.32],
    ["M9", 155.632, 88.32], ["M9", 155.632, 94.32], ["M9", 155.632, 100.32],
    ["M9", 198.832, 88.32], ["M9", 198.832, 94.32], ["M9", 198.832, 100.32],
    ["M9", 242.032, 88.32], ["M9", 242.032, 94.32], ["M9", 242.032, 100.32],
    ["M9", 285.232, 88.32], ["M9", 285.232, 94.32], ["M9", 285.232, 100.32],
    ["M9", 328.432, 88.32], ["M9", 328.432, 94.32], ["M9", 328.432, 100.32],
    ["M9", 26.032, 131.52], ["M9", 26.032, 137.52], ["M9", 26.032, 143.52],
    ["M9", 69.232, 131.52], ["M9", 69.232, 137.52], ["M9", 69.232, 143.52],
    ["M9", 112.432, 131.52], ["M9", 112.432, 137.52], ["M9", 112.432, 143.52],
    ["M9", 155.632, 131.52], ["M9", 155.632, 137.52], ["M9", 155.632, 143.52],
    ["M9", 198.832, 131.52], ["M9", 198.832, 137.52], ["M9", 198.832, 143.52],
    ["M9", 242.032, 131.52], ["M9", 242.032, 137.52], ["M9", 242.032, 143.52],
    ["M9", 285.232, 131.52], ["M9", 285.232, 137.52], ["M9", 285.232, 143.52],
    ["M9", 328.432, 131.52], ["M9", 328.432, 137.52], ["M9", 328.432, 143.52],
    ["M9", 26.032, 174.72], ["M9", 26.032, 180.72], ["M9", 26.032, 186.72],
    ["M9", 69.232, 174.72], ["M9", 69.232, 180.72], ["M9", 69.232, 186.72],
    ["M9", 112.432, 174.72], ["M9", 112.432, 180.72], ["M9", 112.432, 186.72],
    ["M9", 155.632, 174.72], ["M9", 155.632, 180.72], ["M9", 155.632, 186.72],
    ["M9", 198.832, 174.72], ["M9", 198.832, 180.72], ["M9", 198.832, 186.72],
    ["M9", 242.032, 174.72], ["M9", 242.032, 180.72], ["M9", 242.032, 186.72],
    ["M9", 285.232, 174.72], ["M9", 285.232, 180.72], ["M9", 285.232, 186.72],
    ["M9", 328.432, 174.72], ["M9", 328.432, 180.72], ["M9", 328.432, 186.72]
]
