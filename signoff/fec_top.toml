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

[[crossing]]
scheme = "static"
from = ["u_tile*.out_lane[0]"]
reason = "bit 0 of the first codeword's lane number is tied to 0 inside the tile, so its view has no timing arc for the pin, which never changes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched after synthesis"

# Interface bits that the register map defines as constant or ignored (see doc/interface.rst)
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY (2'b00)"

[[allow]]
what = "constant_output"
names = ["axi_rdata[16]", "axi_rdata[17]", "axi_rdata[20]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "the counters and control registers are 16 bits wide, so bits 16 to 31 come only from ID (0x0FEC0001), whose bits 16, 17, 20 and 28 to 31 are 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_arprot", "axi_awprot"]
reason = "protection attributes are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every writable bit is in bits 0 to 3 of byte 0, so the other data bits and strobes change nothing"

[power]
workload = "test=workload"
