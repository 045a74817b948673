include = "signoff/vpu_tile.limits.toml"
design = "designs/vpu_tile.json"
patience = 2

# The leakage-recovery ECO of the lane tile (make leakage-tile)
[files]
synth = "build/flow/vpu_tile/results/asap7/vpu_tile/base/1_2_yosys.v"
odb = "build/backend/vpu_tile/results/asap7/vpu_tile/leakage/6_final.odb"
gds = "build/backend/vpu_tile/results/asap7/vpu_tile/leakage/6_final.gds"

# The ECO only swaps cells between flavors of one footprint, so everything
# but the cells' masters stands as in the closed tile, and no entry needs an
# exception. base_layers is not kept, as a swap changes the threshold
# implants under the cell.
[frozen]
start = "build/backend/vpu_tile/results/asap7/vpu_tile/eco/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
reason = "threshold-voltage swaps by slack on the closed, routed tile"

# The ECO's own target: at most half of the closed tile's leakage at TT,
# which flow/leakage_eco.tcl reports as 34.4 uW
[[goal]]
figure = "leakage_power_mw"
max = 0.0172

[[mode]]
name = "func"
sdc = ["constraints/vpu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the four chains by location after synthesis, so the RTL ties scan_out low and reads no scan_in"

# Port budgets of the tile, as in signoff/vpu_tile.toml

# Inputs registered at the tile's pins, and stall into the clock-gate enables
[[timing.port]]
name = ["stall", "dec_*", "ld_mant", "acc_shift", "opd_shift", "acc_keep", "opd_add", "pk_shift", "pk_ovf", "pk_sym"]
modes = ["func"]
input_ns = [0.0, 0.850]

# Registered reset, fanned out to every valid bit and the loop state
[[timing.port]]
name = "reset"
modes = ["func"]
input_ns = [0.0, 0.700]

# Masks and the operand's zero to the spine's reduction, from the tile's registers
[[timing.port]]
name = ["loop_mask", "pk_mask", "pk_nz", "opd_zero"]
modes = ["func"]
output_ns = [0.0, 0.500]

# Registered outputs to the west port column and the status flags
[[timing.port]]
name = ["st_mant", "pk_sat"]
modes = ["func"]
output_ns = [0.0, 0.850]

# Scan and the rest in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
