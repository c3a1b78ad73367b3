`timescale 1ns/1ps

module reg_port_tb;

  localparam real REGCLK_PERIOD = 4.0;
  localparam real SAMPLE_LEAD = 0.001;
  localparam real SETTLE = 0.01;
  localparam real EDGE_CLEARANCE = 0.02;
  localparam int ACK_LIMIT = 40;
  localparam int CLK_RESET_PERIODS = 12;
  localparam int SHORT_RESET_ACK_LIMIT = 60;
  localparam int SHORT_RESET_TRIALS = 30;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_ITER_HALVES = 16'h0008;
  localparam logic [15:0] ADDR_SEED = 16'h000C;
  localparam logic [15:0] ADDR_ID = 16'h0020;
  localparam logic [31:0] ENGINE_ID = 32'h4D56_5301;

  real period_ns = 0.889;
  real clk_high_ns;
  real clk_low_ns;
  real regclk_offset_ns = 0.3;
  real watchdog_ns = 100000.0;

  logic clk = 1'b0;
  logic regclk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;

  logic tile_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_done;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  event reg_sample;
  realtime regclk_rise = 0.0;
  longint regclk_edges = 0;

  // clocks
  // Each clk phase is rounded to the picosecond, so that 0.889 ns runs as
  // 0.445 high and 0.444 low instead of drifting by the rounding.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("regclk_offset_ns=%f", regclk_offset_ns));
    #(regclk_offset_ns);
    forever begin
      regclk = 1'b1;
      regclk_rise = $realtime;
      regclk_edges++;
      #(REGCLK_PERIOD / 2.0);
      regclk = 1'b0;
      #(REGCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      ->reg_sample;
      #(SAMPLE_LEAD);
    end
  end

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
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // trial bookkeeping
  string test_name = "none";
  int trial = 0;
  bit trial_failed = 1'b0;
  int trial_faults = 0;
  int trials_run = 0;
  int trials_failed = 0;
  bit watching = 1'b0;
  bit request_open = 1'b0;
  bit clk_reset_watch = 1'b0;
  int ack_rises = 0;
  int rises_at_raise = 0;
  logic ack_level = 1'bx;
  realtime reg_reset_fall = 0.0;
  realtime ack_rise_time = 0.0;
  realtime raise_edge = 0.0;
  bit measuring = 1'b0;
  realtime latency = 1000.0;

  task automatic fault(input string what);
    trial_failed = 1'b1;
    trial_faults++;
    if (trial_faults <= 4)
      $display("REG PORT FAIL: %s %0d: %s (%0.3f ns)", test_name, trial, what, $realtime);
  endtask

  // reg_ack watch
  // A reset may take reg_ack down in the same time step as it is asserted, so
  // the check against reg_rst_n starts after a settling time of 10 ps.
  always @(reg_ack) begin
    if (watching) begin
      if (reg_ack === 1'b1 && ack_level !== 1'b1) begin
        ack_rises++;
        ack_rise_time = $realtime;
        if (!request_open)
          fault("reg_ack rose with no request pending");
      end
      if ($isunknown(reg_ack))
        fault($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack !== 1'b0 && !reg_rst_n && $realtime - reg_reset_fall > SETTLE)
        fault($sformatf("reg_ack is %b while reg_rst_n is low", reg_ack));
      if (reg_ack !== 1'b0 && clk_reset_watch && !rst_n)
        fault($sformatf("reg_ack went to %b while rst_n is low", reg_ack));
    end
    ack_level = reg_ack;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_fall = $realtime;
    #(SETTLE);
    if (watching && !reg_rst_n && reg_ack !== 1'b0)
      fault($sformatf("reg_ack is %b %0.3f ns after reg_rst_n fell", reg_ack, SETTLE));
  end

  // request latency
  // Outside resets a request is taken at the first regclk edge with reg_req
  // high, but no sooner than rise_to_take edges after the edge at which reg_ack
  // rose for the previous access, the edge just before reg_ack is first seen
  // high. Synchronizers never resolve late in this simulation, so reg_ack must
  // rise at exactly the third edge after the take. An access is left unchecked
  // when a reset is asserted between its request and reg_ack, or when rst_n was
  // low within clk_reset_quiet edges before the request (the clk side's
  // stretched reset flag and its synchronizers), or reg_rst_n within
  // reg_reset_quiet.
  localparam int TAKE_TO_ACK = 3;
  int rise_to_take = 3;
  int clk_reset_quiet = 12;
  int reg_reset_quiet = 4;

  typedef enum {LATENCY_EXEMPT, LATENCY_IDLE, LATENCY_PENDING, LATENCY_ACKED} latency_state_t;
  latency_state_t latency_state = LATENCY_EXEMPT;
  bit clk_reset_seen = 1'b1;
  bit reg_reset_seen = 1'b1;
  logic ack_sampled = 1'b0;
  longint clk_reset_edge = 0;
  longint reg_reset_edge = 0;
  longint ack_rise_edge = -100;
  longint request_edge = 0;
  longint take_edge = 0;
  int requests = 0;
  int latency_checked = 0;
  bit latency_trace = 1'b0;
  string startup_findings[$];

  // Faults of the startup reads are held for a trial of their own, because
  // startup 0 must pass for a failing run to count as a verdict.
  task automatic latency_fault(input string what);
    if (test_name == "startup")
      startup_findings.push_back(what);
    else
      fault(what);
  endtask

  always @(posedge reg_req)
    requests++;

  always @(negedge rst_n)
    clk_reset_seen = 1'b1;

  always @(negedge reg_rst_n)
    reg_reset_seen = 1'b1;

  // each sample shows the state after edge regclk_edges, which the next edge takes in
  always @(reg_sample) begin
    if (clk_reset_seen || rst_n !== 1'b1)
      clk_reset_edge = regclk_edges + 1;
    if (reg_reset_seen || reg_rst_n !== 1'b1)
      reg_reset_edge = regclk_edges + 1;
    if (clk_reset_edge == regclk_edges + 1 || reg_reset_edge == regclk_edges + 1)
      latency_state = LATENCY_EXEMPT;
    clk_reset_seen = 1'b0;
    reg_reset_seen = 1'b0;

    if (ack_sampled !== 1'b1 && reg_ack === 1'b1)
      ack_rise_edge = regclk_edges;

    if (latency_state == LATENCY_EXEMPT && reg_req !== 1'b1 && reg_ack === 1'b0)
      latency_state = LATENCY_IDLE;

    // reg_ack rose at the last edge
    if (latency_state == LATENCY_PENDING && reg_ack === 1'b1) begin
      if (latency_trace)
        $display("latency: %s %0d: request R%0d, take R%0d, reg_ack R%0d",
                 test_name, trial, request_edge, take_edge, regclk_edges);
      if (regclk_edges - take_edge != TAKE_TO_ACK)
        latency_fault($sformatf("reg_ack after %0d edges from the take edge, expected %0d (request R%0d, take R%0d, reg_ack R%0d)",
                                regclk_edges - take_edge, TAKE_TO_ACK, request_edge, take_edge, regclk_edges));
      latency_checked++;
      latency_state = LATENCY_ACKED;
    end else if (latency_state == LATENCY_PENDING && regclk_edges - take_edge > ACK_LIMIT) begin
      latency_state = LATENCY_EXEMPT;
    end

    if (latency_state == LATENCY_ACKED && reg_ack === 1'b0)
      latency_state = LATENCY_IDLE;

    // new request
    if (latency_state == LATENCY_IDLE && reg_req === 1'b1) begin
      request_edge = regclk_edges + 1;
      take_edge = request_edge;
      if (take_edge < ack_rise_edge + rise_to_take)
        take_edge = ack_rise_edge + rise_to_take;
      if (request_edge - clk_reset_edge > clk_reset_quiet && request_edge - reg_reset_edge > reg_reset_quiet) begin
        latency_state = LATENCY_PENDING;
      end else begin
        if (latency_trace)
          $display("latency: %s %0d: request R%0d unchecked, %0d edges after rst_n, %0d after reg_rst_n",
                   test_name, trial, request_edge, request_edge - clk_reset_edge, request_edge - reg_reset_edge);
        latency_state = LATENCY_EXEMPT;
      end
    end

    ack_sampled = reg_ack;
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("REG PORT FAIL: %s %0d: watchdog at %0.0f ns", test_name, trial, watchdog_ns);
    $display("REG PORT FAIL: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // times and values
  function automatic real pick(input real low, input real high);
    int steps;
    steps = int'((high - low) * 1000.0);
    return low + real'($urandom_range(steps)) / 1000.0;
  endfunction

  function automatic bit near_edge(input real moment, input real offset, input real period, input real rise);
    real phase;
    phase = moment - offset - period * $floor((moment - offset) / period);
    return phase < EDGE_CLEARANCE || period - phase < EDGE_CLEARANCE
        || (phase > rise - EDGE_CLEARANCE && phase < rise + EDGE_CLEARANCE);
  endfunction

  // An asynchronous reset edge that lands on a clock edge makes the zero-delay
  // result depend on event order, so such a moment is moved 50 ps later.
  function automatic realtime clear_of_edges(input realtime moment);
    realtime shifted;
    shifted = moment;
    while (near_edge(shifted, 0.0, period_ns, clk_low_ns)
        || near_edge(shifted, regclk_offset_ns, REGCLK_PERIOD, REGCLK_PERIOD / 2.0))
      shifted = shifted + 0.05;
    return shifted;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic after_edge(input real delay);
    @(posedge regclk);
    #(delay);
  endtask

  // requester
  // The requester looks at reg_ack 1 ps ahead of each regclk edge and acts
  // after that edge, within the input budget.
  task automatic await_ack(input logic level, output int edges, output bit seen);
    edges = 0;
    seen = 1'b0;
    while (!seen && edges < ACK_LIMIT) begin
      @(reg_sample);
      edges++;
      seen = reg_ack === level;
    end
  endtask

  task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    if (reg_ack !== 1'b0)
      fault($sformatf("reg_ack is %b as a request is raised", reg_ack));
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    rises_at_raise = ack_rises;
    raise_edge = regclk_rise;
    request_open = 1'b1;
    reg_req = 1'b1;
  endtask

  task automatic complete(input real delay, output bit done);
    int edges;
    bit seen;
    after_edge(delay);
    reg_req = 1'b0;
    await_ack(1'b0, edges, seen);
    done = seen;
    if (!seen) begin
      fault($sformatf("reg_ack still high %0d regclk edges after reg_req fell", ACK_LIMIT));
      return;
    end
    request_open = 1'b0;
    if (ack_rises - rises_at_raise != 1)
      fault($sformatf("reg_ack rose %0d times for one access", ack_rises - rises_at_raise));
  endtask

  task automatic acknowledge(input string what, output logic [31:0] rdata, output int edges, output bit seen);
    await_ack(1'b1, edges, seen);
    rdata = reg_rdata;
    if (!seen)
      fault($sformatf("no reg_ack within %0d regclk edges (%s)", ACK_LIMIT, what));
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit done);
    int edges;
    bit seen;
    string what;
    done = 1'b0;
    what = $sformatf("%s of %04h", write ? "write" : "read", address);
    after_edge(0.9);
    raise(write, address, data);
    acknowledge(what, rdata, edges, seen);
    if (!seen)
      return;
    if (measuring && ack_rise_time - raise_edge < latency)
      latency = ack_rise_time - raise_edge;
    complete(0.9, done);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit done;
    access(1'b0, address, 32'h0, rdata, done);
    if (done && rdata !== expected)
      fault($sformatf("%s read %08h, expected %08h", name, rdata, expected));
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    access(1'b1, address, data, rdata, done);
  endtask

  // resets
  task automatic reset_both();
    watching = 1'b0;
    request_open = 1'b0;
    clk_reset_watch = 1'b0;
    reg_req = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge regclk);
    wait_until(clear_of_edges($realtime + 1.0));
    rst_n = 1'b1;
    @(posedge regclk);
    wait_until(clear_of_edges($realtime + 1.0));
    reg_rst_n = 1'b1;
    ack_level = reg_ack;
    watching = 1'b1;
    // the clk reset flag is stretched three regclk periods, then synchronized
    repeat (10) @(posedge regclk);
  endtask

  task automatic reset_clk_domain();
    @(posedge regclk);
    wait_until(clear_of_edges($realtime + 1.0));
    rst_n = 1'b0;
    repeat (2) @(posedge regclk);
    wait_until(clear_of_edges($realtime + 1.0));
    rst_n = 1'b1;
    repeat (10) @(posedge regclk);
  endtask

  // one start leaves the engine waiting in the load phase
  task automatic expect_single_start();
    logic [31:0] status;
    bit done;
    access(1'b0, ADDR_STATUS, 32'h0, status, done);
    if (done && (status[0] !== 1'b1 || status[3:2] !== 2'd1 || status[4] !== 1'b0))
      fault($sformatf("STATUS %08h after one start, expected BUSY, PHASE 1 and no START_IGNORED", status));
    reset_clk_domain();
  endtask

  task automatic begin_trial(input int number);
    trial = number;
    trial_failed = 1'b0;
    trial_faults = 0;
    trials_run++;
    repeat (2) @(posedge regclk);
  endtask

  task automatic end_trial(input string summary);
    $display("%s %0d: %s: %s", test_name, trial, summary, trial_failed ? "FAIL" : "pass");
    if (trial_failed) begin
      trials_failed++;
      reset_both();
    end
  endtask

  // test ack_fall_request
  // The next request goes up in the regclk cycle in which reg_ack falls, so the
  // port never sees reg_req low at an edge where reg_ack is already low.
  task automatic ack_fall_trial(input int number, input int kind, input real lower_delay, input real raise_delay);
    logic [31:0] first_value;
    logic [31:0] value;
    logic [31:0] rdata;
    realtime first_edge;
    realtime limit;
    int fall_edge;
    int edges;
    bit seen;
    bit done;
    string what;

    begin_trial(number);
    value = 32'($urandom_range(255));
    first_value = 32'h0;
    if (kind == 0) begin
      what = "read";
      write_word(ADDR_ITER_HALVES, value);
    end else if (kind == 1) begin
      what = "write";
      first_value = 32'($urandom_range(255));
      write_word(ADDR_ITER_HALVES, first_value);
    end else begin
      what = "start";
    end

    // first access, held until reg_ack is seen high
    after_edge(0.9);
    raise(kind == 0, ADDR_ITER_HALVES, value);
    acknowledge("first access", rdata, edges, seen);
    if (seen && kind == 1 && rdata !== first_value)
      fault($sformatf("ITER_HALVES read %08h, expected %08h", rdata, first_value));

    // next request in the cycle where reg_ack falls
    fall_edge = -1;
    if (seen) begin
      after_edge(lower_delay);
      first_edge = regclk_rise;
      reg_req = 1'b0;
      limit = $realtime + ACK_LIMIT * REGCLK_PERIOD;
      while (reg_ack !== 1'b0 && $realtime < limit)
        @(reg_ack or posedge regclk);
      if (reg_ack !== 1'b0) begin
        fault("reg_ack did not fall after reg_req fell");
        seen = 1'b0;
      end else begin
        fall_edge = int'((regclk_rise - first_edge) / REGCLK_PERIOD);
        if (ack_rises - rises_at_raise != 1)
          fault($sformatf("reg_ack rose %0d times for the first access", ack_rises - rises_at_raise));
        request_open = 1'b0;
      end
    end

    if (seen) begin
      wait_until(regclk_rise + raise_delay);
      if (kind == 0)
        raise(1'b0, ADDR_ITER_HALVES, 32'h0);
      else if (kind == 1)
        raise(1'b1, ADDR_ITER_HALVES, value);
      else
        raise(1'b1, ADDR_CTRL, 32'h1);
      acknowledge($sformatf("%s after reg_ack fell", what), rdata, edges, seen);
    end

    if (seen) begin
      if (kind == 0 && rdata !== value)
        fault($sformatf("ITER_HALVES read %08h, expected %08h", rdata, value));
      complete(0.9, done);
      if (kind == 1)
        expect_read(ADDR_ITER_HALVES, value, "ITER_HALVES after the write");
      if (kind == 2)
        expect_single_start();
    end

    if (kind != 2)
      what = $sformatf("%s %02h", what, value[7:0]);
    end_trial($sformatf("%s, reg_req low R0+%0.3f ns, reg_ack fell R%0d, raised +%0.3f ns, acknowledged after %0d edges",
                        what, lower_delay, fall_edge, raise_delay, seen ? edges : -1));
  endtask

  task automatic ack_fall_request();
    real lower_delays [4] = '{0.05, 1.8, 0.05, 1.8};
    real raise_delays [4] = '{0.05, 0.05, 1.8, 1.8};
    real lower_delay;
    real raise_delay;
    test_name = "ack_fall_request";
    for (int number = 0; number < 10; number++) begin
      if (number < 8) begin
        lower_delay = lower_delays[number / 2];
        raise_delay = raise_delays[number / 2];
      end else begin
        lower_delay = pick(0.05, 1.8);
        raise_delay = pick(0.05, 1.8);
      end
      ack_fall_trial(number, number == 9 ? 2 : number % 2, lower_delay, raise_delay);
    end
  endtask

  // test short_reg_reset
  // The reg_rst_n pulse has no regclk edge inside, so the front end sees
  // reg_req low at no edge of its reset.
  task automatic short_reset_trial(input int number, input bit start, input int lead, input real assert_delay,
                                   input real pulse);
    logic [31:0] value;
    logic [31:0] rdata;
    realtime first_edge;
    int edges;
    bit seen;
    bit done;

    begin_trial(number);
    value = $urandom;
    write_word(ADDR_SEED, value);

    // read of SEED in flight, reg_req high at R0
    after_edge(0.9);
    raise(1'b0, ADDR_SEED, 32'h0);
    repeat (lead) @(posedge regclk);
    first_edge = regclk_rise;
    #(assert_delay);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    request_open = 1'b0;
    #(pulse);
    if (regclk_rise != first_edge)
      fault("the reg_rst_n pulse holds a regclk edge");
    reg_rst_n = 1'b1;
    #(0.05);

    // next request at once
    if (start)
      raise(1'b1, ADDR_CTRL, 32'h1);
    else
      raise(1'b0, ADDR_SEED, 32'h0);
    acknowledge(start ? "start after the reset" : "read after the reset", rdata, edges, seen);
    if (seen) begin
      if (!start && rdata !== value)
        fault($sformatf("SEED read %08h, expected %08h", rdata, value));
      complete(0.9, done);
      if (start)
        expect_single_start();
    end

    end_trial($sformatf("%s, reg_req high %0d edges, reg_rst_n low R0+%0.3f ns for %0.3f ns, acknowledged after %0d edges",
                        start ? "start" : "read", lead, assert_delay, pulse, seen ? edges : -1));
  endtask

  task automatic short_reg_reset();
    real assert_delays [4] = '{0.3, 1.3, 0.3, 1.3};
    real pulses [4] = '{0.6, 0.6, 1.6, 1.6};
    test_name = "short_reg_reset";
    for (int number = 0; number < 10; number++) begin
      if (number < 4)
        short_reset_trial(number, 1'b0, 1 + number % 3, assert_delays[number], pulses[number]);
      else
        short_reset_trial(number, number == 9, 1 + number % 3, pick(0.3, 1.3), pick(0.6, 1.6));
    end
  endtask

  // test clk_reset_write
  // Times are taken from the regclk edge before reg_req rises. The labels
  // assume that the front end registers reg_req on the next edge and that the
  // clk side performs the write one cycle after its two-flop synchronizer, so
  // it cannot act before that edge plus two clk periods.
  task automatic clk_reset_trial(input int number, input logic [7:0] value, input real raise_delay,
                                 input real reset_delay);
    logic [31:0] rdata;
    realtime assert_time;
    real early_limit;
    real late_limit;
    int edges;
    bit seen;
    bit done;
    string timing;

    begin_trial(number);
    write_word(ADDR_ITER_HALVES, 32'd1);
    early_limit = REGCLK_PERIOD + 2.0 * period_ns;
    late_limit = REGCLK_PERIOD + 4.0 * period_ns;

    // write in flight, rst_n falls before reg_ack rises
    after_edge(raise_delay);
    raise(1'b1, ADDR_ITER_HALVES, {24'h0, value});
    assert_time = clear_of_edges(raise_edge + reset_delay);
    wait_until(assert_time);
    timing = $sformatf("reg_req up R+%0.3f ns, rst_n low R+%0.3f ns (%0.2f periods after reg_req, %s)",
                       raise_delay, assert_time - raise_edge, (assert_time - raise_edge - raise_delay) / REGCLK_PERIOD,
                       assert_time - raise_edge < early_limit ? "before the clk side"
                       : assert_time - raise_edge > late_limit ? "after the clk side" : "near the clk side");
    if (reg_ack !== 1'b0 || ack_rises != rises_at_raise)
      fault("reg_ack rose before rst_n fell");
    rst_n = 1'b0;
    clk_reset_watch = 1'b1;
    wait_until(clear_of_edges(assert_time + CLK_RESET_PERIODS * REGCLK_PERIOD));
    rst_n = 1'b1;
    clk_reset_watch = 1'b0;

    // handshake completes, then the write is read back
    acknowledge("write across the clk reset", rdata, edges, seen);
    if (seen) begin
      complete(0.9, done);
      expect_read(ADDR_ITER_HALVES, {24'h0, value}, "ITER_HALVES after the clk reset");
    end

    end_trial($sformatf("write %0d, %s, acknowledged %0d edges after release",
                        value, timing, seen ? edges : -1));
  endtask

  // The reset falls between one regclk period after reg_req and 0.3 ns ahead
  // of the edge where reg_ack rose in the startup reads, at most five periods.
  task automatic clk_reset_write();
    int value;
    real raise_delay;
    real reset_delay;
    real early_limit;
    real last;
    test_name = "clk_reset_write";
    early_limit = REGCLK_PERIOD + 2.0 * period_ns;
    last = latency - 0.3;
    if (last > 5.0 * REGCLK_PERIOD)
      last = 5.0 * REGCLK_PERIOD;
    for (int number = 0; number < 12; number++) begin
      value = number == 0 ? 3 : number == 11 ? 252 : 3 + 22 * number + $urandom_range(15);
      if (number < 4) begin
        raise_delay = number == 0 ? 0.05 : pick(0.05, 1.0);
        reset_delay = pick(raise_delay + REGCLK_PERIOD, early_limit - 0.1);
      end else begin
        raise_delay = pick(0.05, 1.8);
        reset_delay = raise_delay + REGCLK_PERIOD + (last - raise_delay - REGCLK_PERIOD) * (number - 4) / 7.0;
      end
      clk_reset_trial(number, 8'(value), raise_delay, reset_delay);
    end
  endtask

  // test short_clk_reset
  // Shape 0 pulses hold no clk edge, shape 1 pulses hold exactly one. Shape 2
  // pulses hold no clk edge and end just ahead of a regclk edge that comes
  // before the first clk edge after the fall, so the regclk side leaves the
  // reset before the clk side has seen a single edge of it.
  function automatic realtime next_clk_rise(input realtime moment);
    return clk_low_ns + period_ns * ($floor((moment - clk_low_ns) / period_ns) + 1.0);
  endfunction

  function automatic realtime next_regclk_rise(input realtime moment);
    return regclk_offset_ns + REGCLK_PERIOD * ($floor((moment - regclk_offset_ns) / REGCLK_PERIOD) + 1.0);
  endfunction

  function automatic int rises_inside(input realtime fall, input realtime rise, input real offset, input real period);
    return int'($floor((rise - offset) / period) - $floor((fall - offset) / period));
  endfunction

  function automatic bit regclk_first(input realtime fall, input realtime rise);
    return next_regclk_rise(rise) < next_clk_rise(fall);
  endfunction

  function automatic bit clear_pulse(input realtime fall, input realtime rise);
    return !near_edge(fall, 0.0, period_ns, clk_low_ns) && !near_edge(rise, 0.0, period_ns, clk_low_ns)
        && !near_edge(fall, regclk_offset_ns, REGCLK_PERIOD, REGCLK_PERIOD / 2.0)
        && !near_edge(rise, regclk_offset_ns, REGCLK_PERIOD, REGCLK_PERIOD / 2.0);
  endfunction

  task automatic plan_pulse(input int shape, input realtime nominal, input realtime earliest, input realtime latest,
                            input real shortest, input real longest, output realtime fall, output real width,
                            output bit planned);
    realtime moment;
    realtime rise;
    real room;
    int step;
    int held;
    planned = 1'b0;
    for (int attempt = 0; attempt < 1000 && !planned; attempt++) begin
      if (shape == 0) begin
        moment = next_clk_rise(nominal + pick(0.0, period_ns) - period_ns);
        fall = moment + pick(EDGE_CLEARANCE, period_ns - 2.0 * EDGE_CLEARANCE - shortest);
        room = moment + period_ns - EDGE_CLEARANCE - fall;
      end else if (shape == 1) begin
        moment = next_clk_rise(nominal + pick(0.0, period_ns) - period_ns);
        room = longest;
      end else begin
        // regclk edges near the nominal time, nearest first
        step = attempt / 200;
        moment = next_regclk_rise(nominal - REGCLK_PERIOD / 2.0)
             + REGCLK_PERIOD * ((step + 1) / 2) * (step % 2 ? -1.0 : 1.0);
        rise = moment - pick(EDGE_CLEARANCE, 0.3);
        room = rise - (next_clk_rise(moment) - period_ns) - EDGE_CLEARANCE;
      end
      if (room < shortest)
        continue;
      width = pick(shortest, room < longest ? room : longest);
      if (shape == 1)
        fall = moment - pick(EDGE_CLEARANCE, width - EDGE_CLEARANCE);
      else if (shape == 2)
        fall = rise - width;
      rise = fall + width;
      held = rises_inside(fall, rise, clk_low_ns, period_ns);
      planned = fall >= earliest && fall <= latest && clear_pulse(fall, rise)
             && (shape == 1 ? held == 1 : held == 0 && regclk_first(fall, rise) == (shape == 2));
    end
  endtask

  task automatic short_clk_trial(input int number, input int shape, input logic [7:0] value, input real raise_delay,
                                 input realtime nominal, input real shortest, input real longest, input real last);
    realtime request_time;
    longint request_edges;
    realtime fall;
    real width;
    bit planned;
    int used;
    int edges;
    bit seen;
    bit done;
    string timing;

    begin_trial(number);
    write_word(ADDR_ITER_HALVES, 32'd1);

    // write in flight, rst_n pulses before reg_ack rises
    after_edge(raise_delay);
    raise(1'b1, ADDR_ITER_HALVES, {24'h0, value});
    request_time = $realtime;
    request_edges = regclk_edges;
    plan_pulse(shape, request_time + nominal, request_time + 0.75 * REGCLK_PERIOD, raise_edge + last,
               shortest, longest, fall, width, planned);
    // at some fast clk phases no regclk edge leaves room for shape 2
    used = shape;
    if (!planned && shape == 2) begin
      used = 0;
      plan_pulse(0, request_time + nominal, request_time + 0.75 * REGCLK_PERIOD, raise_edge + last,
                 shortest, longest, fall, width, planned);
    end
    if (!planned) begin
      fault($sformatf("no shape %0d pulse fits near R+%0.3f ns", shape, request_time + nominal - raise_edge));
      fall = clear_of_edges(request_time + nominal);
      width = shortest;
    end
    timing = $sformatf("rst_n low R+%0.3f ns (%0.2f periods after reg_req) for %0.3f ns, %0d clk and %0d regclk edges inside, %s",
                       fall - raise_edge, (fall - request_time) / REGCLK_PERIOD, width,
                       rises_inside(fall, fall + width, clk_low_ns, period_ns),
                       rises_inside(fall, fall + width, regclk_offset_ns, REGCLK_PERIOD),
                       regclk_first(fall, fall + width) ? "regclk edge first" : "clk edge first");
    wait_until(fall);
    if (reg_ack !== 1'b0 || ack_rises != rises_at_raise)
      fault("reg_ack rose before rst_n fell");
    rst_n = 1'b0;
    clk_reset_watch = 1'b1;
    #(width);
    rst_n = 1'b1;
    clk_reset_watch = 1'b0;

    // acknowledge within the limit, counted from the request edge
    edges = int'(regclk_edges - request_edges);
    seen = 1'b0;
    while (!seen && edges < SHORT_RESET_ACK_LIMIT) begin
      @(reg_sample);
      edges++;
      seen = reg_ack === 1'b1;
    end
    if (!seen)
      fault($sformatf("no reg_ack within %0d regclk edges of the request", SHORT_RESET_ACK_LIMIT));

    // one acknowledge, then the write reads back
    if (seen) begin
      complete(0.9, done);
      repeat (12) @(posedge regclk);
      expect_read(ADDR_ITER_HALVES, {24'h0, value}, "ITER_HALVES after the rst_n pulse");
    end

    end_trial($sformatf("write %0d, shape %0d%s, reg_req up R+%0.3f ns, %s, acknowledged at R+%0d",
                        value, used, used == shape ? "" : " for want of a shape 2 window", raise_delay, timing,
                        seen ? edges : -1));
  endtask

  // The pulse falls between about one regclk period after reg_req and 0.3 ns
  // ahead of the edge where reg_ack rose in the startup reads.
  task automatic short_clk_reset();
    int value;
    real raise_delay;
    real last;
    real nominal;
    real shortest;
    test_name = "short_clk_reset";
    last = latency - 0.3;
    if (last > 5.0 * REGCLK_PERIOD)
      last = 5.0 * REGCLK_PERIOD;
    for (int number = 0; number < SHORT_RESET_TRIALS; number++) begin
      value = number == 0 ? 3 : number == SHORT_RESET_TRIALS - 1 ? 252 : 3 + 8 * number + $urandom_range(7);
      raise_delay = pick(0.05, 1.8);
      nominal = REGCLK_PERIOD + (last - raise_delay - REGCLK_PERIOD) * number / (SHORT_RESET_TRIALS - 1.0);
      shortest = number % 3 == 1 ? 0.05 : 0.03;
      short_clk_trial(number, number % 3, 8'(value), raise_delay, nominal, shortest,
                      number < 3 ? shortest : 1.5, last);
    end
  endtask

  // main
  initial begin
    int seed;
    int startup_checked;
    string chosen;
    $timeformat(-9, 3, " ns", 0);
    seed = 26;
    void'($value$plusargs("seed=%d", seed));
    latency_trace = $test$plusargs("latency_trace");
    void'($value$plusargs("rise_to_take=%d", rise_to_take));
    void'($value$plusargs("clk_reset_quiet=%d", clk_reset_quiet));
    void'($value$plusargs("reg_reset_quiet=%d", reg_reset_quiet));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", chosen))
      chosen = "all";
    $display("reg_port: test %s, clk period %0.3f ns, regclk period %0.1f ns, seed %0d",
             chosen, period_ns, REGCLK_PERIOD, seed);

    // both domains out of reset, then sanity reads
    reset_both();
    test_name = "startup";
    begin_trial(0);
    measuring = 1'b1;
    expect_read(ADDR_ID, ENGINE_ID, "ID");
    expect_read(ADDR_ITER_HALVES, 32'd2, "ITER_HALVES");
    expect_read(ADDR_SEED, 32'd1, "SEED");
    measuring = 1'b0;
    if (latency < 2.0 * REGCLK_PERIOD + 0.3)
      fault($sformatf("reg_ack %0.3f ns after the request edge leaves no room for a clk reset", latency));
    end_trial($sformatf("ID, ITER_HALVES and SEED after reset, reg_ack %0.3f ns after the request edge", latency));
    startup_checked = latency_checked;
    begin_trial(1);
    foreach (startup_findings[index])
      fault(startup_findings[index]);
    end_trial($sformatf("reg_ack latency of the %0d startup reads checked", startup_checked));

    if (chosen == "ack_fall_request" || chosen == "all")
      ack_fall_request();
    if (chosen == "short_reg_reset" || chosen == "all")
      short_reg_reset();
    if (chosen == "clk_reset_write" || chosen == "all")
      clk_reset_write();
    if (chosen == "short_clk_reset" || chosen == "all")
      short_clk_reset();

    $display("reg_port: reg_ack latency checked on %0d of %0d requests (%0d at startup), the rest near resets",
             latency_checked, requests, startup_checked);
    // the last line is also the verdict in the project's bench form
    if (trials_run < 3) begin
      $display("REG PORT FAIL: unknown test %s", chosen);
      $display("BENCH FAIL");
    end else if (latency_checked <= startup_checked) begin
      $display("REG PORT FAIL: no access of %s was checked for reg_ack latency", chosen);
      $display("BENCH FAIL");
    end else if (trials_failed > 0) begin
      $display("reg_port: %0d trials, %0d failed", trials_run, trials_failed);
      $display("REG PORT FAIL: %0d of %0d trials failed", trials_failed, trials_run);
      $display("BENCH FAIL");
    end else begin
      $display("reg_port: %0d trials, 0 failed", trials_run);
      $display("REG PORT PASS");
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
