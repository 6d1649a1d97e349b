include = "signoff/anvil_rae_1600.limits.toml"
design = "designs/anvil_rae_1600.json"
# aclk is divided from clk outside the block, rising edges aligned
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/anvil_rae_1600/flow/results/1_synth.v"
def = "build/anvil_rae_1600/flow/results/8_final.def"
gds = "build/anvil_rae_1600/flow/results/anvil_rae.gds"

[[mode]]
name = "func"
sdc = ["constraints/anvil_rae_1600/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset_sync"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.14]
output_ns = [0.0, 0.14]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["s_axi_rresp"]
reason = "every read answers OKAY, and an unmapped address reads 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot", "s_axi_wstrb"]
reason = "registers are 32-bit and word aligned, every write is a whole word, and the protection type is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register holds these write data bits: CONFIG ends at bit 13 and the map registers at bit 26"

[[fault]]
patch = "tests/faults/fill_window_row_early.patch"
fails = "bench"
