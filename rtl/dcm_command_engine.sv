// Fabric-manager command engine: MAP, SHARE, RELEASE and QUERY.
module dcm_command_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         ports_open,
  // fabric manager
  input  logic         fm_cmd_valid,
  output logic         fm_cmd_ready,
  // Reserved command bits are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] fm_cmd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         fm_rsp_valid,
  input  logic         fm_rsp_ready,
  output logic [63:0]  fm_rsp_data,
  // node store
  output logic         eng_valid,
  output logic [1:0]   eng_bank,
  output logic [7:0]   eng_row,
  output logic         eng_we,
  output logic [127:0] eng_wdata,
  input  logic         eng_grant,
  input  logic         eng_rvalid,
  input  logic [127:0] eng_rdata,
  // lookup
  output logic         wc_inv_valid,
  output logic [2:0]   wc_inv_host,
  output logic [11:0]  wc_inv_vbn,
  input  logic         wc_inv_done,
  output logic         pc_inv_valid,
  output logic [8:0]   pc_inv_node,
  output logic         fill_flush,
  output logic         drain_mark,
  input  logic         drain_pending_all,
  // host ports
  output logic [11:0]  query_block,
  input  logic [7:0]   rsp_holds_block,
  output logic [7:0]   inv_push_valid,
  output logic [11:0]  inv_push_block,
  output logic [5:0]   inv_push_id,
  input  logic [7:0]   inv_push_space,
  // allocator
  output logic         blk_alloc_req,
  input  logic         blk_alloc_done,
  input  logic [11:0]  blk_alloc_block,
  output logic         node_alloc_req,
  input  logic         node_alloc_done,
  input  logic [8:0]   node_alloc_node,
  output logic         node_free_valid,
  output logic [8:0]   node_free_node,
  input  logic         node_free_done,
  input  logic [12:0]  free_block_count,
  input  logic [9:0]   free_node_count,
  // ownership
  output logic         own_rd_valid,
  output logic [11:0]  own_rd_block,
  input  logic         own_rd_done,
  input  logic [15:0]  own_rd_entry,
  output logic         own_wr_valid,
  output logic [11:0]  own_wr_block,
  output logic [15:0]  own_wr_entry,
  input  logic         own_wr_done,
  output logic         tag_rd_valid,
  output logic [5:0]   tag_rd_index,
  input  logic         tag_rd_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] tag_rd_row,
  // verilator lint_on UNUSEDSIGNAL
  output logic         tag_wr_valid,
  output logic [5:0]   tag_wr_index,
  output logic [255:0] tag_wr_row,
  input  logic         tag_wr_done,
  input  logic [6:0]   tag_free_count,
  input  logic [5:0]   tag_free_index,
  // release tracker
  output logic         alloc_valid,
  output logic [11:0]  alloc_block,
  output logic [7:0]   alloc_owners,
  output logic [7:0]   alloc_cmd_id,
  input  logic         alloc_ready,
  input  logic [4:0]   alloc_entry,
  input  logic         alloc_gen,
  // retirement responses
  input  logic         ret_rsp_valid,
  output logic         ret_rsp_ready,
  input  logic [7:0]   ret_rsp_cmd_id,
  input  logic [11:0]  ret_rsp_block,
  input  logic [7:0]   ret_rsp_owners,
  output logic         release_queued
);

  localparam logic [1:0] OPCODE_MAP = 2'd0;
  localparam logic [1:0] OPCODE_SHARE = 2'd1;
  localparam logic [1:0] OPCODE_RELEASE = 2'd2;

  localparam logic [3:0] ERROR_NONE = 4'd0;
  localparam logic [3:0] ERROR_ALREADY_MAPPED = 4'd1;
  localparam logic [3:0] ERROR_NOT_MAPPED = 4'd2;
  localparam logic [3:0] ERROR_POOL_FULL = 4'd3;
  localparam logic [3:0] ERROR_TABLE_FULL = 4'd4;
  localparam logic [3:0] ERROR_ALREADY_OWNER = 4'd5;
  localparam logic [3:0] ERROR_TAGS_FULL = 4'd6;

  typedef enum logic [5:0] {
    IDLE,
    DISPATCH,
    ACCESS_READ,
    ACCESS_DATA,
    ACCESS_WRITE,
    WALK_LEVEL2,
    WALK_LEAF,
    WALK_END,
    MAP_CHECK,
    ALLOC_BLOCK,
    ALLOC_LEVEL2,
    ALLOC_LEAF,
    ALLOC_END,
    OWNER_WRITE,
    INSTALL_LEAF,
    INSTALL_LEVEL2,
    INSTALL_ROOT,
    SHARE_SOURCE,
    SHARE_OWNER,
    SHARE_TARGET,
    SHARE_TAG_READ,
    SHARE_TAG_WRITE,
    RELEASE_FOUND,
    RELEASE_OWNER,
    RELEASE_TAG,
    RELEASE_MARK,
    RELEASE_MEMBER,
    RELEASE_CLEAR_LEAF,
    RELEASE_CHECK_LEAF,
    RELEASE_UNLINK_LEAF,
    RELEASE_CHECK_LEVEL2,
    RELEASE_UNLINK_LEVEL2,
    RELEASE_NEXT,
    RELEASE_DRAIN_WALKS,
    RELEASE_INVALIDATE_WALK,
    RELEASE_INVALIDATE_POINTER,
    RELEASE_DRAIN_LOOKUPS,
    RELEASE_RESPONSES,
    RELEASE_FREE,
    RELEASE_TRACK,
    QUERY_OWNER,
    RESPOND
  } state_t;

  typedef enum logic [1:0] {
    ACCESS_ENTRY_READ,
    ACCESS_ENTRY_WRITE,
    ACCESS_NODE_CHECK
  } access_t;

  state_t state;

  // COMMAND REGISTERS
  logic        cmd_taken;      // command accepted on the last edge
  logic [7:0]  cmd_id;
  logic [1:0]  cmd_opcode;
  logic [2:0]  cmd_host;
  logic [11:0] cmd_vbn;
  logic [2:0]  cmd_target_host;
  logic [11:0] cmd_target_vbn;
  logic [11:0] cmd_block;

  // RESPONSE FIELDS
  logic [3:0]  rsp_error;
  logic [11:0] rsp_block;
  logic [7:0]  rsp_owners;
  logic        rsp_shared;
  logic        rsp_releasing;
  logic [5:0]  rsp_tag;

  // NODE ACCESS
  access_t      access_kind;
  logic [8:0]   access_node;
  logic [3:0]   access_index;
  logic [15:0]  access_value;
  logic [1:0]   access_bank;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]  access_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic         access_occupied;
  logic [127:0] access_row;
  state_t       access_return;
  logic [6:0]   access_offset;
  logic [127:0] access_new_row;
  logic         access_half_occupied;

  assign access_offset = {access_node[0], access_index[1:0], 4'b0000};

  // Row updates are written word by word with constant selects. A variable
  // part-select on the left becomes a shift by a negated amount in Yosys,
  // which the sign-off's netlist simulation does not reproduce.
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      access_new_row[16 * word +: 16] = (access_offset[6:4] == 3'(word)) ? access_value : eng_rdata[16 * word +: 16];
    end
  end

  assign access_half_occupied = access_node[0] ? (eng_rdata[127] | eng_rdata[111] | eng_rdata[95] | eng_rdata[79]) : (eng_rdata[63] | eng_rdata[47] | eng_rdata[31] | eng_rdata[15]);

  // WALK STATE
  logic [2:0]  walk_host;
  logic [11:0] walk_vbn;
  state_t      walk_return;
  logic        walk_level2_valid;
  logic [8:0]  walk_level2_node;
  logic        walk_leaf_valid;
  logic [8:0]  walk_leaf_node;
  logic        walk_mapped;
  logic [11:0] walk_block;
  logic [1:0]  nodes_needed;

  assign nodes_needed = ~walk_level2_valid ? 2'd2 : (~walk_leaf_valid ? 2'd1 : 2'd0);

  // OWNERSHIP AND TAG STATE
  logic [15:0]  own_entry;
  logic [5:0]   tag_index;
  logic [179:0] tag_row;        // label, members, block, and each member's VBN. The label is sampled with the command
  logic [179:0] tag_row_joined;
  logic [179:0] tag_row_new;

  always_comb begin
    tag_row_joined = tag_rd_row[179:0];
    for (int host = 0; host < 8; host++) begin
      if (cmd_target_host == 3'(host)) begin
        tag_row_joined[64 + host] = 1'b1;
        tag_row_joined[84 + 12 * host +: 12] = cmd_target_vbn;
      end
    end
  end

  always_comb begin
    tag_row_new = 180'd0;
    tag_row_new[63:0] = tag_row[63:0];
    tag_row_new[83:72] = cmd_block;
    for (int host = 0; host < 8; host++) begin
      if (cmd_host == 3'(host)) begin
        tag_row_new[64 + host] = 1'b1;
        tag_row_new[84 + 12 * host +: 12] = cmd_vbn;
      end
      if (cmd_target_host == 3'(host)) begin
        tag_row_new[64 + host] = 1'b1;
        tag_row_new[84 + 12 * host +: 12] = cmd_target_vbn;
      end
    end
  end

  // RELEASE STATE
  logic [2:0]  member;
  logic [11:0] member_vbn;
  logic [8:0]  unlinked [16];   // nodes emptied by this release
  logic [4:0]  unlinked_count;
  logic [4:0]  unlinked_index;
  logic [1:0]  settle;
  logic        invalidate_space;

  // A private block has one owner, the command's host, whose VBN is cmd_vbn.
  assign member_vbn = own_entry[8] ? tag_row[84 + 12 * 32'(member) +: 12] : cmd_vbn;
  assign invalidate_space = ((inv_push_space & own_entry[7:0]) == own_entry[7:0]);

  // RESPONSE QUEUE
  // A packed array: synthesis keeps each flop under its RTL bit name.
  logic [3:0][43:0] queue_data;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_space;
  logic        engine_push;
  logic        retire_push;
  logic        queue_pop;
  logic [43:0] engine_word;
  logic [43:0] retire_word;

  assign queue_space = (queue_count != 3'd4);
  // A retiring release goes first, so that a MAP given its block never
  // answers ahead of the release.
  assign ret_rsp_ready = queue_space;
  assign retire_push = ret_rsp_valid & ret_rsp_ready;
  assign engine_push = (state == RESPOND) & queue_space & ~ret_rsp_valid;
  assign release_queued = retire_push;
  assign queue_pop = fm_rsp_valid & fm_rsp_ready;
  assign fm_rsp_valid = (queue_count != 3'd0);
  assign fm_rsp_data = {20'd0, queue_data[queue_head]};

  assign engine_word = {rsp_tag, rsp_releasing, rsp_shared, rsp_owners, rsp_block, rsp_error, 2'b00, cmd_opcode, cmd_id};
  assign retire_word = {6'd0, 2'b00, ret_rsp_owners, ret_rsp_block, ERROR_NONE, 2'b00, OPCODE_RELEASE, ret_rsp_cmd_id};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (engine_push) begin
        queue_data[queue_tail] <= engine_word;
      end
      if (retire_push) begin
        queue_data[queue_tail] <= retire_word;
      end
      if (engine_push | retire_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(engine_push | retire_push) - 3'(queue_pop);
    end
  end

  // SEQUENCE HELPERS
  task automatic start_access(input access_t kind, input logic [8:0] node, input logic [3:0] index, input logic [15:0] value, input state_t next);
    access_kind <= kind;
    access_node <= node;
    access_index <= index;
    access_value <= value;
    access_bank <= 2'd0;
    access_occupied <= 1'b0;
    access_return <= next;
    state <= ACCESS_READ;
  endtask

  task automatic start_walk(input logic [2:0] host, input logic [11:0] vbn, input state_t next);
    walk_host <= host;
    walk_vbn <= vbn;
    walk_return <= next;
    walk_level2_valid <= 1'b0;
    walk_leaf_valid <= 1'b0;
    walk_mapped <= 1'b0;
    start_access(ACCESS_ENTRY_READ, {6'd0, host}, vbn[11:8], 16'd0, WALK_LEVEL2);
  endtask

  task automatic fail(input logic [3:0] code, input logic [11:0] block);
    rsp_error <= code;
    rsp_block <= block;
    state <= RESPOND;
  endtask

  // COMMAND SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      cmd_id <= 8'd0;
      cmd_opcode <= 2'd0;
      cmd_host <= 3'd0;
      cmd_vbn <= 12'd0;
      cmd_target_host <= 3'd0;
      cmd_target_vbn <= 12'd0;
      cmd_block <= 12'd0;
      rsp_error <= 4'd0;
      rsp_block <= 12'd0;
      rsp_owners <= 8'd0;
      rsp_shared <= 1'b0;
      rsp_releasing <= 1'b0;
      rsp_tag <= 6'd0;
      access_kind <= ACCESS_ENTRY_READ;
      access_node <= 9'd0;
      access_index <= 4'd0;
      access_value <= 16'd0;
      access_bank <= 2'd0;
      access_entry <= 16'd0;
      access_occupied <= 1'b0;
      access_row <= 128'd0;
      access_return <= IDLE;
      walk_host <= 3'd0;
      walk_vbn <= 12'd0;
      walk_return <= IDLE;
      walk_level2_valid <= 1'b0;
      walk_level2_node <= 9'd0;
      walk_leaf_valid <= 1'b0;
      walk_leaf_node <= 9'd0;
      walk_mapped <= 1'b0;
      walk_block <= 12'd0;
      own_entry <= 16'd0;
      tag_index <= 6'd0;
      tag_row <= 180'd0;
      member <= 3'd0;
      unlinked_count <= 5'd0;
      unlinked_index <= 5'd0;
      settle <= 2'd0;
      drain_mark <= 1'b0;
      fill_flush <= 1'b0;
      query_block <= 12'd0;
    end else begin
      drain_mark <= 1'b0;
      fill_flush <= 1'b0;

      case (state)
        // accept and decode
        // The command word is sampled on every idle cycle until a command is
        // taken, so fm_cmd_valid only reaches the cmd_taken flop.
        IDLE: begin
          if (cmd_taken) begin
            state <= DISPATCH;
          end else begin
            cmd_id <= fm_cmd_data[7:0];
            cmd_opcode <= fm_cmd_data[9:8];
            cmd_host <= fm_cmd_data[14:12];
            cmd_vbn <= fm_cmd_data[27:16];
            cmd_target_host <= fm_cmd_data[30:28];
            cmd_target_vbn <= fm_cmd_data[43:32];
            cmd_block <= fm_cmd_data[59:48];
            tag_row[63:0] <= fm_cmd_data[127:64];
          end
        end
        DISPATCH: begin
          rsp_error <= ERROR_NONE;
          rsp_block <= 12'd0;
          rsp_owners <= 8'd0;
          rsp_shared <= 1'b0;
          rsp_releasing <= 1'b0;
          rsp_tag <= 6'd0;
          case (cmd_opcode)
            OPCODE_MAP: start_walk(cmd_host, cmd_vbn, MAP_CHECK);
            OPCODE_SHARE: start_walk(cmd_host, cmd_vbn, SHARE_SOURCE);
            OPCODE_RELEASE: start_walk(cmd_host, cmd_vbn, RELEASE_FOUND);
            default: state <= QUERY_OWNER;
          endcase
        end

        // node store access, one whole row at a time
        ACCESS_READ: begin
          if (eng_grant) begin
            state <= ACCESS_DATA;
          end
        end
        ACCESS_DATA: begin
          if (eng_rvalid) begin
            access_entry <= eng_rdata[access_offset +: 16];
            access_row <= access_new_row;
            access_occupied <= access_occupied | access_half_occupied;
            if (access_kind == ACCESS_ENTRY_WRITE) begin
              state <= ACCESS_WRITE;
            end else if ((access_kind == ACCESS_NODE_CHECK) & (access_bank != 2'd3)) begin
              access_bank <= access_bank + 2'd1;
              state <= ACCESS_READ;
            end else begin
              state <= access_return;
            end
          end
        end
        ACCESS_WRITE: begin
          if (eng_grant) begin
            state <= access_return;
          end
        end

        // table walk
        WALK_LEVEL2: begin
          walk_level2_valid <= access_entry[15];
          walk_level2_node <= access_entry[8:0];
          if (access_entry[15]) begin
            start_access(ACCESS_ENTRY_READ, access_entry[8:0], walk_vbn[7:4], 16'd0, WALK_LEAF);
          end else begin
            state <= walk_return;
          end
        end
        WALK_LEAF: begin
          walk_leaf_valid <= access_entry[15];
          walk_leaf_node <= access_entry[8:0];
          if (access_entry[15]) begin
            start_access(ACCESS_ENTRY_READ, access_entry[8:0], walk_vbn[3:0], 16'd0, WALK_END);
          end else begin
            state <= walk_return;
          end
        end
        WALK_END: begin
          walk_mapped <= access_entry[15];
          walk_block <= access_entry[11:0];
          state <= walk_return;
        end

        // MAP checks, in the order of the error table
        MAP_CHECK: begin
          if (walk_mapped) begin
            fail(ERROR_ALREADY_MAPPED, 12'd0);
          end else if (free_block_count == 13'd0) begin
            fail(ERROR_POOL_FULL, 12'd0);
          end else if (free_node_count < 10'(nodes_needed)) begin
            fail(ERROR_TABLE_FULL, 12'd0);
          end else begin
            state <= ALLOC_BLOCK;
          end
        end

        // allocation
        ALLOC_BLOCK: begin
          if (blk_alloc_done) begin
            cmd_block <= blk_alloc_block;
            rsp_block <= blk_alloc_block;
            state <= ALLOC_LEVEL2;
          end
        end
        ALLOC_LEVEL2: begin
          if (walk_level2_valid) begin
            state <= ALLOC_LEAF;
          end else if (node_alloc_done) begin
            walk_level2_node <= node_alloc_node;
            state <= ALLOC_LEAF;
          end
        end
        ALLOC_LEAF: begin
          if (walk_leaf_valid) begin
            state <= ALLOC_END;
          end else if (node_alloc_done) begin
            walk_leaf_node <= node_alloc_node;
            state <= ALLOC_END;
          end
        end
        ALLOC_END: begin
          if (cmd_opcode == OPCODE_MAP) begin
            own_entry <= {8'd0, 8'd1 << cmd_host};
            state <= OWNER_WRITE;
          end else if (own_entry[8]) begin
            state <= SHARE_TAG_READ;
          end else begin
            tag_row <= tag_row_new;
            state <= SHARE_TAG_WRITE;
          end
        end

        // ownership entry, then the path from the leaf up
        OWNER_WRITE: begin
          if (own_wr_done) begin
            start_access(ACCESS_ENTRY_WRITE, walk_leaf_node, walk_vbn[3:0], {4'b1100, cmd_block}, INSTALL_LEVEL2);
          end
        end
        INSTALL_LEVEL2: begin
          if (walk_leaf_valid) begin
            state <= RESPOND;
          end else begin
            start_access(ACCESS_ENTRY_WRITE, walk_level2_node, walk_vbn[7:4], {7'b1000000, walk_leaf_node}, INSTALL_ROOT);
          end
        end
        INSTALL_ROOT: begin
          if (walk_level2_valid) begin
            state <= RESPOND;
          end else begin
            start_access(ACCESS_ENTRY_WRITE, {6'd0, walk_host}, walk_vbn[11:8], {7'b1000000, walk_level2_node}, RESPOND);
          end
        end

        // SHARE checks, in the order of the error table
        SHARE_SOURCE: begin
          if (~walk_mapped) begin
            fail(ERROR_NOT_MAPPED, 12'd0);
          end else begin
            cmd_block <= walk_block;
            state <= SHARE_OWNER;
          end
        end
        SHARE_OWNER: begin
          if (own_rd_done) begin
            own_entry <= own_rd_entry;
            if (own_rd_entry[{1'b0, cmd_target_host}]) begin
              fail(ERROR_ALREADY_OWNER, cmd_block);
            end else begin
              start_walk(cmd_target_host, cmd_target_vbn, SHARE_TARGET);
            end
          end
        end
        SHARE_TARGET: begin
          if (walk_mapped) begin
            fail(ERROR_ALREADY_MAPPED, cmd_block);
          end else if (~own_entry[8] & (tag_free_count == 7'd0)) begin
            fail(ERROR_TAGS_FULL, cmd_block);
          end else if (free_node_count < 10'(nodes_needed)) begin
            fail(ERROR_TABLE_FULL, cmd_block);
          end else begin
            tag_index <= own_entry[8] ? own_entry[14:9] : tag_free_index;
            state <= ALLOC_LEVEL2;
          end
        end
        SHARE_TAG_READ: begin
          if (tag_rd_done) begin
            tag_row <= tag_row_joined;
            state <= SHARE_TAG_WRITE;
          end
        end
        SHARE_TAG_WRITE: begin
          if (tag_wr_done) begin
            own_entry <= {1'b0, tag_index, 1'b1, own_entry[7:0] | (8'd1 << cmd_target_host)};
            rsp_block <= cmd_block;
            rsp_tag <= tag_index;
            state <= OWNER_WRITE;
          end
        end

        // RELEASE step 1: clear every owner's leaf entry and unlink empty nodes
        RELEASE_FOUND: begin
          if (~walk_mapped) begin
            fail(ERROR_NOT_MAPPED, 12'd0);
          end else begin
            cmd_block <= walk_block;
            query_block <= walk_block;
            state <= RELEASE_OWNER;
          end
        end
        RELEASE_OWNER: begin
          if (own_rd_done) begin
            own_entry <= own_rd_entry;
            if (own_rd_entry[8]) begin
              tag_index <= own_rd_entry[14:9];
              state <= RELEASE_TAG;
            end else begin
              state <= RELEASE_MARK;
            end
          end
        end
        RELEASE_TAG: begin
          if (tag_rd_done) begin
            tag_row <= tag_rd_row[179:0];
            state <= RELEASE_MARK;
          end
        end
        RELEASE_MARK: begin
          if (own_wr_done) begin
            member <= 3'd0;
            unlinked_count <= 5'd0;
            state <= RELEASE_MEMBER;
          end
        end
        RELEASE_MEMBER: begin
          if (own_entry[{1'b0, member}]) begin
            start_walk(member, member_vbn, RELEASE_CLEAR_LEAF);
          end else begin
            state <= RELEASE_NEXT;
          end
        end
        RELEASE_CLEAR_LEAF: begin
          if (walk_mapped & (walk_block == cmd_block)) begin
            start_access(ACCESS_ENTRY_WRITE, walk_leaf_node, walk_vbn[3:0], 16'd0, RELEASE_CHECK_LEAF);
          end else begin
            state <= RELEASE_NEXT;
          end
        end
        RELEASE_CHECK_LEAF: begin
          start_access(ACCESS_NODE_CHECK, walk_leaf_node, 4'd0, 16'd0, RELEASE_UNLINK_LEAF);
        end
        RELEASE_UNLINK_LEAF: begin
          if (access_occupied) begin
            state <= RELEASE_NEXT;
          end else begin
            unlinked[unlinked_count[3:0]] <= walk_leaf_node;
            unlinked_count <= unlinked_count + 5'd1;
            start_access(ACCESS_ENTRY_WRITE, walk_level2_node, walk_vbn[7:4], 16'd0, RELEASE_CHECK_LEVEL2);
          end
        end
        RELEASE_CHECK_LEVEL2: begin
          start_access(ACCESS_NODE_CHECK, walk_level2_node, 4'd0, 16'd0, RELEASE_UNLINK_LEVEL2);
        end
        RELEASE_UNLINK_LEVEL2: begin
          if (access_occupied) begin
            state <= RELEASE_NEXT;
          end else begin
            unlinked[unlinked_count[3:0]] <= walk_level2_node;
            unlinked_count <= unlinked_count + 5'd1;
            start_access(ACCESS_ENTRY_WRITE, {6'd0, walk_host}, walk_vbn[11:8], 16'd0, RELEASE_NEXT);
          end
        end
        RELEASE_NEXT: begin
          member <= member + 3'd1;
          if (member == 3'd7) begin
            drain_mark <= 1'b1;
            settle <= 2'd3;
            state <= RELEASE_DRAIN_WALKS;
          end else begin
            state <= RELEASE_MEMBER;
          end
        end

        // steps 2 and 3: drain, then invalidate both caches
        // The drain flag is sampled only after three cycles, so that it has seen the mark.
        RELEASE_DRAIN_WALKS: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (~drain_pending_all) begin
            fill_flush <= 1'b1;
            state <= RELEASE_INVALIDATE_WALK;
          end
        end
        RELEASE_INVALIDATE_WALK: begin
          if (~own_entry[{1'b0, member}] | wc_inv_done) begin
            member <= member + 3'd1;
            if (member == 3'd7) begin
              unlinked_index <= 5'd0;
              state <= RELEASE_INVALIDATE_POINTER;
            end
          end
        end
        RELEASE_INVALIDATE_POINTER: begin
          if (unlinked_index == unlinked_count) begin
            drain_mark <= 1'b1;
            settle <= 2'd3;
            state <= RELEASE_DRAIN_LOOKUPS;
          end else begin
            unlinked_index <= unlinked_index + 5'd1;
          end
        end

        // step 4: drain again, wait for queued responses, free the nodes
        RELEASE_DRAIN_LOOKUPS: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (~drain_pending_all) begin
            state <= RELEASE_RESPONSES;
          end
        end
        RELEASE_RESPONSES: begin
          if ((rsp_holds_block & own_entry[7:0]) == 8'd0) begin
            unlinked_index <= 5'd0;
            state <= RELEASE_FREE;
          end
        end
        RELEASE_FREE: begin
          if (unlinked_index == unlinked_count) begin
            state <= RELEASE_TRACK;
          end else if (node_free_done) begin
            unlinked_index <= unlinked_index + 5'd1;
          end
        end

        // step 5: tracker entry and every invalidate in one cycle
        RELEASE_TRACK: begin
          if (alloc_valid & alloc_ready) begin
            state <= IDLE;
          end
        end

        QUERY_OWNER: begin
          if (own_rd_done) begin
            rsp_block <= cmd_block;
            rsp_owners <= own_rd_entry[7:0];
            rsp_shared <= own_rd_entry[8];
            rsp_releasing <= own_rd_entry[15];
            rsp_tag <= own_rd_entry[8] ? own_rd_entry[14:9] : 6'd0;
            state <= RESPOND;
          end
        end

        default: begin
          if (engine_push) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // FABRIC-MANAGER HANDSHAKE
  // The synchronized reset closes the port at the edge at which it clears the
  // engine; ports_open falls only one edge later.
  assign fm_cmd_ready = ~reset & (state == IDLE) & ~cmd_taken & ports_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_taken <= 1'b0;
    end else begin
      cmd_taken <= fm_cmd_valid & fm_cmd_ready;
    end
  end

  // NODE STORE PORT
  assign eng_valid = (state == ACCESS_READ) | (state == ACCESS_WRITE);
  assign eng_we = (state == ACCESS_WRITE);
  assign eng_bank = (access_kind == ACCESS_NODE_CHECK) ? access_bank : (access_index[3:2] ^ access_node[1:0]);
  assign eng_row = access_node[8:1];
  assign eng_wdata = access_row;

  // ALLOCATOR PORT
  assign blk_alloc_req = (state == ALLOC_BLOCK);
  assign node_alloc_req = ((state == ALLOC_LEVEL2) & ~walk_level2_valid) | ((state == ALLOC_LEAF) & ~walk_leaf_valid);
  assign node_free_valid = (state == RELEASE_FREE) & (unlinked_index != unlinked_count);
  assign node_free_node = unlinked[unlinked_index[3:0]];

  // OWNERSHIP PORT
  assign own_rd_valid = (state == SHARE_OWNER) | (state == RELEASE_OWNER) | (state == QUERY_OWNER);
  assign own_rd_block = cmd_block;
  assign own_wr_valid = (state == OWNER_WRITE) | (state == RELEASE_MARK);
  assign own_wr_block = cmd_block;
  assign own_wr_entry = (state == RELEASE_MARK) ? (own_entry | 16'h8000) : own_entry;
  assign tag_rd_valid = (state == SHARE_TAG_READ) | (state == RELEASE_TAG);
  assign tag_rd_index = tag_index;
  assign tag_wr_valid = (state == SHARE_TAG_WRITE);
  assign tag_wr_index = tag_index;
  assign tag_wr_row = {76'd0, tag_row};

  // LOOKUP INVALIDATION
  assign wc_inv_valid = (state == RELEASE_INVALIDATE_WALK) & own_entry[{1'b0, member}];
  assign wc_inv_host = member;
  assign wc_inv_vbn = member_vbn;
  assign pc_inv_valid = (state == RELEASE_INVALIDATE_POINTER) & (unlinked_index != unlinked_count);
  assign pc_inv_node = unlinked[unlinked_index[3:0]];

  // TRACKER AND INVALIDATES
  assign alloc_valid = (state == RELEASE_TRACK) & invalidate_space;
  assign alloc_block = cmd_block;
  assign alloc_owners = own_entry[7:0];
  assign alloc_cmd_id = cmd_id;
  // The invalidates are registered on their way to the ports and are queued
  // one cycle after the entry is taken. The space check stays valid because
  // the next RELEASE reaches step 5 many cycles later.
  always_ff @(posedge clk) begin
    if (reset) begin
      inv_push_valid <= 8'd0;
    end else begin
      inv_push_valid <= own_entry[7:0] & {8{alloc_valid & alloc_ready}};
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid & alloc_ready) begin
      inv_push_block <= cmd_block;
      inv_push_id <= {alloc_gen, alloc_entry};
    end
  end

endmodule
