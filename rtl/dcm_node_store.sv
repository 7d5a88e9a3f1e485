// Node store: four table banks, their request arbiters and the entry returns.
module dcm_node_store (
  input  logic              clk,
  input  logic              reset,
  input  logic              init_active,
  input  logic [7:0]        init_row,

  input  logic [7:0]        req_valid,
  input  logic [7:0][1:0]   req_bank,
  input  logic [7:0][7:0]   req_row,
  input  logic [7:0]        req_half,
  input  logic [7:0][1:0]   req_word,
  input  logic [7:0][1:0]   req_ctx,
  output logic [7:0]        req_grant,

  output logic [3:0]        ret_valid,
  output logic [3:0][2:0]   ret_host,
  output logic [3:0][1:0]   ret_ctx,
  output logic [3:0][15:0]  ret_entry,

  input  logic              eng_valid,
  input  logic [1:0]        eng_bank,
  input  logic [7:0]        eng_row,
  input  logic              eng_we,
  input  logic [127:0]      eng_wdata,
  output logic              eng_grant,
  output logic              eng_rvalid,
  output logic [127:0]      eng_rdata,

  output logic [31:0]       node_reads,
  output logic [2:0]        peak_node_reads
);

  localparam int INPUTS = 9;
  localparam int ENGINE = 8;

  logic [3:0][INPUTS-1:0] bank_request;
  logic [3:0][INPUTS-1:0] bank_winner;
  logic [3:0][INPUTS-1:0] bank_mask;         // inputs above the last winner
  logic [3:0]             bank_walker_read;
  logic [3:0]             bank_engine_read;
  logic [3:0][127:0]      bank_rdata;

  logic [3:0]             read_walker;       // walker read in flight
  logic [3:0][2:0]        read_host;
  logic [3:0][1:0]        read_ctx;
  logic [3:0]             read_half;
  logic [3:0][1:0]        read_word;
  logic [3:0]             read_engine;

  logic [2:0]             grant_count;
  logic [2:0]             grant_count_q;

  // REQUESTS PER BANK
  always_comb begin
    logic [INPUTS-1:0] request_row;
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 8; h++) begin
        request_row[h] = req_valid[h] && (req_bank[h] == 2'(b)) && !init_active;
      end
      request_row[ENGINE] = eng_valid && (eng_bank == 2'(b)) && !init_active;
      bank_request[b] = request_row;
    end
  end

  // ROUND-ROBIN ARBITERS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [INPUTS-1:0] masked;
    logic [INPUTS-1:0] pick;
    logic [INPUTS-1:0] winner;
    logic [7:0]        address;
    logic              write_enable;
    logic [127:0]      write_data;

    assign masked = bank_request[b] & bank_mask[b];
    assign pick = (masked != '0) ? masked : bank_request[b];
    assign winner = pick & (~pick + 1'b1);
    assign bank_winner[b] = winner;
    assign bank_walker_read[b] = winner[ENGINE-1:0] != '0;
    assign bank_engine_read[b] = winner[ENGINE] && !eng_we;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_mask[b] <= '1;
      end else if (winner != '0) begin
        bank_mask[b] <= ~((winner << 1) - 1'b1);
      end
    end

    // Address and data mux
    always_comb begin
      address = '0;
      for (int h = 0; h < 8; h++) begin
        address = address | ({8{winner[h]}} & req_row[h]);
      end
      address = address | ({8{winner[ENGINE]}} & eng_row);
      write_enable = winner[ENGINE] && eng_we;
      write_data = eng_wdata;
      if (init_active) begin
        address = init_row;
        write_enable = 1'b1;
        write_data = '0;
      end
    end

    dcm_sram_256x128 u_bank (
      .clk          (clk),
      .chip_enable  (init_active || (winner != '0)),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_rdata[b])
    );

    // Read cycle state
    always_ff @(posedge clk) begin
      if (reset) begin
        read_walker[b] <= 1'b0;
        read_engine[b] <= 1'b0;
      end else begin
        read_walker[b] <= bank_walker_read[b];
        read_engine[b] <= bank_engine_read[b];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_walker_read[b]) begin
        read_host[b] <= '0;
        read_ctx[b] <= '0;
        read_half[b] <= 1'b0;
        read_word[b] <= '0;
        for (int h = 0; h < 8; h++) begin
          if (winner[h]) begin
            read_host[b] <= 3'(h);
            read_ctx[b] <= req_ctx[h];
            read_half[b] <= req_half[h];
            read_word[b] <= req_word[h];
          end
        end
      end
    end

    // Entry select and return
    always_ff @(posedge clk) begin
      if (reset) begin
        ret_valid[b] <= 1'b0;
      end else begin
        ret_valid[b] <= read_walker[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_walker[b]) begin
        ret_host[b] <= read_host[b];
        ret_ctx[b] <= read_ctx[b];
        ret_entry[b] <= bank_rdata[b][{read_half[b], read_word[b], 4'b0} +: 16];
      end
    end
  end

  // GRANTS
  always_comb begin
    req_grant = bank_winner[0][ENGINE-1:0] | bank_winner[1][ENGINE-1:0] | bank_winner[2][ENGINE-1:0] | bank_winner[3][ENGINE-1:0];
    eng_grant = (bank_winner[0][ENGINE] || bank_winner[1][ENGINE] || bank_winner[2][ENGINE] || bank_winner[3][ENGINE]);
  end

  // ENGINE READ PATH
  always_ff @(posedge clk) begin
    if (reset) begin
      eng_rvalid <= 1'b0;
    end else begin
      eng_rvalid <= read_engine != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_engine != '0) begin
      eng_rdata <= ({128{read_engine[0]}} & bank_rdata[0])
                 | ({128{read_engine[1]}} & bank_rdata[1])
                 | ({128{read_engine[2]}} & bank_rdata[2])
                 | ({128{read_engine[3]}} & bank_rdata[3]);
    end
  end

  // READ COUNTERS
  assign grant_count = 3'(bank_walker_read[0]) + 3'(bank_walker_read[1]) + 3'(bank_walker_read[2]) + 3'(bank_walker_read[3]);

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count_q <= '0;
      node_reads <= '0;
      peak_node_reads <= '0;
    end else begin
      grant_count_q <= grant_count;
      node_reads <= node_reads + 32'(grant_count_q);
      if (grant_count_q > peak_node_reads) begin
        peak_node_reads <= grant_count_q;
      end
    end
  end

endmodule
