// Dynamic capacity extent manager of the eight-host memory pool.
module dcm #(
  parameter int CONTEXTS_PER_HOST = 1
) (
  // HOST 0
  input  logic         h0_req_valid,
  output logic         h0_req_ready,
  input  logic [39:0]  h0_req_addr,
  input  logic [7:0]   h0_req_tag,
  output logic         h0_rsp_valid,
  input  logic         h0_rsp_ready,
  output logic [7:0]   h0_rsp_tag,
  output logic [11:0]  h0_rsp_block,
  output logic [1:0]   h0_rsp_status,
  output logic         h0_inv_valid,
  input  logic         h0_inv_ready,
  output logic [11:0]  h0_inv_block,
  output logic [5:0]   h0_inv_id,
  input  logic         h0_ack_valid,
  input  logic [5:0]   h0_ack_id,

  // HOST 1
  input  logic         h1_req_valid,
  output logic         h1_req_ready,
  input  logic [39:0]  h1_req_addr,
  input  logic [7:0]   h1_req_tag,
  output logic         h1_rsp_valid,
  input  logic         h1_rsp_ready,
  output logic [7:0]   h1_rsp_tag,
  output logic [11:0]  h1_rsp_block,
  output logic [1:0]   h1_rsp_status,
  output logic         h1_inv_valid,
  input  logic         h1_inv_ready,
  output logic [11:0]  h1_inv_block,
  output logic [5:0]   h1_inv_id,
  input  logic         h1_ack_valid,
  input  logic [5:0]   h1_ack_id,

  // HOST 2
  input  logic         h2_req_valid,
  output logic         h2_req_ready,
  input  logic [39:0]  h2_req_addr,
  input  logic [7:0]   h2_req_tag,
  output logic         h2_rsp_valid,
  input  logic         h2_rsp_ready,
  output logic [7:0]   h2_rsp_tag,
  output logic [11:0]  h2_rsp_block,
  output logic [1:0]   h2_rsp_status,
  output logic         h2_inv_valid,
  input  logic         h2_inv_ready,
  output logic [11:0]  h2_inv_block,
  output logic [5:0]   h2_inv_id,
  input  logic         h2_ack_valid,
  input  logic [5:0]   h2_ack_id,

  // HOST 3
  input  logic         h3_req_valid,
  output logic         h3_req_ready,
  input  logic [39:0]  h3_req_addr,
  input  logic [7:0]   h3_req_tag,
  output logic         h3_rsp_valid,
  input  logic         h3_rsp_ready,
  output logic [7:0]   h3_rsp_tag,
  output logic [11:0]  h3_rsp_block,
  output logic [1:0]   h3_rsp_status,
  output logic         h3_inv_valid,
  input  logic         h3_inv_ready,
  output logic [11:0]  h3_inv_block,
  output logic [5:0]   h3_inv_id,
  input  logic         h3_ack_valid,
  input  logic [5:0]   h3_ack_id,

  // HOST 4
  input  logic         h4_req_valid,
  output logic         h4_req_ready,
  input  logic [39:0]  h4_req_addr,
  input  logic [7:0]   h4_req_tag,
  output logic         h4_rsp_valid,
  input  logic         h4_rsp_ready,
  output logic [7:0]   h4_rsp_tag,
  output logic [11:0]  h4_rsp_block,
  output logic [1:0]   h4_rsp_status,
  output logic         h4_inv_valid,
  input  logic         h4_inv_ready,
  output logic [11:0]  h4_inv_block,
  output logic [5:0]   h4_inv_id,
  input  logic         h4_ack_valid,
  input  logic [5:0]   h4_ack_id,

  // HOST 5
  input  logic         h5_req_valid,
  output logic         h5_req_ready,
  input  logic [39:0]  h5_req_addr,
  input  logic [7:0]   h5_req_tag,
  output logic         h5_rsp_valid,
  input  logic         h5_rsp_ready,
  output logic [7:0]   h5_rsp_tag,
  output logic [11:0]  h5_rsp_block,
  output logic [1:0]   h5_rsp_status,
  output logic         h5_inv_valid,
  input  logic         h5_inv_ready,
  output logic [11:0]  h5_inv_block,
  output logic [5:0]   h5_inv_id,
  input  logic         h5_ack_valid,
  input  logic [5:0]   h5_ack_id,

  // HOST 6
  input  logic         h6_req_valid,
  output logic         h6_req_ready,
  input  logic [39:0]  h6_req_addr,
  input  logic [7:0]   h6_req_tag,
  output logic         h6_rsp_valid,
  input  logic         h6_rsp_ready,
  output logic [7:0]   h6_rsp_tag,
  output logic [11:0]  h6_rsp_block,
  output logic [1:0]   h6_rsp_status,
  output logic         h6_inv_valid,
  input  logic         h6_inv_ready,
  output logic [11:0]  h6_inv_block,
  output logic [5:0]   h6_inv_id,
  input  logic         h6_ack_valid,
  input  logic [5:0]   h6_ack_id,

  // HOST 7
  input  logic         h7_req_valid,
  output logic         h7_req_ready,
  input  logic [39:0]  h7_req_addr,
  input  logic [7:0]   h7_req_tag,
  output logic         h7_rsp_valid,
  input  logic         h7_rsp_ready,
  output logic [7:0]   h7_rsp_tag,
  output logic [11:0]  h7_rsp_block,
  output logic [1:0]   h7_rsp_status,
  output logic         h7_inv_valid,
  input  logic         h7_inv_ready,
  output logic [11:0]  h7_inv_block,
  output logic [5:0]   h7_inv_id,
  input  logic         h7_ack_valid,
  input  logic [5:0]   h7_ack_id,

  // FABRIC MANAGER
  input  logic         fm_cmd_valid,
  output logic         fm_cmd_ready,
  input  logic [127:0] fm_cmd_data,
  output logic         fm_rsp_valid,
  input  logic         fm_rsp_ready,
  output logic [63:0]  fm_rsp_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CLOCKS, RESETS AND SCAN
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,        // stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // HOST LINKS AS ARRAYS
  logic [7:0]            host_req_valid;
  logic [7:0]            host_req_ready;
  logic [7:0][39:0]      host_req_addr;
  logic [7:0][7:0]       host_req_tag;
  logic [7:0]            host_rsp_valid;
  logic [7:0]            host_rsp_ready;
  logic [7:0][7:0]       host_rsp_tag;
  logic [7:0][11:0]      host_rsp_block;
  logic [7:0][1:0]       host_rsp_status;
  logic [7:0]            host_inv_valid;
  logic [7:0]            host_inv_ready;
  logic [7:0][11:0]      host_inv_block;
  logic [7:0][5:0]       host_inv_id;
  logic [7:0]            host_ack_valid;
  logic [7:0][5:0]       host_ack_id;

  assign host_req_valid[0] = h0_req_valid;
  assign host_req_valid[1] = h1_req_valid;
  assign host_req_valid[2] = h2_req_valid;
  assign host_req_valid[3] = h3_req_valid;
  assign host_req_valid[4] = h4_req_valid;
  assign host_req_valid[5] = h5_req_valid;
  assign host_req_valid[6] = h6_req_valid;
  assign host_req_valid[7] = h7_req_valid;

  assign h0_req_ready = host_req_ready[0];
  assign h1_req_ready = host_req_ready[1];
  assign h2_req_ready = host_req_ready[2];
  assign h3_req_ready = host_req_ready[3];
  assign h4_req_ready = host_req_ready[4];
  assign h5_req_ready = host_req_ready[5];
  assign h6_req_ready = host_req_ready[6];
  assign h7_req_ready = host_req_ready[7];

  assign host_req_addr[0] = h0_req_addr;
  assign host_req_addr[1] = h1_req_addr;
  assign host_req_addr[2] = h2_req_addr;
  assign host_req_addr[3] = h3_req_addr;
  assign host_req_addr[4] = h4_req_addr;
  assign host_req_addr[5] = h5_req_addr;
  assign host_req_addr[6] = h6_req_addr;
  assign host_req_addr[7] = h7_req_addr;

  assign host_req_tag[0] = h0_req_tag;
  assign host_req_tag[1] = h1_req_tag;
  assign host_req_tag[2] = h2_req_tag;
  assign host_req_tag[3] = h3_req_tag;
  assign host_req_tag[4] = h4_req_tag;
  assign host_req_tag[5] = h5_req_tag;
  assign host_req_tag[6] = h6_req_tag;
  assign host_req_tag[7] = h7_req_tag;

  assign h0_rsp_valid = host_rsp_valid[0];
  assign h1_rsp_valid = host_rsp_valid[1];
  assign h2_rsp_valid = host_rsp_valid[2];
  assign h3_rsp_valid = host_rsp_valid[3];
  assign h4_rsp_valid = host_rsp_valid[4];
  assign h5_rsp_valid = host_rsp_valid[5];
  assign h6_rsp_valid = host_rsp_valid[6];
  assign h7_rsp_valid = host_rsp_valid[7];

  assign host_rsp_ready[0] = h0_rsp_ready;
  assign host_rsp_ready[1] = h1_rsp_ready;
  assign host_rsp_ready[2] = h2_rsp_ready;
  assign host_rsp_ready[3] = h3_rsp_ready;
  assign host_rsp_ready[4] = h4_rsp_ready;
  assign host_rsp_ready[5] = h5_rsp_ready;
  assign host_rsp_ready[6] = h6_rsp_ready;
  assign host_rsp_ready[7] = h7_rsp_ready;

  assign h0_rsp_tag = host_rsp_tag[0];
  assign h1_rsp_tag = host_rsp_tag[1];
  assign h2_rsp_tag = host_rsp_tag[2];
  assign h3_rsp_tag = host_rsp_tag[3];
  assign h4_rsp_tag = host_rsp_tag[4];
  assign h5_rsp_tag = host_rsp_tag[5];
  assign h6_rsp_tag = host_rsp_tag[6];
  assign h7_rsp_tag = host_rsp_tag[7];

  assign h0_rsp_block = host_rsp_block[0];
  assign h1_rsp_block = host_rsp_block[1];
  assign h2_rsp_block = host_rsp_block[2];
  assign h3_rsp_block = host_rsp_block[3];
  assign h4_rsp_block = host_rsp_block[4];
  assign h5_rsp_block = host_rsp_block[5];
  assign h6_rsp_block = host_rsp_block[6];
  assign h7_rsp_block = host_rsp_block[7];

  assign h0_rsp_status = host_rsp_status[0];
  assign h1_rsp_status = host_rsp_status[1];
  assign h2_rsp_status = host_rsp_status[2];
  assign h3_rsp_status = host_rsp_status[3];
  assign h4_rsp_status = host_rsp_status[4];
  assign h5_rsp_status = host_rsp_status[5];
  assign h6_rsp_status = host_rsp_status[6];
  assign h7_rsp_status = host_rsp_status[7];

  assign h0_inv_valid = host_inv_valid[0];
  assign h1_inv_valid = host_inv_valid[1];
  assign h2_inv_valid = host_inv_valid[2];
  assign h3_inv_valid = host_inv_valid[3];
  assign h4_inv_valid = host_inv_valid[4];
  assign h5_inv_valid = host_inv_valid[5];
  assign h6_inv_valid = host_inv_valid[6];
  assign h7_inv_valid = host_inv_valid[7];

  assign host_inv_ready[0] = h0_inv_ready;
  assign host_inv_ready[1] = h1_inv_ready;
  assign host_inv_ready[2] = h2_inv_ready;
  assign host_inv_ready[3] = h3_inv_ready;
  assign host_inv_ready[4] = h4_inv_ready;
  assign host_inv_ready[5] = h5_inv_ready;
  assign host_inv_ready[6] = h6_inv_ready;
  assign host_inv_ready[7] = h7_inv_ready;

  assign h0_inv_block = host_inv_block[0];
  assign h1_inv_block = host_inv_block[1];
  assign h2_inv_block = host_inv_block[2];
  assign h3_inv_block = host_inv_block[3];
  assign h4_inv_block = host_inv_block[4];
  assign h5_inv_block = host_inv_block[5];
  assign h6_inv_block = host_inv_block[6];
  assign h7_inv_block = host_inv_block[7];

  assign h0_inv_id = host_inv_id[0];
  assign h1_inv_id = host_inv_id[1];
  assign h2_inv_id = host_inv_id[2];
  assign h3_inv_id = host_inv_id[3];
  assign h4_inv_id = host_inv_id[4];
  assign h5_inv_id = host_inv_id[5];
  assign h6_inv_id = host_inv_id[6];
  assign h7_inv_id = host_inv_id[7];

  assign host_ack_valid[0] = h0_ack_valid;
  assign host_ack_valid[1] = h1_ack_valid;
  assign host_ack_valid[2] = h2_ack_valid;
  assign host_ack_valid[3] = h3_ack_valid;
  assign host_ack_valid[4] = h4_ack_valid;
  assign host_ack_valid[5] = h5_ack_valid;
  assign host_ack_valid[6] = h6_ack_valid;
  assign host_ack_valid[7] = h7_ack_valid;

  assign host_ack_id[0] = h0_ack_id;
  assign host_ack_id[1] = h1_ack_id;
  assign host_ack_id[2] = h2_ack_id;
  assign host_ack_id[3] = h3_ack_id;
  assign host_ack_id[4] = h4_ack_id;
  assign host_ack_id[5] = h5_ack_id;
  assign host_ack_id[6] = h6_ack_id;
  assign host_ack_id[7] = h7_ack_id;

  // RESETS
  logic                  core_reset;
  logic                  apb_reset;

  dcm_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n_pin (core_rst_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset)
  );

  dcm_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .reset_n_pin (apb_rst_n),
    .scan_mode   (scan_mode),
    .reset       (apb_reset)
  );

  // The layout flow stitches the chains and drives these pins.
  assign scan_out = '0;

  // INITIALIZATION
  logic [8:0]            init_count;
  logic                  init_active;
  logic [7:0]            init_row;
  logic [10:0]           quiet_count;
  logic                  tracker_quiet;
  logic                  cfg_valid;
  logic [199:0]          cfg_bits;
  logic                  ports_open;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 9'd1;
    end
  end

  assign init_active = !init_count[8];
  assign init_row = init_count[7:0];

  // No tracker entry is taken for 1,024 cycles after reset, so that acknowledgments from before it find idle entries.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      quiet_count <= '0;
    end else if (tracker_quiet) begin
      quiet_count <= quiet_count + 11'd1;
    end
  end

  assign tracker_quiet = !quiet_count[10];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= !init_active && cfg_valid;
    end
  end

  // CONFIGURATION AND STATUS
  logic [199:0]          host_config;
  logic                  host_written;
  logic                  copy_pending;
  logic                  status_core_ready;
  logic [15:0]           status_ack_dropped;
  logic [15:0]           status_releases_done;
  logic [31:0]           status_node_reads;
  logic [2:0]            status_peak_node_reads;
  logic [15:0]           ack_dropped;
  logic [15:0]           releases_done;
  logic [31:0]           node_reads;
  logic [2:0]            peak_node_reads;

  dcm_apb_registers u_apb_registers (
    .apb_clk                (apb_clk),
    .apb_reset              (apb_reset),
    .scan_en                (scan_en),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .host_config            (host_config),
    .host_written           (host_written),
    .copy_pending           (copy_pending),
    .status_core_ready      (status_core_ready),
    .status_ack_dropped     (status_ack_dropped),
    .status_releases_done   (status_releases_done),
    .status_node_reads      (status_node_reads),
    .status_peak_node_reads (status_peak_node_reads)
  );

  dcm_config_sync u_config_sync (
    .scan_en                (scan_en),
    .apb_clk                (apb_clk),
    .apb_reset              (apb_reset),
    .host_config            (host_config),
    .host_written           (host_written),
    .copy_pending           (copy_pending),
    .status_core_ready      (status_core_ready),
    .status_ack_dropped     (status_ack_dropped),
    .status_releases_done   (status_releases_done),
    .status_node_reads      (status_node_reads),
    .status_peak_node_reads (status_peak_node_reads),
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .ack_dropped            (ack_dropped),
    .releases_done          (releases_done),
    .node_reads             (node_reads),
    .peak_node_reads        (peak_node_reads),
    .cfg_valid              (cfg_valid),
    .cfg_bits               (cfg_bits)
  );

  // TRANSLATION PATH SIGNALS
  logic [7:0]            lk_valid;
  logic [7:0][11:0]      lk_vbn;
  logic [7:0][7:0]       lk_tag;
  logic [7:0][1:0]       lk_status;
  logic [7:0]            lk_grant;
  logic [7:0][2:0]       miss_space;

  logic                  lookup_rsp_valid;
  logic [2:0]            lookup_rsp_host;
  logic [7:0]            lookup_rsp_tag;
  logic [11:0]           lookup_rsp_block;
  logic [1:0]            lookup_rsp_status;

  logic [7:0]            miss_valid;
  logic [11:0]           miss_vbn;
  logic [7:0]            miss_tag;
  logic [1:0]            miss_level;
  logic [8:0]            miss_node;
  logic                  miss_way;
  logic                  miss_marked;

  logic [7:0]            fill_valid;
  logic [7:0][11:0]      fill_vbn;
  logic [7:0][11:0]      fill_block;
  logic [7:0]            fill_way;
  logic [7:0]            pcf_valid;
  logic [7:0]            pcf_level;
  logic [7:0][7:0]       pcf_digits;
  logic [7:0][8:0]       pcf_node;

  logic [7:0]            xb_valid;
  logic [7:0][1:0]       xb_bank;
  logic [7:0][7:0]       xb_row;
  logic [7:0]            xb_half;
  logic [7:0][1:0]       xb_word;
  logic [7:0][1:0]       xb_ctx;
  logic [7:0]            xb_grant;

  logic [3:0]            ret_valid;
  logic [3:0][2:0]       ret_host;
  logic [3:0][1:0]       ret_ctx;
  logic [3:0][15:0]      ret_entry;

  logic [7:0]            walker_rsp_valid;
  logic [7:0][7:0]       walker_rsp_tag;
  logic [7:0][11:0]      walker_rsp_block;
  logic [7:0][1:0]       walker_rsp_status;
  logic [7:0]            walker_drain_pending;
  logic                  lookup_drain_pending;
  logic                  drain_pending_all;

  // MANAGEMENT SIGNALS
  logic                  eng_valid;
  logic [1:0]            eng_bank;
  logic [7:0]            eng_row;
  logic                  eng_we;
  logic [127:0]          eng_wdata;
  logic                  eng_grant;
  logic                  eng_rvalid;
  logic [127:0]          eng_rdata;
  logic                  wc_inv_valid;
  logic [2:0]            wc_inv_host;
  logic [11:0]           wc_inv_vbn;
  logic                  wc_inv_done;
  logic                  pc_inv_valid;
  logic [8:0]            pc_inv_node;
  logic                  fill_flush;
  logic                  drain_mark;
  logic [11:0]           query_block;
  logic [7:0]            rsp_holds_block;
  logic [7:0]            inv_push_valid;
  logic [11:0]           inv_push_block;
  logic [5:0]            inv_push_id;
  logic [7:0]            inv_push_space;
  logic [7:0]            ack_out_valid;
  logic [7:0][5:0]       ack_out_id;

  // HOST PORTS
  for (genvar h = 0; h < 8; h++) begin : g_host
    dcm_host_port u_port (
      .clk             (core_clk),
      .reset           (core_reset),
      .req_valid       (host_req_valid[h]),
      .req_ready       (host_req_ready[h]),
      .req_addr        (host_req_addr[h]),
      .req_tag         (host_req_tag[h]),
      .rsp_valid       (host_rsp_valid[h]),
      .rsp_ready       (host_rsp_ready[h]),
      .rsp_tag         (host_rsp_tag[h]),
      .rsp_block       (host_rsp_block[h]),
      .rsp_status      (host_rsp_status[h]),
      .inv_valid       (host_inv_valid[h]),
      .inv_ready       (host_inv_ready[h]),
      .inv_block       (host_inv_block[h]),
      .inv_id          (host_inv_id[h]),
      .ack_valid       (host_ack_valid[h]),
      .ack_id          (host_ack_id[h]),
      .cfg_enable      (cfg_bits[25 * h]),
      .cfg_first       (cfg_bits[25 * h + 1 +: 12]),
      .cfg_last        (cfg_bits[25 * h + 13 +: 12]),
      .ports_open      (ports_open),
      .lk_valid        (lk_valid[h]),
      .lk_vbn          (lk_vbn[h]),
      .lk_tag          (lk_tag[h]),
      .lk_status       (lk_status[h]),
      .lk_grant        (lk_grant[h]),
      .lkr_valid       (lookup_rsp_valid && lookup_rsp_host == 3'(h)),
      .lkr_tag         (lookup_rsp_tag),
      .lkr_block       (lookup_rsp_block),
      .lkr_status      (lookup_rsp_status),
      .wkr_valid       (walker_rsp_valid[h]),
      .wkr_tag         (walker_rsp_tag[h]),
      .wkr_block       (walker_rsp_block[h]),
      .wkr_status      (walker_rsp_status[h]),
      .inv_push_valid  (inv_push_valid[h]),
      .inv_push_block  (inv_push_block),
      .inv_push_id     (inv_push_id),
      .inv_push_space  (inv_push_space[h]),
      .ack_out_valid   (ack_out_valid[h]),
      .ack_out_id      (ack_out_id[h]),
      .query_block     (query_block),
      .rsp_holds_block (rsp_holds_block[h])
    );
  end

  // LOOKUP
  dcm_lookup u_lookup (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .init_active   (init_active),
    .init_row      (init_row),
    .lk_valid      (lk_valid),
    .lk_vbn        (lk_vbn),
    .lk_tag        (lk_tag),
    .lk_status     (lk_status),
    .lk_grant      (lk_grant),
    .miss_space    (miss_space),
    .rsp_valid     (lookup_rsp_valid),
    .rsp_host      (lookup_rsp_host),
    .rsp_tag       (lookup_rsp_tag),
    .rsp_block     (lookup_rsp_block),
    .rsp_status    (lookup_rsp_status),
    .miss_valid    (miss_valid),
    .miss_vbn      (miss_vbn),
    .miss_tag      (miss_tag),
    .miss_level    (miss_level),
    .miss_node     (miss_node),
    .miss_way      (miss_way),
    .miss_marked   (miss_marked),
    .fill_valid    (fill_valid),
    .fill_vbn      (fill_vbn),
    .fill_block    (fill_block),
    .fill_way      (fill_way),
    .pcf_valid     (pcf_valid),
    .pcf_level     (pcf_level),
    .pcf_digits    (pcf_digits),
    .pcf_node      (pcf_node),
    .wc_inv_valid  (wc_inv_valid),
    .wc_inv_host   (wc_inv_host),
    .wc_inv_vbn    (wc_inv_vbn),
    .wc_inv_done   (wc_inv_done),
    .pc_inv_valid  (pc_inv_valid),
    .pc_inv_node   (pc_inv_node),
    .fill_flush    (fill_flush),
    .drain_mark    (drain_mark),
    .drain_pending (lookup_drain_pending)
  );

  // WALKERS
  for (genvar h = 0; h < 8; h++) begin : g_walker
    dcm_walker #(
      .HOST              (h),
      .CONTEXTS_PER_HOST (CONTEXTS_PER_HOST)
    ) u_walker (
      .clk           (core_clk),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .miss_valid    (miss_valid[h]),
      .miss_vbn      (miss_vbn),
      .miss_tag      (miss_tag),
      .miss_level    (miss_level),
      .miss_node     (miss_node),
      .miss_way      (miss_way),
      .miss_marked   (miss_marked),
      .miss_space    (miss_space[h]),
      .xb_valid      (xb_valid[h]),
      .xb_bank       (xb_bank[h]),
      .xb_row        (xb_row[h]),
      .xb_half       (xb_half[h]),
      .xb_word       (xb_word[h]),
      .xb_ctx        (xb_ctx[h]),
      .xb_grant      (xb_grant[h]),
      .ret_valid     (ret_valid),
      .ret_host      (ret_host),
      .ret_ctx       (ret_ctx),
      .ret_entry     (ret_entry),
      .rsp_valid     (walker_rsp_valid[h]),
      .rsp_tag       (walker_rsp_tag[h]),
      .rsp_block     (walker_rsp_block[h]),
      .rsp_status    (walker_rsp_status[h]),
      .fill_valid    (fill_valid[h]),
      .fill_vbn      (fill_vbn[h]),
      .fill_block    (fill_block[h]),
      .fill_way      (fill_way[h]),
      .pcf_valid     (pcf_valid[h]),
      .pcf_level     (pcf_level[h]),
      .pcf_digits    (pcf_digits[h]),
      .pcf_node      (pcf_node[h]),
      .drain_mark    (drain_mark),
      .drain_pending (walker_drain_pending[h])
    );
  end

  assign drain_pending_all = lookup_drain_pending || (walker_drain_pending != '0);

  // NODE STORE
  dcm_node_store u_node_store (
    .clk             (core_clk),
    .reset           (core_reset),
    .init_active     (init_active),
    .init_row        (init_row),
    .req_valid       (xb_valid),
    .req_bank        (xb_bank),
    .req_row         (xb_row),
    .req_half        (xb_half),
    .req_word        (xb_word),
    .req_ctx         (xb_ctx),
    .req_grant       (xb_grant),
    .ret_valid       (ret_valid),
    .ret_host        (ret_host),
    .ret_ctx         (ret_ctx),
    .ret_entry       (ret_entry),
    .eng_valid       (eng_valid),
    .eng_bank        (eng_bank),
    .eng_row         (eng_row),
    .eng_we          (eng_we),
    .eng_wdata       (eng_wdata),
    .eng_grant       (eng_grant),
    .eng_rvalid      (eng_rvalid),
    .eng_rdata       (eng_rdata),
    .node_reads      (node_reads),
    .peak_node_reads (peak_node_reads)
  );

  // MANAGEMENT
  logic                  blk_alloc_req;
  logic                  blk_alloc_done;
  logic [11:0]           blk_alloc_block;
  logic                  node_alloc_req;
  logic                  node_alloc_done;
  logic [8:0]            node_alloc_node;
  logic                  node_free_valid;
  logic [8:0]            node_free_node;
  logic                  node_free_done;
  logic [12:0]           free_block_count;
  logic [9:0]            free_node_count;
  logic                  blk_free_valid;
  logic [11:0]           blk_free_block;
  logic                  blk_free_ready;
  logic                  blk_free_done;
  logic                  own_rd_valid;
  logic [11:0]           own_rd_block;
  logic                  own_rd_done;
  logic [15:0]           own_rd_entry;
  logic                  own_wr_valid;
  logic [11:0]           own_wr_block;
  logic [15:0]           own_wr_entry;
  logic                  own_wr_done;
  logic                  tag_rd_valid;
  logic [5:0]            tag_rd_index;
  logic                  tag_rd_done;
  logic [255:0]          tag_rd_row;
  logic                  tag_wr_valid;
  logic [5:0]            tag_wr_index;
  logic [255:0]          tag_wr_row;
  logic                  tag_wr_done;
  logic [6:0]            tag_free_count;
  logic [5:0]            tag_free_index;
  logic                  alloc_valid;
  logic [11:0]           alloc_block;
  logic [7:0]            alloc_owners;
  logic [7:0]            alloc_cmd_id;
  logic                  alloc_ready;
  logic [4:0]            alloc_entry;
  logic                  alloc_gen;
  logic                  retire_valid;
  logic [11:0]           retire_block;
  logic [7:0]            retire_cmd_id;
  logic                  retire_ready;
  logic                  ret_rsp_valid;
  logic [11:0]           ret_rsp_block;
  logic [7:0]            ret_rsp_owners;
  logic [7:0]            ret_rsp_cmd_id;
  logic                  ret_rsp_ready;
  logic                  release_queued;

  dcm_command_engine u_command_engine (
    .clk               (core_clk),
    .reset             (core_reset),
    .fm_cmd_valid      (fm_cmd_valid),
    .fm_cmd_ready      (fm_cmd_ready),
    .fm_cmd_data       (fm_cmd_data),
    .fm_rsp_valid      (fm_rsp_valid),
    .fm_rsp_ready      (fm_rsp_ready),
    .fm_rsp_data       (fm_rsp_data),
    .eng_valid         (eng_valid),
    .eng_bank          (eng_bank),
    .eng_row           (eng_row),
    .eng_we            (eng_we),
    .eng_wdata         (eng_wdata),
    .eng_grant         (eng_grant),
    .eng_rvalid        (eng_rvalid),
    .eng_rdata         (eng_rdata),
    .wc_inv_valid      (wc_inv_valid),
    .wc_inv_host       (wc_inv_host),
    .wc_inv_vbn        (wc_inv_vbn),
    .wc_inv_done       (wc_inv_done),
    .pc_inv_valid      (pc_inv_valid),
    .pc_inv_node       (pc_inv_node),
    .fill_flush        (fill_flush),
    .drain_mark        (drain_mark),
    .drain_pending_all (drain_pending_all),
    .query_block       (query_block),
    .rsp_holds_block   (rsp_holds_block),
    .inv_push_valid    (inv_push_valid),
    .inv_push_block    (inv_push_block),
    .inv_push_id       (inv_push_id),
    .inv_push_space    (inv_push_space),
    .blk_alloc_req     (blk_alloc_req),
    .blk_alloc_done    (blk_alloc_done),
    .blk_alloc_block   (blk_alloc_block),
    .node_alloc_req    (node_alloc_req),
    .node_alloc_done   (node_alloc_done),
    .node_alloc_node   (node_alloc_node),
    .node_free_valid   (node_free_valid),
    .node_free_node    (node_free_node),
    .node_free_done    (node_free_done),
    .free_block_count  (free_block_count),
    .free_node_count   (free_node_count),
    .own_rd_valid      (own_rd_valid),
    .own_rd_block      (own_rd_block),
    .own_rd_done       (own_rd_done),
    .own_rd_entry      (own_rd_entry),
    .own_wr_valid      (own_wr_valid),
    .own_wr_block      (own_wr_block),
    .own_wr_entry      (own_wr_entry),
    .own_wr_done       (own_wr_done),
    .tag_rd_valid      (tag_rd_valid),
    .tag_rd_index      (tag_rd_index),
    .tag_rd_done       (tag_rd_done),
    .tag_rd_row        (tag_rd_row),
    .tag_wr_valid      (tag_wr_valid),
    .tag_wr_index      (tag_wr_index),
    .tag_wr_row        (tag_wr_row),
    .tag_wr_done       (tag_wr_done),
    .tag_free_count    (tag_free_count),
    .tag_free_index    (tag_free_index),
    .alloc_valid       (alloc_valid),
    .alloc_block       (alloc_block),
    .alloc_owners      (alloc_owners),
    .alloc_cmd_id      (alloc_cmd_id),
    .alloc_ready       (alloc_ready),
    .alloc_entry       (alloc_entry),
    .alloc_gen         (alloc_gen),
    .ret_rsp_valid     (ret_rsp_valid),
    .ret_rsp_block     (ret_rsp_block),
    .ret_rsp_owners    (ret_rsp_owners),
    .ret_rsp_cmd_id    (ret_rsp_cmd_id),
    .ret_rsp_ready     (ret_rsp_ready),
    .release_queued    (release_queued),
    .ports_open        (ports_open)
  );

  dcm_allocator u_allocator (
    .clk              (core_clk),
    .reset            (core_reset),
    .init_active      (init_active),
    .init_row         (init_row),
    .blk_alloc_req    (blk_alloc_req),
    .blk_alloc_done   (blk_alloc_done),
    .blk_alloc_block  (blk_alloc_block),
    .node_alloc_req   (node_alloc_req),
    .node_alloc_done  (node_alloc_done),
    .node_alloc_node  (node_alloc_node),
    .node_free_valid  (node_free_valid),
    .node_free_node   (node_free_node),
    .node_free_done   (node_free_done),
    .free_block_count (free_block_count),
    .free_node_count  (free_node_count),
    .blk_free_valid   (blk_free_valid),
    .blk_free_block   (blk_free_block),
    .blk_free_ready   (blk_free_ready),
    .blk_free_done    (blk_free_done)
  );

  dcm_ownership u_ownership (
    .clk            (core_clk),
    .reset          (core_reset),
    .init_active    (init_active),
    .init_row       (init_row),
    .own_rd_valid   (own_rd_valid),
    .own_rd_block   (own_rd_block),
    .own_rd_done    (own_rd_done),
    .own_rd_entry   (own_rd_entry),
    .own_wr_valid   (own_wr_valid),
    .own_wr_block   (own_wr_block),
    .own_wr_entry   (own_wr_entry),
    .own_wr_done    (own_wr_done),
    .tag_rd_valid   (tag_rd_valid),
    .tag_rd_index   (tag_rd_index),
    .tag_rd_done    (tag_rd_done),
    .tag_rd_row     (tag_rd_row),
    .tag_wr_valid   (tag_wr_valid),
    .tag_wr_index   (tag_wr_index),
    .tag_wr_row     (tag_wr_row),
    .tag_wr_done    (tag_wr_done),
    .tag_free_count (tag_free_count),
    .tag_free_index (tag_free_index),
    .retire_valid   (retire_valid),
    .retire_block   (retire_block),
    .retire_cmd_id  (retire_cmd_id),
    .retire_ready   (retire_ready),
    .blk_free_valid (blk_free_valid),
    .blk_free_block (blk_free_block),
    .blk_free_ready (blk_free_ready),
    .blk_free_done  (blk_free_done),
    .ret_rsp_valid  (ret_rsp_valid),
    .ret_rsp_block  (ret_rsp_block),
    .ret_rsp_owners (ret_rsp_owners),
    .ret_rsp_cmd_id (ret_rsp_cmd_id),
    .ret_rsp_ready  (ret_rsp_ready)
  );

  dcm_release_tracker u_release_tracker (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tracker_quiet (tracker_quiet),
    .alloc_valid   (alloc_valid),
    .alloc_block   (alloc_block),
    .alloc_owners  (alloc_owners),
    .alloc_cmd_id  (alloc_cmd_id),
    .alloc_ready   (alloc_ready),
    .alloc_entry   (alloc_entry),
    .alloc_gen     (alloc_gen),
    .ack_valid     (ack_out_valid),
    .ack_id        (ack_out_id),
    .retire_valid  (retire_valid),
    .retire_block  (retire_block),
    .retire_cmd_id (retire_cmd_id),
    .retire_ready  (retire_ready),
    .release_queued (release_queued),
    .ack_dropped   (ack_dropped),
    .releases_done (releases_done)
  );

endmodule
