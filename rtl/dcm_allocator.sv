// Bitmap allocator for pool blocks and table nodes.
module dcm_allocator (
  input  logic        clk,
  input  logic        reset,
  input  logic        init_active,
  input  logic [7:0]  init_row,
  input  logic        blk_alloc_req,
  output logic        blk_alloc_done,
  output logic [11:0] blk_alloc_block,
  input  logic        node_alloc_req,
  output logic        node_alloc_done,
  output logic [8:0]  node_alloc_node,
  input  logic        node_free_valid,
  input  logic [8:0]  node_free_node,
  output logic        node_free_done,
  output logic [12:0] free_block_count,
  output logic [9:0]  free_node_count,
  input  logic        blk_free_valid,
  input  logic [11:0] blk_free_block,
  output logic        blk_free_ready,
  output logic        blk_free_done
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    MODIFY,
    WRITE
  } state_t;

  // OPERATION STATE
  state_t      state;
  logic        op_alloc;
  logic        op_node;
  logic        op_queue;       // free taken from the retirement queue
  logic [7:0]  op_row;
  logic [4:0]  op_bit;
  logic [31:0] op_data;
  logic        turn_queue;     // queue goes first on the next conflict

  // ROW SUMMARY
  logic [143:0] summary;
  logic [6:0]   block_row;
  logic [3:0]   node_row;

  always_comb begin
    block_row = 7'd0;
    for (int row = 127; row >= 0; row--) begin
      if (summary[row]) begin
        block_row = 7'(row);
      end
    end
  end

  always_comb begin
    node_row = 4'd0;
    for (int row = 15; row >= 0; row--) begin
      if (summary[128 + row]) begin
        node_row = 4'(row);
      end
    end
  end

  // RETIREMENT FREE QUEUE
  logic [11:0] queue_block [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  assign blk_free_ready = (queue_count != 3'd4);
  assign queue_push = blk_free_valid & blk_free_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_block[queue_tail] <= blk_free_block;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // REQUEST SELECTION
  logic engine_request;
  logic start;
  logic take_queue;

  assign engine_request = blk_alloc_req | node_alloc_req | node_free_valid;
  assign take_queue = (queue_count != 3'd0) & (~engine_request | turn_queue);
  assign start = (state == IDLE) & ~init_active & (engine_request | take_queue);
  assign queue_pop = start & take_queue;

  // LOWEST FREE BIT OF THE HELD ROW
  // The row is registered before the search, so the macro's output delay and
  // the 32-bit search fall in different cycles.
  logic [31:0] read_data;
  logic [31:0] lowest_one;
  logic [4:0]  lowest_bit;
  logic [31:0] write_row;

  assign lowest_one = op_data & (~op_data + 32'd1);

  always_comb begin
    lowest_bit = 5'd0;
    for (int index = 0; index < 32; index++) begin
      lowest_bit = lowest_bit | ({5{lowest_one[index]}} & 5'(index));
    end
  end

  assign write_row = op_alloc ? (op_data & ~lowest_one) : (op_data | (32'd1 << op_bit));

  // OPERATION SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      turn_queue <= 1'b0;
      op_alloc <= 1'b0;
      op_node <= 1'b0;
      op_queue <= 1'b0;
      op_row <= 8'd0;
      op_bit <= 5'd0;
      op_data <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            turn_queue <= ~take_queue;
            op_queue <= take_queue;
            if (take_queue) begin
              op_alloc <= 1'b0;
              op_node <= 1'b0;
              op_row <= {1'b0, queue_block[queue_head][11:5]};
              op_bit <= queue_block[queue_head][4:0];
            end else if (blk_alloc_req) begin
              op_alloc <= 1'b1;
              op_node <= 1'b0;
              op_row <= {1'b0, block_row};
            end else if (node_alloc_req) begin
              op_alloc <= 1'b1;
              op_node <= 1'b1;
              op_row <= {4'b1000, node_row};
            end else begin
              op_alloc <= 1'b0;
              op_node <= 1'b1;
              op_row <= {4'b1000, node_free_node[8:5]};
              op_bit <= node_free_node[4:0];
            end
          end
        end
        READ: begin
          state <= MODIFY;
        end
        MODIFY: begin
          state <= WRITE;
          op_data <= read_data;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign blk_alloc_done = (state == WRITE) & op_alloc & ~op_node;
  assign node_alloc_done = (state == WRITE) & op_alloc & op_node;
  assign node_free_done = (state == WRITE) & ~op_alloc & op_node;
  assign blk_free_done = (state == WRITE) & op_queue;
  assign blk_alloc_block = {op_row[6:0], lowest_bit};
  assign node_alloc_node = {op_row[3:0], lowest_bit};

  // SUMMARY AND COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      summary <= {144{1'b1}};
      free_block_count <= 13'd4096;
      free_node_count <= 10'd504;
    end else if (state == WRITE) begin
      summary[op_row] <= |write_row;
      if (op_alloc & op_node) begin
        free_node_count <= free_node_count - 10'd1;
      end
      if (op_alloc & ~op_node) begin
        free_block_count <= free_block_count - 13'd1;
      end
      if (~op_alloc & op_node) begin
        free_node_count <= free_node_count + 10'd1;
      end
      if (~op_alloc & ~op_node) begin
        free_block_count <= free_block_count + 13'd1;
      end
    end
  end

  // BITMAP MEMORY
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;
  logic [31:0] init_data;

  // Nodes 0 to 7 are the roots, so their bits start out taken.
  always_comb begin
    if (init_row < 8'd128) begin
      init_data = 32'hFFFF_FFFF;
    end else if (init_row == 8'd128) begin
      init_data = 32'hFFFF_FF00;
    end else if (init_row < 8'd144) begin
      init_data = 32'hFFFF_FFFF;
    end else begin
      init_data = 32'd0;
    end
  end

  always_comb begin
    if (init_active) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = init_row;
      memory_data = init_data;
    end else begin
      memory_enable = (state == READ) | (state == WRITE);
      memory_write = (state == WRITE);
      memory_address = op_row;
      memory_data = write_row;
    end
  end

  dcm_sram_256x32 bitmap (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_data),
    .read_data    (read_data)
  );

endmodule
