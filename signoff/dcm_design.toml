design = "design.json"
patience = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_valid", "u_config_sync.config_ack", "u_config_sync.config_request", "u_config_sync.status_ack", "u_config_sync.status_request"]
reason = "request and acknowledge levels of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sync.stage1"]
reason = "the core reset pin is asynchronous to core_clk and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.sync.stage1"]
reason = "the APB reset pin is asynchronous to apb_clk and enters its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_hold"]
to = ["u_config_sync.cfg_bits"]
reason = "the 200-bit configuration copy is held in the APB domain and captured in the core domain only after the request has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold"]
to = ["u_config_sync.status_ack_dropped", "u_config_sync.status_core_ready", "u_config_sync.status_node_reads", "u_config_sync.status_peak_node_reads", "u_config_sync.status_releases_done"]
reason = "the status copy is held in the core domain and captured in the APB domain only after the request has passed the synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "fm_rsp_data[44]", "fm_rsp_data[45]", "fm_rsp_data[46]", "fm_rsp_data[47]",
  "fm_rsp_data[48]", "fm_rsp_data[49]", "fm_rsp_data[50]", "fm_rsp_data[51]", "fm_rsp_data[52]", "fm_rsp_data[53]",
  "fm_rsp_data[54]", "fm_rsp_data[55]", "fm_rsp_data[56]", "fm_rsp_data[57]", "fm_rsp_data[58]", "fm_rsp_data[59]",
  "fm_rsp_data[60]", "fm_rsp_data[61]", "fm_rsp_data[62]", "fm_rsp_data[63]",
]
reason = "reserved fields of the fabric-manager response, which the interface definition fixes at 0"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "fm_cmd_data[10]", "fm_cmd_data[11]",
  "fm_cmd_data[15]", "fm_cmd_data[31]", "fm_cmd_data[44]", "fm_cmd_data[45]", "fm_cmd_data[46]", "fm_cmd_data[47]",
  "fm_cmd_data[60]", "fm_cmd_data[61]", "fm_cmd_data[62]", "fm_cmd_data[63]", "h0_req_addr[0]", "h0_req_addr[1]",
  "h0_req_addr[2]", "h0_req_addr[3]", "h0_req_addr[4]", "h0_req_addr[5]", "h0_req_addr[6]", "h0_req_addr[7]",
  "h0_req_addr[8]", "h0_req_addr[9]", "h0_req_addr[10]", "h0_req_addr[11]", "h0_req_addr[12]", "h0_req_addr[13]",
  "h0_req_addr[14]", "h0_req_addr[15]", "h0_req_addr[16]", "h0_req_addr[17]", "h0_req_addr[18]", "h0_req_addr[19]",
  "h0_req_addr[20]", "h0_req_addr[21]", "h0_req_addr[22]", "h0_req_addr[23]", "h0_req_addr[24]", "h0_req_addr[25]",
  "h0_req_addr[26]", "h0_req_addr[27]", "h1_req_addr[0]", "h1_req_addr[1]", "h1_req_addr[2]", "h1_req_addr[3]",
  "h1_req_addr[4]", "h1_req_addr[5]", "h1_req_addr[6]", "h1_req_addr[7]", "h1_req_addr[8]", "h1_req_addr[9]",
  "h1_req_addr[10]", "h1_req_addr[11]", "h1_req_addr[12]", "h1_req_addr[13]", "h1_req_addr[14]", "h1_req_addr[15]",
  "h1_req_addr[16]", "h1_req_addr[17]", "h1_req_addr[18]", "h1_req_addr[19]", "h1_req_addr[20]", "h1_req_addr[21]",
  "h1_req_addr[22]", "h1_req_addr[23]", "h1_req_addr[24]", "h1_req_addr[25]", "h1_req_addr[26]", "h1_req_addr[27]",
  "h2_req_addr[0]", "h2_req_addr[1]", "h2_req_addr[2]", "h2_req_addr[3]", "h2_req_addr[4]", "h2_req_addr[5]",
  "h2_req_addr[6]", "h2_req_addr[7]", "h2_req_addr[8]", "h2_req_addr[9]", "h2_req_addr[10]", "h2_req_addr[11]",
  "h2_req_addr[12]", "h2_req_addr[13]", "h2_req_addr[14]", "h2_req_addr[15]", "h2_req_addr[16]", "h2_req_addr[17]",
  "h2_req_addr[18]", "h2_req_addr[19]", "h2_req_addr[20]", "h2_req_addr[21]", "h2_req_addr[22]", "h2_req_addr[23]",
  "h2_req_addr[24]", "h2_req_addr[25]", "h2_req_addr[26]", "h2_req_addr[27]", "h3_req_addr[0]", "h3_req_addr[1]",
  "h3_req_addr[2]", "h3_req_addr[3]", "h3_req_addr[4]", "h3_req_addr[5]", "h3_req_addr[6]", "h3_req_addr[7]",
  "h3_req_addr[8]", "h3_req_addr[9]", "h3_req_addr[10]", "h3_req_addr[11]", "h3_req_addr[12]", "h3_req_addr[13]",
  "h3_req_addr[14]", "h3_req_addr[15]", "h3_req_addr[16]", "h3_req_addr[17]", "h3_req_addr[18]", "h3_req_addr[19]",
  "h3_req_addr[20]", "h3_req_addr[21]", "h3_req_addr[22]", "h3_req_addr[23]", "h3_req_addr[24]", "h3_req_addr[25]",
  "h3_req_addr[26]", "h3_req_addr[27]", "h4_req_addr[0]", "h4_req_addr[1]", "h4_req_addr[2]", "h4_req_addr[3]",
  "h4_req_addr[4]", "h4_req_addr[5]", "h4_req_addr[6]", "h4_req_addr[7]", "h4_req_addr[8]", "h4_req_addr[9]",
  "h4_req_addr[10]", "h4_req_addr[11]", "h4_req_addr[12]", "h4_req_addr[13]", "h4_req_addr[14]", "h4_req_addr[15]",
  "h4_req_addr[16]", "h4_req_addr[17]", "h4_req_addr[18]", "h4_req_addr[19]", "h4_req_addr[20]", "h4_req_addr[21]",
  "h4_req_addr[22]", "h4_req_addr[23]", "h4_req_addr[24]", "h4_req_addr[25]", "h4_req_addr[26]", "h4_req_addr[27]",
  "h5_req_addr[0]", "h5_req_addr[1]", "h5_req_addr[2]", "h5_req_addr[3]", "h5_req_addr[4]", "h5_req_addr[5]",
  "h5_req_addr[6]", "h5_req_addr[7]", "h5_req_addr[8]", "h5_req_addr[9]", "h5_req_addr[10]", "h5_req_addr[11]",
  "h5_req_addr[12]", "h5_req_addr[13]", "h5_req_addr[14]", "h5_req_addr[15]", "h5_req_addr[16]", "h5_req_addr[17]",
  "h5_req_addr[18]", "h5_req_addr[19]", "h5_req_addr[20]", "h5_req_addr[21]", "h5_req_addr[22]", "h5_req_addr[23]",
  "h5_req_addr[24]", "h5_req_addr[25]", "h5_req_addr[26]", "h5_req_addr[27]", "h6_req_addr[0]", "h6_req_addr[1]",
  "h6_req_addr[2]", "h6_req_addr[3]", "h6_req_addr[4]", "h6_req_addr[5]", "h6_req_addr[6]", "h6_req_addr[7]",
  "h6_req_addr[8]", "h6_req_addr[9]", "h6_req_addr[10]", "h6_req_addr[11]", "h6_req_addr[12]", "h6_req_addr[13]",
  "h6_req_addr[14]", "h6_req_addr[15]", "h6_req_addr[16]", "h6_req_addr[17]", "h6_req_addr[18]", "h6_req_addr[19]",
  "h6_req_addr[20]", "h6_req_addr[21]", "h6_req_addr[22]", "h6_req_addr[23]", "h6_req_addr[24]", "h6_req_addr[25]",
  "h6_req_addr[26]", "h6_req_addr[27]", "h7_req_addr[0]", "h7_req_addr[1]", "h7_req_addr[2]", "h7_req_addr[3]",
  "h7_req_addr[4]", "h7_req_addr[5]", "h7_req_addr[6]", "h7_req_addr[7]", "h7_req_addr[8]", "h7_req_addr[9]",
  "h7_req_addr[10]", "h7_req_addr[11]", "h7_req_addr[12]", "h7_req_addr[13]", "h7_req_addr[14]", "h7_req_addr[15]",
  "h7_req_addr[16]", "h7_req_addr[17]", "h7_req_addr[18]", "h7_req_addr[19]", "h7_req_addr[20]", "h7_req_addr[21]",
  "h7_req_addr[22]", "h7_req_addr[23]", "h7_req_addr[24]", "h7_req_addr[25]", "h7_req_addr[26]", "h7_req_addr[27]",
]
reason = "the untranslated block offset (request address bits 27 to 0), the APB byte-address bits 1 and 0, unused bits of the window register, and reserved command fields, all of which the interface definition ignores"
