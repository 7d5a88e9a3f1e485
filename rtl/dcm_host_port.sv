// Host link: request buffer, window check, response and invalidate queues.
module dcm_host_port (
  input  logic         clk,
  input  logic         reset,

  input  logic         req_valid,
  output logic         req_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  req_addr,          // only the VBN is translated
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]   req_tag,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_tag,
  output logic [11:0]  rsp_block,
  output logic [1:0]   rsp_status,
  output logic         inv_valid,
  input  logic         inv_ready,
  output logic [11:0]  inv_block,
  output logic [5:0]   inv_id,
  input  logic         ack_valid,
  input  logic [5:0]   ack_id,

  input  logic         cfg_enable,
  input  logic [11:0]  cfg_first,
  input  logic [11:0]  cfg_last,
  input  logic         ports_open,

  output logic         lk_valid,
  output logic [11:0]  lk_vbn,
  output logic [7:0]   lk_tag,
  output logic [1:0]   lk_status,
  input  logic         lk_grant,

  input  logic         lkr_valid,
  input  logic [7:0]   lkr_tag,
  input  logic [11:0]  lkr_block,
  input  logic [1:0]   lkr_status,
  input  logic         wkr_valid,
  input  logic [7:0]   wkr_tag,
  input  logic [11:0]  wkr_block,
  input  logic [1:0]   wkr_status,

  input  logic         inv_push_valid,
  input  logic [11:0]  inv_push_block,
  input  logic [5:0]   inv_push_id,
  output logic         inv_push_space,

  output logic         ack_out_valid,
  output logic [5:0]   ack_out_id,

  input  logic [11:0]  query_block,
  output logic         rsp_holds_block
);

  localparam int RESPONSES = 8;
  localparam int INVALIDATES = 4;

  // REQUEST BUFFER
  logic [1:0][11:0]    buffer_vbn;
  logic [1:0][7:0]     buffer_tag;
  logic [1:0][1:0]     buffer_status;
  logic                buffer_read;
  logic                buffer_write;
  logic [1:0]          buffer_count;
  logic                accept;
  logic                fresh;              // entry written on the last edge, status not yet stored
  logic                fresh_slot;
  logic [11:0]         fresh_vbn;
  logic [1:0]          fresh_status;

  // RESPONSE QUEUE
  logic [RESPONSES-1:0][7:0]  queue_tag;
  logic [RESPONSES-1:0][11:0] queue_block;
  logic [RESPONSES-1:0][1:0]  queue_status;
  logic [RESPONSES-1:0]       queue_valid;
  logic [2:0]          queue_read;
  logic [2:0]          queue_write;
  logic [3:0]          credits_used;       // accepted and not yet sent
  logic                rsp_take;

  // INVALIDATE QUEUE
  logic [INVALIDATES-1:0][11:0] inv_queue_block;
  logic [INVALIDATES-1:0][5:0]  inv_queue_id;
  logic [1:0]          inv_read;
  logic [1:0]          inv_write;
  logic [2:0]          inv_count;

  // ACCEPT
  // The synchronized reset closes the port at the edge at which it clears the
  // logic behind it; ports_open falls only one edge later.
  assign req_ready = !reset && ports_open && credits_used < 4'(RESPONSES) && buffer_count != 2'd2;
  assign accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
      buffer_count <= '0;
      fresh <= 1'b0;
    end else begin
      if (lk_grant) begin
        buffer_read <= !buffer_read;
      end
      if (accept) begin
        buffer_write <= !buffer_write;
      end
      buffer_count <= buffer_count + 2'(accept) - 2'(lk_grant);
      fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_vbn[buffer_write] <= req_addr[39:28];
      buffer_tag[buffer_write] <= req_tag;
      fresh_slot <= buffer_write;
    end
  end

  // ENABLE AND WINDOW CHECK
  // The request is registered before the check, to keep the host's input delay
  // off the comparators. The check runs in the cycle after acceptance against
  // the copy of that cycle, and its outcome is stored with the entry.
  assign fresh_vbn = buffer_vbn[fresh_slot];

  always_comb begin
    fresh_status = 2'd0;
    if (!cfg_enable) begin
      fresh_status = 2'd1;
    end else if (fresh_vbn < cfg_first || fresh_vbn > cfg_last) begin
      fresh_status = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh) begin
      buffer_status[fresh_slot] <= fresh_status;
    end
  end

  assign lk_valid = buffer_count != '0;
  assign lk_vbn = buffer_vbn[buffer_read];
  assign lk_tag = buffer_tag[buffer_read];
  assign lk_status = (fresh && fresh_slot == buffer_read) ? fresh_status : buffer_status[buffer_read];

  // RESPONSE QUEUE
  assign rsp_valid = queue_valid[queue_read];
  assign rsp_tag = queue_tag[queue_read];
  assign rsp_block = queue_block[queue_read];
  assign rsp_status = queue_status[queue_read];
  assign rsp_take = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_valid <= '0;
      credits_used <= '0;
    end else begin
      if (rsp_take) begin
        queue_read <= queue_read + 3'd1;
        queue_valid[queue_read] <= 1'b0;
      end
      if (lkr_valid) begin
        queue_valid[queue_write] <= 1'b1;
      end
      if (wkr_valid) begin
        queue_valid[queue_write + 3'(lkr_valid)] <= 1'b1;
      end
      queue_write <= queue_write + 3'(lkr_valid) + 3'(wkr_valid);
      credits_used <= credits_used + 4'(accept) - 4'(rsp_take);
    end
  end

  always_ff @(posedge clk) begin
    if (lkr_valid) begin
      queue_tag[queue_write] <= lkr_tag;
      queue_block[queue_write] <= lkr_block;
      queue_status[queue_write] <= lkr_status;
    end
    if (wkr_valid) begin
      queue_tag[queue_write + 3'(lkr_valid)] <= wkr_tag;
      queue_block[queue_write + 3'(lkr_valid)] <= wkr_block;
      queue_status[queue_write + 3'(lkr_valid)] <= wkr_status;
    end
  end

  // Faults and misses carry block 0, so only status-0 entries are compared.
  // The result is registered for the long way back to the command engine. It
  // is read only after the drains, when no new entry can carry the block, so
  // a one-cycle-old value can only be a late 1.
  logic holds_now;

  always_comb begin
    holds_now = 1'b0;
    for (int i = 0; i < RESPONSES; i++) begin
      if (queue_valid[i] && queue_status[i] == 2'd0 && queue_block[i] == query_block) begin
        holds_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_holds_block <= 1'b0;
    end else begin
      rsp_holds_block <= holds_now;
    end
  end

  // INVALIDATE QUEUE
  assign inv_valid = inv_count != '0;
  assign inv_block = inv_queue_block[inv_read];
  assign inv_id = inv_queue_id[inv_read];
  assign inv_push_space = inv_count != 3'(INVALIDATES);

  always_ff @(posedge clk) begin
    if (reset) begin
      inv_read <= '0;
      inv_write <= '0;
      inv_count <= '0;
    end else begin
      if (inv_valid && inv_ready) begin
        inv_read <= inv_read + 2'd1;
      end
      if (inv_push_valid) begin
        inv_write <= inv_write + 2'd1;
      end
      inv_count <= inv_count + 3'(inv_push_valid) - 3'(inv_valid && inv_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (inv_push_valid) begin
      inv_queue_block[inv_write] <= inv_push_block;
      inv_queue_id[inv_write] <= inv_push_id;
    end
  end

  // ACKNOWLEDGMENT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_out_valid <= 1'b0;
    end else begin
      ack_out_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_out_id <= ack_id;
  end

  // CHECKS
  // Simulation only. The check starts after the reset has been seen, because
  // flops power up at any value.
`ifndef SYNTHESIS
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!inv_push_valid || inv_push_space);
    end
  end
`endif

endmodule
