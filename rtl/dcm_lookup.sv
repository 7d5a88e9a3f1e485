// Lookup stage: host arbiter, walk cache and pointer cache.
module dcm_lookup (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              init_active,
  input  logic [7:0]        init_row,

  input  logic [7:0]        lk_valid,
  input  logic [7:0][11:0]  lk_vbn,
  input  logic [7:0][7:0]   lk_tag,
  input  logic [7:0][1:0]   lk_status,
  output logic [7:0]        lk_grant,
  input  logic [7:0][2:0]   miss_space,

  output logic              rsp_valid,
  output logic [2:0]        rsp_host,
  output logic [7:0]        rsp_tag,
  output logic [11:0]       rsp_block,
  output logic [1:0]        rsp_status,

  output logic [7:0]        miss_valid,
  output logic [11:0]       miss_vbn,
  output logic [7:0]        miss_tag,
  output logic [1:0]        miss_level,
  output logic [8:0]        miss_node,
  output logic              miss_way,
  output logic              miss_marked,

  input  logic [7:0]        fill_valid,
  input  logic [7:0][11:0]  fill_vbn,
  input  logic [7:0][11:0]  fill_block,
  input  logic [7:0]        fill_way,

  input  logic [7:0]        pcf_valid,
  input  logic [7:0]        pcf_level,
  input  logic [7:0][7:0]   pcf_digits,
  input  logic [7:0][8:0]   pcf_node,

  input  logic              wc_inv_valid,
  input  logic [2:0]        wc_inv_host,
  input  logic [11:0]       wc_inv_vbn,
  output logic              wc_inv_done,
  input  logic              pc_inv_valid,
  input  logic [8:0]        pc_inv_node,
  input  logic              fill_flush,

  input  logic              drain_mark,
  output logic              drain_pending
);

  localparam int FILL_DEPTH = 4;
  localparam int FILL_WAIT = 8;

  typedef enum logic [1:0] {
    INV_IDLE = 2'd0,
    INV_COMPARE = 2'd1,
    INV_WRITE = 2'd2
  } inv_state_t;

  // Set index: the low eight VBN bits, with the host folded into the top three so that equal VBNs of different hosts take different sets.
  function automatic logic [7:0] set_of(input logic [2:0] host, input logic [7:0] vbn);
    set_of = vbn ^ {host, 5'd0};
  endfunction

  // ARBITER STATE
  logic [7:0]        host_mask;              // hosts above the last one granted
  logic [7:0]        eligible;
  logic [7:0]        pick;
  logic [7:0]        winner;
  logic [2:0]        winner_host;
  logic              lookup_go;

  // STAGE 1
  logic              s1_valid;
  logic [2:0]        s1_host;
  logic [11:0]       s1_vbn;
  logic [7:0]        s1_tag;
  logic [1:0]        s1_status;
  logic              s1_marked;

  // WALK CACHE PORT
  logic              port_enable;
  logic              port_write;
  logic [1:0]        port_way_write;
  logic [7:0]        port_address;
  logic [33:0]       port_data;
  logic [1:0][33:0]  way_rdata;
  logic [1:0]        way_match;
  logic              hit;
  logic [11:0]       hit_block;
  logic              choose_way;
  logic              toggle;

  // POINTER CACHE
  logic [1:0]        pc_level;
  logic [8:0]        pc_node;
  logic              pc_fill_pending;

  // FILL QUEUE
  logic [FILL_DEPTH-1:0][2:0]  fq_host;
  logic [FILL_DEPTH-1:0][11:0] fq_vbn;
  logic [FILL_DEPTH-1:0][11:0] fq_block;
  logic [FILL_DEPTH-1:0]       fq_way;
  logic [1:0]        fq_read;
  logic [1:0]        fq_write;
  logic [2:0]        fq_count;
  logic [3:0]        fq_age;                 // cycles the head has waited
  logic [2:0]        force_hold;             // cycles until the next forced fill
  logic [7:0]        fill_mask;
  logic [7:0]        fill_pick;
  logic [7:0]        fill_winner;
  logic [2:0]        fill_host;
  logic              fq_push;
  logic              fq_pop;
  logic              fill_forced;

  // INVALIDATION
  inv_state_t        inv_state;
  logic [2:0]        inv_host;
  logic [11:0]       inv_vbn;
  logic [1:0]        inv_match;
  logic              inv_start;

  // ADMISSION
  // A lookup of host h is granted only if the walker of h can queue it as a
  // miss. The room is registered one cycle ahead: it counts every lookup of h
  // in flight, the one granted this cycle included, and ignores queue pops,
  // so it errs on the safe side and keeps the walkers off the arbiter path.
  logic [7:0]        room;
  logic [7:0]        first;
  logic              lookup_selected;
  logic [7:0]        lookup_address;
  logic [7:0]        other_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= '1;
    end else begin
      for (int h = 0; h < 8; h++) begin
        room[h] <= miss_space[h] > 3'(winner[h]) + 3'(s1_valid && s1_host == 3'(h) && s1_status == 2'd0) + 3'(miss_valid[h]);
      end
    end
  end

  assign eligible = lk_valid & room;

  assign inv_start = inv_state == INV_IDLE && wc_inv_valid && !init_active;
  assign fill_forced = fq_count != '0 && fq_age >= 4'(FILL_WAIT) && force_hold == '0;
  assign lookup_go = !init_active && !inv_start && inv_state == INV_IDLE && !fill_forced;

  assign pick = ((eligible & host_mask) != '0) ? (eligible & host_mask) : eligible;
  assign first = pick & (~pick + 1'b1);
  assign lookup_selected = lookup_go && eligible != '0;
  assign winner = lookup_go ? first : 8'd0;
  assign lk_grant = winner;

  always_comb begin
    winner_host = '0;
    for (int h = 0; h < 8; h++) begin
      if (winner[h]) begin
        winner_host = 3'(h);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_mask <= '1;
    end else if (winner != '0) begin
      host_mask <= ~((winner << 1) - 1'b1);
    end
  end

  // WALK CACHE PORT MUX
  // The lookup's set index is selected one-hot and joins the other users in a
  // last 2-to-1 mux, so the arbiter only drives the final select.
  assign fq_pop = !init_active && !inv_start && inv_state == INV_IDLE && fq_count != '0 && (fill_forced || !lookup_selected);

  always_comb begin
    lookup_address = '0;
    for (int h = 0; h < 8; h++) begin
      lookup_address = lookup_address | ({8{first[h]}} & set_of(3'(h), 8'(lk_vbn[h])));
    end
  end

  always_comb begin
    port_enable = 1'b0;
    port_write = 1'b0;
    port_way_write = 2'b00;
    other_address = set_of(fq_host[fq_read], 8'(fq_vbn[fq_read]));
    port_data = '0;
    if (init_active) begin
      port_enable = 1'b1;
      port_write = 1'b1;
      port_way_write = 2'b11;
      other_address = init_row;
    end else if (inv_start) begin
      port_enable = 1'b1;
      other_address = set_of(wc_inv_host, 8'(wc_inv_vbn));
    end else if (inv_state == INV_WRITE) begin
      port_enable = inv_match != 2'b00;
      port_write = 1'b1;
      port_way_write = inv_match;
      other_address = set_of(inv_host, 8'(inv_vbn));
    end else if (fq_pop) begin
      port_enable = 1'b1;
      port_write = 1'b1;
      port_way_write = fq_way[fq_read] ? 2'b10 : 2'b01;
      port_data = {1'b1, fq_host[fq_read], fq_vbn[fq_read], fq_block[fq_read], 6'd0};
    end else if (lookup_selected) begin
      port_enable = 1'b1;
    end
  end

  assign port_address = lookup_selected ? lookup_address : other_address;

  for (genvar w = 0; w < 2; w++) begin : g_way
    dcm_sram_256x34 u_way (
      .clk          (clk),
      .chip_enable  (port_enable && (!port_write || port_way_write[w])),
      .write_enable (port_write),
      .address      (port_address),
      .write_data   (port_data),
      .read_data    (way_rdata[w])
    );
  end

  // STAGE 1 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_marked <= 1'b0;
    end else begin
      s1_valid <= winner != '0;
      s1_marked <= drain_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (winner != '0) begin
      s1_host <= winner_host;
      s1_vbn <= lk_vbn[winner_host];
      s1_tag <= lk_tag[winner_host];
      s1_status <= lk_status[winner_host];
    end
  end

  // TAG COMPARE
  always_comb begin
    way_match[0] = way_rdata[0][33] && way_rdata[0][32:18] == {s1_host, s1_vbn};
    way_match[1] = way_rdata[1][33] && way_rdata[1][32:18] == {s1_host, s1_vbn};
  end

  assign hit = way_match != 2'b00;
  assign hit_block = way_match[0] ? way_rdata[0][17:6] : way_rdata[1][17:6];
  assign choose_way = !way_rdata[0][33] ? 1'b0 : (!way_rdata[1][33] ? 1'b1 : toggle);

  dcm_pointer_cache u_pointer_cache (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lookup_host  (s1_host),
    .lookup_vbn   (s1_vbn),
    .lookup_level (pc_level),
    .lookup_node  (pc_node),
    .fill_valid   (pcf_valid),
    .fill_level   (pcf_level),
    .fill_digits  (pcf_digits),
    .fill_node    (pcf_node),
    .inv_valid    (pc_inv_valid),
    .inv_node     (pc_inv_node),
    .fill_pending (pc_fill_pending)
  );

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      miss_valid <= '0;
      miss_marked <= 1'b0;
      toggle <= 1'b0;
    end else begin
      rsp_valid <= s1_valid && (s1_status != 2'd0 || hit);
      miss_valid <= (s1_valid && s1_status == 2'd0 && !hit) ? (8'd1 << s1_host) : 8'd0;
      miss_marked <= s1_marked || drain_mark;
      if (s1_valid && s1_status == 2'd0 && !hit && way_rdata[0][33] && way_rdata[1][33]) begin
        toggle <= !toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      rsp_host <= s1_host;
      rsp_tag <= s1_tag;
      rsp_block <= (s1_status == 2'd0) ? hit_block : 12'd0;
      rsp_status <= s1_status;
      miss_vbn <= s1_vbn;
      miss_tag <= s1_tag;
      miss_level <= pc_level;
      miss_node <= pc_node;
      miss_way <= choose_way;
    end
  end

  // FILL SELECT
  // One walker fill is taken a cycle. The others, and any fill that meets a full queue, are dropped.
  assign fill_pick = ((fill_valid & fill_mask) != '0) ? (fill_valid & fill_mask) : fill_valid;
  assign fill_winner = fill_pick & (~fill_pick + 1'b1);
  assign fq_push = fill_winner != '0 && !fill_flush && (fq_count < 3'(FILL_DEPTH) || fq_pop);

  always_comb begin
    fill_host = '0;
    for (int h = 0; h < 8; h++) begin
      if (fill_winner[h]) begin
        fill_host = 3'(h);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_mask <= '1;
    end else if (fill_winner != '0) begin
      fill_mask <= ~((fill_winner << 1) - 1'b1);
    end
  end

  // FILL QUEUE
  always_ff @(posedge clk) begin
    if (reset || fill_flush) begin
      fq_read <= '0;
      fq_write <= '0;
      fq_count <= '0;
      fq_age <= '0;
    end else begin
      if (fq_pop) begin
        fq_read <= fq_read + 2'd1;
      end
      if (fq_push) begin
        fq_write <= fq_write + 2'd1;
      end
      fq_count <= fq_count + 3'(fq_push) - 3'(fq_pop);
      if (fq_pop || fq_count == '0) begin
        fq_age <= '0;
      end else if (fq_age < 4'(FILL_WAIT)) begin
        fq_age <= fq_age + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      force_hold <= '0;
    end else if (fq_pop && fill_forced) begin
      force_hold <= 3'(FILL_WAIT - 1);
    end else if (force_hold != '0) begin
      force_hold <= force_hold - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fq_push) begin
      fq_host[fq_write] <= fill_host;
      fq_vbn[fq_write] <= fill_vbn[fill_host];
      fq_block[fq_write] <= fill_block[fill_host];
      fq_way[fq_write] <= fill_way[fill_host];
    end
  end

  // WALK-CACHE INVALIDATION
  always_ff @(posedge clk) begin
    if (reset) begin
      inv_state <= INV_IDLE;
    end else begin
      case (inv_state)
        INV_IDLE:    inv_state <= inv_state_t'(wc_inv_valid && !init_active ? INV_COMPARE : INV_IDLE);
        INV_COMPARE: inv_state <= INV_WRITE;
        default:     inv_state <= INV_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (inv_start) begin
      inv_host <= wc_inv_host;
      inv_vbn <= wc_inv_vbn;
    end
    if (inv_state == INV_COMPARE) begin
      inv_match[0] <= way_rdata[0][33] && way_rdata[0][32:18] == {inv_host, inv_vbn};
      inv_match[1] <= way_rdata[1][33] && way_rdata[1][32:18] == {inv_host, inv_vbn};
    end
  end

  assign wc_inv_done = inv_state == INV_WRITE;

  // DRAIN
  assign drain_pending = (s1_valid && s1_marked) || ((rsp_valid || miss_valid != '0) && miss_marked) || pc_fill_pending;

endmodule
