module reg_file
  import mvs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_level,
  input  logic         hold_write,
  input  logic [15:0]  hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         ack_level,
  output logic [31:0]  rdata_hold,
  output logic         clk_reset_flag,
  output logic         start_accepted,
  input  logic         busy,
  input  logic         done,
  input  logic [1:0]   phase,
  input  logic [7:0]   halves_done,
  input  logic         first_pass,
  input  logic         issue_pixel_start,
  input  logic [8:0]   issue_pass_index,
  input  logic         err_early,
  input  logic         err_late,
  input  logic         err_tuser,
  output logic [7:0]   cfg_iter_halves,
  output logic [31:0]  cfg_seed,
  output logic [15:0]  cfg_perturb,
  output logic [8:0]   cfg_perf_start,
  output logic [863:0] cfg_view
);

  localparam int VIEW_WORDS = VIEWS * 12;
  localparam int PERF_PIXELS = 200;
  localparam int STRETCH_CYCLES = 16;

  logic        req_sync;
  logic [3:0]  stretch_count;
  logic        armed;
  logic        capture;
  logic        pending;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_load;
  logic        access_clk;

  logic [VIEW_WORDS-1:0][23:0] view_word;
  logic [5:0]  view_index;
  logic        view_hit;
  logic        config_hit;
  logic        write_access;
  logic        config_write;
  logic [31:0] read_value;
  logic [31:0] status;
  logic        config_load;
  logic        config_clk;
  logic        read_load;
  logic        read_clk;

  logic        start_ignored;
  logic        write_ignored;
  logic        early_tlast;
  logic        late_tlast;
  logic        tuser_mismatch;
  logic [31:0] run_cycles;
  logic        perf_counting;
  logic        perf_ended;
  logic [31:0] perf_count;
  logic        perf_open;
  logic        perf_close;
  logic        perf_load;
  logic        perf_clk;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // stretched reset flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_flag <= 1'b1;
      stretch_count <= 4'd0;
    end else if (clk_reset_flag) begin
      stretch_count <= stretch_count + 4'd1;
      if (stretch_count == 4'(STRETCH_CYCLES - 1))
        clk_reset_flag <= 1'b0;
    end
  end

  // request capture; a request is taken only after the flag has ended and the level was seen low
  assign capture = armed & req_sync & ~ack_level & ~pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      pending <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (!clk_reset_flag && !req_sync)
        armed <= 1'b1;
      if (capture)
        pending <= 1'b1;
      if (pending) begin
        pending <= 1'b0;
        ack_level <= 1'b1;
      end else if (!req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  assign access_load = capture;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= hold_write;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // address decode
  assign view_hit = (access_addr[15:8] == REG_VIEW_BASE[15:8]) && (access_addr[7:6] < 2'(VIEWS))
                    && (access_addr[5:2] < 4'd12) && (access_addr[1:0] == 2'd0);
  assign view_index = 6'(access_addr[7:6] * 4'd12) + 6'(access_addr[5:2]);
  assign config_hit = view_hit || (access_addr == REG_ITER_HALVES) || (access_addr == REG_SEED)
                      || (access_addr == REG_PERTURB) || (access_addr == REG_PERF_START);
  assign write_access = pending & access_write;
  assign config_write = write_access & config_hit & ~busy;
  assign start_accepted = write_access & (access_addr == REG_CTRL) & access_wdata[0] & ~busy;

  // configuration
  assign config_load = !rst_n || config_write;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_iter_halves <= DEFAULT_ITER_HALVES;
      cfg_seed <= DEFAULT_SEED;
      cfg_perturb <= DEFAULT_PERTURB;
      cfg_perf_start <= DEFAULT_PERF_START;
    end else begin
      case (access_addr)
        REG_ITER_HALVES: cfg_iter_halves <= access_wdata[7:0];
        REG_SEED: cfg_seed <= access_wdata;
        REG_PERTURB: cfg_perturb <= access_wdata[15:0];
        REG_PERF_START: cfg_perf_start <= access_wdata[8:0];
        default: ;
      endcase
    end
  end

  for (genvar word = 0; word < VIEW_WORDS; word++) begin : g_view
    localparam bit DIAGONAL = (word % 12 == 0) || (word % 12 == 4) || (word % 12 == 8);
    logic view_load;
    logic view_clk;

    // address fields rather than view_index, to keep its adder off the enable
    assign view_load = !rst_n || (config_write && view_hit && access_addr[7:6] == 2'(word / 12)
                                  && access_addr[5:2] == 4'(word % 12));

    clock_gate u_gate_view (
      .clk         (clk),
      .enable      (view_load),
      .test_enable (scan_en),
      .gated_clk   (view_clk)
    );

    always_ff @(posedge view_clk) begin
      if (!rst_n)
        view_word[word] <= DIAGONAL ? UNIT_Q16 : 24'd0;
      else
        view_word[word] <= access_wdata[23:0];
    end

    assign cfg_view[word*24 +: 24] = view_word[word];
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (!rst_n || start_accepted) begin
      start_ignored <= 1'b0;
      write_ignored <= 1'b0;
      early_tlast <= 1'b0;
      late_tlast <= 1'b0;
      tuser_mismatch <= 1'b0;
    end else begin
      if (write_access && access_addr == REG_CTRL && access_wdata[0] && busy)
        start_ignored <= 1'b1;
      if (write_access && config_hit && busy)
        write_ignored <= 1'b1;
      if (err_early)
        early_tlast <= 1'b1;
      if (err_late)
        late_tlast <= 1'b1;
      if (err_tuser)
        tuser_mismatch <= 1'b1;
    end
  end

  // run and window counters
  always_ff @(posedge clk) begin
    if (!rst_n || start_accepted)
      run_cycles <= 32'd0;
    else if (busy && run_cycles != 32'hFFFF_FFFF)
      run_cycles <= run_cycles + 32'd1;
  end

  assign perf_open = first_pass & issue_pixel_start & ~perf_counting & ~perf_ended
                     & (issue_pass_index == cfg_perf_start);
  assign perf_close = perf_counting & first_pass & issue_pixel_start
                      & ({1'b0, issue_pass_index} == {1'b0, cfg_perf_start} + 10'(PERF_PIXELS));

  // perf_close implies perf_counting and is left out to keep its adder off the enable
  assign perf_load = !rst_n || start_accepted || perf_open || perf_counting;

  clock_gate u_gate_perf (
    .clk         (clk),
    .enable      (perf_load),
    .test_enable (scan_en),
    .gated_clk   (perf_clk)
  );

  always_ff @(posedge perf_clk) begin
    if (!rst_n || start_accepted) begin
      perf_counting <= 1'b0;
      perf_ended <= 1'b0;
      perf_count <= 32'd0;
    end else if (perf_open) begin
      perf_counting <= 1'b1;
      perf_count <= 32'd1;
    end else if (perf_close) begin
      perf_counting <= 1'b0;
      perf_ended <= 1'b1;
    end else begin
      if (!first_pass)
        perf_counting <= 1'b0;
      else
        perf_count <= perf_count + 32'd1;
    end
  end

  // read data
  assign status = {8'd0, halves_done, 7'd0, tuser_mismatch, late_tlast, early_tlast,
                   write_ignored, start_ignored, phase, done, busy};

  // indices past the last view word read zero
  logic [23:0] view_read [64];

  for (genvar word = 0; word < 64; word++) begin : g_view_read
    if (word < VIEW_WORDS) begin : g_word
      assign view_read[word] = view_word[word];
    end else begin : g_zero
      assign view_read[word] = 24'd0;
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (view_hit) begin
      read_value = {{8{view_read[view_index][23]}}, view_read[view_index]};
    end else begin
      case (access_addr)
        REG_STATUS: read_value = status;
        REG_ITER_HALVES: read_value = {24'd0, cfg_iter_halves};
        REG_SEED: read_value = cfg_seed;
        REG_PERTURB: read_value = {16'd0, cfg_perturb};
        REG_PERF_START: read_value = {23'd0, cfg_perf_start};
        REG_PERF_CYCLES: read_value = perf_ended ? perf_count : 32'd0;
        REG_RUN_CYCLES: read_value = run_cycles;
        REG_ID: read_value = ENGINE_ID;
        default: read_value = 32'd0;
      endcase
    end
  end

  assign read_load = pending && !access_write;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // no reset: an acknowledge already in the regclk synchronizer when rst_n
  // falls still returns the data read before the reset
  always_ff @(posedge read_clk) begin
    rdata_hold <= read_value;
  end

endmodule
