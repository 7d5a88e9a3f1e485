// Block ownership entries, shared tags and the retirement path.
module dcm_ownership (
  input  logic         clk,
  input  logic         reset,
  input  logic         init_active,
  input  logic [7:0]   init_row,
  input  logic         own_rd_valid,
  input  logic [11:0]  own_rd_block,
  output logic         own_rd_done,
  output logic [15:0]  own_rd_entry,
  input  logic         own_wr_valid,
  input  logic [11:0]  own_wr_block,
  input  logic [15:0]  own_wr_entry,
  output logic         own_wr_done,
  input  logic         tag_rd_valid,
  input  logic [5:0]   tag_rd_index,
  output logic         tag_rd_done,
  output logic [255:0] tag_rd_row,
  input  logic         tag_wr_valid,
  input  logic [5:0]   tag_wr_index,
  input  logic [255:0] tag_wr_row,
  output logic         tag_wr_done,
  output logic [6:0]   tag_free_count,
  output logic [5:0]   tag_free_index,
  input  logic         retire_valid,
  input  logic [11:0]  retire_block,
  input  logic [7:0]   retire_cmd_id,
  output logic         retire_ready,
  output logic         blk_free_valid,
  output logic [11:0]  blk_free_block,
  input  logic         blk_free_ready,
  input  logic         blk_free_done,
  output logic         ret_rsp_valid,
  input  logic         ret_rsp_ready,
  output logic [7:0]   ret_rsp_cmd_id,
  output logic [11:0]  ret_rsp_block,
  output logic [7:0]   ret_rsp_owners
);

  typedef enum logic [2:0] {
    IDLE,
    OWN_READ,
    OWN_MODIFY,
    TAG_READ,
    TAG_DATA,
    TAG_WRITE,
    TAG_CLEAR
  } state_t;

  typedef enum logic [2:0] {
    OP_OWN_READ,
    OP_OWN_WRITE,
    OP_TAG_READ,
    OP_TAG_WRITE,
    OP_RETIRE
  } operation_t;

  // RETIREMENT STAGE
  typedef enum logic [1:0] {
    RETIRE_IDLE,
    RETIRE_CLEAR,
    RETIRE_SEND
  } retire_state_t;

  retire_state_t retire_state;
  logic [11:0]   retire_held_block;
  logic [7:0]    retire_held_cmd_id;
  logic [7:0]    retire_held_owners;
  logic          retire_clear_done;

  // Blocks sent to the allocator, oldest first, waiting to be freed and reported.
  logic [27:0] pending [4];
  logic [1:0]  pending_head;
  logic [1:0]  pending_tail;
  logic [2:0]  pending_count;
  logic [2:0]  pending_freed;
  logic        pending_push;
  logic        pending_pop;

  assign retire_ready = (retire_state == RETIRE_IDLE) & (pending_count != 3'd4) & ~init_active;
  assign blk_free_valid = (retire_state == RETIRE_SEND);
  assign blk_free_block = retire_held_block;
  assign pending_push = blk_free_valid & blk_free_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_state <= RETIRE_IDLE;
      retire_held_block <= 12'd0;
      retire_held_cmd_id <= 8'd0;
    end else begin
      case (retire_state)
        RETIRE_IDLE: begin
          if (retire_valid & retire_ready) begin
            retire_state <= RETIRE_CLEAR;
            retire_held_block <= retire_block;
            retire_held_cmd_id <= retire_cmd_id;
          end
        end
        RETIRE_CLEAR: begin
          if (retire_clear_done) begin
            retire_state <= RETIRE_SEND;
          end
        end
        default: begin
          if (blk_free_ready) begin
            retire_state <= RETIRE_IDLE;
          end
        end
      endcase
    end
  end

  assign ret_rsp_valid = (pending_freed != 3'd0);
  assign pending_pop = ret_rsp_valid & ret_rsp_ready;
  assign ret_rsp_cmd_id = pending[pending_head][27:20];
  assign ret_rsp_block = pending[pending_head][19:8];
  assign ret_rsp_owners = pending[pending_head][7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_head <= 2'd0;
      pending_tail <= 2'd0;
      pending_count <= 3'd0;
      pending_freed <= 3'd0;
    end else begin
      if (pending_push) begin
        pending[pending_tail] <= {retire_held_cmd_id, retire_held_block, retire_held_owners};
        pending_tail <= pending_tail + 2'd1;
      end
      if (pending_pop) begin
        pending_head <= pending_head + 2'd1;
      end
      pending_count <= pending_count + 3'(pending_push) - 3'(pending_pop);
      pending_freed <= pending_freed + 3'(blk_free_done) - 3'(pending_pop);
    end
  end

  // FREE TAG VECTOR
  logic [63:0] tag_free;
  logic        tag_take;
  logic        tag_release;
  logic [5:0]  tag_release_index;

  always_comb begin
    tag_free_index = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (tag_free[index]) begin
        tag_free_index = 6'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_free <= {64{1'b1}};
      tag_free_count <= 7'd64;
    end else begin
      if (tag_take) begin
        tag_free[tag_wr_index] <= 1'b0;
      end
      if (tag_release) begin
        tag_free[tag_release_index] <= 1'b1;
      end
      tag_free_count <= tag_free_count - 7'(tag_take & tag_free[tag_wr_index]) + 7'(tag_release);
    end
  end

  // MEMORY SEQUENCE
  state_t      state;
  operation_t  operation;
  logic [11:0] op_block;
  logic [5:0]  op_tag;
  logic        turn_retire;
  logic        engine_request;
  logic        retire_request;
  logic        take_retire;
  logic        start;

  assign engine_request = own_rd_valid | own_wr_valid | tag_rd_valid | tag_wr_valid;
  assign retire_request = (retire_state == RETIRE_CLEAR) & ~retire_clear_done;
  assign take_retire = retire_request & (~engine_request | turn_retire);
  assign start = (state == IDLE) & ~init_active & (engine_request | retire_request);

  logic [127:0] own_read_data [2];
  logic [127:0] own_row;
  logic [15:0]  own_entry;
  logic [127:0] own_new_row;
  logic [15:0]  own_new_entry;

  assign own_row = own_read_data[op_block[11]];
  assign own_entry = own_row[16 * op_block[2:0] +: 16];
  assign own_new_entry = (operation == OP_RETIRE) ? 16'd0 : own_wr_entry;

  // Constant selects only: a variable part-select on the left becomes a
  // negated shift in Yosys, which the sign-off's netlist simulation misreads.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      own_new_row[16 * slot +: 16] = (op_block[2:0] == 3'(slot)) ? own_new_entry : own_row[16 * slot +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      operation <= OP_OWN_READ;
      op_block <= 12'd0;
      op_tag <= 6'd0;
      turn_retire <= 1'b0;
      retire_held_owners <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            turn_retire <= ~take_retire;
            if (take_retire) begin
              operation <= OP_RETIRE;
              op_block <= retire_held_block;
              state <= OWN_READ;
            end else if (own_rd_valid) begin
              operation <= OP_OWN_READ;
              op_block <= own_rd_block;
              state <= OWN_READ;
            end else if (own_wr_valid) begin
              operation <= OP_OWN_WRITE;
              op_block <= own_wr_block;
              state <= OWN_READ;
            end else if (tag_rd_valid) begin
              operation <= OP_TAG_READ;
              op_tag <= tag_rd_index;
              state <= TAG_READ;
            end else begin
              operation <= OP_TAG_WRITE;
              op_tag <= tag_wr_index;
              state <= TAG_WRITE;
            end
          end
        end
        OWN_READ: begin
          state <= OWN_MODIFY;
        end
        OWN_MODIFY: begin
          if (operation == OP_RETIRE) begin
            retire_held_owners <= own_entry[7:0];
            op_tag <= own_entry[14:9];
          end
          if ((operation == OP_RETIRE) & own_entry[8]) begin
            state <= TAG_CLEAR;
          end else begin
            state <= IDLE;
          end
        end
        TAG_READ: begin
          state <= TAG_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The retirement clears the entry and the tag in memory before the block goes
  // back to the allocator, so a MAP can never receive a block whose clear is late.
  assign retire_clear_done = ((state == OWN_MODIFY) & (operation == OP_RETIRE) & ~own_entry[8]) | (state == TAG_CLEAR);

  assign own_rd_done = (state == OWN_MODIFY) & (operation == OP_OWN_READ);
  assign own_rd_entry = own_entry;
  assign own_wr_done = (state == OWN_MODIFY) & (operation == OP_OWN_WRITE);
  assign tag_rd_done = (state == TAG_DATA);
  assign tag_wr_done = (state == TAG_WRITE);
  assign tag_take = tag_wr_done;
  assign tag_release = (state == TAG_CLEAR);
  assign tag_release_index = op_tag;

  // OWNERSHIP MEMORIES
  logic         own_enable [2];
  logic         own_write;
  logic [7:0]   own_address;
  logic [127:0] own_write_data;

  assign own_write = init_active | ((state == OWN_MODIFY) & (operation != OP_OWN_READ));
  assign own_address = init_active ? init_row : op_block[10:3];
  assign own_write_data = init_active ? 128'd0 : own_new_row;

  for (genvar bank = 0; bank < 2; bank++) begin : own_bank
    assign own_enable[bank] = init_active | ((op_block[11] == bank[0]) & ((state == OWN_READ) | own_write));

    dcm_sram_256x128 memory (
      .clk          (clk),
      .chip_enable  (own_enable[bank]),
      .write_enable (own_write),
      .address      (own_address),
      .write_data   (own_write_data),
      .read_data    (own_read_data[bank])
    );
  end

  // SHARED TAG MEMORY
  logic         tag_enable;
  logic         tag_write;
  logic [5:0]   tag_address;
  logic [255:0] tag_write_data;

  always_comb begin
    if (init_active) begin
      tag_enable = (init_row[7:6] == 2'b00);
      tag_write = 1'b1;
      tag_address = init_row[5:0];
      tag_write_data = 256'd0;
    end else begin
      tag_enable = (state == TAG_READ) | (state == TAG_WRITE) | (state == TAG_CLEAR);
      tag_write = (state == TAG_WRITE) | (state == TAG_CLEAR);
      tag_address = op_tag;
      tag_write_data = (state == TAG_WRITE) ? tag_wr_row : 256'd0;
    end
  end

  dcm_sram_64x256 tags (
    .clk          (clk),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_rd_row)
  );

endmodule
