// Release tracker: pending acknowledgments and in-age-order retirement.
module dcm_release_tracker (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            tracker_quiet,
  input  logic            alloc_valid,
  input  logic [11:0]     alloc_block,
  input  logic [7:0]      alloc_owners,
  input  logic [7:0]      alloc_cmd_id,
  output logic            alloc_ready,
  output logic [4:0]      alloc_entry,
  output logic            alloc_gen,
  input  logic [7:0]      ack_valid,
  input  logic [7:0][5:0] ack_id,
  output logic            retire_valid,
  output logic [11:0]     retire_block,
  output logic [7:0]      retire_cmd_id,
  input  logic            retire_ready,
  input  logic            release_queued,
  output logic [15:0]     ack_dropped,
  output logic [15:0]     releases_done
);

  localparam int ENTRIES = 32;

  // ENTRY STATE
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] generation;
  logic [7:0]         pending [ENTRIES];
  logic [11:0]        block [ENTRIES];
  logic [7:0]         cmd_id [ENTRIES];

  // ALLOCATION
  logic alloc_fire;
  logic any_free;
  logic [ENTRIES-1:0] cooling;               // entry held after its last use

  always_comb begin
    alloc_entry = 5'd0;
    any_free = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (~busy[entry] & ~cooling[entry]) begin
        alloc_entry = 5'(entry);
        any_free = 1'b1;
      end
    end
  end

  assign alloc_ready = any_free & ~tracker_quiet;
  assign alloc_gen = ~generation[alloc_entry];
  assign alloc_fire = alloc_valid & alloc_ready;

  // ACKNOWLEDGMENT MATCH
  logic [7:0] ack_hit [ENTRIES];
  logic [7:0] ack_matched;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : match
    for (genvar host = 0; host < 8; host++) begin : per_host
      assign ack_hit[entry][host] = ack_valid[host] & (ack_id[host][4:0] == 5'(entry)) & (ack_id[host][5] == generation[entry]) & busy[entry] & pending[entry][host];
    end
  end

  always_comb begin
    ack_matched = 8'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ack_matched = ack_matched | ack_hit[entry];
    end
  end

  // AGE ORDER
  // Only the upper triangle is kept: bit (i, j) with i < j is set when i is older than j.
  localparam int AGE_BITS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int age_index(int older, int younger);
    return older * (2 * ENTRIES - older - 1) / 2 + (younger - older - 1);
  endfunction

  logic [AGE_BITS-1:0] age;
  logic [ENTRIES-1:0]  complete;
  logic [ENTRIES-1:0]  oldest;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : completion
    assign complete[entry] = busy[entry] & (pending[entry] == 8'd0);
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : select
    logic [ENTRIES-1:0] beaten;

    for (genvar other = 0; other < ENTRIES; other++) begin : compare
      if (other < entry) begin : lower
        assign beaten[other] = complete[other] & age[age_index(other, entry)];
      end else if (other > entry) begin : upper
        assign beaten[other] = complete[other] & ~age[age_index(entry, other)];
      end else begin : self
        assign beaten[other] = 1'b0;
      end
    end

    assign oldest[entry] = complete[entry] & ~|beaten;
  end

  // RETIREMENT
  logic retire_fire;

  always_comb begin
    retire_block = 12'd0;
    retire_cmd_id = 8'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      retire_block = retire_block | (block[entry] & {12{oldest[entry]}});
      retire_cmd_id = retire_cmd_id | (cmd_id[entry] & {8{oldest[entry]}});
    end
  end

  assign retire_valid = |complete;
  assign retire_fire = retire_valid & retire_ready;

  // GATED ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : slot
    logic allocate;
    logic retire;
    logic entry_enable;
    logic entry_clk;

    assign allocate = alloc_fire & (alloc_entry == 5'(entry));
    assign retire = retire_fire & oldest[entry];
    assign entry_enable = reset | allocate | retire | (|ack_hit[entry]);

    dcm_clock_gate gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic        slot_busy;
    logic        slot_generation;
    logic [7:0]  slot_pending;
    logic [11:0] slot_block;
    logic [7:0]  slot_cmd_id;

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        slot_busy <= 1'b0;
        slot_generation <= 1'b0;
        slot_pending <= 8'd0;
        slot_block <= 12'd0;
        slot_cmd_id <= 8'd0;
      end else if (allocate) begin
        slot_busy <= 1'b1;
        slot_generation <= ~slot_generation;
        slot_pending <= alloc_owners;
        slot_block <= alloc_block;
        slot_cmd_id <= alloc_cmd_id;
      end else begin
        if (retire) begin
          slot_busy <= 1'b0;
        end
        slot_pending <= slot_pending & ~ack_hit[entry];
      end
    end

    assign busy[entry] = slot_busy;
    assign generation[entry] = slot_generation;
    assign pending[entry] = slot_pending;
    assign block[entry] = slot_block;
    assign cmd_id[entry] = slot_cmd_id;
  end

  // HOLD-OFF
  // An entry is not taken again until at least 1,024 cycles after its
  // invalidates were sent, so a duplicate acknowledgment, which arrives within
  // 1,024 cycles, never meets the same generation bit on the entry's next-but-one
  // use. Entries taken in this 1,024-cycle epoch or the last one are held, which
  // gives 1,025 to 2,048 cycles.
  logic [9:0]         epoch_count;
  logic               epoch_end;
  logic [ENTRIES-1:0] taken_now;
  logic [ENTRIES-1:0] taken_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_count <= '0;
    end else begin
      epoch_count <= epoch_count + 10'd1;
    end
  end

  assign epoch_end = epoch_count == '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_now <= '0;
      taken_last <= '0;
    end else if (epoch_end) begin
      taken_now <= ENTRIES'(alloc_fire) << alloc_entry;
      taken_last <= taken_now;
    end else if (alloc_fire) begin
      taken_now[alloc_entry] <= 1'b1;
    end
  end

  assign cooling = taken_now | taken_last;

  // AGE UPDATE
  logic age_clk;

  dcm_clock_gate age_gate (
    .clk         (clk),
    .enable      (reset | alloc_fire),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (reset) begin
      age <= '0;
    end else begin
      for (int older = 0; older < ENTRIES; older++) begin
        for (int younger = older + 1; younger < ENTRIES; younger++) begin
          if (alloc_entry == 5'(younger)) begin
            age[age_index(older, younger)] <= 1'b1;
          end
          if (alloc_entry == 5'(older)) begin
            age[age_index(older, younger)] <= 1'b0;
          end
        end
      end
    end
  end

  // COUNTERS
  // Dropped acknowledgments are registered first, so the count lags by a cycle.
  logic [7:0] dropped;
  logic [3:0] dropped_count;

  always_comb begin
    dropped_count = 4'd0;
    for (int host = 0; host < 8; host++) begin
      dropped_count = dropped_count + 4'(dropped[host]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 8'd0;
      ack_dropped <= 16'd0;
      releases_done <= 16'd0;
    end else begin
      dropped <= ack_valid & ~ack_matched;
      ack_dropped <= ack_dropped + 16'(dropped_count);
      if (release_queued) begin
        releases_done <= releases_done + 16'd1;
      end
    end
  end

endmodule
