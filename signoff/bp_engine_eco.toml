include = "signoff/bp_engine.limits.toml"
design = "designs/bp_engine_eco.json"
patience = 3

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the writable fields are CTRL bits 0 and 11:8 and STATUS bit 0, so the other data bits and the strobes of bytes 2 and 3 have nothing to write"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose bit 0 is 0"

[files]
synth = "build/flow/bp_engine/results/ihp-sg13g2/bp_engine/eco/1_2_yosys.v"
odb = "build/flow/bp_engine/results/ihp-sg13g2/bp_engine/eco/6_final.odb"
gds = "build/flow/bp_engine/results/ihp-sg13g2/bp_engine/eco/6_final.gds"

[frozen]
start = "build/flow/bp_engine/results/ihp-sg13g2/bp_engine/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "bp_slice"
lef = "build/flow/bp_slice/results/ihp-sg13g2/bp_slice/base/bp_slice.lef"
gds = "build/flow/bp_slice/results/ihp-sg13g2/bp_slice/base/6_final.gds"
lib = { slow = "build/flow/bp_slice/results/ihp-sg13g2/bp_slice/base/bp_slice_slow.lib", fast = "build/flow/bp_slice/results/ihp-sg13g2/bp_slice/base/bp_slice_fast.lib", typical = "build/flow/bp_slice/results/ihp-sg13g2/bp_slice/base/bp_slice_typ.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/bp_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bp_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the ECO's new flops join the top's chains"

[[goal]]
figure = "cells_moved"
max = 0
