// Table walker of one host: miss queue and walk contexts.
module dcm_walker #(
  parameter int HOST = 0,
  parameter int CONTEXTS_PER_HOST = 2
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              miss_valid,
  input  logic [11:0]       miss_vbn,
  input  logic [7:0]        miss_tag,
  input  logic [1:0]        miss_level,
  input  logic [8:0]        miss_node,
  input  logic              miss_way,
  input  logic              miss_marked,
  output logic [2:0]        miss_space,

  output logic              xb_valid,
  output logic [1:0]        xb_bank,
  output logic [7:0]        xb_row,
  output logic              xb_half,
  output logic [1:0]        xb_word,
  output logic [1:0]        xb_ctx,
  input  logic              xb_grant,

  input  logic [3:0]        ret_valid,
  input  logic [3:0][2:0]   ret_host,
  input  logic [3:0][1:0]   ret_ctx,
  input  logic [3:0][15:0]  ret_entry,

  output logic              rsp_valid,
  output logic [7:0]        rsp_tag,
  output logic [11:0]       rsp_block,
  output logic [1:0]        rsp_status,

  output logic              fill_valid,
  output logic [11:0]       fill_vbn,
  output logic [11:0]       fill_block,
  output logic              fill_way,
  output logic              pcf_valid,
  output logic              pcf_level,
  output logic [7:0]        pcf_digits,
  output logic [8:0]        pcf_node,

  input  logic              drain_mark,
  output logic              drain_pending
);

  localparam int CONTEXTS = CONTEXTS_PER_HOST;
  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    REQUEST = 2'd1,                          // next address waits for a grant
    READ = 2'd2                              // granted, entry returns next cycle
  } context_state_t;

  // MISS QUEUE
  logic [DEPTH-1:0][11:0] queue_vbn;
  logic [DEPTH-1:0][7:0]  queue_tag;
  logic [DEPTH-1:0][1:0]  queue_level;
  logic [DEPTH-1:0][8:0]  queue_node;
  logic [DEPTH-1:0]       queue_way;
  logic [DEPTH-1:0]       queue_marked;
  logic [1:0]             queue_read;
  logic [1:0]             queue_write;
  logic [2:0]             queue_count;

  logic                   head_valid;
  logic [11:0]            head_vbn;
  logic [7:0]             head_tag;
  logic [1:0]             head_level;
  logic [8:0]             head_node;
  logic                   head_way;
  logic                   head_marked;
  logic                   queue_push;
  logic                   queue_pop;

  // CONTEXTS
  context_state_t [CONTEXTS-1:0] ctx_state;
  logic [CONTEXTS-1:0][11:0] ctx_vbn;
  logic [CONTEXTS-1:0][7:0] ctx_tag;
  logic [CONTEXTS-1:0][1:0] ctx_level;  // level being read, 1 to 3
  logic [CONTEXTS-1:0][8:0] ctx_node;
  logic [CONTEXTS-1:0]    ctx_way;
  logic [CONTEXTS-1:0]    ctx_marked;
  logic [CONTEXTS-1:0]    ctx_clk;
  logic [CONTEXTS-1:0]    ctx_enable;

  // RETURN IN HAND
  logic                   return_valid;
  logic [1:0]             return_ctx;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]            return_entry;      // bits 13:12 are always 0
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0]            return_vbn;
  logic [1:0]             return_level;
  logic [7:0]             return_tag;
  logic                   return_way;
  logic                   return_next;       // valid pointer below the leaf level
  logic                   return_hit;        // valid leaf at level 3
  logic [1:0]             next_level;
  logic [3:0]             next_digit;

  // ISSUE
  logic [CONTEXTS-1:0]    waiting;
  logic                   waiting_any;
  logic [1:0]             waiting_ctx;
  logic [CONTEXTS-1:0]    idle;
  logic                   free_any;
  logic [1:0]             free_ctx;
  logic                   issue_waiting;
  logic                   issue_return;
  logic                   issue_start;
  logic [8:0]             issue_node;
  logic [3:0]             issue_digit;

  function automatic logic [3:0] digit_of(input logic [1:0] level, input logic [11:0] vbn);
    case (level)
      2'd1:    digit_of = vbn[11:8];
      2'd2:    digit_of = vbn[7:4];
      default: digit_of = vbn[3:0];
    endcase
  endfunction

  // QUEUE HEAD WITH BYPASS
  always_comb begin
    head_valid = miss_valid;
    head_vbn = miss_vbn;
    head_tag = miss_tag;
    head_level = miss_level;
    head_node = miss_node;
    head_way = miss_way;
    head_marked = miss_marked;
    if (queue_count != '0) begin
      head_valid = 1'b1;
      head_vbn = queue_vbn[queue_read];
      head_tag = queue_tag[queue_read];
      head_level = queue_level[queue_read];
      head_node = queue_node[queue_read];
      head_way = queue_way[queue_read];
      head_marked = queue_marked[queue_read];
    end
  end

  assign miss_space = 3'(DEPTH) - queue_count;

  // RETURN SELECT
  always_comb begin
    return_valid = 1'b0;
    return_ctx = '0;
    return_entry = '0;
    for (int b = 0; b < 4; b++) begin
      if (ret_valid[b] && ret_host[b] == 3'(HOST)) begin
        return_valid = 1'b1;
        return_ctx = ret_ctx[b];
        return_entry = ret_entry[b];
      end
    end
  end

  always_comb begin
    return_vbn = '0;
    return_level = '0;
    return_tag = '0;
    return_way = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (return_ctx == 2'(c)) begin
        return_vbn = ctx_vbn[c];
        return_level = ctx_level[c];
        return_tag = ctx_tag[c];
        return_way = ctx_way[c];
      end
    end
  end

  // Leaves above level 3 and pointers at level 3 cannot occur in a well-formed table, so both read as unmapped.
  assign return_next = return_valid && return_entry[15] && !return_entry[14] && (return_level != 2'd3);
  assign return_hit = return_valid && return_entry[15] && return_entry[14] && (return_level == 2'd3);
  assign next_level = return_level + 2'd1;
  assign next_digit = digit_of(next_level, return_vbn);

  // ISSUE SELECT
  always_comb begin
    waiting_any = 1'b0;
    waiting_ctx = '0;
    free_any = 1'b0;
    free_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      waiting[c] = ctx_state[c] == REQUEST;
      idle[c] = ctx_state[c] == IDLE;
      if (waiting[c]) begin
        waiting_any = 1'b1;
        waiting_ctx = 2'(c);
      end
      if (idle[c]) begin
        free_any = 1'b1;
        free_ctx = 2'(c);
      end
    end

    // A walk that ends this cycle hands its context straight to the next miss.
    if (!free_any && return_valid && !return_next) begin
      free_any = 1'b1;
      free_ctx = return_ctx;
    end
  end

  assign issue_waiting = waiting_any;
  assign issue_return = !waiting_any && return_next;
  assign issue_start = !waiting_any && !return_next && head_valid && free_any;

  always_comb begin
    issue_node = head_node;
    issue_digit = digit_of(head_level, head_vbn);
    xb_ctx = free_ctx;
    if (issue_waiting) begin
      issue_node = '0;
      issue_digit = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (waiting_ctx == 2'(c)) begin
          issue_node = ctx_node[c];
          issue_digit = digit_of(ctx_level[c], ctx_vbn[c]);
        end
      end
      xb_ctx = waiting_ctx;
    end else if (issue_return) begin
      issue_node = return_entry[8:0];
      issue_digit = next_digit;
      xb_ctx = return_ctx;
    end
  end

  assign xb_valid = issue_waiting || issue_return || issue_start;
  assign xb_bank = issue_digit[3:2] ^ issue_node[1:0];
  assign xb_row = issue_node[8:1];
  assign xb_half = issue_node[0];
  assign xb_word = issue_digit[1:0];

  // QUEUE UPDATE
  // Every miss is written, even one that starts from the bypass in the same
  // cycle, so that the grant only reaches the pointers.
  assign queue_pop = issue_start && xb_grant;
  assign queue_push = miss_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_marked <= '0;
    end else begin
      if (drain_mark) begin
        queue_marked <= '1;
      end
      if (queue_push) begin
        queue_marked[queue_write] <= miss_marked || drain_mark;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_vbn[queue_write] <= miss_vbn;
      queue_tag[queue_write] <= miss_tag;
      queue_level[queue_write] <= miss_level;
      queue_node[queue_write] <= miss_node;
      queue_way[queue_write] <= miss_way;
    end
  end

  // CONTEXT REGISTERS
  // A context's fields are loaded whenever it is offered a new walk, granted or
  // not, so that the grant only reaches the state bits. An idle context's fields
  // are free to overwrite.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic         load;
    logic         start;
    logic         granted;
    logic         returned;
    context_state_t state;
    logic         marked;
    logic [11:0]  vbn;
    logic [7:0]   tag;
    logic [1:0]   level;
    logic [8:0]   node;
    logic         way;

    assign load = issue_start && (free_ctx == 2'(c));
    assign start = load && xb_grant;
    assign granted = xb_grant && (xb_ctx == 2'(c)) && (issue_waiting || issue_return);
    assign returned = return_valid && (return_ctx == 2'(c));
    assign ctx_enable[c] = reset || load || (state != IDLE);

    dcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (ctx_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (ctx_clk[c])
    );

    always_ff @(posedge ctx_clk[c]) begin
      if (reset) begin
        state <= IDLE;
      end else if (start) begin
        state <= READ;
      end else if (returned) begin
        if (!return_next) begin
          state <= IDLE;
        end else if (granted) begin
          state <= READ;
        end else begin
          state <= REQUEST;
        end
      end else if (state == REQUEST && granted) begin
        state <= READ;
      end
    end

    always_ff @(posedge ctx_clk[c]) begin
      if (reset) begin
        marked <= 1'b0;
      end else if (load) begin
        marked <= head_marked || drain_mark;
      end else if (drain_mark) begin
        marked <= 1'b1;
      end
    end

    always_ff @(posedge ctx_clk[c]) begin
      if (load) begin
        vbn <= head_vbn;
        tag <= head_tag;
        level <= head_level;
        node <= head_node;
        way <= head_way;
      end else if (returned && return_next) begin
        level <= next_level;
        node <= return_entry[8:0];
      end
    end

    assign ctx_state[c] = state;
    assign ctx_marked[c] = marked;
    assign ctx_vbn[c] = vbn;
    assign ctx_tag[c] = tag;
    assign ctx_level[c] = level;
    assign ctx_node[c] = node;
    assign ctx_way[c] = way;
  end

  // RESPONSE AND FILLS
  assign rsp_valid = return_valid && !return_next;
  assign rsp_tag = return_tag;
  assign rsp_block = return_hit ? return_entry[11:0] : 12'd0;
  assign rsp_status = return_hit ? 2'd0 : 2'd3;

  assign fill_valid = return_hit;
  assign fill_vbn = return_vbn;
  assign fill_block = return_entry[11:0];
  assign fill_way = return_way;

  assign pcf_valid = return_next;
  assign pcf_level = return_level == 2'd2;
  assign pcf_digits = (return_level == 2'd2) ? return_vbn[11:4] : {return_vbn[11:8], 4'b0};
  assign pcf_node = return_entry[8:0];

  // DRAIN
  always_comb begin
    drain_pending = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_marked[i] && (3'(i) - 3'(queue_read)) % 3'(DEPTH) < queue_count) begin
        drain_pending = 1'b1;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_marked[c] && ctx_state[c] != IDLE) begin
        drain_pending = 1'b1;
      end
    end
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
      assert (!miss_valid || (queue_count < 3'(DEPTH)) || queue_pop);
    end
  end
`endif

endmodule
