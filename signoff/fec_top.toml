# fec_top: the always-on top, with the eight tiles as hardened blocks
include = ["signoff/fec_top.limits.toml", "flow/fec_top/bump_sources.toml"]
design = "designs/fec_top.json"
patience = 4

# axi_clk is core_clk divided by two outside, so the CSR paths between them are timed as synchronous.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/fec_top/results/asap7/fec_top/base/1_2_yosys.v"
odb = "build/fec_top/results/asap7/fec_top/base/6_final.odb"
gds = "build/fec_top/results/asap7/fec_top/base/6_final.gds"

[[macro]]
name = "fec_tile"
lef = "build/fec_tile/abstract/fec_tile.lef"
gds = "build/fec_tile/results/asap7/fec_tile/base/6_final.gds"
lib = { slow = "build/fec_tile/abstract/fec_tile_SS.lib", typical = "build/fec_tile/abstract/fec_tile_TT.lib", fast = "build/fec_tile/abstract/fec_tile_FF.lib" }
report = "build/signoff/fec_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/fec_top/func.sdc"]

[[mode]]
name = "fec_off"
sdc = ["constraints/fec_top/fec_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
reason = "reset pins from outside, each through a two-stage synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_fec_good"]
reason = "power-good of the VDD_FEC regulator, asynchronous"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched after synthesis"

[power]
workload = "test=workload"
