`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 512;
  localparam int HISTORY = 16384;
  localparam int BOTH_FIRST = 100;
  localparam int CLK_ALONE = 200;
  localparam int REGCLK_ALONE = 200;
  localparam real HALF_PERIOD = 5.0;

  logic tick = 1'b0;
  logic clk_run = 1'b0;
  logic regclk_run = 1'b0;
  logic clk;
  logic regclk;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic tile_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_done;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // both clocks at 100 MHz, each gated while low
  always #(HALF_PERIOD) tick = ~tick;
  assign clk = tick & clk_run;
  assign regclk = tick & regclk_run;

  // shift mode, resets inactive, functional inputs quiet
  mvs_engine dut (
    .clk(clk),
    .regclk(regclk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .tile_tdata(128'b0),
    .tile_tvalid(1'b0),
    .tile_tlast(1'b0),
    .tile_tuser(3'b0),
    .tile_tready(tile_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(1'b0),
    .res_done(res_done),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int edges [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit history [CHAINS][HISTORY];

  // stream bit m of a chain: a walking one, a walking zero, then random
  function automatic bit pattern_bit(int chain, int m);
    bit value;
    if (m <= 64) begin
      return m == 32;
    end
    if (m <= 128) begin
      return m != 96;
    end
    value = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (value ? 32'h80200003 : 32'h0);
    return value;
  endfunction

  function automatic bit clocked(int chain);
    return chain == 7 ? regclk_run : clk_run;
  endfunction

  // check the output ahead of the coming edge, then present the next bit
  task automatic step(int chain);
    int m;
    logic expected;
    if (!clocked(chain)) begin
      return;
    end
    edges[chain]++;
    m = edges[chain];
    if (m > length[chain]) begin
      expected = history[chain][(m - length[chain]) % HISTORY] ^ invert[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 5) begin
          $display("scan chain %0d: edge %0d, scan_out %b, expected %b (bit %0d)",
                   chain, m, scan_out[chain], expected, m - length[chain]);
        end
      end
    end
    history[chain][m % HISTORY] = pattern_bit(chain, m);
    scan_in[chain] = history[chain][m % HISTORY];
  endtask

  function automatic bit finished();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < CHECKED) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int cycle;
    int passed;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] >= HISTORY / 2) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      lfsr[chain] = 32'h1D2C3B4A ^ (32'h9E3779B9 * (chain + 1));
      edges[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // Both clocks shift first, then each runs alone while the other chains
    // must keep their contents, so that a flip-flop on the wrong clock
    // breaks its chain's stream.
    cycle = 0;
    while (!finished()) begin
      @(negedge tick);
      if (cycle < BOTH_FIRST) begin
        clk_run = 1'b1;
        regclk_run = 1'b1;
      end else if (cycle < BOTH_FIRST + CLK_ALONE) begin
        clk_run = 1'b1;
        regclk_run = 1'b0;
      end else if (cycle < BOTH_FIRST + CLK_ALONE + REGCLK_ALONE) begin
        clk_run = 1'b0;
        regclk_run = 1'b1;
      end else begin
        clk_run = 1'b1;
        regclk_run = 1'b1;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        step(chain);
      end
      cycle++;
      if (cycle > 4 * HISTORY) begin
        $display("SCAN FAIL: watchdog after %0d cycles", cycle);
        $finish;
      end
    end
    @(negedge tick);
    clk_run = 1'b0;
    regclk_run = 1'b0;

    // results by chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flip-flops, %s, on %s, %0d edges, %0d bits checked, %0d mismatches: %s",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               chain == 7 ? "regclk" : "clk", edges[chain], checked[chain], mismatches[chain],
               mismatches[chain] == 0 ? "pass" : "FAIL");
      if (mismatches[chain] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
