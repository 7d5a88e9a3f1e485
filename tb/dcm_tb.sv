`timescale 1ns/1ps

// Self-checking top-level testbench of dcm, one run for each +test= value.
module dcm_tb;

  localparam int HOSTS = 8;
  localparam int TAGS = 256;
  localparam int ALLOWED = 8;
  localparam int RELEASES = 64;
  localparam int ACK_SLOTS = 32;
  localparam int SCRIPT_LINES = 8192;
  localparam int MAX_KEYS = 1024;
  localparam int MAX_ERRORS = 40;
  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;

  // The inputs reach the pins 100 ps after the clock edge that drives them, so
  // that a flop behind a clock gate never takes the new value on that same edge.
  localparam realtime SKEW = 0.1ns;

  // outcome of a translation: {status, block}
  localparam logic [13:0] DISABLED = {2'd1, 12'd0};
  localparam logic [13:0] OUTSIDE  = {2'd2, 12'd0};
  localparam logic [13:0] UNMAPPED = {2'd3, 12'd0};

  // command script steps, as written by the reference model
  localparam logic [7:0] STEP_END                  = 8'h00;
  localparam logic [7:0] STEP_COMMAND              = 8'h01;
  localparam logic [7:0] STEP_RELEASE              = 8'h02;
  localparam logic [7:0] STEP_RELEASE_HELD         = 8'h03;
  localparam logic [7:0] STEP_ACK_HELD             = 8'h04;
  localparam logic [7:0] STEP_DRAIN                = 8'h05;
  localparam logic [7:0] STEP_MARK                 = 8'h06;
  localparam logic [7:0] STEP_ACK_WRONG_GENERATION = 8'h08;
  localparam logic [7:0] STEP_ACK_NOT_OWNER        = 8'h09;
  localparam logic [7:0] STEP_ACK_IDLE_ENTRY       = 8'h0A;
  localparam logic [7:0] STEP_ACK_AGAIN            = 8'h0B;
  localparam logic [7:0] STEP_CHECK_COUNTERS       = 8'h0C;

  localparam logic [1:0] OP_MAP = 2'd0;
  localparam logic [1:0] OP_SHARE = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_QUERY = 2'd3;

  localparam logic [11:0] REG_STATUS = 12'h100;
  localparam logic [11:0] REG_ACK_DROPPED = 12'h104;
  localparam logic [11:0] REG_RELEASES_DONE = 12'h108;
  localparam logic [11:0] REG_NODE_READS = 12'h10C;
  localparam logic [11:0] REG_PEAK_NODE_READS = 12'h110;
  localparam logic [31:0] WINDOW_RESET = 32'h0FFF_0000;

  // CLOCKS AND RESETS

  real    period_ns = 1.176;
  logic   core_clk = 1'b0;
  logic   apb_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   apb_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The APB clock starts at an odd offset to keep the edges of the two domains apart.
  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT

  logic        req_valid  [HOSTS];
  logic        req_ready  [HOSTS];
  logic [39:0] req_addr   [HOSTS];
  logic [7:0]  req_tag    [HOSTS];
  logic        rsp_valid  [HOSTS];
  logic        rsp_ready  [HOSTS];
  logic [7:0]  rsp_tag    [HOSTS];
  logic [11:0] rsp_block  [HOSTS];
  logic [1:0]  rsp_status [HOSTS];
  logic        inv_valid  [HOSTS];
  logic        inv_ready  [HOSTS];
  logic [11:0] inv_block  [HOSTS];
  logic [5:0]  inv_id     [HOSTS];
  logic        ack_valid  [HOSTS];
  logic [5:0]  ack_id     [HOSTS];

  logic         fm_cmd_valid = 1'b0;
  logic         fm_cmd_ready;
  logic [127:0] fm_cmd_data = '0;
  logic         fm_rsp_valid;
  logic         fm_rsp_ready = 1'b0;
  logic [63:0]  fm_rsp_data;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  // PINS

  logic        req_valid_pin [HOSTS];
  logic [39:0] req_addr_pin  [HOSTS];
  logic [7:0]  req_tag_pin   [HOSTS];
  logic        rsp_ready_pin [HOSTS];
  logic        inv_ready_pin [HOSTS];
  logic        ack_valid_pin [HOSTS];
  logic [5:0]  ack_id_pin    [HOSTS];
  logic         fm_cmd_valid_pin = 1'b0;
  logic [127:0] fm_cmd_data_pin = '0;
  logic         fm_rsp_ready_pin = 1'b0;
  logic         apb_psel_pin = 1'b0;
  logic         apb_penable_pin = 1'b0;
  logic         apb_pwrite_pin = 1'b0;
  logic [11:0]  apb_paddr_pin = '0;
  logic [31:0]  apb_pwdata_pin = '0;

  initial begin
    for (int h = 0; h < HOSTS; h++) begin
      req_valid[h] = 1'b0;
      req_addr[h] = '0;
      req_tag[h] = '0;
      rsp_ready[h] = 1'b0;
      inv_ready[h] = 1'b0;
      ack_valid[h] = 1'b0;
      ack_id[h] = '0;
      req_valid_pin[h] = 1'b0;
      req_addr_pin[h] = '0;
      req_tag_pin[h] = '0;
      rsp_ready_pin[h] = 1'b0;
      inv_ready_pin[h] = 1'b0;
      ack_valid_pin[h] = 1'b0;
      ack_id_pin[h] = '0;
    end
  end

  always @(posedge core_clk) begin
    #SKEW;
    req_valid_pin = req_valid;
    req_addr_pin = req_addr;
    req_tag_pin = req_tag;
    rsp_ready_pin = rsp_ready;
    inv_ready_pin = inv_ready;
    ack_valid_pin = ack_valid;
    ack_id_pin = ack_id;
    fm_cmd_valid_pin = fm_cmd_valid;
    fm_cmd_data_pin = fm_cmd_data;
    fm_rsp_ready_pin = fm_rsp_ready;
  end

  always @(posedge apb_clk) begin
    #SKEW;
    apb_psel_pin = apb_psel;
    apb_penable_pin = apb_penable;
    apb_pwrite_pin = apb_pwrite;
    apb_paddr_pin = apb_paddr;
    apb_pwdata_pin = apb_pwdata;
  end

`define DCM_HOST(n) \
    .h``n``_req_valid (req_valid_pin[n]), \
    .h``n``_req_ready (req_ready[n]), \
    .h``n``_req_addr (req_addr_pin[n]), \
    .h``n``_req_tag (req_tag_pin[n]), \
    .h``n``_rsp_valid (rsp_valid[n]), \
    .h``n``_rsp_ready (rsp_ready_pin[n]), \
    .h``n``_rsp_tag (rsp_tag[n]), \
    .h``n``_rsp_block (rsp_block[n]), \
    .h``n``_rsp_status (rsp_status[n]), \
    .h``n``_inv_valid (inv_valid[n]), \
    .h``n``_inv_ready (inv_ready_pin[n]), \
    .h``n``_inv_block (inv_block[n]), \
    .h``n``_inv_id (inv_id[n]), \
    .h``n``_ack_valid (ack_valid_pin[n]), \
    .h``n``_ack_id (ack_id_pin[n]),

  dcm dut (
    `DCM_HOST(0)
    `DCM_HOST(1)
    `DCM_HOST(2)
    `DCM_HOST(3)
    `DCM_HOST(4)
    `DCM_HOST(5)
    `DCM_HOST(6)
    `DCM_HOST(7)
    .fm_cmd_valid (fm_cmd_valid_pin),
    .fm_cmd_ready (fm_cmd_ready),
    .fm_cmd_data  (fm_cmd_data_pin),
    .fm_rsp_valid (fm_rsp_valid),
    .fm_rsp_ready (fm_rsp_ready_pin),
    .fm_rsp_data  (fm_rsp_data),
    .apb_psel     (apb_psel_pin),
    .apb_penable  (apb_penable_pin),
    .apb_pwrite   (apb_pwrite_pin),
    .apb_paddr    (apb_paddr_pin),
    .apb_pwdata   (apb_pwdata_pin),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

`undef DCM_HOST

  // ERRORS AND END OF RUN

  string  test = "";
  int     errors = 0;
  logic   finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("RESULT %0d mismatches at cycle %0d", errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $error("too many mismatches in run %s", test);
      $finish;
    end
  endfunction

  // SETTINGS OF THE TRAFFIC AND OF THE HOSTS

  int          traffic_mode  [HOSTS];  // 0 idle, 1 random keys, 2 each key once in order, 3 one request
  int          traffic_pct   [HOSTS];  // chance in percent that a free host offers a request
  int          rsp_ready_pct [HOSTS];
  int          inv_ready_pct [HOSTS];
  int          ack_delay_min [HOSTS];
  int          ack_delay_max [HOSTS];
  int          fm_rsp_ready_pct = 100;
  logic [11:0] keys      [HOSTS][MAX_KEYS];
  int          key_count [HOSTS];
  int          key_next  [HOSTS];

  // COMMAND SCRIPT

  logic [319:0] script [SCRIPT_LINES];
  int           script_line = 0;

  // CONFIGURATION COPY

  // The settled copy is what the core uses. While a copy is in flight, a request
  // may see the old or the new settings, and a run with one APB write in the
  // transition also checks that no request sees the old settings after one
  // accepted earlier has seen the new ones.
  logic        cfg_enable [HOSTS];
  logic [11:0] cfg_first  [HOSTS];
  logic [11:0] cfg_last   [HOSTS];
  logic        new_enable [HOSTS];
  logic [11:0] new_first  [HOSTS];
  logic [11:0] new_last   [HOSTS];
  logic        cfg_busy = 1'b0;
  int          cfg_writes = 0;
  int          cfg_epoch = 0;
  longint      cfg_old_latest = -1;
  longint      cfg_new_earliest = HELD;
  int          cfg_old_seen = 0;  // requests of the present change that saw only one of the settings
  int          cfg_new_seen = 0;

  // MAPPING MIRROR

  logic [13:0] map_now  [HOSTS][4096];  // outcome of a lookup when enabled and inside the window
  logic [13:0] map_alt  [HOSTS][4096];  // the other outcome while a command changes the entry
  logic        map_busy [HOSTS][4096];
  logic [7:0]  block_owners [4096];
  logic [11:0] owner_vbn    [4096][HOSTS];

  // REQUESTS IN FLIGHT

  logic        fl_valid  [HOSTS][TAGS];
  logic [11:0] fl_vbn    [HOSTS][TAGS];
  longint      fl_accept [HOSTS][TAGS];
  int          fl_epoch  [HOSTS][TAGS];
  logic [13:0] fl_allow  [HOSTS][TAGS][ALLOWED];
  logic [1:0]  fl_source [HOSTS][TAGS][ALLOWED];  // bit 0 old settings, bit 1 new settings
  int          fl_count  [HOSTS][TAGS];
  int          in_flight [HOSTS];
  logic [7:0]  tag_next  [HOSTS];
  int          offered   [HOSTS];
  longint      responses = 0;
  longint      responses_ok = 0;
  longint      host_responses [HOSTS];
  longint      last_latency [HOSTS];
  longint      last_taken   [HOSTS];
  longint      last_accept  [HOSTS][2];     // the latest acceptance cycle, and the one before
  longint      last_response_cycle = 0;
  int          slow_host = -1;          // host whose hits are watched for a lost lookup cycle
  longint      slow_accepts [$];        // acceptance cycles of its hits taken after more than 4 edges
  longint      status_count [4];

  // FABRIC MANAGER

  typedef struct packed {
    logic [7:0]   step;
    logic [63:0]  mask;
    logic [127:0] data;
    logic [63:0]  expected;
  } fm_item_t;

  fm_item_t send_queue [$];
  fm_item_t inorder_queue [$];
  longint   fm_commands = 0;
  int       fm_hold = 0;           // cycles left with fm_rsp_ready held low
  int       fm_hold_accepted = 0;  // commands with a queued response taken meanwhile
  longint   fm_responses = 0;

  logic        rel_valid       [RELEASES];
  logic [7:0]  rel_ident       [RELEASES];
  logic [11:0] rel_block       [RELEASES];
  logic [7:0]  rel_owners      [RELEASES];
  logic [7:0]  rel_invalidated [RELEASES];
  logic [7:0]  rel_acked       [RELEASES];
  logic [5:0]  rel_id          [RELEASES];
  logic        rel_id_known    [RELEASES];
  logic        rel_held        [RELEASES];
  longint      rel_order       [RELEASES];
  logic [63:0] rel_expected    [RELEASES];
  longint      rel_complete    [RELEASES];  // cycle of the last acknowledgment, or HELD
  longint      release_order = 0;
  int          entry_release [32];  // release slot holding a tracker entry, or -1
  int          entries_busy = 0;
  int          entries_busy_max = 0;
  logic        entry_gen     [32];

  // ACKNOWLEDGMENTS

  logic   ackq_valid [HOSTS][ACK_SLOTS];
  logic [5:0] ackq_id [HOSTS][ACK_SLOTS];
  longint ackq_due   [HOSTS][ACK_SLOTS];
  int     ackq_slot  [HOSTS][ACK_SLOTS];  // release slot, or -1 for an acknowledgment that must be dropped
  logic   ackq_held  [HOSTS][ACK_SLOTS];
  logic [5:0] last_ack [HOSTS];
  int     exp_ack_dropped = 0;
  int     exp_releases_done = 0;

  // RESET TRACKING

  logic   core_reset_active = 1'b1;
  longint core_reset_edges = 0;
  longint core_open_edges = 0;
  logic   ports_seen_ready = 1'b0;
  longint first_ready_cycle [HOSTS];
  longint first_accept_cycle [HOSTS];
  longint ports_open_cycle = -1;
  longint fm_first_ready_cycle = -1;
  longint fm_first_accept_cycle = -1;
  logic   apb_reset_active = 1'b1;
  longint apb_reset_edges = 0;

  // OUTCOMES

  function automatic logic [13:0] settled_outcome(int host, logic [11:0] vbn, logic enable,
                                                  logic [11:0] first, logic [11:0] last);
    if (!enable) return DISABLED;
    if (vbn < first || vbn > last) return OUTSIDE;
    return map_now[host][vbn];
  endfunction

  function automatic void allow(int host, int tag, logic [13:0] outcome, logic [1:0] source);
    for (int i = 0; i < fl_count[host][tag]; i++) begin
      if (fl_allow[host][tag][i] == outcome) begin
        fl_source[host][tag][i] |= source;
        return;
      end
    end
    if (fl_count[host][tag] == ALLOWED) begin
      fail($sformatf("host %0d tag %0d: more than %0d outcomes allowed", host, tag, ALLOWED));
      return;
    end
    fl_allow[host][tag][fl_count[host][tag]] = outcome;
    fl_source[host][tag][fl_count[host][tag]] = source;
    fl_count[host][tag]++;
  endfunction

  function automatic void forbid(int host, int tag, logic [13:0] outcome);
    int kept = 0;
    for (int i = 0; i < fl_count[host][tag]; i++) begin
      if (fl_allow[host][tag][i] != outcome) begin
        fl_allow[host][tag][kept] = fl_allow[host][tag][i];
        fl_source[host][tag][kept] = fl_source[host][tag][i];
        kept++;
      end
    end
    fl_count[host][tag] = kept;
  endfunction

  function automatic void allow_settings(int host, int tag, logic [11:0] vbn, logic enable,
                                         logic [11:0] first, logic [11:0] last, logic [1:0] source);
    logic [13:0] outcome = settled_outcome(host, vbn, enable, first, last);
    allow(host, tag, outcome, source);
    if (outcome == map_now[host][vbn] && map_busy[host][vbn])
      allow(host, tag, map_alt[host][vbn], source);
  endfunction

  function automatic void accept_request(int host, logic [7:0] tag, logic [11:0] vbn);
    if (fl_valid[host][tag]) fail($sformatf("host %0d: tag %0d accepted while in flight", host, tag));
    fl_valid[host][tag] = 1'b1;
    fl_vbn[host][tag] = vbn;
    fl_accept[host][tag] = cycle;
    last_accept[host][1] = last_accept[host][0];
    last_accept[host][0] = cycle;
    fl_count[host][tag] = 0;
    fl_epoch[host][tag] = cfg_busy ? cfg_epoch : -1;
    if (!cfg_busy) begin
      allow_settings(host, tag, vbn, cfg_enable[host], cfg_first[host], cfg_last[host], 2'b11);
    end else begin
      allow_settings(host, tag, vbn, cfg_enable[host], cfg_first[host], cfg_last[host], 2'b01);
      allow_settings(host, tag, vbn, new_enable[host], new_first[host], new_last[host], 2'b10);
      // several writes can land one at a time
      allow_settings(host, tag, vbn, cfg_enable[host], new_first[host], new_last[host], 2'b00);
      allow_settings(host, tag, vbn, new_enable[host], cfg_first[host], cfg_last[host], 2'b00);
    end
    in_flight[host]++;
    if (in_flight[host] > 8) fail($sformatf("host %0d: %0d requests in flight, the port holds 8", host, in_flight[host]));
  endfunction

  function automatic void check_response(int host, logic [7:0] tag, logic [11:0] block, logic [1:0] status);
    logic [13:0] outcome = {status, block};
    int match = -1;
    string allowed = "";
    if (!fl_valid[host][tag]) begin
      fail($sformatf("host %0d: response with tag %0d, which is not in flight (status %0d block %0d)",
                     host, tag, status, block));
      return;
    end
    for (int i = 0; i < fl_count[host][tag]; i++) begin
      if (fl_allow[host][tag][i] == outcome) match = i;
      allowed = {allowed, $sformatf(" %0d/%0d", fl_allow[host][tag][i][13:12], fl_allow[host][tag][i][11:0])};
    end
    if (match < 0) begin
      fail($sformatf("host %0d tag %0d VBN %03h accepted at cycle %0d: got status %0d block %0d, allowed (status/block):%s",
                     host, tag, fl_vbn[host][tag], fl_accept[host][tag], status, block, allowed));
    end else if (fl_epoch[host][tag] == cfg_epoch && cfg_writes == 1) begin
      if (fl_source[host][tag][match] == 2'b01) begin
        cfg_old_seen++;
        if (fl_accept[host][tag] > cfg_old_latest) cfg_old_latest = fl_accept[host][tag];
      end
      if (fl_source[host][tag][match] == 2'b10) begin
        cfg_new_seen++;
        if (fl_accept[host][tag] < cfg_new_earliest) cfg_new_earliest = fl_accept[host][tag];
      end
      if (cfg_old_latest >= cfg_new_earliest)
        fail($sformatf("a request accepted at cycle %0d saw the old settings, one accepted at cycle %0d the new",
                       cfg_old_latest, cfg_new_earliest));
    end
    fl_valid[host][tag] = 1'b0;
    last_latency[host] = cycle - fl_accept[host][tag];
    last_taken[host] = cycle;
    last_response_cycle = cycle;
    if (host == slow_host && status == 2'd0 && last_latency[host] > 4) slow_accepts.push_back(fl_accept[host][tag]);
    in_flight[host]--;
    responses++;
    host_responses[host]++;
    status_count[status]++;
    if (status == 2'd0) responses_ok++;
  endfunction

  // A command starts to change the outcome of one (host, VBN).
  function automatic void map_begin(int host, logic [11:0] vbn, logic [13:0] outcome);
    // commands run one at a time, so an earlier change has reached the table
    map_end(host, vbn);
    map_busy[host][vbn] = 1'b1;
    map_alt[host][vbn] = outcome;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (fl_valid[host][tag] && fl_vbn[host][tag] == vbn) begin
        for (int i = 0; i < fl_count[host][tag]; i++) begin
          if (fl_allow[host][tag][i] == map_now[host][vbn]) begin
            allow(host, tag, outcome, fl_source[host][tag][i]);
            break;
          end
        end
      end
    end
  endfunction

  function automatic void map_end(int host, logic [11:0] vbn);
    if (!map_busy[host][vbn]) return;
    map_busy[host][vbn] = 1'b0;
    map_now[host][vbn] = map_alt[host][vbn];
  endfunction

  // SCOREBOARD RESET

  function automatic void clear_mirror();
    for (int h = 0; h < HOSTS; h++) begin
      for (int v = 0; v < 4096; v++) begin
        map_now[h][v] = UNMAPPED;
        map_alt[h][v] = UNMAPPED;
        map_busy[h][v] = 1'b0;
      end
    end
    for (int b = 0; b < 4096; b++) block_owners[b] = '0;
  endfunction

  // Everything the core held is gone. Acknowledgments still queued are kept, and
  // must now be dropped. Commands not yet taken stay offered.
  function automatic void clear_core_state();
    clear_mirror();
    for (int h = 0; h < HOSTS; h++) begin
      for (int t = 0; t < TAGS; t++) fl_valid[h][t] = 1'b0;
      in_flight[h] = 0;
      for (int a = 0; a < ACK_SLOTS; a++) ackq_slot[h][a] = -1;
    end
    for (int r = 0; r < RELEASES; r++) rel_valid[r] = 1'b0;
    for (int e = 0; e < 32; e++) begin
      entry_release[e] = -1;
      entry_gen[e] = 1'b0;
    end
    inorder_queue.delete();
    exp_ack_dropped = 0;
    exp_releases_done = 0;
  endfunction

  // COMMAND ACCEPTANCE AND RESPONSES

  function automatic void command_accepted(fm_item_t item);
    logic [1:0]  opcode = item.data[9:8];
    int          host = item.data[14:12];
    logic [11:0] vbn = item.data[27:16];
    int          target = item.data[30:28];
    logic [11:0] target_vbn = item.data[43:32];
    logic [3:0]  error = item.expected[15:12];
    logic [11:0] block = item.expected[27:16];
    fm_commands++;
    if (item.step == STEP_COMMAND) begin
      inorder_queue.push_back(item);
      if (error == 0 && opcode == OP_MAP) begin
        map_begin(host, vbn, {2'd0, block});
        block_owners[block] = 8'(1 << host);
        owner_vbn[block][host] = vbn;
      end
      if (error == 0 && opcode == OP_SHARE) begin
        map_begin(target, target_vbn, {2'd0, block});
        block_owners[block] |= 8'(1 << target);
        owner_vbn[block][target] = target_vbn;
      end
      return;
    end
    for (int r = 0; r < RELEASES; r++) begin
      if (!rel_valid[r]) begin
        rel_valid[r] = 1'b1;
        rel_ident[r] = item.data[7:0];
        rel_block[r] = block;
        rel_owners[r] = item.expected[35:28];
        rel_invalidated[r] = '0;
        rel_acked[r] = '0;
        rel_id_known[r] = 1'b0;
        rel_held[r] = item.step == STEP_RELEASE_HELD;
        rel_order[r] = release_order++;
        rel_expected[r] = item.expected;
        rel_complete[r] = HELD;
        if (item.expected[35:28] != block_owners[block])
          fail($sformatf("script and mirror disagree on the owners of block %0d", block));
        for (int o = 0; o < HOSTS; o++)
          if (item.expected[28 + o]) map_begin(o, owner_vbn[block][o], UNMAPPED);
        return;
      end
    end
    fail("more than 64 releases waiting");
  endfunction

  // Called once, after the search in fm_response, so that the two loops are not
  // unrolled into each other.
  function automatic void release_response(int r);
    if (rel_acked[r] != rel_owners[r])
      fail($sformatf("release of block %0d responded before every owner acknowledged (owners %02h, acknowledged %02h)",
                     rel_block[r], rel_owners[r], rel_acked[r]));

    // the oldest complete release retires first
    for (int older = 0; older < RELEASES; older++)
      if (rel_valid[older] && rel_order[older] < rel_order[r] && rel_complete[older] <= rel_complete[r])
        fail($sformatf("release of block %0d responded before the older release of block %0d, complete since cycle %0d",
                       rel_block[r], rel_block[older], rel_complete[older]));
    rel_valid[r] = 1'b0;
    block_owners[rel_block[r]] = '0;
    if (rel_id_known[r]) entry_release[rel_id[r][4:0]] = -1;
    exp_releases_done++;
  endfunction

  function automatic void fm_response(logic [63:0] data);
    fm_item_t item;
    int found;
    fm_responses++;
    if (inorder_queue.size() > 0) begin
      item = inorder_queue[0];
      if ((data & item.mask) == (item.expected & item.mask)) begin
        void'(inorder_queue.pop_front());
        if (item.expected[15:12] == 0 && item.data[9:8] == OP_MAP && map_alt[item.data[14:12]][item.data[27:16]] == {2'd0, item.expected[27:16]})
          map_end(item.data[14:12], item.data[27:16]);
        if (item.expected[15:12] == 0 && item.data[9:8] == OP_SHARE && map_alt[item.data[30:28]][item.data[43:32]] == {2'd0, item.expected[27:16]})
          map_end(item.data[30:28], item.data[43:32]);
        return;
      end
    end
    found = -1;
    for (int r = 0; r < RELEASES; r++)
      if (found < 0 && rel_valid[r] && data == rel_expected[r]) found = r;
    if (found >= 0) begin
      release_response(found);
      return;
    end
    if (inorder_queue.size() > 0) begin
      item = inorder_queue.pop_front();
      fail($sformatf("fabric-manager response %016h, expected %016h under mask %016h (command %032h)",
                     data, item.expected, item.mask, item.data));
    end else begin
      fail($sformatf("unexpected fabric-manager response %016h", data));
    end
  endfunction

  // INVALIDATES AND ACKNOWLEDGMENTS

  function automatic void push_ack(int host, logic [5:0] id, int slot, longint due, logic held);
    for (int a = 0; a < ACK_SLOTS; a++) begin
      if (!ackq_valid[host][a]) begin
        ackq_valid[host][a] = 1'b1;
        ackq_id[host][a] = id;
        ackq_slot[host][a] = slot;
        ackq_due[host][a] = due;
        ackq_held[host][a] = held;
        return;
      end
    end
    fail($sformatf("host %0d: acknowledgment queue full", host));
  endfunction

  function automatic void invalidate_taken(int host, logic [11:0] block, logic [5:0] id);
    int slot = -1;
    longint oldest = HELD;
    for (int r = 0; r < RELEASES; r++) begin
      if (rel_valid[r] && rel_owners[r][host] && !rel_invalidated[r][host] && rel_order[r] < oldest) begin
        oldest = rel_order[r];
        slot = r;
      end
    end
    if (slot < 0) begin
      fail($sformatf("host %0d: unexpected invalidate of block %0d id %02h", host, block, id));
      return;
    end
    if (rel_block[slot] != block) begin
      fail($sformatf("host %0d: invalidate of block %0d, expected block %0d (release order)", host, block, rel_block[slot]));
      return;
    end
    if (!rel_id_known[slot]) begin
      // An entry is free once its release retires, which can be before the bench
      // takes that release's response.
      if (entry_release[id[4:0]] >= 0) begin
        if (rel_acked[entry_release[id[4:0]]] != rel_owners[entry_release[id[4:0]]])
          fail($sformatf("host %0d: invalidate id %02h names a tracker entry that is still waiting", host, id));
        rel_id_known[entry_release[id[4:0]]] = 1'b0;
      end
      if (id[5] == entry_gen[id[4:0]])
        fail($sformatf("host %0d: invalidate id %02h did not toggle the generation of entry %0d", host, id, id[4:0]));
      entry_gen[id[4:0]] = id[5];
      entry_release[id[4:0]] = slot;
      rel_id[slot] = id;
      rel_id_known[slot] = 1'b1;
      entries_busy = 0;
      for (int e = 0; e < 32; e++) entries_busy += entry_release[e] >= 0;
      if (entries_busy > entries_busy_max) entries_busy_max = entries_busy;
    end else if (rel_id[slot] != id) begin
      fail($sformatf("host %0d: invalidate id %02h, the other owners got %02h", host, id, rel_id[slot]));
    end
    rel_invalidated[slot][host] = 1'b1;
    if (test == "release_reuse" && host == 0) $display("host 0 takes the invalidate of block %0d at cycle %0d", block, cycle);
    map_end(host, owner_vbn[block][host]);
    for (int tag = 0; tag < TAGS; tag++)
      if (fl_valid[host][tag]) forbid(host, tag, {2'd0, block});
    push_ack(host, id, slot, rel_held[slot] ? HELD : cycle + 1 + $urandom_range(ack_delay_min[host], ack_delay_max[host]), rel_held[slot]);
  endfunction

  // CORE-CLOCK AGENTS

  logic        prev_rsp_stall [HOSTS];
  logic [21:0] prev_rsp_data  [HOSTS];
  logic        prev_inv_stall [HOSTS];
  logic [17:0] prev_inv_data  [HOSTS];
  logic        prev_fm_stall = 1'b0;
  logic [63:0] prev_fm_data = '0;
  logic        offering [HOSTS];

  initial begin
    for (int h = 0; h < HOSTS; h++) begin
      traffic_mode[h] = 0;
      traffic_pct[h] = 100;
      rsp_ready_pct[h] = 100;
      inv_ready_pct[h] = 100;
      ack_delay_min[h] = 0;
      ack_delay_max[h] = 20;
      key_count[h] = 0;
      key_next[h] = 0;
      in_flight[h] = 0;
      tag_next[h] = '0;
      offered[h] = 0;
      offering[h] = 1'b0;
      host_responses[h] = 0;
      prev_rsp_stall[h] = 1'b0;
      prev_inv_stall[h] = 1'b0;
      first_ready_cycle[h] = -1;
      first_accept_cycle[h] = -1;
      last_ack[h] = '0;
      last_latency[h] = 0;
      last_taken[h] = 0;
      last_accept[h] = '{-1, -1};
      for (int t = 0; t < TAGS; t++) fl_valid[h][t] = 1'b0;
      for (int a = 0; a < ACK_SLOTS; a++) ackq_valid[h][a] = 1'b0;
      cfg_enable[h] = 1'b0;
      cfg_first[h] = 12'h000;
      cfg_last[h] = 12'hFFF;
      new_enable[h] = 1'b0;
      new_first[h] = 12'h000;
      new_last[h] = 12'hFFF;
    end
    for (int s = 0; s < 4; s++) status_count[s] = 0;
    for (int r = 0; r < RELEASES; r++) rel_valid[r] = 1'b0;
    for (int e = 0; e < 32; e++) begin
      entry_release[e] = -1;
      entry_gen[e] = 1'b0;
    end
    clear_mirror();
  end

  function automatic logic [7:0] free_tag(int host);
    logic [7:0] tag = tag_next[host];
    while (fl_valid[host][tag]) tag++;
    tag_next[host] = tag + 8'd1;
    return tag;
  endfunction

  function automatic logic want_request(int host);
    if (traffic_mode[host] == 0 || key_count[host] == 0) return 1'b0;
    if (traffic_mode[host] == 2 && key_next[host] >= key_count[host]) return 1'b0;
    return $urandom_range(0, 99) < traffic_pct[host];
  endfunction

  function automatic logic [11:0] pick_key(int host);
    if (traffic_mode[host] == 2) return keys[host][key_next[host]++];
    return keys[host][$urandom_range(0, key_count[host] - 1)];
  endfunction

  always @(posedge core_clk) begin
    logic any_ready;
    logic [7:0] ready_hosts;
    logic [11:0] vbn;
    int pick;

    // reset: the pin is synchronized at edges 1 and 2 and the logic cleared at
    // edge 3, so the ready outputs are low from edge 3 and the other outputs from
    // edge 4. The ports stay closed while the memories are cleared.
    if (!core_rst_n) begin
      core_reset_edges++;
      core_open_edges = 0;
      if (core_reset_edges == 4) clear_core_state();
      if (core_reset_edges > 4 && !core_reset_active) core_reset_active = 1'b1;
      if (core_reset_edges >= 3) begin
        for (int h = 0; h < HOSTS; h++) ready_hosts[h] = req_ready[h];
        if (ready_hosts != 0 || fm_cmd_ready)
          fail($sformatf("ready at edge %0d of the core reset: req_ready of hosts %02h, fm_cmd_ready %0d",
                         core_reset_edges, ready_hosts, fm_cmd_ready));
      end
      if (core_reset_edges >= 4) begin
        for (int h = 0; h < HOSTS; h++)
          if (rsp_valid[h] || inv_valid[h])
            fail($sformatf("host %0d outputs high %0d cycles into the core reset", h, core_reset_edges));
        if (fm_rsp_valid) fail("fabric-manager outputs high during the core reset");
      end
    end else begin
      core_reset_edges = 0;
      core_open_edges++;
      any_ready = fm_cmd_ready;
      for (int h = 0; h < HOSTS; h++) any_ready |= req_ready[h];
      if (any_ready && core_reset_active) begin
        core_reset_active = 1'b0;
        ports_open_cycle = cycle;
        if (core_open_edges < 256)
          fail($sformatf("ports ready %0d cycles after the core reset, before the memories can be cleared", core_open_edges));
        for (int h = 0; h < HOSTS; h++) first_ready_cycle[h] = req_ready[h] ? cycle : -1;
        fm_first_ready_cycle = fm_cmd_ready ? cycle : -1;
      end
    end

    // fabric-manager command
    if (fm_first_ready_cycle < 0 && fm_cmd_ready && !core_reset_active) fm_first_ready_cycle = cycle;
    if (fm_cmd_valid && fm_cmd_ready) begin
      if (fm_first_accept_cycle < 0) fm_first_accept_cycle = cycle;
      if (fm_hold > 0 && send_queue[0].step == STEP_COMMAND) fm_hold_accepted++;
      command_accepted(send_queue.pop_front());
    end

    for (int h = 0; h < HOSTS; h++) begin
      // response
      if (rsp_valid[h] && rsp_ready[h]) check_response(h, rsp_tag[h], rsp_block[h], rsp_status[h]);
      if (prev_rsp_stall[h] && core_reset_edges == 0 && (!rsp_valid[h] || {rsp_tag[h], rsp_block[h], rsp_status[h]} != prev_rsp_data[h]))
        fail($sformatf("host %0d: response changed before the host took it", h));
      prev_rsp_stall[h] = rsp_valid[h] && !rsp_ready[h] && core_rst_n;
      prev_rsp_data[h] = {rsp_tag[h], rsp_block[h], rsp_status[h]};

      // request
      if (req_valid[h] && req_ready[h]) begin
        if (first_accept_cycle[h] < 0) first_accept_cycle[h] = cycle;
        accept_request(h, req_tag[h], req_addr[h][39:28]);
        offering[h] = 1'b0;
      end
      if (first_ready_cycle[h] < 0 && req_ready[h] && !core_reset_active) first_ready_cycle[h] = cycle;

      // invalidate
      if (inv_valid[h] && inv_ready[h]) invalidate_taken(h, inv_block[h], inv_id[h]);
      if (prev_inv_stall[h] && core_reset_edges == 0 && (!inv_valid[h] || {inv_block[h], inv_id[h]} != prev_inv_data[h]))
        fail($sformatf("host %0d: invalidate changed before the host took it", h));
      prev_inv_stall[h] = inv_valid[h] && !inv_ready[h] && core_rst_n;
      prev_inv_data[h] = {inv_block[h], inv_id[h]};
    end

    // fabric-manager response
    if (fm_rsp_valid && fm_rsp_ready) fm_response(fm_rsp_data);
    if (prev_fm_stall && core_reset_edges == 0 && (!fm_rsp_valid || fm_rsp_data != prev_fm_data))
      fail("fabric-manager response changed before it was taken");
    prev_fm_stall = fm_rsp_valid && !fm_rsp_ready && core_rst_n;
    prev_fm_data = fm_rsp_data;

    // drive the hosts
    for (int h = 0; h < HOSTS; h++) begin
      pick = -1;
      if (!offering[h] && traffic_mode[h] == 3) begin
        vbn = keys[h][key_next[h]];
        traffic_mode[h] = 0;
        req_addr[h] <= {vbn, 28'($urandom())};
        req_tag[h] <= free_tag(h);
        offering[h] = 1'b1;
        offered[h]++;
      end else if (!offering[h] && want_request(h)) begin
        vbn = pick_key(h);
        req_addr[h] <= {vbn, 28'($urandom())};
        req_tag[h] <= free_tag(h);
        offering[h] = 1'b1;
        offered[h]++;
      end
      req_valid[h] <= offering[h];
      // nothing is taken while the core is in reset, when the outputs are not yet defined
      rsp_ready[h] <= core_rst_n && $urandom_range(0, 99) < rsp_ready_pct[h];
      inv_ready[h] <= core_rst_n && $urandom_range(0, 99) < inv_ready_pct[h];

      for (int a = 0; a < ACK_SLOTS; a++)
        if (ackq_valid[h][a] && !ackq_held[h][a] && ackq_due[h][a] <= cycle && (pick < 0 || ackq_due[h][a] < ackq_due[h][pick]))
          pick = a;
      if (pick >= 0) begin
        ack_valid[h] <= 1'b1;
        ack_id[h] <= ackq_id[h][pick];
        last_ack[h] = ackq_id[h][pick];
        ackq_valid[h][pick] = 1'b0;
        if (ackq_slot[h][pick] >= 0 && rel_valid[ackq_slot[h][pick]]) begin
          rel_acked[ackq_slot[h][pick]][h] = 1'b1;
          if (rel_acked[ackq_slot[h][pick]] == rel_owners[ackq_slot[h][pick]]) rel_complete[ackq_slot[h][pick]] = cycle;
        end else begin
          exp_ack_dropped++;
        end
      end else begin
        ack_valid[h] <= 1'b0;
        ack_id[h] <= 6'($urandom());
      end
    end

    // drive the fabric manager
    fm_cmd_valid <= send_queue.size() > 0;
    if (send_queue.size() > 0) fm_cmd_data <= send_queue[0].data;
    fm_rsp_ready <= core_rst_n && $urandom_range(0, 99) < fm_rsp_ready_pct && fm_hold <= 1;
    if (fm_hold > 0) fm_hold--;
  end

  // APB RESET TRACKING

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 3 && apb_pready) fail("apb_pready high during the APB reset");
    end else begin
      apb_reset_edges = 0;
    end
  end

  // APB ACCESSES

  // One process makes every access, so the calls stay small.
  logic        apb_busy = 1'b0;
  logic        apb_op_write;
  logic [11:0] apb_op_address;
  logic [31:0] apb_op_wdata;
  logic [31:0] apb_op_rdata;
  logic        apb_op_error;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    apb_op_write = write;
    apb_op_address = address;
    apb_op_wdata = wdata;
    apb_busy = 1'b1;
    wait (!apb_busy);
    rdata = apb_op_rdata;
    error = apb_op_error;
  endtask

  initial forever begin
    int waits;
    wait (apb_busy);
    waits = 0;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_op_write;
    apb_paddr <= apb_op_address;
    apb_pwdata <= apb_op_wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    while (!apb_pready) begin
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB access to %03h never completed", apb_op_address));
        break;
      end
      @(posedge apb_clk);
    end
    apb_op_rdata = apb_prdata;
    apb_op_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 1'b0;
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of %03h returned PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error != expected_error)
      fail($sformatf("APB read of %03h: PSLVERR %0d, expected %0d", address, error, expected_error));
    else if (!error && data != expected)
      fail($sformatf("APB read of %03h: %08h, expected %08h", address, data, expected));
  endtask

  // A write to a host register starts a transition of the configuration copy.
  task automatic config_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    int host = address[6:4];
    @(negedge core_clk);
    if (!cfg_busy) begin
      cfg_busy = 1'b1;
      cfg_epoch++;
      cfg_writes = 0;
      cfg_old_latest = -1;
      cfg_new_earliest = HELD;
      cfg_old_seen = 0;
      cfg_new_seen = 0;
    end
    cfg_writes++;
    if (address[3:2] == 2'd0) new_enable[host] = data[0];
    if (address[3:2] == 2'd1) begin
      new_first[host] = data[11:0];
      new_last[host] = data[27:16];
    end
    apb_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("APB write of %03h returned PSLVERR", address));
  endtask

  // Wait until STATUS bit 0 reads 0, after which every request sees the new settings.
  task automatic config_settle();
    logic [31:0] status;
    for (int i = 0; ; i++) begin
      apb_read(REG_STATUS, status);
      if (!status[0]) break;
      if (i > 200) begin
        fail("STATUS bit 0 stays set");
        break;
      end
    end
    @(negedge core_clk);
    for (int h = 0; h < HOSTS; h++) begin
      cfg_enable[h] = new_enable[h];
      cfg_first[h] = new_first[h];
      cfg_last[h] = new_last[h];
    end
    cfg_busy = 1'b0;
  endtask

  task automatic configure_hosts(input logic [7:0] enables);
    for (int h = 0; h < HOSTS; h++) begin
      config_write(12'(16 * h + 4), WINDOW_RESET);
      config_write(12'(16 * h), {31'd0, enables[h]});
    end
    config_settle();
  endtask

  // WAITING

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_ports_open();
    int waits = 0;
    @(negedge core_clk);
    while (core_reset_active) begin
      if (++waits > 5000) begin
        fail("ports never opened after the core reset");
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_send_done(int limit);
    int waits = 0;
    @(negedge core_clk);
    while (send_queue.size() > 0 || inorder_queue.size() > 0) begin
      if (++waits > limit) begin
        fail($sformatf("commands not answered: %0d to send, %0d responses missing", send_queue.size(), inorder_queue.size()));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  function automatic int releases_waiting();
    int count = 0;
    for (int r = 0; r < RELEASES; r++) count += rel_valid[r];
    return count;
  endfunction

  task automatic drain(int limit);
    int waits = 0;
    wait_send_done(limit);
    while (releases_waiting() > 0) begin
      if (++waits > limit) begin
        fail($sformatf("%0d releases never responded", releases_waiting()));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic traffic_stop();
    @(negedge core_clk);
    for (int h = 0; h < HOSTS; h++) traffic_mode[h] = 0;
  endtask

  task automatic wait_hosts_idle(int limit);
    int busy;
    int waits = 0;
    do begin
      @(negedge core_clk);
      busy = 0;
      for (int h = 0; h < HOSTS; h++) busy += in_flight[h] + offering[h];
      if (++waits > limit) begin
        fail($sformatf("%0d requests of the hosts never answered", busy));
        return;
      end
    end while (busy > 0);
  endtask

  task automatic wait_host_idle(int host, int limit);
    int waits = 0;
    do begin
      @(negedge core_clk);
      if (++waits > limit) begin
        fail($sformatf("%0d requests of host %0d never answered", in_flight[host] + offering[host], host));
        return;
      end
    end while (in_flight[host] + offering[host] > 0);
  endtask

  task automatic traffic(int mode, int pct);
    @(negedge core_clk);
    for (int h = 0; h < HOSTS; h++) begin
      traffic_mode[h] = mode;
      traffic_pct[h] = pct;
    end
  endtask

  function automatic void add_key(int host, logic [11:0] vbn);
    for (int k = 0; k < key_count[host]; k++) if (keys[host][k] == vbn) return;
    if (key_count[host] < MAX_KEYS) keys[host][key_count[host]++] = vbn;
  endfunction

  function automatic int key_index(int host, logic [11:0] vbn);
    add_key(host, vbn);
    for (int k = 0; k < key_count[host]; k++) if (keys[host][k] == vbn) return k;
    return -1;
  endfunction

  // COUNTERS

  task automatic check_counters();
    logic [31:0] dropped;
    logic [31:0] done;
    for (int i = 0; ; i++) begin
      apb_read(REG_ACK_DROPPED, dropped);
      apb_read(REG_RELEASES_DONE, done);
      if (dropped[15:0] == 16'(exp_ack_dropped) && done[15:0] == 16'(exp_releases_done)) break;
      if (i > 40) begin
        fail($sformatf("ACK_DROPPED %0d RELEASES_DONE %0d, expected %0d and %0d",
                       dropped[15:0], done[15:0], exp_ack_dropped, exp_releases_done));
        break;
      end
    end
    $display("counters: ACK_DROPPED %0d RELEASES_DONE %0d", dropped[15:0], done[15:0]);
  endtask

  // SCRIPT

  task automatic load_script(string name);
    string path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < SCRIPT_LINES; i++) script[i] = '0;
    $readmemh(path, script);
    script_line = 0;
    if (script[0][319:312] == STEP_END) fail($sformatf("case file %s is empty or missing", path));
  endtask

  // Every host's traffic keys: each (host, VBN) that a script command names.
  task automatic keys_from_script();
    for (int i = 0; i < SCRIPT_LINES && script[i][319:312] != STEP_END; i++) begin
      logic [127:0] data = script[i][191:64];
      if (script[i][319:312] inside {STEP_COMMAND, STEP_RELEASE, STEP_RELEASE_HELD} && data[9:8] != OP_QUERY) begin
        add_key(int'(data[14:12]), data[27:16]);
        if (data[9:8] == OP_SHARE) add_key(int'(data[30:28]), data[43:32]);
      end
    end
  endtask

  function automatic int held_waiting(logic [7:0] hosts);
    int count = 0;
    for (int r = 0; r < RELEASES; r++)
      if (rel_valid[r] && rel_held[r] && ((rel_owners[r] & hosts & ~rel_invalidated[r]) != 0)) count++;
    return count;
  endfunction

  task automatic wait_invalidates(logic [7:0] hosts);
    int waits = 0;
    wait_send_done(20000);
    while (held_waiting(hosts) > 0) begin
      if (++waits > 20000) begin
        fail("held releases never sent their invalidates");
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // Acknowledgments that the block must drop go out on their own cycle. The wait
  // after one lets a release that wrongly counted it respond before the real one.
  task automatic send_bad_ack(int host, logic [5:0] id);
    @(negedge core_clk);
    push_ack(host, id, -1, cycle + 1, 1'b0);
    cycles(40);
  endtask

  function automatic logic [4:0] idle_entry();
    int entry = -1;
    for (int e = 31; e >= 0; e--) if (entry_release[e] < 0) entry = e;
    return 5'(entry);
  endfunction

  function automatic int latest_held(int host);
    int slot = -1;
    for (int r = 0; r < RELEASES; r++)
      if (rel_valid[r] && rel_held[r] && rel_owners[r][host] && rel_id_known[r] && (slot < 0 || rel_order[r] > rel_order[slot]))
        slot = r;
    return slot;
  endfunction

  logic script_busy = 1'b0;
  int   script_limit = 20000;

  task automatic run_script(int limit);
    script_limit = limit;
    script_busy = 1'b1;
    wait (!script_busy);
  endtask

  // Bits that a command does not use carry random values, which the block must ignore.
  function automatic logic [127:0] scramble(logic [127:0] data);
    logic [127:0] unused = 128'hF000_F000_8000_8C00;
    logic [127:0] noise = {$urandom(), $urandom(), $urandom(), $urandom()};
    case (data[9:8])
      OP_MAP, OP_RELEASE: unused |= {64'hFFFF_FFFF_FFFF_FFFF, 64'h0FFF_0FFF_7000_0000};
      OP_SHARE: unused |= 128'h0FFF_0000_0000_0000;
      OP_QUERY: unused |= {64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0FFF_7FFF_7000};
    endcase
    return data & ~unused | noise & unused;
  endfunction

  // One process runs every script, so the calls stay small.
  initial forever begin
    wait (script_busy);
    while (script[script_line][319:312] != STEP_END) script_step(script_limit);
    script_busy = 1'b0;
  end

  task automatic script_step(int limit);
    logic [319:0] line = script[script_line];
    logic [7:0]   step = line[319:312];
    logic [55:0]  argument = line[311:256];
    fm_item_t     item;
    script_line++;
    item.step = step;
    item.mask = line[255:192];
    item.data = line[191:64];
    item.expected = line[63:0];
    case (step)
      STEP_COMMAND, STEP_RELEASE, STEP_RELEASE_HELD: begin
        item.data = scramble(item.data);
        @(negedge core_clk);
        send_queue.push_back(item);
        // keep a few commands queued ahead
        while (send_queue.size() > 4) @(negedge core_clk);
      end
      STEP_ACK_HELD: begin
        wait_invalidates(argument[7:0]);
        @(negedge core_clk);
        for (int h = 0; h < HOSTS; h++) begin
          if (argument[h]) begin
            for (int a = 0; a < ACK_SLOTS; a++) begin
              if (ackq_valid[h][a] && ackq_held[h][a]) begin
                ackq_held[h][a] = 1'b0;
                ackq_due[h][a] = cycle + 1;
              end
            end
            for (int r = 0; r < RELEASES; r++) if (rel_valid[r] && rel_owners[r][h]) rel_held[r] = 1'b0;
          end
        end
      end
      STEP_DRAIN: drain(limit);
      STEP_MARK: begin
        wait_send_done(limit);
        run_mark(int'(argument));
      end
      STEP_ACK_WRONG_GENERATION: begin
        int slot;
        wait_invalidates(8'(1 << argument[2:0]));
        slot = latest_held(int'(argument[2:0]));
        if (slot < 0) fail("no held release to acknowledge with the wrong generation");
        else send_bad_ack(int'(argument[2:0]), rel_id[slot] ^ 6'h20);
      end
      STEP_ACK_NOT_OWNER: begin
        int host = int'(argument[2:0]);
        int slot = -1;
        wait_send_done(limit);
        for (int r = 0; r < RELEASES; r++)
          if (rel_valid[r] && rel_id_known[r] && !rel_owners[r][host]) slot = r;
        if (slot < 0) fail("no waiting release to acknowledge from a host that is not an owner");
        else send_bad_ack(host, rel_id[slot]);
      end
      STEP_ACK_IDLE_ENTRY: send_bad_ack(int'(argument[2:0]), {1'b0, idle_entry()});
      STEP_ACK_AGAIN: begin
        wait_invalidates(8'hFF);
        send_bad_ack(int'(argument[2:0]), last_ack[argument[2:0]]);
      end
      STEP_CHECK_COUNTERS: begin
        drain(limit);
        check_counters();
      end
      default: fail($sformatf("unknown step %02h in line %0d of the case file", step, script_line));
    endcase
  endtask

  // RUN-SPECIFIC MARKS

  longint mark_cycle [8];

  task automatic run_mark(int number);
    $display("mark %0d at cycle %0d", number, cycle);
    if (number < 8) mark_cycle[number] = cycle;
    if (test == "core_reset" && number == 1) core_reset_mark();
    if (test == "core_reset" && number == 2) stale_acks_mark();
    if (test == "commands" && number == 2) fabric_manager_stall();
    if (test == "table_nodes" && number == 1) pointer_fill_mark();
    if (test == "table_nodes" && number == 2) pointer_after_reset_mark();
    // A release takes more than 32 cycles, so host 7 holds its acknowledgments past
    // the 1,024 cycles a host is allowed, to fill the tracker.
    if (test == "errors" && number == 2) begin
      @(negedge core_clk);
      ack_delay_min[7] = 3500;
      ack_delay_max[7] = 3500;
      entries_busy_max = 0;
    end
    if (test == "errors" && number == 3) begin
      $display("at most %0d tracker entries waiting at once", entries_busy_max);
      if (entries_busy_max != 32) fail($sformatf("the tracker never filled (at most %0d entries waiting)", entries_busy_max));
      @(negedge core_clk);
      ack_delay_min[7] = 0;
      ack_delay_max[7] = 10;
    end
    if (test == "release_reuse" && number == 4) stale_walk_mark();
    if (test == "release_reuse" && number == 5) begin
      $display("host 0 got %0d responses for 0x1F0 during the release and the MAP", host_responses[0] - s1_responses);
      cycles(300);
      @(negedge core_clk);
      keys[0][0] = s1_saved_key;
      key_count[0] = s1_saved_count;
      traffic(1, 30);
    end
    if (test == "release_reuse" && number == 1) begin
      // host 0 keeps walking under the leaf that the release empties
      @(negedge core_clk);
      traffic_pct[0] = 100;
      traffic_pct[5] = 100;
      cycles(200);
      response_queue_stall();
    end
  endtask

  // Host 0 has walked to 0x100, so its pointer cache names nodes 8 and 9. While
  // they are unlinked, freed and given to host 1 at 0x1F0, host 0 keeps asking for
  // 0x1F0 from the pointer-cache hit, and hosts 1 to 7 keep the node store busy.
  int          s1_saved_count;
  longint      s1_responses;
  logic [11:0] s1_saved_key;

  task automatic stale_walk_mark();
    @(negedge core_clk);
    traffic_mode[0] = 0;
    wait_host_idle(0, 2000);
    s1_saved_count = key_count[0];
    s1_saved_key = keys[0][0];
    keys[0][0] = 12'h100;
    key_next[0] = 0;
    last_latency[0] = 0;
    traffic_mode[0] = 3;
    wait_host_idle(0, 2000);
    if (last_latency[0] == 0) fail("host 0's request of 0x100 was not answered");
    keys[0][0] = 12'h1F0;
    key_count[0] = 1;
    s1_responses = host_responses[0];
    for (int h = 0; h < HOSTS; h++) begin
      traffic_mode[h] = 1;
      traffic_pct[h] = 100;
    end
  endtask

  // Host 0's response queue fills with block b while b is released, so the release
  // must wait until those responses have left before it sends the invalidate.
  task automatic response_queue_stall();
    int saved_count;
    logic [11:0] saved_key;
    @(negedge core_clk);
    saved_count = key_count[0];
    saved_key = keys[0][0];
    keys[0][0] = 12'h700;
    key_count[0] = 1;
    rsp_ready_pct[0] = 0;
    for (int i = 0; i < 200 && in_flight[0] < 8; i++) @(negedge core_clk);
    if (in_flight[0] != 8) fail($sformatf("host 0 holds %0d requests before the release, expected 8", in_flight[0]));
    fork
      begin
        cycles(400);
        keys[0][0] = saved_key;
        key_count[0] = saved_count;
        rsp_ready_pct[0] = 80;
        $display("host 0 takes responses again at cycle %0d", cycle);
      end
    join_none
  endtask

  // While the response queue is full no command ends, so at most five commands are
  // taken (four responses queued and one waiting) in a long stall.
  task automatic fabric_manager_stall();
    @(negedge core_clk);
    fm_hold_accepted = 0;
    fm_hold = 400;
    fork
      begin
        while (fm_hold > 0) @(negedge core_clk);
        $display("%0d commands taken while no fabric-manager response was", fm_hold_accepted);
        if (fm_hold_accepted > 5) fail($sformatf("%0d commands taken while the response queue was full", fm_hold_accepted));
        if (fm_hold_accepted < 4) fail($sformatf("only %0d commands taken before the response queue filled", fm_hold_accepted));
      end
    join_none
  endtask

  // CORE RESET IN MID-TRAFFIC

  task automatic core_reset_mark();
    wait_invalidates(8'hFF);
    cycles(20);

    // the reset cuts the copy of this write, and the copy after the reset carries it
    config_write(12'h064, 32'h0FFF_0010);
    $display("core reset at cycle %0d", cycle);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(12);
    core_rst_n = 1'b1;
    for (int h = 0; h < HOSTS; h++) begin
      first_ready_cycle[h] = -1;
      first_accept_cycle[h] = -1;
    end
    wait_ports_open();
    $display("ports open at cycle %0d, host 7 first ready at %0d, first accepted at %0d",
             cycle, first_ready_cycle[7], first_accept_cycle[7]);
    if (first_accept_cycle[7] != first_ready_cycle[7])
      fail("host 7's waiting request was not taken in the first cycle its port was ready");
    config_settle();
  endtask

  // POINTER CACHE OVER A CORE RESET

  // One request with no other traffic, checked for its outcome and, where edges is
  // not 0, for the edge at which the host takes the response.
  task automatic single_request(int host, logic [11:0] vbn, int edges, string kind);
    int index = key_index(host, vbn);
    @(negedge core_clk);
    key_next[host] = index;
    traffic_mode[host] = 3;
    wait_host_idle(host, 200);
    if (edges != 0 && last_latency[host] != edges)
      fail($sformatf("host %0d VBN %03h: response taken %0d edges after acceptance, a %s is taken after %0d",
                     host, vbn, last_latency[host], kind, edges));
    cycles(6);
  endtask

  // Two requests of one host in consecutive cycles, checked for their outcomes.
  task automatic request_pair(int host, logic [11:0] first, logic [11:0] second);
    int index_first = key_index(host, first);
    int index_second = key_index(host, second);
    @(negedge core_clk);
    if (index_second != index_first + 1) fail("the keys of a request pair are not adjacent");
    key_next[host] = index_first;
    traffic_mode[host] = 2;
    traffic_pct[host] = 100;
    while (key_next[host] <= index_second) @(negedge core_clk);
    traffic_mode[host] = 0;
    wait_host_idle(host, 200);
    if (last_accept[host][0] != last_accept[host][1] + 1)
      fail($sformatf("host %0d: the requests of VBN %03h and %03h were accepted %0d cycles apart, not in consecutive cycles",
                     host, first, second, last_accept[host][0] - last_accept[host][1]));
    cycles(6);
  endtask

  // Host 1 walks twelve level-2 nodes in turn, which fills 24 pointer-cache
  // entries, and then asks for a second VBN in each leaf. A leaf-pointer hit skips
  // two levels of 2 cycles each, so the host takes the response after 6 edges.
  task automatic pointer_fill_mark();
    for (int digit = 0; digit < 12; digit++) single_request(1, 12'(digit << 8), 10, "full walk");
    for (int digit = 0; digit < 12; digit++) single_request(1, 12'(digit << 8 | 1), 6, "leaf-pointer hit");

    // Host 2 asks for two VBNs of one leaf in consecutive cycles, for each of 16
    // leaves. Both walks of a pair start from the root, so the second offers again
    // the two keys that the first has just written, and every entry in turn holds
    // such a key. A key that is held is not written again, so the 32 writes leave
    // exactly host 2's 32 keys in the cache. The walk of 0x010 starts from the
    // digit-0 pointer and replaces it, and every leaf pointer still hits.
    for (int digit = 0; digit < 16; digit++) request_pair(2, 12'(digit << 8), 12'(digit << 8 | 1));
    single_request(2, 12'h010, 8, "level-2 pointer hit");
    for (int digit = 0; digit < 16; digit++)
      single_request(2, 12'(digit << 8 | 2), 6, "leaf-pointer hit after 32 writes of repeated keys");

    // Seven more writes bring the replacement back to entry 0, so that host 1's
    // walks leave the pointers of digit d in entries 2d and 2d + 1 at the reset.
    // After the reset the digits are asked for in the same order, and each stale
    // entry is met before a new fill can replace it.
    for (int digit = 1; digit < 8; digit++) single_request(2, 12'(digit << 8 | 8'h10), 8, "level-2 pointer hit");
    for (int digit = 0; digit < 16; digit++) single_request(1, 12'(digit << 8 | 2), 10, "full walk");

    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(12);
    core_rst_n = 1'b1;
    wait_ports_open();
    config_settle();
  endtask

  // Host 1's VBNs now sit on other nodes. A pointer-cache entry kept over the reset
  // would give the block of the previous digit, or none, after a shorter walk.
  task automatic pointer_after_reset_mark();
    for (int digit = 0; digit < 16; digit++) single_request(1, 12'(digit << 8), 10, "full walk after the core reset");
  endtask

  // Acknowledgments of invalidates from before the core reset must be dropped.
  task automatic stale_acks_mark();
    int count = 0;
    @(negedge core_clk);
    for (int h = 0; h < HOSTS; h++) begin
      for (int a = 0; a < ACK_SLOTS; a++) begin
        if (ackq_valid[h][a] && ackq_slot[h][a] < 0) begin
          ackq_held[h][a] = 1'b0;
          ackq_due[h][a] = cycle + 1;
          count++;
        end
      end
    end
    $display("%0d acknowledgments from before the core reset sent at cycle %0d", count, cycle);
    if (count == 0) fail("no acknowledgment from before the core reset was held");
    cycles(4);
  endtask

  // CORE RESET ALONE

  function automatic fm_item_t command_item(logic [7:0] step, logic [1:0] opcode, logic [7:0] ident,
                                            int host, logic [11:0] vbn, logic [63:0] expected);
    fm_item_t item;
    item.step = step;
    item.mask = '1;
    item.data = scramble({100'd0, vbn, 1'b0, 3'(host), 2'b00, opcode, ident});
    item.expected = expected;
    return item;
  endfunction

  function automatic logic [63:0] response_word(logic [1:0] opcode, logic [7:0] ident, logic [11:0] block,
                                                logic [7:0] owners);
    return {28'd0, owners, block, 4'd0, 2'b00, opcode, ident};
  endfunction

  task automatic expect_register(logic [11:0] address, string name, logic [31:0] expected, string when);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) fail($sformatf("%s reads %0d %s, expected %0d", name, data, when, expected));
  endtask

  task automatic expect_counters(logic [31:0] dropped, logic [31:0] done, logic [31:0] reads, logic [31:0] peak,
                                 string when);
    logic [31:0] value [4];
    apb_read(REG_ACK_DROPPED, value[0]);
    apb_read(REG_RELEASES_DONE, value[1]);
    apb_read(REG_NODE_READS, value[2]);
    apb_read(REG_PEAK_NODE_READS, value[3]);
    if (value[0] != dropped || value[1] != done || value[2] != reads || value[3] != peak)
      fail($sformatf("ACK_DROPPED, RELEASES_DONE, NODE_READS, PEAK_NODE_READS read %0d, %0d, %0d, %0d %s, expected %0d, %0d, %0d, %0d",
                     value[0], value[1], value[2], value[3], when, dropped, done, reads, peak));
  endtask

  task automatic wait_cycle(longint target);
    do @(negedge core_clk); while (cycle < target);
  endtask

  // The core has its copy again when the ports open, about 260 cycles after the
  // rise (synchronizer and the 256-cycle memory clear). The status copy lags by
  // at most two handshakes, about 14 apb_clk cycles or 120 core cycles, and a
  // read takes 3 apb_clk cycles. Bit 1 must therefore read 1 in a read that
  // starts within 410 cycles of the rise.
  localparam int READY_BOUND = 410;

  task automatic status_over_core_reset();
    int          host = 2;
    logic [11:0] vbn = 12'h2A5;
    int          offers;
    logic [31:0] status;
    logic [31:0] first_status;
    longint      first_bad = -1;
    int          status_set = 0;
    int          pending_set = 0;
    logic [31:0] reads;
    logic [31:0] peak;
    longint      fall;
    longint      rise;
    longint      ready_read = -1;

    // work that every counter sees once
    @(negedge core_clk);
    send_queue.push_back(command_item(STEP_COMMAND, OP_MAP, 8'hA1, host, vbn, response_word(OP_MAP, 8'hA1, 12'd0, 8'h00)));
    wait_send_done(2000);
    add_key(host, vbn);
    offers = offered[host] + 20;
    traffic_mode[host] = 1;
    traffic_pct[host] = 100;
    while (offered[host] < offers) @(negedge core_clk);
    traffic_mode[host] = 0;
    wait_host_idle(host, 500);
    send_queue.push_back(command_item(STEP_RELEASE, OP_RELEASE, 8'hA2, host, vbn,
                                      response_word(OP_RELEASE, 8'hA2, 12'd0, 8'(1 << host))));
    drain(5000);
    send_bad_ack(host, {1'b0, idle_entry()});
    cycles(150);
    // How many of the twenty requests walk depends on when the first fill lands,
    // which the interface leaves open. A cold walk reads three nodes, and none
    // reads more.
    expect_register(REG_STATUS, "STATUS", 32'h2, "before the core reset");
    expect_register(REG_ACK_DROPPED, "ACK_DROPPED", 1, "before the core reset");
    expect_register(REG_RELEASES_DONE, "RELEASES_DONE", 1, "before the core reset");
    apb_read(REG_NODE_READS, reads);
    apb_read(REG_PEAK_NODE_READS, peak);
    $display("before the core reset: NODE_READS %0d, PEAK_NODE_READS %0d", reads, peak);
    if (reads < 3 || reads > 60) fail($sformatf("NODE_READS reads %0d after twenty requests of one mapped VBN", reads));
    if (peak < 1 || peak > 4) fail($sformatf("PEAK_NODE_READS reads %0d after twenty requests of one mapped VBN", peak));

    // core reset alone, about 2,200 cycles
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fall = cycle;
    $display("core reset alone at cycle %0d", cycle);
    wait_cycle(fall + 400);
    expect_counters(0, 0, 0, 0, "400 cycles into the core reset");
    for (int i = 0; i < 60; i++) begin
      wait_cycle(fall + 500 + 28 * i);
      apb_read(REG_STATUS, status);
      status_set += status[1];
      pending_set += status[0];
      if ((status[1] || status[0]) && first_bad < 0) begin
        first_bad = cycle - fall;
        first_status = status;
      end
    end
    $display("60 reads of STATUS end %0d cycles into the core reset", cycle - fall);
    if (status_set > 0)
      fail($sformatf("STATUS bit 1 set in %0d of 60 reads from cycle 500 of the core reset, the first reading %0d at cycle %0d",
                     status_set, first_status, first_bad));
    if (pending_set > 0)
      fail($sformatf("STATUS bit 0 read 1 in %0d of 60 reads during the core reset, with no write pending", pending_set));
    wait_cycle(fall + 2200);
    core_rst_n = 1'b1;
    rise = cycle;

    // bit 1 stays 0 until the core has a copy again, then stays 1
    apb_read(REG_STATUS, status);
    if (status[1]) fail("STATUS bit 1 reads 1 in the first read after the core reset, before the core can hold a copy");
    expect_counters(0, 0, 0, 0, "right after the core reset");
    while (cycle < rise + READY_BOUND) begin
      apb_read(REG_STATUS, status);
      if (!status[1] && ready_read >= 0)
        fail($sformatf("STATUS bit 1 fell again %0d cycles after the core reset", cycle - rise));
      if (status[1] && ready_read < 0) ready_read = cycle;
    end
    wait_ports_open();
    $display("STATUS bit 1 read as 1 %0d cycles after the core reset, ports open %0d cycles after it",
             ready_read - rise, ports_open_cycle - rise);
    if (ready_read < 0) fail($sformatf("STATUS bit 1 still 0 %0d cycles after the core reset", READY_BOUND));
    expect_register(REG_STATUS, "STATUS", 32'h2, "once the ports are open");
    expect_counters(0, 0, 0, 0, "after the core reset, before new work");

    // new work counts from 0, one cold walk reading three nodes in turn
    @(negedge core_clk);
    send_queue.push_back(command_item(STEP_COMMAND, OP_MAP, 8'hA3, host, vbn, response_word(OP_MAP, 8'hA3, 12'd0, 8'h00)));
    wait_send_done(2000);
    single_request(host, vbn, 10, "full walk");
    cycles(150);
    expect_counters(0, 0, 3, 1, "after one MAP and one walk");
  endtask

  // A request of every host and a MAP first offered at edge 3, where the
  // synchronized reset acts, must wait until the ports open and be answered once.
  task automatic transfers_at_reset_edge(int length, int map_host);
    logic [7:0]  ident = 8'(8'hB0 + length);
    logic [11:0] vbn = 12'(12'h0C0 + length);
    longint      responses_before [HOSTS];
    int          answers [HOSTS];
    logic [7:0]  taken_early;
    logic [7:0]  taken_late;
    logic [7:0]  unanswered;
    longint      early_edge = -1;
    longint      fm_before = fm_responses;
    longint      fall;

    for (int h = 0; h < HOSTS; h++) begin
      responses_before[h] = host_responses[h];
      first_accept_cycle[h] = -1;
    end
    fm_first_accept_cycle = -1;

    // edges 0 to 1, the pin falls
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fall = cycle;

    // edges 1 to 2, the offers are queued and reach the pins after edge 2
    @(negedge core_clk);
    for (int h = 0; h < HOSTS; h++) begin
      key_next[h] = key_index(h, 12'(12'h0E0 + h));
      traffic_mode[h] = 3;
    end
    send_queue.push_back(command_item(STEP_COMMAND, OP_MAP, ident, map_host, vbn, response_word(OP_MAP, ident, 12'd0, 8'h00)));
    @(posedge core_clk);
    for (int h = 0; h < HOSTS; h++)
      if (req_valid_pin[h]) fail($sformatf("host %0d: request offered before edge 3", h));
    @(posedge core_clk);
    for (int h = 0; h < HOSTS; h++)
      if (!req_valid_pin[h]) fail($sformatf("host %0d: request not offered at edge 3", h));
    if (!fm_cmd_valid_pin) fail("command not offered at edge 3");

    repeat (length - 3) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int h = 0; h < HOSTS; h++) first_ready_cycle[h] = -1;
    fm_first_ready_cycle = -1;
    wait_ports_open();
    wait_send_done(2000);
    wait_hosts_idle(2000);
    cycles(20);

    $display("core reset of %0d cycles from cycle %0d: ports open at %0d, command taken at %0d, host 0's request at %0d",
             length, fall, ports_open_cycle, fm_first_accept_cycle, first_accept_cycle[0]);
    for (int h = 0; h < HOSTS; h++) begin
      taken_early[h] = first_accept_cycle[h] >= 0 && first_accept_cycle[h] <= fall + length + 1;
      if (taken_early[h] && early_edge < 0) early_edge = first_accept_cycle[h] - fall + 1;
      taken_late[h] = !taken_early[h] && first_accept_cycle[h] != first_ready_cycle[h];
      answers[h] = int'(host_responses[h] - responses_before[h]);
      unanswered[h] = answers[h] != 1;
    end
    if (taken_early != 0)
      fail($sformatf("requests of hosts %02h taken during a %0d-cycle core reset, the first at edge %0d",
                     taken_early, length, early_edge));
    if (taken_late != 0)
      fail($sformatf("requests of hosts %02h not taken at the first edge their ports were ready", taken_late));
    if (unanswered != 0)
      fail($sformatf("hosts %02h did not get exactly one response to the request offered at edge 3 (host 0 got %0d)",
                     unanswered, answers[0]));
    if (fm_first_accept_cycle >= 0 && fm_first_accept_cycle <= fall + length + 1)
      fail($sformatf("command taken at edge %0d of a %0d-cycle core reset", fm_first_accept_cycle - fall + 1, length));
    else if (fm_first_accept_cycle != fm_first_ready_cycle)
      fail($sformatf("command taken at cycle %0d, fm_cmd_ready first high at %0d", fm_first_accept_cycle, fm_first_ready_cycle));
    if (fm_responses - fm_before != 1)
      fail($sformatf("%0d responses to the command offered at edge 3, expected 1", fm_responses - fm_before));
  endtask

  task automatic run_core_reset_alone();
    status_over_core_reset();
    transfers_at_reset_edge(5, 0);
    transfers_at_reset_edge(17, 3);
    transfers_at_reset_edge(35, 6);
  endtask

  // RUNS

  longint watchdog_ns = 20000;

  task automatic start_run(logic [7:0] enables);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #100;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    configure_hosts(enables);
    wait_ports_open();
    $display("ports open at cycle %0d", cycle);
  endtask

  task automatic end_run();
    traffic_stop();
    wait_hosts_idle(20000);
    drain(20000);
    $display("responses %0d (status 0: %0d, 1: %0d, 2: %0d, 3: %0d), commands %0d, fabric-manager responses %0d",
             responses, status_count[0], status_count[1], status_count[2], status_count[3], fm_commands, fm_responses);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

  // Sustained all-hit load on all eight hosts after one pass over the keys.
  task automatic run_workload();
    longint start_cycle;
    longint start_responses;
    real rate;
    load_script("workload");
    keys_from_script();
    run_script(20000);
    traffic(2, 100);
    wait_hosts_idle(5000);
    for (int h = 0; h < HOSTS; h++) key_next[h] = 0;
    traffic(1, 100);
    cycles(200);
    start_cycle = cycle;
    start_responses = responses;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    cycles(2000);
    rate = real'(responses - start_responses) / real'(cycle - start_cycle);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE hit_translations_per_cycle %0.4f", rate);
    if (rate < 0.99) fail($sformatf("hit load gives %0.4f translations a cycle, the specification's floor is 0.99", rate));
  endtask

  // All-miss load on mapped blocks, each key once, measured by NODE_READS.
  task automatic run_miss();
    logic [31:0] reads_start;
    logic [31:0] reads_end;
    logic [31:0] peak;
    longint cycle_start;
    longint cycle_end;
    real rate;
    load_script("miss");
    keys_from_script();
    run_script(50000);
    // The counter lags by a few APB cycles and moves in steps, so it is read while
    // idle on both sides and the window runs from the first acceptance to the last
    // response of the sweep.
    cycles(100);
    apb_read(REG_NODE_READS, reads_start);
    traffic(2, 100);
    wait_hosts_idle(5000);
    cycle_start = first_accept_cycle[0];
    for (int h = 1; h < HOSTS; h++) if (first_accept_cycle[h] < cycle_start) cycle_start = first_accept_cycle[h];
    cycle_end = last_response_cycle;
    cycles(100);
    apb_read(REG_NODE_READS, reads_end);
    apb_read(REG_PEAK_NODE_READS, peak);
    rate = real'(reads_end - reads_start) / real'(cycle_end - cycle_start);
    $display("node reads %0d over %0d cycles", reads_end - reads_start, cycle_end - cycle_start);
    $display("FIGURE miss_node_reads_per_cycle %0.4f", rate);
    $display("FIGURE peak_node_reads %0d", peak[2:0]);
    if (rate < 2.5) fail($sformatf("miss load gives %0.4f node reads a cycle, the specification's floor is 2.5", rate));
    if (peak[2:0] != 3'd4) fail($sformatf("PEAK_NODE_READS is %0d, four reads in one cycle were never seen", peak[2:0]));
    if (peak[31:3] != 0) fail("PEAK_NODE_READS bits 31:3 are not 0");
  endtask

  // Every command and acknowledgment pattern under translation load.
  task automatic run_commands();
    load_script("commands");
    keys_from_script();
    for (int h = 0; h < HOSTS; h++) begin
      add_key(h, 12'h000);
      add_key(h, 12'hFFF);
      rsp_ready_pct[h] = 85;
      inv_ready_pct[h] = 70;
      ack_delay_max[h] = 40;
    end
    ack_delay_max[7] = 400;
    fm_rsp_ready_pct = 60;
    traffic(1, 40);
    run_script(40000);
    drain(40000);
    check_counters();
  endtask

  task automatic run_core_reset();
    load_script("core_reset_after");
    keys_from_script();
    load_script("core_reset");
    keys_from_script();
    for (int v = 12'h110; v < 12'h130; v++) add_key(1, 12'(v));
    for (int h = 0; h < HOSTS; h++)
      for (int v = 12'h000; v < 12'h020; v++) add_key(h, 12'(v));
    add_key(0, 12'h125);
    traffic(1, 60);
    @(negedge core_clk);
    traffic_pct[7] = 100;
    run_script(20000);
    load_script("core_reset_after");
    run_script(20000);
  endtask

  // Pointer-cache entries over a core reset, then RELEASE must free the level-2
  // node it empties, which the point of TABLE_FULL shows.
  task automatic run_table_nodes();
    load_script("table_nodes");
    run_script(40000);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic error;
    longint first_pready;
    int status_one;
    load_script("apb_reset");
    keys_from_script();
    run_script(20000);
    traffic(1, 50);
    cycles(300);

    // APB reset alone, while requests keep coming
    @(negedge core_clk);
    cfg_busy = 1'b1;
    cfg_epoch++;
    cfg_writes = 0;
    for (int h = 0; h < HOSTS; h++) begin
      new_enable[h] = 1'b0;
      new_first[h] = 12'h000;
      new_last[h] = 12'hFFF;
    end
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    $display("APB reset at cycle %0d", cycle);
    fork
      begin
        repeat (6) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
      begin
        // this read waits through the reset and completes on the first ready edge
        repeat (2) @(posedge apb_clk);
        apb_access(1'b0, 12'h000, '0, data, error);
      end
    join
    if (error || data != 32'd0) fail($sformatf("HOST_CTRL[0] right after the APB reset: %08h, PSLVERR %0d", data, error));
    config_settle();
    $display("defaults settled at cycle %0d", cycle);
    status_one = int'(status_count[1]);
    cycles(300);
    if (status_count[1] - status_one < 100) fail("too few status-1 responses after the APB reset");

    // enable again, and the first accesses after it
    for (int h = 0; h < HOSTS; h++) config_write(12'(16 * h), 32'd1);
    config_settle();
    cycles(300);
    for (int h = 0; h < HOSTS; h++) apb_expect(12'(16 * h + 4), WINDOW_RESET, 1'b0);

    // a second APB reset while the copy of a write is in flight
    config_write(12'h020, 32'd0);
    @(negedge core_clk);
    cfg_writes++;
    for (int h = 0; h < HOSTS; h++) new_enable[h] = 1'b0;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    $display("APB reset during a copy at cycle %0d", cycle);
    repeat (6) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    config_settle();
    $display("defaults settled at cycle %0d", cycle);
    status_one = int'(status_count[1]);
    cycles(300);
    if (status_count[1] - status_one < 100) fail("too few status-1 responses after the second APB reset");
    apb_expect(12'h020, 32'd0, 1'b0);
    apb_expect(12'h000, 32'd0, 1'b0);
  endtask

  task automatic run_release_reuse();
    load_script("release_reuse");
    keys_from_script();
    for (int v = 12'h700; v < 12'h710; v++) add_key(0, 12'(v));
    add_key(0, 12'h7A0);
    add_key(0, 12'h7A5);
    add_key(5, 12'h701);
    add_key(5, 12'h7A1);
    for (int h = 1; h < HOSTS; h++)
      for (int v = 12'h400; v < 12'h500; v += 8) add_key(h, 12'(v + 3));
    for (int h = 0; h < HOSTS; h++) begin
      rsp_ready_pct[h] = 80;
      ack_delay_max[h] = 30;
    end
    traffic(1, 30);
    run_script(20000);
  endtask

  task automatic run_errors();
    load_script("errors");
    keys_from_script();
    for (int h = 0; h < HOSTS; h++) begin
      inv_ready_pct[h] = 60;
      ack_delay_max[h] = 10;
    end
    fm_rsp_ready_pct = 80;
    traffic(1, 10);
    run_script(40000);
  endtask

  task automatic run_dense_map();
    load_script("dense_map");
    keys_from_script();
    for (int h = 0; h < HOSTS; h++) add_key(h, 12'h000);
    traffic(1, 5);
    run_script(40000);
    traffic(1, 50);
    cycles(500);
  endtask

  // WALK-CACHE FILLS

  // Keys of the mixed load that share a walk-cache set, two a set: host 1's 0x025
  // and host 5's 0x8A5, and the sets of 0x448 and 0x80C, which differ in index bit
  // 2 only. After one walk of each key with no other traffic every fill has been
  // written, so all of them must hit. Host 5 asks for 0x2F0 one cycle before
  // 0x8A5, so that with two contexts a host 0x8A5 walks in the second one. Host 4
  // asks for 0x5A0, alone in its set, one cycle after 0x8A5. Its lookup follows
  // that of 0x8A5 and its walk needs the same banks for the two lower levels, so
  // 0x8A5 waits for grants. 0x8A5 must still fill the way its lookup found free.
  task automatic shared_set_check();
    int index_before = key_index(5, 12'h2F0);
    int index_shared = key_index(5, 12'h8A5);
    int index_alone = key_index(4, 12'h5A0);
    single_request(1, 12'h025, 10, "full walk");
    @(negedge core_clk);
    key_next[5] = index_before;
    traffic_mode[5] = 3;
    @(negedge core_clk);
    key_next[5] = index_shared;
    traffic_mode[5] = 3;
    @(negedge core_clk);
    key_next[4] = index_alone;
    traffic_mode[4] = 3;
    wait_hosts_idle(200);
    if (last_accept[5][0] != last_accept[5][1] + 1)
      fail($sformatf("host 5 accepted 0x2F0 and 0x8A5 %0d cycles apart, not in consecutive cycles", last_accept[5][0] - last_accept[5][1]));
    cycles(6);
    single_request(0, 12'h448, 10, "full walk");
    single_request(2, 12'h80C, 10, "full walk");
    single_request(7, 12'h8A8, 10, "full walk");
    single_request(7, 12'hBAC, 10, "full walk");

    single_request(1, 12'h025, 4, "walk-cache hit in a set that holds two keys");
    single_request(5, 12'h8A5, 4, "walk-cache hit in a set that holds two keys");
    single_request(0, 12'h448, 4, "walk-cache hit in a set that holds two keys");
    single_request(7, 12'h8A8, 4, "walk-cache hit in a set that holds two keys");
    single_request(2, 12'h80C, 4, "walk-cache hit in a set that holds two keys");
    single_request(7, 12'hBAC, 4, "walk-cache hit in a set that holds two keys");
  endtask

  // Host 0 keeps the lookup busy with hits while a walk of host 1 ends on a leaf.
  // The fill is queued at the edge that loads the walk's response, one edge before
  // the host takes it, and goes ahead of the lookup once it has waited 8 cycles at
  // the head of the queue. The first hit to lose its lookup cycle after that is
  // therefore the one accepted 8 edges after the fill was queued.
  task automatic forced_fill_check();
    int saved_count;
    longint queued;
    longint first_slow = -1;
    @(negedge core_clk);
    saved_count = key_count[0];
    key_count[0] = 1;
    traffic_mode[0] = 1;
    traffic_pct[0] = 100;
    cycles(20);
    slow_accepts.delete();
    slow_host = 0;
    single_request(1, 12'h474, 10, "full walk beside a hit stream");
    cycles(20);
    traffic_mode[0] = 0;
    wait_host_idle(0, 200);
    slow_host = -1;
    key_count[0] = saved_count;

    // the hits that met host 1's own lookup are left out
    queued = last_taken[1] - 1;
    foreach (slow_accepts[i])
      if (slow_accepts[i] > last_taken[1] - last_latency[1] + 1 && first_slow < 0) first_slow = slow_accepts[i];
    $display("fill queued at cycle %0d, first hit to lose a lookup cycle accepted at %0d", queued, first_slow);
    if (first_slow < 0)
      fail("no hit lost a lookup cycle to the forced fill");
    else if (first_slow != queued + 8)
      fail($sformatf("the forced fill took the lookup from the hit accepted %0d edges after the fill was queued, expected 8",
                     first_slow - queued));
  endtask

  // Full load on cold keys: the walk cache must warm although the lookup is never idle.
  task automatic run_mixed_load();
    longint start_cycle;
    longint start_responses;
    real first_rate;
    real last_rate;
    load_script("mixed_load");
    keys_from_script();
    run_script(20000);
    // Latencies without contention: a full walk from a cold start, then a hit. The
    // response register is loaded on the third (ninth) edge after the accepting
    // edge, so a host that is always ready takes it one edge later.
    for (int i = 0; i < 2; i++) begin
      @(negedge core_clk);
      key_next[0] = 0;
      traffic_mode[0] = 3;
      wait_hosts_idle(200);
      $display("request %0d on an idle block taken %0d edges after acceptance", i, last_latency[0]);
      if (last_latency[0] != (i == 0 ? 10 : 4))
        fail($sformatf("response taken %0d edges after acceptance, a %s is taken after %0d",
                       last_latency[0], i == 0 ? "full walk" : "walk-cache hit", i == 0 ? 10 : 4));
      cycles(20);
    end
    shared_set_check();
    forced_fill_check();

    traffic(1, 100);
    start_cycle = cycle;
    start_responses = responses;
    cycles(200);
    first_rate = real'(responses - start_responses) / real'(cycle - start_cycle);
    cycles(1500);
    start_cycle = cycle;
    start_responses = responses;
    cycles(500);
    last_rate = real'(responses - start_responses) / real'(cycle - start_cycle);
    // a host that takes no response stalls only itself, after exactly eight requests
    @(negedge core_clk);
    rsp_ready_pct[3] = 0;
    cycles(20);
    start_responses = responses - host_responses[3];
    cycles(200);
    if (in_flight[3] != 8) fail($sformatf("host 3 holds %0d requests with its responses stopped, the port takes 8", in_flight[3]));
    if (responses - host_responses[3] - start_responses < 150) fail("the other hosts slowed down while host 3 took no response");
    rsp_ready_pct[3] = 100;
    $display("FIGURE mixed_first_translations_per_cycle %0.4f", first_rate);
    $display("FIGURE mixed_last_translations_per_cycle %0.4f", last_rate);
    if (last_rate < 0.95 || last_rate <= first_rate)
      fail($sformatf("the walk cache did not warm under full load: %0.4f then %0.4f translations a cycle", first_rate, last_rate));
  endtask

  // Enables and windows, a window changed while walks are in flight, and the registers.
  task automatic run_config();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h07C, 12'h080, 12'h0FC, 12'h114, 12'h200, 12'hFFC};

    // windows of every kind
    for (int h = 0; h < 4; h++) config_write(12'(16 * h + 4), 32'h01FF_0100);
    config_write(12'h044, 32'h0200_00FF);
    config_write(12'h054, 32'h0100_0200);
    config_write(12'h060, 32'd0);
    config_settle();
    load_script("config");
    keys_from_script();
    for (int h = 0; h < HOSTS; h++) begin
      add_key(h, 12'h000);
      add_key(h, 12'h102);
      add_key(h, 12'hFFF);
      for (int v = 12'h150; v < 12'h160; v++) add_key(h, 12'(v));
    end
    run_script(20000);
    traffic(1, 100);
    cycles(400);

    // one write each, while walks of unmapped keys are in flight; host 0 alone
    // loads the lookup, so that many of its requests fall inside each change
    traffic(0, 100);
    @(negedge core_clk);
    traffic_mode[0] = 1;
    for (int i = 0; i < 6; i++) begin
      cycles(50);
      config_write(12'h004, i % 2 == 0 ? 32'h01FF_0180 : 32'h01FF_0100);
      config_settle();
      $display("window change %0d: %0d requests saw only the old window, %0d only the new", i, cfg_old_seen, cfg_new_seen);
      if (cfg_old_seen + cfg_new_seen == 0) fail("no request fell inside the window change");
    end
    traffic(1, 100);
    cycles(100);
    config_write(12'h010, 32'd0);
    config_settle();
    cycles(100);
    config_write(12'h060, 32'd1);
    config_settle();
    cycles(100);
    traffic_stop();
    wait_hosts_idle(5000);

    // registers
    apb_expect(12'h000, 32'd1, 1'b0);
    apb_expect(12'h004, 32'h01FF_0100, 1'b0);
    apb_expect(12'h010, 32'd0, 1'b0);
    apb_expect(12'h046, 32'h0200_00FF, 1'b0);
    apb_expect(12'h074, WINDOW_RESET, 1'b0);
    apb_expect(REG_STATUS, 32'd2, 1'b0);
    apb_expect(REG_ACK_DROPPED, 32'd0, 1'b0);
    apb_expect(REG_RELEASES_DONE, 32'd0, 1'b0);
    config_write(12'h070, 32'hFFFF_FFFF);
    config_write(12'h074, 32'hFFFF_FFFF);
    config_settle();
    apb_expect(12'h070, 32'd1, 1'b0);
    apb_expect(12'h074, 32'h0FFF_0FFF, 1'b0);
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address = unmapped[i];
      apb_access(1'b0, address, '0, data, error);
      if (!error) fail($sformatf("read of unmapped address %03h without PSLVERR", address));
      apb_access(1'b1, address, 32'hFFFF_FFFF, data, error);
      if (!error) fail($sformatf("write of unmapped address %03h without PSLVERR", address));
    end
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address = 12'(REG_STATUS + 4 * i);
      apb_access(1'b1, address, 32'hFFFF_FFFF, data, error);
      if (!error) fail($sformatf("write of read-only register %03h without PSLVERR", address));
    end
    apb_expect(REG_STATUS, 32'd2, 1'b0);
    apb_expect(REG_ACK_DROPPED, 32'd0, 1'b0);
    apb_expect(12'h070, 32'd1, 1'b0);
    traffic(1, 100);
    cycles(300);
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("run %s, core_clk period %0.3f ns", test, period_ns);
    case (test)
      "dense_map": watchdog_ns = 400000;
      "errors", "miss": watchdog_ns = 60000;
      "config", "commands": watchdog_ns = 40000;
      "core_reset", "table_nodes": watchdog_ns = 60000;
      default: watchdog_ns = 20000;
    endcase
    fork
      begin
        #1;
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog: run %s not finished after %0d ns", test, watchdog_ns));
        finish_run();
      end
    join_none
    start_run(8'hFF);
    case (test)
      "workload": run_workload();
      "miss": run_miss();
      "commands": run_commands();
      "core_reset": run_core_reset();
      "table_nodes": run_table_nodes();
      "apb_reset": run_apb_reset();
      "release_reuse": run_release_reuse();
      "errors": run_errors();
      "dense_map": run_dense_map();
      "mixed_load": run_mixed_load();
      "config": run_config();
      "core_reset_alone": run_core_reset_alone();
      default: fail($sformatf("unknown run %s", test));
    endcase
    end_run();
  end

endmodule
