// Four-state bench that looks for unknown outputs of dcm from reset onwards.
`timescale 1ps/1ps

module dcm_four_state_tb;

  localparam int CORE_HALF_PS = 588;
  localparam int APB_HALF_PS = 5000;
  localparam int RESET_APB_CYCLES = 16;
  localparam int CHECK_START_APB_CYCLES = 8;
  localparam int WAIT_LIMIT = 2000;           // core cycles
  localparam int APB_WAIT_LIMIT = 100;        // apb_clk cycles
  localparam int MESSAGE_LIMIT = 20;
  localparam longint WATCHDOG_PS = 10_000_000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  // The APB clock starts a third of a cycle late so that its edges never line up with core_clk edges
  initial begin
    #3333;
    forever #(APB_HALF_PS) apb_clk = ~apb_clk;
  end

  // DUT SIGNALS
  logic core_rst_n;
  logic apb_rst_n;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [7:0]       req_valid = '0;
  logic [7:0]       req_ready;
  logic [7:0][39:0] req_addr = '0;
  logic [7:0][7:0]  req_tag = '0;
  logic [7:0]       rsp_valid;
  logic [7:0]       rsp_ready = '1;
  logic [7:0][7:0]  rsp_tag;
  logic [7:0][11:0] rsp_block;
  logic [7:0][1:0]  rsp_status;
  logic [7:0]       inv_valid;
  logic [7:0]       inv_ready = '1;
  logic [7:0][11:0] inv_block;
  logic [7:0][5:0]  inv_id;
  logic [7:0]       ack_valid = '0;
  logic [7:0][5:0]  ack_id = '0;

  logic         fm_cmd_valid = 1'b0;
  logic         fm_cmd_ready;
  logic [127:0] fm_cmd_data = '0;
  logic         fm_rsp_valid;
  logic         fm_rsp_ready = 1'b1;
  logic [63:0]  fm_rsp_data;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // DUT
`define HOST_PORTS(n) \
    .h``n``_req_valid  (req_valid[n]), \
    .h``n``_req_ready  (req_ready[n]), \
    .h``n``_req_addr   (req_addr[n]), \
    .h``n``_req_tag    (req_tag[n]), \
    .h``n``_rsp_valid  (rsp_valid[n]), \
    .h``n``_rsp_ready  (rsp_ready[n]), \
    .h``n``_rsp_tag    (rsp_tag[n]), \
    .h``n``_rsp_block  (rsp_block[n]), \
    .h``n``_rsp_status (rsp_status[n]), \
    .h``n``_inv_valid  (inv_valid[n]), \
    .h``n``_inv_ready  (inv_ready[n]), \
    .h``n``_inv_block  (inv_block[n]), \
    .h``n``_inv_id     (inv_id[n]), \
    .h``n``_ack_valid  (ack_valid[n]), \
    .h``n``_ack_id     (ack_id[n]),

  dcm dut (
    `HOST_PORTS(0)
    `HOST_PORTS(1)
    `HOST_PORTS(2)
    `HOST_PORTS(3)
    `HOST_PORTS(4)
    `HOST_PORTS(5)
    `HOST_PORTS(6)
    `HOST_PORTS(7)
    .fm_cmd_valid (fm_cmd_valid),
    .fm_cmd_ready (fm_cmd_ready),
    .fm_cmd_data  (fm_cmd_data),
    .fm_rsp_valid (fm_rsp_valid),
    .fm_rsp_ready (fm_rsp_ready),
    .fm_rsp_data  (fm_rsp_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

`undef HOST_PORTS

  // UNKNOWN-VALUE CHECKS
  logic   checking = 1'b0;
  int     unknown_count = 0;
  int     failure_count = 0;
  longint core_cycle = 0;
  time    check_start = 0;

  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input logic [127:0] value, input int width);
    string bits;
    unknown_count++;
    if (unknown_count <= MESSAGE_LIMIT) begin
      bits = "";
      for (int i = width - 1; i >= 0; i--) begin
        bits = {bits, $sformatf("%b", value[i])};
      end
      $display("UNKNOWN %s = %s at %0t ps (core cycle %0d)", name, bits, $time, core_cycle);
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Outputs are sampled on the rising edge of their clock, as a receiver takes them
  always @(posedge core_clk) begin
    if (checking) begin
      for (int h = 0; h < 8; h++) begin
        if (unknown(req_ready[h])) report_unknown($sformatf("h%0d_req_ready", h), req_ready[h], 1);
        if (unknown(rsp_valid[h])) report_unknown($sformatf("h%0d_rsp_valid", h), rsp_valid[h], 1);
        if (unknown(inv_valid[h])) report_unknown($sformatf("h%0d_inv_valid", h), inv_valid[h], 1);
        if (rsp_valid[h] === 1'b1 && unknown({rsp_tag[h], rsp_block[h], rsp_status[h]})) begin
          report_unknown($sformatf("h%0d_rsp_tag/block/status", h), {rsp_tag[h], rsp_block[h], rsp_status[h]}, 22);
        end
        if (inv_valid[h] === 1'b1 && unknown({inv_block[h], inv_id[h]})) begin
          report_unknown($sformatf("h%0d_inv_block/id", h), {inv_block[h], inv_id[h]}, 18);
        end
      end
      if (unknown(fm_cmd_ready)) report_unknown("fm_cmd_ready", fm_cmd_ready, 1);
      if (unknown(fm_rsp_valid)) report_unknown("fm_rsp_valid", fm_rsp_valid, 1);
      if (fm_rsp_valid === 1'b1 && unknown(fm_rsp_data)) report_unknown("fm_rsp_data", fm_rsp_data, 64);
      if (unknown(scan_out)) report_unknown("scan_out", scan_out, 16);
    end
  end

  always @(posedge apb_clk) begin
    if (checking) begin
      if (unknown(apb_pready)) report_unknown("apb_pready", apb_pready, 1);
      if (unknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr, 1);
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && unknown(apb_prdata)) begin
        report_unknown("apb_prdata", apb_prdata, 32);
      end
    end
  end

  // A handshake that never completes ends the run, because nothing after it would mean anything
  task automatic fail(input string message);
    failure_count++;
    $display("ERROR %s at %0t ps (core cycle %0d)", message, $time, core_cycle);
    finish_run();
  endtask

  // HOST RESPONSES AND ACKNOWLEDGMENTS
  int responses [8];
  int response_total = 0;
  int invalidate_total = 0;

  initial begin
    for (int h = 0; h < 8; h++) begin
      responses[h] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int h = 0; h < 8; h++) begin
      if (rsp_valid[h] === 1'b1 && rsp_ready[h]) begin
        responses[h]++;
        response_total++;
        $display("host %0d response tag %0d block %0d status %0d at %0t ps", h, rsp_tag[h], rsp_block[h], rsp_status[h], $time);
      end
    end
  end

  // Every invalidate is acknowledged with a one-cycle pulse in the next cycle
  always @(posedge core_clk) begin
    for (int h = 0; h < 8; h++) begin
      ack_valid[h] <= 1'b0;
      if (inv_valid[h] === 1'b1 && inv_ready[h]) begin
        invalidate_total++;
        ack_valid[h] <= 1'b1;
        ack_id[h] <= inv_id[h];
        $display("host %0d invalidate block %0d id %0d at %0t ps", h, inv_block[h], inv_id[h], $time);
      end
    end
  end

  // FABRIC-MANAGER RESPONSES
  int fm_responses = 0;

  always @(posedge core_clk) begin
    if (fm_rsp_valid === 1'b1 && fm_rsp_ready) begin
      fm_responses++;
      $display("fabric-manager response %h at %0t ps", fm_rsp_data, $time);
    end
  end

  // BUS TASKS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      waited++;
      @(posedge apb_clk);
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB access to 0x%h never completed", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic fm_command(input logic [127:0] command);
    int waited;
    int expected;
    expected = fm_responses + 1;
    @(negedge core_clk);
    fm_cmd_valid = 1'b1;
    fm_cmd_data = command;
    waited = 0;
    @(posedge core_clk);
    while (fm_cmd_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge core_clk);
    end
    if (fm_cmd_ready !== 1'b1) fail($sformatf("command %h never accepted", command[63:0]));
    @(negedge core_clk);
    fm_cmd_valid = 1'b0;
    fm_cmd_data = '0;
    waited = 0;
    while (fm_responses < expected && waited < WAIT_LIMIT) begin
      waited++;
      @(negedge core_clk);
    end
    if (fm_responses < expected) fail($sformatf("no response to command %h", command[63:0]));
  endtask

  task automatic host_request(input int host, input logic [11:0] vbn, input logic [7:0] tag);
    int waited;
    int expected;
    expected = responses[host] + 1;
    @(negedge core_clk);
    req_valid[host] = 1'b1;
    req_addr[host] = {vbn, 28'h0000040};
    req_tag[host] = tag;
    waited = 0;
    @(posedge core_clk);
    while (req_ready[host] !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge core_clk);
    end
    if (req_ready[host] !== 1'b1) fail($sformatf("host %0d request never accepted", host));
    @(negedge core_clk);
    req_valid[host] = 1'b0;
    waited = 0;
    while (responses[host] < expected && waited < WAIT_LIMIT) begin
      waited++;
      @(negedge core_clk);
    end
    if (responses[host] < expected) fail($sformatf("no response to host %0d tag %0d", host, tag));
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // COMMAND FIELDS
  function automatic logic [127:0] map_command(input logic [7:0] id, input logic [2:0] host, input logic [11:0] vbn);
    map_command = '0;
    map_command[7:0] = id;
    map_command[9:8] = 2'd0;
    map_command[14:12] = host;
    map_command[27:16] = vbn;
  endfunction

  function automatic logic [127:0] release_command(input logic [7:0] id, input logic [2:0] host, input logic [11:0] vbn);
    release_command = map_command(id, host, vbn);
    release_command[9:8] = 2'd2;
  endfunction

  function automatic logic [127:0] query_command(input logic [7:0] id, input logic [11:0] block);
    query_command = '0;
    query_command[7:0] = id;
    query_command[9:8] = 2'd3;
    query_command[59:48] = block;
  endfunction

  // RESET INPUT
  // +core_reset=x holds core_rst_n unknown for the whole run. It is the bad input
  // that the check must reject.
  string core_reset_mode;
  bit    core_reset_unknown;

  initial begin
    core_reset_unknown = $value$plusargs("core_reset=%s", core_reset_mode) && core_reset_mode == "x";
    if ($value$plusargs("core_reset=%s", core_reset_mode) && !core_reset_unknown) begin
      $display("FOUR-STATE FAIL: unknown +core_reset=%s", core_reset_mode);
      $fatal(1);
    end
  end

  // SEQUENCE
  logic [31:0] read_data;
  logic        read_error;
  int          waited;

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #1;
    if (core_reset_unknown) begin
      core_rst_n = 1'bx;
      $display("bad input: core_rst_n held at X");
    end

    // Both resets with both clocks running
    repeat (CHECK_START_APB_CYCLES) @(posedge apb_clk);
    checking = 1'b1;
    check_start = $time;
    repeat (RESET_APB_CYCLES - CHECK_START_APB_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    if (!core_reset_unknown) core_rst_n = 1'b1;
    $display("resets released at %0t ps (core cycle %0d)", $time, core_cycle);

    wait_ready();

    // Light traffic, hosts disabled
    for (int h = 0; h < 8; h++) begin
      host_request(h, 12'(h), 8'(h));
    end

    // Enable host 0 and map one block
    apb_access(1'b1, 12'h000, 32'h1, read_data, read_error);
    waited = 0;
    read_data = 32'h1;
    while (read_data[0] !== 1'b0 && waited < 100) begin
      apb_access(1'b0, 12'h100, '0, read_data, read_error);
      waited++;
    end
    if (read_data[0] !== 1'b0) fail("configuration copy never finished");

    fm_command(map_command(8'd1, 3'd0, 12'h001));
    host_request(0, 12'h001, 8'd10);
    host_request(0, 12'h002, 8'd11);
    host_request(0, 12'h801, 8'd12);
    host_request(0, 12'h001, 8'd13);
    fm_command(query_command(8'd2, 12'd7));

    // The release waits for the tracker's quiet time after reset
    fm_command(release_command(8'd3, 3'd0, 12'h001));
    host_request(0, 12'h001, 8'd14);

    // Registers, including an unmapped address
    apb_access(1'b0, 12'h104, '0, read_data, read_error);
    apb_access(1'b0, 12'h108, '0, read_data, read_error);
    apb_access(1'b0, 12'h10c, '0, read_data, read_error);
    apb_access(1'b0, 12'h110, '0, read_data, read_error);
    apb_access(1'b0, 12'h200, '0, read_data, read_error);
    if (read_error !== 1'b1) fail("no PSLVERR on an unmapped address");

    // Core reset alone, with host 0's table populated
    fm_command(map_command(8'd4, 3'd0, 12'h005));
    fm_command(map_command(8'd5, 3'd0, 12'h105));
    host_request(0, 12'h105, 8'd15);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core_cycles(8);
    core_rst_n = 1'b1;
    $display("core reset released at %0t ps (core cycle %0d)", $time, core_cycle);
    wait_ready();

    // A MAP after the reset reuses the old nodes, whose other entries must read as empty
    fm_command(map_command(8'd6, 3'd0, 12'h201));
    host_request(0, 12'h202, 8'd16);
    host_request(0, 12'h201, 8'd17);
    host_request(0, 12'h105, 8'd18);

    wait_core_cycles(200);
    finish_run();
  end

  // Ports open after initialization, then STATUS shows the configuration copy
  task automatic wait_ready();
    waited = 0;
    while (req_ready[0] !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(negedge core_clk);
    end
    if (req_ready[0] === 1'b1) begin
      $display("ports open at %0t ps (core cycle %0d)", $time, core_cycle);
    end else begin
      fail("host ports never opened");
    end

    waited = 0;
    read_data = '0;
    while (read_data !== 32'h2 && waited < 100) begin
      apb_access(1'b0, 12'h100, '0, read_data, read_error);
      waited++;
    end
    if (read_data !== 32'h2) fail($sformatf("STATUS never read core ready (last 0x%h)", read_data));
  endtask

  initial begin
    #(WATCHDOG_PS);
    fail("watchdog");
  end

  // VERDICT
  task automatic finish_run();
    checking = 1'b0;
    if (unknown_count > MESSAGE_LIMIT) $display("%0d more unknown samples not shown", unknown_count - MESSAGE_LIMIT);
    $display("checked from %0t to %0t ps: %0d unknown samples, %0d other errors, %0d host responses, %0d invalidates, %0d fabric-manager responses",
             check_start, $time, unknown_count, failure_count, response_total, invalidate_total, fm_responses);
    if (unknown_count == 0 && failure_count == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end else begin
      $display("FOUR-STATE FAIL");
      $fatal(1);
    end
  endtask

endmodule
