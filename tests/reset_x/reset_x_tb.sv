`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF = 0.4445;
  localparam real REGCLK_HALF = 2.0;
  localparam int HELD_CYCLES = 24;
  localparam int WATCHED_CYCLES = 400;
  localparam logic [15:0] READ_ADDRESSES [3] = '{16'h0004, 16'h0024, 16'h0020};

  logic clk = 1'b0;
  logic regclk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic [15:0] reg_addr = 16'h0;

  logic tile_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_done;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(REGCLK_HALF) regclk = ~regclk;

  // functional mode with quiet inputs
  mvs_engine dut (
    .clk(clk),
    .regclk(regclk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .tile_tdata(128'b0),
    .tile_tvalid(1'b0),
    .tile_tlast(1'b0),
    .tile_tuser(3'b0),
    .tile_tready(tile_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(1'b1),
    .res_done(res_done),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  int unknown;
  int samples;
  int unknown_reads;

  task automatic look(string phase);
    logic [4:0] outputs;
    outputs = {tile_tready, res_tvalid, res_tlast, res_done, reg_ack};
    samples++;
    if ($isunknown(outputs)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%s at %t: tile_tready %b res_tvalid %b res_tlast %b res_done %b reg_ack %b",
                 phase, $realtime, tile_tready, res_tvalid, res_tlast, res_done, reg_ack);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    unknown = 0;
    samples = 0;
    unknown_reads = 0;

    // both resets held, then released apart from each other
    repeat (HELD_CYCLES) @(negedge clk);
    repeat (4) @(negedge regclk);
    look("held");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    @(negedge regclk);
    reg_rst_n = 1'b1;

    // control outputs watched on both clocks
    fork
      repeat (WATCHED_CYCLES) begin
        @(negedge clk);
        look("released");
      end
      repeat (WATCHED_CYCLES * 889 / 4000) begin
        @(negedge regclk);
        look("released");
      end
    join

    // register reads after reset, CHANGED (0x0024) among them
    foreach (READ_ADDRESSES[k]) begin
      @(negedge regclk);
      reg_addr = READ_ADDRESSES[k];
      reg_req = 1'b1;
      fork
        wait (reg_ack === 1'b1);
        repeat (64) @(negedge regclk);
      join_any
      disable fork;
      if (reg_ack !== 1'b1 || $isunknown(reg_rdata)) begin
        unknown_reads++;
        $display("read of %04h at %t: reg_ack %b reg_rdata %h", READ_ADDRESSES[k], $realtime, reg_ack, reg_rdata);
      end
      @(negedge regclk);
      reg_req = 1'b0;
      fork
        wait (reg_ack === 1'b0);
        repeat (64) @(negedge regclk);
      join_any
      disable fork;
      // the frozen front end needs reg_req low at one more edge after reg_ack falls
      @(negedge regclk);
    end

    $display("reset_x: %0d samples, %0d with an unknown control output", samples, unknown);
    $display("reset_x: %0d register reads, %0d unknown or unacknowledged", $size(READ_ADDRESSES), unknown_reads);
    if (unknown == 0 && unknown_reads == 0) begin
      $display("1 passed, 0 failed");
      $display("RESET X PASS");
    end else begin
      $display("0 passed, 1 failed");
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
