// APB4 register file of host settings, status and counters.
module dcm_apb_registers (
  input  logic         apb_clk,
  input  logic         apb_reset,
  input  logic         scan_en,

  // APB4 bus
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,     // bits 1:0 ignored
  input  logic [31:0]  apb_pwdata,    // only the register fields are kept
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Settings to the handshake
  output logic [199:0] host_config,   // {last, first, enable} of host h at [25h +: 25]
  output logic         host_written,  // a HOST register is written on this edge

  // Status from the handshake
  input  logic         copy_pending,
  input  logic         status_core_ready,
  input  logic [15:0]  status_ack_dropped,
  input  logic [15:0]  status_releases_done,
  input  logic [31:0]  status_node_reads,
  input  logic [2:0]   status_peak_node_reads
);

  // ADDRESS DECODE
  logic       access;
  logic       host_space;
  logic [2:0] host_index;
  logic       ctrl_hit;
  logic       window_hit;
  logic       status_hit;
  logic       ack_dropped_hit;
  logic       releases_done_hit;
  logic       node_reads_hit;
  logic       peak_node_reads_hit;
  logic       read_only_hit;
  logic       error;

  assign access = apb_psel & apb_penable & apb_pready;
  assign host_space = (apb_paddr[11:7] == 5'b00000);
  assign host_index = apb_paddr[6:4];
  assign ctrl_hit = host_space & (apb_paddr[3:2] == 2'd0);
  assign window_hit = host_space & (apb_paddr[3:2] == 2'd1);
  assign status_hit = (apb_paddr[11:2] == 10'h040);
  assign ack_dropped_hit = (apb_paddr[11:2] == 10'h041);
  assign releases_done_hit = (apb_paddr[11:2] == 10'h042);
  assign node_reads_hit = (apb_paddr[11:2] == 10'h043);
  assign peak_node_reads_hit = (apb_paddr[11:2] == 10'h044);
  assign read_only_hit = status_hit | ack_dropped_hit | releases_done_hit | node_reads_hit | peak_node_reads_hit;
  assign error = ~(ctrl_hit | window_hit | read_only_hit) | (apb_pwrite & read_only_hit);

  // BUS RESPONSE
  // pready is low only while the domain is in reset, so every access has zero wait states
  assign apb_pready = ~apb_reset;
  assign apb_pslverr = access & error;

  // HOST REGISTER BANKS
  logic       write_access;
  logic [7:0] bank_write;
  logic [7:0] bank_clock;

  assign write_access = access & apb_pwrite & ~error;
  assign host_written = write_access;

  for (genvar h = 0; h < 8; h++) begin : gen_host
    assign bank_write[h] = write_access & (host_index == 3'(h));

    dcm_clock_gate bank_gate (
      .clk         (apb_clk),
      .enable      (bank_write[h] | apb_reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clock[h])
    );

    logic        enable;
    logic [11:0] first_vbn;
    logic [11:0] last_vbn;

    always_ff @(posedge bank_clock[h]) begin
      if (apb_reset) begin
        enable <= 1'b0;
        first_vbn <= 12'h000;
        last_vbn <= 12'hfff;
      end
      else if (bank_write[h]) begin
        if (ctrl_hit) begin
          enable <= apb_pwdata[0];
        end
        if (window_hit) begin
          first_vbn <= apb_pwdata[11:0];
          last_vbn <= apb_pwdata[27:16];
        end
      end
    end

    assign host_config[25*h +: 25] = {last_vbn, first_vbn, enable};
  end

  // READ DATA
  logic [24:0] read_host;
  logic [31:0] read_word;

  assign read_host = host_config[25*host_index +: 25];

  always_comb begin
    read_word = 32'h0;
    if (ctrl_hit) begin
      read_word[0] = read_host[0];
    end
    if (window_hit) begin
      read_word[11:0] = read_host[12:1];
      read_word[27:16] = read_host[24:13];
    end
    if (status_hit) begin
      read_word[1:0] = {status_core_ready, copy_pending};
    end
    if (ack_dropped_hit) begin
      read_word[15:0] = status_ack_dropped;
    end
    if (releases_done_hit) begin
      read_word[15:0] = status_releases_done;
    end
    if (node_reads_hit) begin
      read_word = status_node_reads;
    end
    if (peak_node_reads_hit) begin
      read_word[2:0] = status_peak_node_reads;
    end
  end

  assign apb_prdata = (access & ~apb_pwrite) ? read_word : 32'h0;

endmodule
