include = "signoff/slss_eco.limits.toml"
design = "build/eco/src/design.json"
patience = 4

# release 1.2: the search overrun as a stream break, a metal-only change to release 1.1's
# sign-off database on its spare cells (eco/overrun.py); files.synth is the patched copy
# of the RTL synthesised with the flow's own settings
[files]
synth = "build/eco/synth/results/1_synth.v"
odb = "build/eco/layout/results/6_final.odb"
gds = "build/eco/layout/results/6_final.gds"

[frozen]
start = "build/slss_hold/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
# The two spare flip-flops that the change uses take the resynthesised netlist's register
# names, so that equivalence pairs them; a rename is no mask change, but it reads as a
# spare removed and a register added, in place and on the tree where the spare stood.
except = ["spare_48_dfrbpq_0", "spare_36_dfrbpq_1", "u_search.busy$_DFFE_PN0P_", "u_sequencer.sticky[6]$_DFF_PN0_"]
reason = "a metal-only change: cells, places, pins, the clock tree and the TopMetal1 and TopMetal2 grid stay as release 1.1 left them, apart from the names of the two spare flip-flops that the change uses"

# No cell is added, removed, moved or resized by the change. cells_added and
# cells_removed count the two renamed spare flip-flops (frozen.except) once each, as a
# register added and a spare removed at the same site, so each bound is those two; the
# change view (make eco-view) tells a rename from its spare_origin and fails on any other
# added or removed cell (run 030: 384,563 instances in both databases, 2 renamed).
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 37 nets of eco/overrun.py are routed again and no other: 13 new nets, 12 existing
# nets that gain or lose a pin and 12 spare tie nets that lose one. The change record
# (build/eco/layout/reports/eco_changes.json) gives each with its reasons.
[[goal]]
figure = "nets_rerouted"
max = 37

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
from = ["rst_core_n", "rst_axi_n", "rst_rx_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a reset_sync in its own domain and in the receive FIFO's other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_rx_fifo.drop_toggle"]
reason = "Gray-coded FIFO pointers and the drop toggle cross through two-flop sync_cell chains"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage"]
reason = "FIFO words are read on the core side only behind the synchronized write pointer, so a word is stable for at least two clk_core cycles before it is read"
