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
except = [
  "_15109_", "_15110_", "_15111_", "_15112_", "_15113_", "_15114_", "_15116_", "_15117_",
  "_15118_", "_15119_", "_15121_", "_15122_", "_15124_", "_15126_", "_15127_", "_15129_",
  "_15130_", "_15131_", "_15132_", "_15135_", "_15139_", "_15140_", "_15141_", "_15144_",
  "_15147_", "_15151_", "_15152_", "_15153_", "_15155_", "_15156_", "_15157_", "_15159_",
  "_15160_", "_15161_", "_15163_", "_15164_", "_15165_", "_15167_", "_15169_", "_15170_",
  "_15171_", "_15173_", "_15174_", "_15175_", "_15176_", "_15177_", "_15179_", "_15181_",
  "_15182_", "_15183_", "_15184_", "_15186_", "_15187_", "_15189_", "_15190_", "_15191_",
  "_15192_", "_15194_", "_15195_", "_15196_", "_15197_", "_15198_", "_15199_", "_15200_",
  "_15203_", "_15204_", "_15205_", "_15207_", "_15208_", "_15209_", "_15210_", "_15212_",
  "_15214_", "_15215_", "_15216_", "_15218_", "_15219_", "_15220_", "_15221_", "_15222_",
  "_15223_", "_15224_", "_15226_", "_15227_", "_15229_", "_15230_", "_15231_", "_15233_",
  "_15234_", "_15235_", "_15237_", "_15238_", "_15239_", "_15240_", "_15241_", "_15242_",
  "_15243_", "_15244_", "_15245_", "_15246_", "_15247_", "_15249_", "_15250_", "_15251_",
  "_15252_", "_15253_", "_15254_", "_15256_", "_15257_", "_15258_", "_15259_", "_15260_",
  "_15261_", "_15262_", "_15264_", "_15265_", "_15267_", "_15268_", "_15269_", "_15270_",
  "_15272_", "_15273_", "_15274_", "_15275_", "_15276_", "_15278_", "_15279_", "_15280_",
  "_15281_", "_15282_", "_15283_", "_15284_", "_15285_", "_15287_", "_15288_", "_15289_",
  "_15290_", "_15698_", "_15707_", "_15708_", "_15709_", "_15850_", "_15851_", "_15852_",
  "_15853_", "fanout3862", "fanout3863", "fanout3864", "fanout3865", "fanout3866", "fanout3882", "fanout3883",
  "fanout3884", "fanout3885", "fanout3886", "fanout3887", "fanout3888", "fanout3889", "fanout3890", "fanout3891",
  "fanout3892", "fanout3893", "fanout3894", "fanout3895", "fanout3896", "fanout3897", "fanout3898", "fanout3899",
  "fanout3900", "hold6187", "hold6188", "hold6831", "hold6832", "hold6833",
]
reason = "the ECO removes the released cells that served only the changed read data, read response and write response endpoints (their fan-in cones, hold and fanout buffers included), and puts the patched synthesis's cones in their place"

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

# the removed cones, from the ECO stage's change list
[[goal]]
figure = "cells_removed"
max = 174

# 355 cone cells, 32 registers, 32 ties, 18 isolation buffers and 4 clock buffers from the change list, 41 repair
# buffers and 2 antenna diodes
[[goal]]
figure = "cells_added"
max = 484

[[goal]]
figure = "nets_rerouted"
