include = "signoff/sdm_tile.limits.toml"
design = "designs/sdm_tile.json"

[files]
synth = "build/sdm_tile/results/asap7/sdm_tile/base/1_2_yosys.v"
odb = "build/sdm_tile/results/asap7/sdm_tile/base/6_final.odb"
gds = "build/sdm_tile/results/asap7/sdm_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sdm_tile_func_v2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile_shift_v2.sdc"]

# PORT BUDGETS, VERSION 2
# The worst of the eight contexts in the first flat timing, checked against the second, without the
# top's hold buffers (the specification's Port budgets section derives each figure).
[[timing.port]]
name = ["host_*"]
input_ns = [-0.005, 0.450]
output_ns = [0.055, 0.565]

[[timing.port]]
name = ["noc_*"]
input_ns = [-0.005, 0.580]
output_ns = [0.055, 0.415]

[[timing.port]]
name = ["tcmd_*", "fetch_*", "tcpl_*"]
input_ns = [0.005, 0.375]
output_ns = [0.005, 0.090]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.055, 0.335]

# Scan data shares the west edge with the control bundle. In shift mode a chain
# link has most of the 10 ns period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.025, 0.475]
output_ns = [0.035, 0.465]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.025, 4.4]
output_ns = [0.035, 4.4]

# Every tile input comes from a station register or a top port buffer, and every
# output drives a station input about 20 um away or a top port buffer.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SRAMS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into four chains after global placement"

# COVERAGE
# With one walker the walker index never wraps past zero.
[[coverage.exclude]]
module = "sdm_desc_buf"
text = ["rotation <= rotation == 2'(NUM_WALKERS - 1)"]
reason = "NUM_WALKERS is 1, so rotation stays 0 and the increment arm cannot be taken"

[[coverage.exclude]]
module = "sdm_host_req"
text = ["walker_pointer <= walker_pointer == 2'(NUM_WALKERS - 1)"]
reason = "NUM_WALKERS is 1, so walker_pointer stays 0 and the increment arm cannot be taken"

[[coverage.exclude]]
module = "sdm_host_req"
text = ["default: begin"]
reason = "the walkers push only the request, skip and end kinds, so the fourth item kind never reaches the merge"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["tcpl_data[22]", "tcpl_data[23]", "tcpl_data[44]", "tcpl_data[45]", "tcpl_data[46]", "tcpl_data[47]"]
reason = "the completion record leaves bits 23:22 unused and drives 47:44 as zero (interface specification, Completions)"

[[allow]]
what = "unread_input"
names = ["noc_in_last"]
reason = "the tile pulls exactly the chunk it requested and counts its beats, so the block end that noc_in_last marks is already known"
