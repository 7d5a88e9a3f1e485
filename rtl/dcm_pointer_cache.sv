// Interior-pointer cache: 32 fully associative entries in flops.
module dcm_pointer_cache (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [2:0]       lookup_host,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      lookup_vbn,        // the leaf digit is not a key
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]       lookup_level,      // 1 root, 2 level-2 node, 3 leaf node
  output logic [8:0]       lookup_node,

  input  logic [7:0]       fill_valid,
  input  logic [7:0]       fill_level,
  input  logic [7:0][7:0]  fill_digits,
  input  logic [7:0][8:0]  fill_node,

  input  logic             inv_valid,
  input  logic [8:0]       inv_node,
  output logic             fill_pending
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][2:0] entry_host;
  logic [ENTRIES-1:0]     entry_level;
  logic [ENTRIES-1:0][7:0] entry_digits;
  logic [ENTRIES-1:0][8:0] entry_node;
  logic [ENTRIES-1:0]      entry_clk;

  logic [ENTRIES-1:0]      match_node;
  logic [ENTRIES-1:0]      match_leaf;

  logic [7:0]              fill_mask;          // walkers above the last one taken
  logic [7:0]              fill_pick;
  logic [7:0]              fill_winner;

  logic                    stage_valid;
  logic [2:0]              stage_host;
  logic                    stage_level;
  logic [7:0]              stage_digits;
  logic [8:0]              stage_node;
  logic                    stage_duplicate;
  logic                    stage_write;
  logic [4:0]              replace;

  // LOOKUP
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match_node[i] = entry_valid[i] && !entry_level[i] && entry_host[i] == lookup_host && (entry_digits[i] & 8'hf0) == {lookup_vbn[11:8], 4'h0};
      match_leaf[i] = entry_valid[i] && entry_level[i] && entry_host[i] == lookup_host && entry_digits[i] == lookup_vbn[11:4];
    end
  end

  always_comb begin
    lookup_level = 2'd1;
    lookup_node = {6'd0, lookup_host};
    for (int i = 0; i < ENTRIES; i++) begin
      if (match_node[i] && match_leaf == '0) begin
        lookup_level = 2'd2;
        lookup_node = entry_node[i];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (match_leaf[i]) begin
        lookup_level = 2'd3;
        lookup_node = entry_node[i];
      end
    end
  end

  // FILL SELECT
  // One fill is taken a cycle and the rest are dropped, which only costs a later walk its shortcut.
  assign fill_pick = ((fill_valid & fill_mask) != '0) ? (fill_valid & fill_mask) : fill_valid;
  assign fill_winner = fill_pick & (~fill_pick + 1'b1);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_mask <= '1;
      stage_valid <= 1'b0;
    end else begin
      if (fill_winner != '0) begin
        fill_mask <= ~((fill_winner << 1) - 1'b1);
      end
      stage_valid <= fill_winner != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_winner != '0) begin
      stage_host <= '0;
      stage_level <= 1'b0;
      stage_digits <= '0;
      stage_node <= '0;
      for (int h = 0; h < 8; h++) begin
        if (fill_winner[h]) begin
          stage_host <= 3'(h);
          stage_level <= fill_level[h];
          stage_digits <= fill_digits[h];
          stage_node <= fill_node[h];
        end
      end
    end
  end

  // FILL WRITE
  always_comb begin
    stage_duplicate = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_host[i] == stage_host && entry_level[i] == stage_level && entry_digits[i] == stage_digits) begin
        stage_duplicate = 1'b1;
      end
    end
  end

  // A fill naming the node being invalidated is dropped with it.
  assign stage_write = stage_valid && !stage_duplicate && !(inv_valid && inv_node == stage_node);
  assign fill_pending = stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      replace <= '0;
    end else if (stage_write) begin
      replace <= replace + 5'd1;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       write;
    logic       clear;
    logic       valid;
    logic [2:0] host;
    logic       level;
    logic [7:0] digits;
    logic [8:0] node;

    assign write = stage_write && replace == 5'(i);
    assign clear = inv_valid && valid && node == inv_node;

    dcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || write || clear),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (write) begin
        valid <= 1'b1;
      end else if (clear) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge entry_clk[i]) begin
      if (write) begin
        host <= stage_host;
        level <= stage_level;
        digits <= stage_digits;
        node <= stage_node;
      end
    end

    assign entry_valid[i] = valid;
    assign entry_host[i] = host;
    assign entry_level[i] = level;
    assign entry_digits[i] = digits;
    assign entry_node[i] = node;
  end

endmodule
