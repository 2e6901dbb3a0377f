include = ["signoff/sdm_engine.limits.toml", "signoff/sdm_engine.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sdm_engine/results/asap7/sdm_engine/base/1_2_yosys.v"
odb = "build/sdm_engine/results/asap7/sdm_engine/base/6_final.odb"
gds = "build/sdm_engine/results/asap7/sdm_engine/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sdm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_engine_shift.sdc"]

# PORT BUDGETS IN SHIFT MODE
# The locked budgets hold in func. Shift keeps the same delays on data ports and
# gives a chain link most of the 10 ns period.
[[timing.port]]
name = ["host*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cmd_*", "desc_*", "cpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["noc*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Each engine pin is driven by, and drives, a port buffer of the host controller
# or the NoC about this size, with some tens of um of wire outside.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# HARDENED TILE
[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/views/sdm_tile.lef"
gds = "build/sdm_tile/results/asap7/sdm_tile/base/6_final.gds"
lib = { slow = "build/sdm_tile/views/sdm_tile_slow.lib", typical = "build/sdm_tile/views/sdm_tile_typical.lib", fast = "build/sdm_tile/views/sdm_tile_fast.lib" }

# SRAMS INSIDE THE TILES
[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters through the two-flop synchronizer of the reset wrapper"


# PORTS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = ["cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[48]", "cpl_data[49]", "cpl_data[50]",
         "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]",
         "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]",
         "cpl_data[63]"]
reason = "the completion record leaves bits 27:25 unused and drives 63:48 as zero (interface specification, Completions)"

[[allow]]
what = "constant_output"
names = ["desc_req_addr[0]", "desc_req_addr[1]", "desc_req_addr[2]", "desc_req_addr[3]"]
reason = "a segment address is a multiple of 16 (interface specification, SGL descriptor format)"

[[allow]]
what = "unread_input"
names = ["cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]",
         "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]",
         "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]",
         "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]",
         "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]"]
reason = "no field of a command's first beat lies in bits 127:96, and its second beat, a segment or last segment descriptor, has no key there and an ignored subtype (interface specification, Command stream and SGL descriptor format)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into two top chains after global placement"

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
