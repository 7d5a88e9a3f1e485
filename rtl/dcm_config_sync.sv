// Handshakes that carry the host settings to the core and the status back.
module dcm_config_sync (
  input  logic         scan_en,

  // APB domain
  input  logic         apb_clk,
  input  logic         apb_reset,
  input  logic [199:0] host_config,
  input  logic         host_written,
  output logic         copy_pending,
  output logic         status_core_ready,
  output logic [15:0]  status_ack_dropped,
  output logic [15:0]  status_releases_done,
  output logic [31:0]  status_node_reads,
  output logic [2:0]   status_peak_node_reads,

  // Core domain
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic [15:0]  ack_dropped,
  input  logic [15:0]  releases_done,
  input  logic [31:0]  node_reads,
  input  logic [2:0]   peak_node_reads,
  output logic         cfg_valid,
  output logic [199:0] cfg_bits
);

  localparam int STATUS_WIDTH = 68;

  // Core to APB crossings
  logic                    config_ack;
  logic                    config_ack_synced;
  logic                    cfg_valid_synced;
  logic                    status_request;
  logic                    status_request_synced;
  logic [STATUS_WIDTH-1:0] status_hold;

  // APB to core crossings
  logic                    config_request;
  logic                    config_request_synced;
  logic [199:0]            config_hold;
  logic                    status_ack;
  logic                    status_ack_synced;

  // ====================================================================
  // APB DOMAIN
  // ====================================================================

  dcm_sync #(.WIDTH(3)) apb_sync (
    .clk (apb_clk),
    .d   ({config_ack, cfg_valid, status_request}),
    .q   ({config_ack_synced, cfg_valid_synced, status_request_synced})
  );

  // Configuration sender
  logic copy_needed;      // defaults after reset, or a HOST write not yet sent
  logic write_in_flight;  // a HOST write or the defaults ride on the current request
  logic config_start;
  logic config_hold_clock;

  assign config_start = ~config_request & ~config_ack_synced & (copy_needed | ~cfg_valid_synced) & ~apb_reset;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      config_request <= 1'b0;
      copy_needed <= 1'b1;
      write_in_flight <= 1'b0;
    end
    else begin
      if (config_start) begin
        config_request <= 1'b1;
        write_in_flight <= copy_needed;
      end
      else if (config_request & config_ack_synced) begin
        config_request <= 1'b0;
        write_in_flight <= 1'b0;
      end
      copy_needed <= host_written | (copy_needed & ~config_start);
    end
  end

  // The defaults of an APB reset count as pending until they are in the core
  // copy, as a write does, so STATUS bit 0 tells software when they have landed.
  assign copy_pending = copy_needed | write_in_flight;

  // The hold register has no reset. It must keep its word through an APB
  // reset, because the core may still sample a request that the reset cut.
  dcm_clock_gate config_hold_gate (
    .clk         (apb_clk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (config_hold_clock)
  );

  always_ff @(posedge config_hold_clock) begin
    if (config_start) begin
      config_hold <= host_config;
    end
  end

  // Status receiver
  // While the synchronized cfg_valid is low (a core reset, or the core
  // without a copy since its last reset) the copies read 0, so STATUS bit 1
  // and the counters follow a core reset alone; the sender's words then
  // carry bit 1 = 1 only once the core has a copy again.
  logic status_capture;
  logic status_clear;
  logic status_clock;

  assign status_clear = apb_reset | ~cfg_valid_synced;
  assign status_capture = status_request_synced & ~status_ack & ~status_clear;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      status_ack <= 1'b0;
    end
    else begin
      status_ack <= status_request_synced;
    end
  end

  dcm_clock_gate status_gate (
    .clk         (apb_clk),
    .enable      (status_capture | status_clear),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (status_clear) begin
      status_peak_node_reads <= 3'd0;
      status_node_reads <= 32'd0;
      status_releases_done <= 16'd0;
      status_ack_dropped <= 16'd0;
      status_core_ready <= 1'b0;
    end
    else if (status_capture) begin
      {status_peak_node_reads, status_node_reads, status_releases_done, status_ack_dropped, status_core_ready} <= status_hold;
    end
  end

  // ====================================================================
  // CORE DOMAIN
  // ====================================================================

  dcm_sync #(.WIDTH(2)) core_sync (
    .clk (core_clk),
    .d   ({config_request, status_ack}),
    .q   ({config_request_synced, status_ack_synced})
  );

  // Configuration receiver
  logic config_capture;
  logic config_clock;

  assign config_capture = config_request_synced & ~config_ack & ~core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end
    else begin
      config_ack <= config_request_synced;
      cfg_valid <= cfg_valid | config_capture;
    end
  end

  dcm_clock_gate config_gate (
    .clk         (core_clk),
    .enable      (config_capture | core_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (core_reset) begin
      cfg_bits <= 200'd0;
    end
    else if (config_capture) begin
      cfg_bits <= config_hold;
    end
  end

  // Status sender
  // A core reset can cut a request that the APB side has not yet seen, and the
  // APB side needs up to three of its cycles to see it fall. The sender waits
  // 64 core cycles after reset so that the hold word is never reloaded under a
  // capture. This holds for apb_clk periods up to 25 ns.
  logic [6:0] settle_count;
  logic       status_start;
  logic       status_hold_clock;

  assign status_start = settle_count[6] & ~status_request & ~status_ack_synced;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settle_count <= 7'd0;
      status_request <= 1'b0;
    end
    else begin
      if (~settle_count[6]) begin
        settle_count <= settle_count + 7'd1;
      end
      if (status_start) begin
        status_request <= 1'b1;
      end
      else if (status_request & status_ack_synced) begin
        status_request <= 1'b0;
      end
    end
  end

  dcm_clock_gate status_hold_gate (
    .clk         (core_clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clock)
  );

  always_ff @(posedge status_hold_clock) begin
    if (status_start) begin
      status_hold <= {peak_node_reads, node_reads, releases_done, ack_dropped, cfg_valid};
    end
  end

endmodule
