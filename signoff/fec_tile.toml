# fec_tile: the decode tile, hardened once and placed eight times in fec_top
include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile.json"

[files]
synth = "build/fec_tile/results/asap7/fec_tile/base/1_2_yosys.v"
odb = "build/fec_tile/results/asap7/fec_tile/base/6_final.odb"
gds = "build/fec_tile/results/asap7/fec_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_tile/shift.sdc"]

# Partition budgets at the tile pins, from the top's cycle between its input registers and the tile. The
# beat inputs and their valid OR arrive at least 30 ps after the mean, which the top's own hold repair keeps.
[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["func"]
input_ns = [0.030, 0.550]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["tile_id*"]
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.638889]
load_ff = 5.0

# Chain ends in functional mode carry the data budgets of the pins beside them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.638889]
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"

# Lane bit 0 of codeword k is k itself, so codeword 0 always reports an even lane.
[[allow]]
what = "constant_output"
names = ["out_lane[0]"]
reason = "lane number bit 0 equals the codeword index k, which is 0 for the first codeword"
