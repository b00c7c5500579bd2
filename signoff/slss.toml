include = "signoff/slss.limits.toml"
design = "design.json"
patience = 4

# final names the flow folder of the sign-off database: the post-route round's by default,
# and the routed database's (-D final=build/slss) for the extraction that the round
# repairs against
[vars]
final = "build/slss_eco"

[files]
synth = "build/slss/results/1_synth.v"
odb = "$final/results/6_final.odb"
gds = "$final/results/6_final.gds"

# functional mode comes first, so it is the main one
[[mode]]
name = "func"
sdc = ["constraints/slss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slss_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with scan_out tied low"

# netlist structure
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "address bits 1:0 are ignored because every register is a word, and no writable field lies in bits 31:16, so those write-data bits and their byte strobes reach no register (doc/interface.rst, Registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, never EXOKAY or DECERR, so bit 0 of each response is always 0"

# crossings between clk_rx and clk_core; clk_axi is generated from clk_core and timed with it
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.*", "u_rx_fifo.u_rx_reset.*", "u_rx_fifo.u_rx_in_reset.*"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released by its reset_sync on clk_core, which also resets the receive FIFO's read side, by the FIFO's write-side reset_sync on clk_rx, and as the clear of the rx_in_reset synchronizer, whose second stage retimes a release that meets a clk_core edge"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_reset_axi.*", "u_reset_axi_core.*"]
modes = ["func"]
reason = "the register reset is asserted asynchronously and released by its reset_sync on clk_axi and by the reset_sync on clk_core that gives the sequencer axi_ready"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_rx_fifo.u_rx_reset.*", "u_rx_fifo.u_rx_port_reset.*"]
modes = ["func"]
reason = "the receive reset is asserted asynchronously and released only on clk_rx, by the write side's reset_sync and by the reset_sync whose output tells the core; no clk_core register is cleared by it"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_rx_port_reset.sync_rst_n"]
reason = "the write side's own release of rst_rx_n reaches clk_core only through the two-flop rx_in_reset sync_cell, which holds the read side cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.drop_toggle"]
stages = 3
reason = "the Gray-coded write pointer and the drop toggle cross through a two-flop sync_cell and one more register, so a receive reset that clears them reaches the read side only after rx_in_reset holds it"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray"]
reason = "the Gray-coded read pointer crosses to clk_rx through two-flop sync_cell chains"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage"]
reason = "FIFO words are read on the core side only behind the synchronized write pointer, so a word is stable for at least three clk_core cycles before it is read"
