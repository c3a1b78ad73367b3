`timescale 1ns/1ps

module mvs_engine_tb;
  import mvs_pkg::*;

  localparam int RESULT_BEATS = INTERIOR * INTERIOR;
  localparam int TILE_DEPTH = 4096;
  localparam int REG_DEPTH = 256;
  localparam int NOMINAL = CANDIDATES * VIEWS * ((WINDOW_SAMPLES + LANES - 1) / LANES);
  localparam int REG_TIMEOUT = 400;
  localparam real REGCLK_PERIOD_NS = 4.0;
  localparam real SKEW_NS = 0.001;

  // status fields
  localparam logic [31:0] ST_BUSY = 32'h0000_0001;
  localparam logic [31:0] ST_LOAD = 32'h0000_0004;
  localparam logic [31:0] ST_START_IGNORED = 32'h0000_0010;
  localparam logic [31:0] ST_WRITE_IGNORED = 32'h0000_0020;
  localparam logic [31:0] ST_STICKY = 32'h0000_01F0;

  // ports
  logic clk;
  logic regclk;
  logic rst_n;
  logic reg_rst_n;
  logic [127:0] tile_tdata;
  logic tile_tvalid;
  logic tile_tlast;
  logic [2:0] tile_tuser;
  logic tile_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_tready;
  logic res_done;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mvs_engine dut (
    .clk(clk),
    .regclk(regclk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .tile_tdata(tile_tdata),
    .tile_tvalid(tile_tvalid),
    .tile_tlast(tile_tlast),
    .tile_tuser(tile_tuser),
    .tile_tready(tile_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(res_tready),
    .res_done(res_done),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real reg_offset_ns;
  event clk_sample;
  event reg_sample;

  // case data
  logic [131:0] tile_beats [TILE_DEPTH];
  logic [47:0] reg_list [REG_DEPTH];
  logic [63:0] expect_beats [RESULT_BEATS];
  logic [31:0] case_info [4];
  string case_name;
  int case_beats;
  int case_halves;
  logic [31:0] shadow [logic [15:0]];

  // bench state
  bit checks_on;
  longint clk_cycles;
  longint watchdog_limit;
  bit load_open;
  bit unload_open;
  int load_target;
  int tile_taken;
  int res_count;
  longint last_beat_cycle;
  bit start_pending;
  longint load_end_cycle;
  bit last_read_known;
  logic [31:0] last_read_data;
  bit clk_reset_event;
  bit tile_reset_seen;
  bit junk_offered;
  int ready_mode;
  int ready_low_left;
  int ready_high_left;
  bit last_stall;
  int gap_percent;
  int gap_max;

  // requester state
  int reg_stage;
  int reg_hold;
  int reg_latency;
  int reg_latency_min;
  bit reg_reading;
  realtime reg_ack_time;
  longint reg_raise_cycle;
  longint reg_ack_cycle;
  realtime reset_assert_time;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s [test %s, case %s, %0.3f ns]", message, test_name, case_name, $realtime);
    $finish;
  endtask

  function automatic string beat_text(input logic [63:0] beat);
    return $sformatf("%016h (a %04h b %04h c %05h cost %0d)", beat, beat[63:48], beat[47:32], beat[31:12], beat[11:0]);
  endfunction

  // clocks
  // Outputs are sampled 1 ps before each rising edge and inputs change on the
  // falling edge, so that no check depends on how the simulator orders events at
  // the edge itself. Resets are never placed inside that last picosecond.
  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(clk_low_ns - SKEW_NS);
      ->clk_sample;
      #(SKEW_NS);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_regclk();
    regclk = 1'b0;
    #(reg_offset_ns);
    forever begin
      regclk = 1'b1;
      #(REGCLK_PERIOD_NS / 2.0);
      regclk = 1'b0;
      #(REGCLK_PERIOD_NS / 2.0 - SKEW_NS);
      ->reg_sample;
      #(SKEW_NS);
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(clk_sample);
  endtask

  // a time inside the clk cycle, away from the sampling point
  task automatic wait_clk_fraction(input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
  endtask

  task automatic arm_watchdog(input longint cycles);
    watchdog_limit = clk_cycles + cycles;
  endtask

  // register map
  function automatic bit is_view(input logic [15:0] addr);
    return addr >= REG_VIEW_BASE && addr < REG_VIEW_BASE + 3 * REG_VIEW_STRIDE
        && addr[5:0] < 6'd48 && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_config(input logic [15:0] addr);
    return addr == REG_ITER_HALVES || addr == REG_SEED || addr == REG_PERTURB
        || addr == REG_PERF_START || is_view(addr);
  endfunction

  function automatic logic [31:0] stored_value(input logic [15:0] addr, input logic [31:0] data);
    if (addr == REG_ITER_HALVES) return data & 32'h0000_00FF;
    if (addr == REG_SEED) return data;
    if (addr == REG_PERTURB) return data & 32'h0000_FFFF;
    if (addr == REG_PERF_START) return data & 32'h0000_01FF;
    if (is_view(addr)) return {{8{data[23]}}, data[23:0]};
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [15:0] addr);
    int entry;
    if (addr == REG_ITER_HALVES) return 32'(DEFAULT_ITER_HALVES);
    if (addr == REG_SEED) return DEFAULT_SEED;
    if (addr == REG_PERTURB) return 32'(DEFAULT_PERTURB);
    if (addr == REG_PERF_START) return 32'(DEFAULT_PERF_START);
    if (addr == REG_ID) return ENGINE_ID;
    if (is_view(addr)) begin
      entry = int'(addr[5:2]);
      if (entry == 0 || entry == 4 || entry == 8) return 32'(UNIT_Q16);
    end
    return 32'h0;
  endfunction

  function automatic logic [15:0] view_addr(input int view, input int entry);
    return REG_VIEW_BASE + 16'(view) * REG_VIEW_STRIDE + 16'(4 * entry);
  endfunction

  task automatic shadow_reset();
    shadow.delete();
    shadow[REG_ITER_HALVES] = reset_value(REG_ITER_HALVES);
    shadow[REG_SEED] = reset_value(REG_SEED);
    shadow[REG_PERTURB] = reset_value(REG_PERTURB);
    shadow[REG_PERF_START] = reset_value(REG_PERF_START);
    for (int view = 0; view < VIEWS; view++)
      for (int entry = 0; entry < 12; entry++)
        shadow[view_addr(view, entry)] = reset_value(view_addr(view, entry));
  endtask

  // four-phase requester
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, output bit completed);
    int waited;
    bit start_write;
    acked = 1'b0;
    completed = 1'b0;
    rdata = 32'h0;
    do
      @(negedge regclk);
    while (!reg_rst_n);
    if (reg_ack) fail("reg_ack high before a request was raised");

    // phase 1
    start_write = write && addr == REG_CTRL && wdata[0];
    if (start_write) start_pending = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_reading = !write;
    reg_req = 1'b1;
    reg_stage = 1;
    reg_raise_cycle = clk_cycles;

    // phase 2
    waited = 0;
    do begin
      @(reg_sample or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        reg_stage = 0;
        last_read_known = 1'b0;
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("no reg_ack within %0d regclk cycles (%s 0x%04h)", REG_TIMEOUT, write ? "write" : "read", addr));
    end while (!reg_ack);
    acked = 1'b1;
    rdata = reg_rdata;
    if (write && last_read_known && rdata !== last_read_data)
      fail($sformatf("reg_rdata %08h after a write, expected the last read data %08h", rdata, last_read_data));
    reg_latency = waited;
    reg_ack_time = $realtime;
    reg_ack_cycle = clk_cycles;
    reg_stage = 2;

    // phase 3
    for (int hold = 0; hold <= reg_hold; hold++) begin
      @(negedge regclk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        reg_stage = 0;
        return;
      end
    end
    reg_req = 1'b0;
    reg_stage = 3;

    // phase 4
    waited = 0;
    do begin
      @(reg_sample or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_stage = 0;
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("reg_ack still high %0d regclk cycles after reg_req fell (0x%04h)", REG_TIMEOUT, addr));
    end while (reg_ack);
    reg_stage = 0;
    reg_reading = 1'b0;
    completed = 1'b1;
    if (!write) begin
      last_read_known = 1'b1;
      last_read_data = rdata;
    end
    if (!start_write) start_pending = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    bit completed;
    reg_access(1'b1, addr, data, rdata, acked, completed);
    if (!completed) fail($sformatf("write of 0x%04h did not complete", addr));
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    bit acked;
    bit completed;
    reg_access(1'b0, addr, 32'h0, data, acked, completed);
    if (!completed) fail($sformatf("read of 0x%04h did not complete", addr));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%04h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic check_shadow(input string what);
    foreach (shadow[addr])
      expect_reg(addr, shadow[addr], what);
  endtask

  task automatic check_reset_values(input string what);
    shadow_reset();
    expect_reg(REG_CTRL, 32'h0, what);
    expect_reg(REG_STATUS, 32'h0, what);
    expect_reg(REG_PERF_CYCLES, 32'h0, what);
    expect_reg(REG_RUN_CYCLES, 32'h0, what);
    expect_reg(REG_ID, ENGINE_ID, what);
    check_shadow(what);
  endtask

  task automatic calibrate_latency();
    logic [31:0] data;
    reg_latency_min = REG_TIMEOUT;
    for (int i = 0; i < 6; i++) begin
      reg_read_word(REG_ID, data);
      if (data !== ENGINE_ID) fail($sformatf("ID reads %08h, expected %08h", data, ENGINE_ID));
      if (reg_latency < reg_latency_min) reg_latency_min = reg_latency;
    end
    if (reg_latency_min < 3) fail($sformatf("acknowledge latency of %0d regclk cycles is shorter than two synchronizers allow", reg_latency_min));
    $display("register acknowledge latency: %0d regclk cycles", reg_latency_min);
  endtask

  // case files
  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("missing case file %s", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    int entries;
    case_name = name;
    dir = {"tests/cases/", name, "/"};
    need_file({dir, "tile.hex"});
    need_file({dir, "regs.hex"});
    need_file({dir, "expect.hex"});
    need_file({dir, "info.hex"});
    for (int i = 0; i < TILE_DEPTH; i++) tile_beats[i] = '1;
    for (int i = 0; i < REG_DEPTH; i++) reg_list[i] = '1;
    for (int i = 0; i < RESULT_BEATS; i++) expect_beats[i] = '1;
    for (int i = 0; i < 4; i++) case_info[i] = '1;
    $readmemh({dir, "tile.hex"}, tile_beats);
    $readmemh({dir, "regs.hex"}, reg_list);
    $readmemh({dir, "expect.hex"}, expect_beats);
    $readmemh({dir, "info.hex"}, case_info);

    // sanity of the files
    case_beats = int'(case_info[3]);
    case_halves = int'(case_info[2]);
    if (case_info[3] === '1 || case_beats < 1 || case_beats > TILE_DEPTH)
      fail($sformatf("info.hex gives %0d tile beats", case_beats));
    if (tile_beats[case_beats - 1] === '1)
      fail($sformatf("tile.hex has fewer than %0d beats", case_beats));
    if (case_beats < TILE_DEPTH && tile_beats[case_beats] !== '1)
      fail($sformatf("tile.hex has more than %0d beats", case_beats));
    if (expect_beats[RESULT_BEATS - 1] === '1)
      fail("expect.hex has fewer than 900 beats");
    entries = 0;
    while (entries < REG_DEPTH && reg_list[entries] !== '1) entries++;
    if (entries == REG_DEPTH) fail("regs.hex has no end marker");
    $display("case %s: %0d tile beats, %0d register writes, ITER_HALVES %0d, STATUS %08h, predicted PERF_CYCLES %0d",
             name, case_beats, entries, case_halves, case_info[1], case_info[0]);
  endtask

  task automatic write_case_regs();
    logic [15:0] addr;
    logic [31:0] data;
    for (int i = 0; i < REG_DEPTH && reg_list[i] !== '1; i++) begin
      addr = reg_list[i][47:32];
      data = reg_list[i][31:0];
      if (addr == REG_CTRL) continue;
      reg_write_word(addr, data);
      if (is_config(addr)) shadow[addr] = stored_value(addr, data);
    end
    check_shadow({"configuration of case ", case_name});
    if (shadow[REG_ITER_HALVES] != 32'(case_halves))
      fail($sformatf("regs.hex sets ITER_HALVES %0d, info.hex says %0d", shadow[REG_ITER_HALVES], case_halves));
  endtask

  // tile stream
  task automatic drive_tile(output bit aborted);
    int index;
    int gap;
    bit taken;
    index = 0;
    gap = 0;
    taken = 1'b0;
    aborted = 1'b0;
    tile_reset_seen = 1'b0;
    while (index < case_beats) begin
      @(negedge clk);
      if (taken) tile_tvalid = 1'b0;
      taken = 1'b0;
      if (!tile_tvalid) begin
        if (gap > 0) begin
          gap--;
        end else begin
          {tile_tlast, tile_tuser, tile_tdata} = tile_beats[index];
          tile_tvalid = 1'b1;
        end
      end
      @(clk_sample);
      if (!rst_n || tile_reset_seen) begin
        aborted = 1'b1;
        break;
      end
      if (tile_tvalid && tile_tready) begin
        index++;
        taken = 1'b1;
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          gap = $urandom_range(gap_max, 1);
          if ($urandom_range(49) == 0) gap = gap * 20;
          if (tile_beats[index - 1][131] && $urandom_range(1) == 0) gap = gap + 150;
        end
      end
    end
    @(negedge clk);
    tile_tvalid = 1'b0;
  endtask

  // a beat that nobody may take
  task automatic offer_junk(input int cycles);
    @(negedge clk);
    tile_tdata = {$urandom, $urandom, $urandom, $urandom};
    tile_tuser = 3'($urandom_range(7));
    tile_tlast = 1'($urandom_range(1));
    tile_tvalid = 1'b1;
    junk_offered = 1'b1;
    repeat (cycles) @(negedge clk);
    tile_tvalid = 1'b0;
    @(clk_sample);
    junk_offered = 1'b0;
  endtask

  // result ready patterns
  task automatic run_ready();
    forever begin
      @(negedge clk);
      case (ready_mode)
        0: res_tready = 1'b1;
        1: res_tready = 1'($urandom_range(1));
        2: begin
          if (res_count == RESULT_BEATS - 1 && res_tvalid && !last_stall) begin
            last_stall = 1'b1;
            ready_low_left = 400;
          end
          if (ready_low_left > 0) begin
            ready_low_left--;
            res_tready = 1'b0;
          end else if (ready_high_left > 0) begin
            ready_high_left--;
            res_tready = 1'b1;
          end else begin
            ready_high_left = $urandom_range(30, 1);
            ready_low_left = ($urandom_range(9) == 0) ? $urandom_range(300, 60) : $urandom_range(6);
            res_tready = 1'b0;
          end
        end
        default: res_tready = 1'b0;
      endcase
    end
  endtask

  // clk domain checks
  task automatic check_result_beat();
    int hx;
    int hy;
    hx = res_count % INTERIOR + 1;
    hy = res_count / INTERIOR + 1;
    if (res_count >= RESULT_BEATS) fail("result beat beyond the 900th");
    if (res_tlast !== (res_count == RESULT_BEATS - 1))
      fail($sformatf("res_tlast is %b on result beat %0d", res_tlast, res_count));
    if (res_tdata !== expect_beats[res_count])
      fail($sformatf("result beat %0d (hx %0d, hy %0d): expected %s, actual %s",
                     res_count, hx, hy, beat_text(expect_beats[res_count]), beat_text(res_tdata)));
  endtask

  task automatic clk_monitor();
    bit tile_waiting;
    bit res_waiting;
    bit last_taken;
    bit took_last;
    bit done_before;
    int reset_samples;
    logic [131:0] tile_held;
    logic [64:0] res_held;
    tile_waiting = 1'b0;
    res_waiting = 1'b0;
    last_taken = 1'b0;
    done_before = 1'b0;
    reset_samples = 0;
    forever begin
      @(clk_sample);
      clk_cycles++;
      if (clk_cycles > watchdog_limit)
        fail($sformatf("watchdog expired after %0d clk cycles", clk_cycles));
      if (!checks_on) continue;
      if ($isunknown({tile_tready, res_tvalid, res_done, scan_out}))
        fail($sformatf("X on a clk domain output: tile_tready %b res_tvalid %b res_done %b scan_out %b",
                       tile_tready, res_tvalid, res_done, scan_out));
      if (res_tvalid && $isunknown({res_tlast, res_tdata})) fail("X on the result beat");

      // clk reset
      if (!rst_n) begin
        reset_samples++;
        if (tile_tready) fail("tile_tready high while rst_n is low");
        if (res_tvalid) fail("res_tvalid high while rst_n is low");
        if (reset_samples >= 2 && res_done) fail("res_done high during the clk reset");
        tile_waiting = 1'b0;
        res_waiting = 1'b0;
        last_taken = 1'b0;
        done_before = res_done;
        clk_reset_event = 1'b0;
        continue;
      end
      reset_samples = 0;

      // tile stream
      if (tile_waiting && !clk_reset_event && !junk_offered && (!tile_tvalid || {tile_tlast, tile_tuser, tile_tdata} !== tile_held))
        fail("tile beat changed while it waited for tile_tready");
      if (tile_tvalid && tile_tready && !load_open)
        fail($sformatf("tile beat taken outside the load (%0d of %0d beats taken before)", tile_taken, load_target));
      // tile_tready may need two cycles to fall after the last beat, but no beat may be taken then
      if (tile_tready && !load_open && clk_cycles > load_end_cycle + 2)
        fail($sformatf("tile_tready high outside the load (%0d of %0d beats taken)", tile_taken, load_target));
      if (tile_tvalid && tile_tready) begin
        tile_taken++;
        if (tile_taken == load_target) begin
          load_open = 1'b0;
          unload_open = 1'b1;
          load_end_cycle = clk_cycles;
        end
      end
      tile_waiting = tile_tvalid && !tile_tready;
      tile_held = {tile_tlast, tile_tuser, tile_tdata};

      // result stream
      took_last = 1'b0;
      if (res_waiting && !clk_reset_event) begin
        if (!res_tvalid) fail($sformatf("res_tvalid fell before result beat %0d was taken", res_count));
        if ({res_tlast, res_tdata} !== res_held) fail($sformatf("result beat %0d changed while it waited for res_tready", res_count));
      end
      if (res_tvalid && !unload_open)
        fail($sformatf("res_tvalid high outside the unload (%0d beats taken)", res_count));
      if (res_tvalid && res_tready) begin
        check_result_beat();
        res_count++;
        if (res_count == RESULT_BEATS) begin
          unload_open = 1'b0;
          took_last = 1'b1;
          last_beat_cycle = clk_cycles;
        end
      end
      res_waiting = res_tvalid && !res_tready;
      res_held = {res_tlast, res_tdata};

      // res_done
      if (last_taken && !res_done) fail("res_done not high in the cycle after the last result beat");
      if (res_done && !done_before && !last_taken) fail("res_done rose without a last result beat before it");
      if (!res_done && done_before && !start_pending && !clk_reset_event) fail("res_done fell without a start");
      last_taken = took_last;
      done_before = res_done;
      clk_reset_event = 1'b0;
    end
  endtask

  task automatic reg_monitor();
    bit ack_before;
    logic [31:0] rdata_before;
    ack_before = 1'b0;
    rdata_before = 32'h0;
    forever begin
      @(reg_sample);
      if (!checks_on) continue;
      if ($isunknown(reg_ack)) fail("X on reg_ack");
      if (!reg_rst_n && reg_ack) fail("reg_ack high while reg_rst_n is low");
      if (reg_ack && $isunknown(reg_rdata)) fail("X on reg_rdata while reg_ack is high");
      if (reg_ack && ack_before && reg_reading && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_before, reg_rdata));
      ack_before = reg_ack && reg_rst_n;
      rdata_before = reg_rdata;
    end
  endtask

  always @(negedge reg_ack)
    if (checks_on && reg_rst_n && reg_req) fail("reg_ack fell while reg_req was still high");

  always @(posedge reg_ack)
    if (checks_on && !reg_req) fail("reg_ack rose without a request");

  always @(negedge rst_n) begin
    clk_reset_event = 1'b1;
    last_read_known = 1'b0;
    load_end_cycle = 0;
    tile_reset_seen = 1'b1;
    load_open = 1'b0;
    unload_open = 1'b0;
    reset_assert_time = $realtime;
    #(SKEW_NS);
    if (checks_on && (tile_tready || res_tvalid))
      fail($sformatf("tile_tready %b res_tvalid %b did not fall when rst_n was asserted", tile_tready, res_tvalid));
  end

  always @(negedge reg_rst_n) begin
    #(SKEW_NS);
    if (checks_on && reg_ack) fail("reg_ack did not fall when reg_rst_n was asserted");
  end

  // runs
  task automatic wait_phase(input int phase);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls++;
      if (polls > 20000) fail($sformatf("STATUS.PHASE never reached %0d (STATUS %08h)", phase, status));
    end while (int'(status[3:2]) != phase);
  endtask

  task automatic start_run(output longint start_raise, output longint start_ack);
    logic [31:0] status;
    res_count = 0;
    tile_taken = 0;
    load_target = case_beats;
    last_stall = 1'b0;
    unload_open = 1'b0;
    load_open = 1'b1;
    reg_write_word(REG_CTRL, 32'h1);
    start_raise = reg_raise_cycle;
    start_ack = reg_ack_cycle;
    if (res_done) fail("res_done still high after the start was acknowledged");
    reg_read_word(REG_STATUS, status);
    if (status !== (ST_BUSY | ST_LOAD))
      fail($sformatf("STATUS after start reads %08h, expected %08h (busy, load, flags clear)", status, ST_BUSY | ST_LOAD));
  endtask

  task automatic wait_results();
    longint limit;
    limit = clk_cycles + 40000 + longint'(case_halves) * PASS_PIXELS * NOMINAL * 4 + (ready_mode == 0 ? 0 : 200000);
    while (res_count < RESULT_BEATS) begin
      @(clk_sample);
      if (clk_cycles > limit) fail($sformatf("only %0d of 900 result beats after %0d clk cycles", res_count, clk_cycles));
    end
    wait_clk(3);
    if (!res_done) fail("res_done low after the last result beat");
  endtask

  task automatic check_end(input logic [31:0] extra_status, input longint start_raise, input longint start_ack, input bit figures);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] perf;
    logic [31:0] run_first;
    logic [31:0] run_second;
    longint low;
    longint high;
    real measured;
    real predicted;
    real pixel_cycles;

    // status
    expected = case_info[1] | extra_status;
    reg_read_word(REG_STATUS, status);
    if (status !== expected)
      fail($sformatf("STATUS after the run reads %08h, expected %08h", status, expected));

    // run cycles, frozen
    reg_read_word(REG_RUN_CYCLES, run_first);
    wait_clk(20);
    reg_read_word(REG_RUN_CYCLES, run_second);
    if (run_first !== run_second) fail($sformatf("RUN_CYCLES moved after the run, %0d then %0d", run_first, run_second));
    low = last_beat_cycle - start_ack - 4;
    high = last_beat_cycle - start_raise + 4;
    if (longint'(run_first) < low || longint'(run_first) > high)
      fail($sformatf("RUN_CYCLES %0d outside %0d..%0d seen at the ports", run_first, low, high));

    // throughput window
    reg_read_word(REG_PERF_CYCLES, perf);
    if (case_halves == 0) begin
      if (perf !== 0) fail($sformatf("PERF_CYCLES reads %0d after a run without half-iterations", perf));
    end else if (perf == 0) begin
      fail("PERF_CYCLES reads 0 after the first half-iteration");
    end else if (case_info[0] != 0) begin
      measured = real'(perf);
      predicted = real'(case_info[0]);
      $display("PERF_CYCLES %0d, predicted %0d (%0.2f%%)", perf, case_info[0], 100.0 * (measured - predicted) / predicted);
      if (measured > predicted * 1.02 || measured < predicted * 0.98)
        fail($sformatf("PERF_CYCLES %0d differs from the predicted %0d by more than 2%%", perf, case_info[0]));

      // the fetch rule fixes every stay at the fetch stage, so the count agrees to the cycle
      if (longint'(perf) > longint'(case_info[0]) + 4 || longint'(perf) + 4 < longint'(case_info[0]))
        fail($sformatf("PERF_CYCLES %0d differs from the fetch rule's %0d by more than 4 cycles", perf, case_info[0]));
    end else if (figures) begin
      fail("the case gives no PERF_CYCLES prediction");
    end
    if (figures) begin
      pixel_cycles = real'(perf) / 200.0;
      $display("FIGURE pixel_cycles %0.2f", pixel_cycles);
      $display("FIGURE pixel_cycles_nominal %0d", NOMINAL);
      $display("throughput: pixel_cycles %0.2f against 1.2 * %0d = %0.2f: %s", pixel_cycles, NOMINAL,
               1.2 * real'(NOMINAL), pixel_cycles <= 1.2 * real'(NOMINAL) ? "met" : "NOT MET");
    end
  endtask

  task automatic run_case(input string name, input bit figures);
    bit aborted;
    longint start_raise;
    longint start_ack;
    load_case(name);
    arm_watchdog(60000 + longint'(case_halves) * PASS_PIXELS * NOMINAL * 5 + (ready_mode == 0 && gap_percent == 0 ? 0 : 400000));
    write_case_regs();
    start_run(start_raise, start_ack);
    drive_tile(aborted);
    if (aborted) fail("tile load aborted");
    wait_results();
    check_end(32'h0, start_raise, start_ack, figures);
    $display("case %s: 900 result beats match, STATUS %08h", name, case_info[1]);
  endtask

  // clk reset tests
  task automatic clk_reset_now(input int hold_cycles, input real release_fraction);
    rst_n = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    #(period_ns * release_fraction);
    rst_n = 1'b1;
    shadow_reset();
  endtask

  task automatic read_status_after_reset(input logic [31:0] expected, input string what);
    logic [31:0] status;
    reg_read_word(REG_STATUS, status);
    if (status !== expected) fail($sformatf("%s: STATUS reads %08h, expected %08h", what, status, expected));
    if (res_done) fail($sformatf("%s: res_done high after the clk reset", what));
  endtask

  task automatic clk_reset_in_load();
    bit aborted;
    longint start_raise;
    longint start_ack;
    int taken_at_reset;
    load_case("quick");
    write_case_regs();
    start_run(start_raise, start_ack);
    fork
      drive_tile(aborted);
      begin
        wait (tile_taken >= 700);
        wait_clk_fraction(0.23);
        taken_at_reset = tile_taken;
        $display("rst_n asserted in the load after %0d tile beats, tile_tvalid %b", tile_taken, tile_tvalid);
        clk_reset_now(25, 0.57);
      end
    join
    if (!aborted) fail("the tile load finished although rst_n was asserted");
    if (tile_taken != taken_at_reset) fail("a tile beat was taken at or after the reset edge");
    read_status_after_reset(32'h0, "reset in the load");
    check_reset_values("registers after a clk reset in the load");
  endtask

  task automatic clk_reset_in_iteration();
    bit aborted;
    longint start_raise;
    longint start_ack;
    load_case("quick");
    write_case_regs();
    reg_write_word(REG_ITER_HALVES, 32'h1);
    start_run(start_raise, start_ack);
    drive_tile(aborted);
    if (aborted) fail("tile load aborted");
    wait_phase(2);
    wait_clk(300);
    wait_clk_fraction(0.61);
    $display("rst_n asserted in the half-iteration");
    clk_reset_now(40, 0.13);
    read_status_after_reset(32'h0, "reset in the half-iteration");
    expect_reg(REG_ITER_HALVES, reset_value(REG_ITER_HALVES), "ITER_HALVES after a clk reset");
    expect_reg(REG_RUN_CYCLES, 32'h0, "RUN_CYCLES after a clk reset");
    wait_clk(500);
  endtask

  task automatic clk_reset_in_unload();
    bit aborted;
    longint start_raise;
    longint start_ack;
    int count_at_reset;
    load_case("quick");
    write_case_regs();
    ready_mode = 1;
    start_run(start_raise, start_ack);
    drive_tile(aborted);
    if (aborted) fail("tile load aborted");
    wait (res_count >= 450);
    while (!(res_tvalid && !res_tready)) @(clk_sample);
    wait_clk_fraction(0.87);
    count_at_reset = res_count;
    $display("rst_n asserted in the unload after %0d result beats, res_tvalid %b res_tready %b", res_count, res_tvalid, res_tready);
    clk_reset_now(18, 0.71);
    if (res_count != count_at_reset) fail("a result beat was taken at or after the reset edge");
    read_status_after_reset(32'h0, "reset in the unload");
    wait_clk(200);
    ready_mode = 0;
  endtask

  // reset injection at one phase of a register access
  task automatic inject_reset(input int phase, input bit regclk_domain, input int hold_cycles);
    case (phase)
      1: begin
        wait (reg_stage == 1);
        #(0.3);
      end
      2: begin
        wait (reg_stage == 1);
        repeat (reg_latency_min - 2) @(reg_sample);
        #(0.5);
      end
      3: begin
        wait (reg_stage == 2);
        #(0.5);
      end
      default: begin
        wait (reg_stage == 3);
        #(0.5);
      end
    endcase
    $display("%s asserted in phase %0d: reg_req %b reg_ack %b", regclk_domain ? "reg_rst_n" : "rst_n", phase, reg_req, reg_ack);
    if (phase <= 2 && !(reg_req && !reg_ack)) fail($sformatf("phase %0d not reached at the reset (reg_req %b reg_ack %b)", phase, reg_req, reg_ack));
    if (phase == 3 && !(reg_req && reg_ack)) fail("phase 3 not reached at the reset");
    if (phase == 4 && !(!reg_req && reg_ack)) fail("phase 4 not reached at the reset");
    if (regclk_domain) begin
      reg_rst_n = 1'b0;
      repeat (hold_cycles) @(posedge regclk);
      #(1.3);
      reg_rst_n = 1'b1;
    end else begin
      reset_assert_time = $realtime;
      clk_reset_now(hold_cycles, 0.37);
    end
  endtask

  task automatic clk_reset_in_access(input int phase, input logic [15:0] addr, input logic [31:0] data, input int hold_cycles);
    logic [31:0] rdata;
    logic [31:0] readback;
    bit acked;
    bit completed;
    realtime assert_time;
    realtime ack_time;
    bit lenient;
    reg_hold = (phase == 3) ? 3 : 0;
    fork
      reg_access(1'b1, addr, data, rdata, acked, completed);
      begin
        inject_reset(phase, 1'b0, hold_cycles);
      end
    join
    reg_hold = 0;
    assert_time = reset_assert_time;
    ack_time = reg_ack_time;
    if (!completed) fail($sformatf("write in phase %0d did not complete across the clk reset", phase));

    // first access after the reset
    reg_read_word(addr, readback);
    if (phase >= 3) begin
      if (readback !== reset_value(addr))
        fail($sformatf("clk reset in phase %0d: 0x%04h reads %08h, expected the reset value %08h", phase, addr, readback, reset_value(addr)));
    end else begin
      lenient = ack_time - assert_time < 3.0 * REGCLK_PERIOD_NS;
      $display("clk reset in phase %0d: acknowledge %0.3f ns after the reset, 0x%04h reads %08h", phase, ack_time - assert_time, addr, readback);
      if (lenient && readback === reset_value(addr)) begin
        $display("write acknowledged within three regclk periods of the reset was lost; repeating it");
        reg_write_word(addr, data);
        reg_read_word(addr, readback);
      end
      if (readback !== stored_value(addr, data))
        fail($sformatf("clk reset in phase %0d: 0x%04h reads %08h, expected the written %08h", phase, addr, readback, stored_value(addr, data)));
    end
    shadow[addr] = readback;
    check_shadow($sformatf("registers after a clk reset in phase %0d", phase));
    read_status_after_reset(32'h0, $sformatf("clk reset in phase %0d", phase));
  endtask

  // a start that follows a short reset at once must run exactly once
  task automatic clk_reset_short_pulse();
    logic [31:0] status;
    load_case("quick");
    res_count = 0;
    tile_taken = 0;
    load_target = case_beats;
    unload_open = 1'b0;
    @(posedge regclk);
    #(0.5);
    rst_n = 1'b0;
    #(1.0);
    rst_n = 1'b1;
    shadow_reset();
    load_open = 1'b1;
    reg_write_word(REG_CTRL, 32'h1);
    reg_read_word(REG_STATUS, status);
    $display("start right after a 1 ns rst_n pulse: STATUS %08h", status);
    if (status !== (ST_BUSY | ST_LOAD))
      fail($sformatf("start after a 1 ns rst_n pulse: STATUS %08h, expected %08h (one run, in the load)", status, ST_BUSY | ST_LOAD));
    wait_clk_fraction(0.44);
    clk_reset_now(10, 0.5);
    read_status_after_reset(32'h0, "reset in an empty load");
  endtask

  task automatic test_clk_reset();
    ready_mode = 0;
    clk_reset_in_load();
    clk_reset_in_iteration();
    clk_reset_in_unload();
    clk_reset_in_access(1, REG_SEED, 32'hA5C3_1E77, 12);
    clk_reset_in_access(2, REG_PERTURB, 32'h0000_1234, 37);
    clk_reset_in_access(3, REG_PERF_START, 32'h0000_00C8, 5);
    clk_reset_in_access(4, view_addr(1, 4), 32'h00AB_CDEF, 64);
    clk_reset_short_pulse();
    check_reset_values("registers after the last clk reset");
    run_case("quick", 1'b0);
  endtask

  // regclk reset tests
  task automatic reg_reset_in_access(input int phase, input bit write, input logic [15:0] addr, input logic [31:0] data,
                                     input int hold_cycles, output bit acked);
    logic [31:0] rdata;
    bit completed;
    reg_hold = (phase == 3) ? 3 : 0;
    fork
      reg_access(write, addr, data, rdata, acked, completed);
      inject_reset(phase, 1'b1, hold_cycles);
    join
    reg_hold = 0;
    if (completed) fail($sformatf("access in phase %0d completed across reg_rst_n", phase));
  endtask

  task automatic reg_reset_config(input int phase, input logic [15:0] addr, input logic [31:0] data, input int hold_cycles);
    logic [31:0] readback;
    logic [31:0] previous;
    bit acked;
    previous = shadow[addr];
    reg_reset_in_access(phase, 1'b1, addr, data, hold_cycles, acked);
    reg_read_word(addr, readback);
    $display("reg_rst_n in phase %0d: 0x%04h reads %08h", phase, addr, readback);
    if (phase == 1) begin
      if (readback !== previous && readback !== stored_value(addr, data))
        fail($sformatf("reg_rst_n in phase 1: 0x%04h reads %08h, neither %08h nor %08h", addr, readback, previous, stored_value(addr, data)));
    end else if (readback !== stored_value(addr, data)) begin
      fail($sformatf("reg_rst_n in phase %0d: 0x%04h reads %08h, expected the written %08h", phase, addr, readback, stored_value(addr, data)));
    end
    shadow[addr] = readback;
  endtask

  task automatic reads_with_reg_reset();
    bit acked;
    logic [31:0] status;
    for (int phase = 1; phase <= 4; phase++) begin
      reg_reset_in_access(phase, 1'b0, REG_STATUS, 32'h0, 2 + phase, acked);
      reg_read_word(REG_STATUS, status);
      if (status[0] !== 1'b1 || (status & ST_STICKY) !== 0)
        fail($sformatf("STATUS %08h after reg_rst_n in a read during the run", status));
    end
  endtask

  task automatic reg_reset_start(input int phase, input int hold_cycles);
    bit acked;
    bit aborted;
    logic [31:0] status;
    longint start_raise;
    longint start_ack;
    load_case("quick");
    write_case_regs();
    res_count = 0;
    tile_taken = 0;
    load_target = case_beats;
    unload_open = 1'b0;
    load_open = 1'b1;
    reg_reset_in_access(phase, 1'b1, REG_CTRL, 32'h1, hold_cycles, acked);
    start_raise = reg_raise_cycle;
    reg_read_word(REG_STATUS, status);
    start_ack = reg_ack_cycle;
    $display("reg_rst_n in phase %0d of a start: STATUS %08h", phase, status);
    if (phase == 1 && status[0] === 1'b0 && (status & ST_STICKY) === 32'h0) begin
      start_run(start_raise, start_ack);
    end else if (status !== (ST_BUSY | ST_LOAD)) begin
      fail($sformatf("reg_rst_n in phase %0d of a start: STATUS %08h, expected %08h (one run, in the load)", phase, status, ST_BUSY | ST_LOAD));
    end
    fork
      begin
        drive_tile(aborted);
        if (aborted) fail("tile load aborted");
        wait_results();
      end
      if (phase == 2) reads_with_reg_reset();
    join
    check_end(32'h0, start_raise, start_ack, 1'b0);
    $display("run started under reg_rst_n in phase %0d: 900 result beats match", phase);
  endtask

  task automatic test_reg_reset();
    ready_mode = 1;
    load_case("quick");
    write_case_regs();
    reg_reset_config(1, REG_SEED, 32'h1357_9BDF, 3);
    reg_reset_config(2, REG_PERTURB, 32'h0000_4C2D, 5);
    reg_reset_config(3, REG_PERF_START, 32'h0000_0031, 2);
    reg_reset_config(4, view_addr(2, 11), 32'h0080_0001, 7);
    check_shadow("registers after the reg_rst_n tests");
    reg_reset_start(2, 4);
    reg_reset_start(3, 3);
    reg_reset_start(4, 6);
    reg_reset_start(1, 2);
  endtask

  // accesses against a running engine
  task automatic busy_writes(input logic [31:0] salt);
    reg_write_word(REG_ITER_HALVES, 32'h0000_0005 ^ (salt & 32'h3));
    reg_write_word(REG_SEED, 32'hDEAD_BEEF ^ salt);
    reg_write_word(REG_PERTURB, 32'h0000_1111 ^ salt);
    reg_write_word(REG_PERF_START, 32'h0000_0007 ^ (salt & 32'hF));
    reg_write_word(view_addr(0, 0), 32'h0002_0000 ^ salt);
    reg_write_word(view_addr(1, 10), 32'h0012_3456 ^ salt);
    reg_write_word(view_addr(2, 11), 32'h00FE_DCBA ^ salt);
    reg_write_word(REG_CTRL, 32'h1);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_RUN_CYCLES, 32'h0);
    reg_write_word(REG_PERF_CYCLES, 32'h1234_5678);
    reg_write_word(REG_ID, 32'h0);
  endtask

  task automatic busy_watch(input int phase, inout logic [31:0] run_before, inout logic [31:0] perf_seen, inout int phase_seen);
    logic [31:0] status;
    logic [31:0] run_cycles;
    logic [31:0] perf;
    reg_read_word(REG_STATUS, status);
    if (status[0] !== 1'b1 && res_count < RESULT_BEATS) fail($sformatf("STATUS %08h not busy during the run", status));
    if (status[0] === 1'b1 && int'(status[3:2]) < phase_seen)
      fail($sformatf("STATUS.PHASE went back from %0d to %0d", phase_seen, status[3:2]));
    if (status[0] === 1'b1) phase_seen = int'(status[3:2]);
    if (status[0] === 1'b1 && phase >= 0 && (status & (ST_START_IGNORED | ST_WRITE_IGNORED)) !== (ST_START_IGNORED | ST_WRITE_IGNORED))
      fail($sformatf("STATUS %08h lacks START_IGNORED or WRITE_IGNORED after writes while busy", status));
    reg_read_word(REG_RUN_CYCLES, run_cycles);
    if (run_cycles <= run_before) fail($sformatf("RUN_CYCLES went from %0d to %0d during the run", run_before, run_cycles));
    run_before = run_cycles;
    reg_read_word(REG_PERF_CYCLES, perf);
    if (perf_seen != 0 && perf !== perf_seen) fail($sformatf("PERF_CYCLES changed from %0d to %0d", perf_seen, perf));
    if (status[0] === 1'b1 && int'(status[3:2]) == 1 && perf !== 0) fail($sformatf("PERF_CYCLES %0d during the load", perf));
    perf_seen = perf;
  endtask

  task automatic test_busy();
    logic [31:0] run_before;
    logic [31:0] perf_seen;
    int phase_seen;
    bit aborted;
    longint start_raise;
    longint start_ack;
    logic [15:0] unmapped [18] = '{16'h0024, 16'h0028, 16'h0040, 16'h00FC, 16'h0130, 16'h0134,
                                   16'h0170, 16'h01B0, 16'h01C0, 16'h0200, 16'h1000, 16'hFFFC,
                                   16'h0001, 16'h0006, 16'h000B, 16'h0011, 16'h0103, 16'h0152};

    // idle register map
    calibrate_latency();
    check_reset_values("reset values");
    foreach (unmapped[i]) reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) expect_reg(unmapped[i], 32'h0, "unmapped address");
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_PERF_CYCLES, 32'hFFFF_FFFF);
    reg_write_word(REG_RUN_CYCLES, 32'hFFFF_FFFF);
    reg_write_word(REG_ID, 32'h0);
    check_reset_values("read-only registers after writes");
    reg_write_word(REG_ITER_HALVES, 32'hFFFF_FF03);
    reg_write_word(REG_PERTURB, 32'hFFFF_ABCD);
    reg_write_word(REG_PERF_START, 32'hFFFF_FE55);
    reg_write_word(view_addr(0, 3), 32'h1280_0000);
    reg_write_word(view_addr(1, 9), 32'hFF7F_FFFF);
    shadow[REG_ITER_HALVES] = 32'h03;
    shadow[REG_PERTURB] = 32'hABCD;
    shadow[REG_PERF_START] = 32'h055;
    shadow[view_addr(0, 3)] = 32'hFF80_0000;
    shadow[view_addr(1, 9)] = 32'h007F_FFFF;
    check_shadow("register widths");
    offer_junk(60);

    // writes, starts and reads while busy
    load_case("edges");
    arm_watchdog(200000 + longint'(case_halves) * PASS_PIXELS * NOMINAL * 6);
    write_case_regs();
    ready_mode = 1;
    start_run(start_raise, start_ack);
    run_before = 0;
    perf_seen = 0;
    phase_seen = 1;
    fork
      begin
        drive_tile(aborted);
        if (aborted) fail("tile load aborted");
        wait_results();
      end
      begin
        busy_writes(32'h0);
        busy_watch(1, run_before, perf_seen, phase_seen);
        wait (!load_open);
        wait_clk(4);
        offer_junk(80);
        wait_phase(2);
        busy_writes(32'h0101_0101);
        while (res_count == 0) busy_watch(2, run_before, perf_seen, phase_seen);
        busy_writes(32'h0202_0202);
        busy_watch(3, run_before, perf_seen, phase_seen);
      end
    join
    check_end(ST_START_IGNORED | ST_WRITE_IGNORED, start_raise, start_ack, 1'b0);
    if (case_halves > 0 && perf_seen !== 0) expect_reg(REG_PERF_CYCLES, perf_seen, "PERF_CYCLES after the run");
    check_shadow("configuration after writes while busy");
    expect_reg(REG_ID, ENGINE_ID, "ID after writes");
    $display("busy: writes and starts dropped, 900 result beats match");

    // flags clear at the next start
    ready_mode = 0;
    run_case("quick", 1'b0);
  endtask

  // held words and read data left by the run before must not reach the next one
  task automatic test_steep();
    run_case("steep", 1'b0);
    run_case("shrink", 1'b0);
    run_case("shrink2", 1'b0);
  endtask

  task automatic test_tlast();
    run_case("quick", 1'b0);
    run_case("tlast", 1'b0);
    run_case("quick", 1'b0);
  endtask

  // main
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tile_tdata = '0;
    tile_tvalid = 1'b0;
    tile_tlast = 1'b0;
    tile_tuser = '0;
    res_tready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    checks_on = 1'b0;
    clk_cycles = 0;
    watchdog_limit = 100000;
    load_open = 1'b0;
    unload_open = 1'b0;
    load_target = 0;
    tile_taken = 0;
    res_count = 0;
    last_beat_cycle = 0;
    start_pending = 1'b0;
    load_end_cycle = 0;
    last_read_known = 1'b0;
    last_read_data = 32'h0;
    clk_reset_event = 1'b0;
    tile_reset_seen = 1'b0;
    junk_offered = 1'b0;
    ready_mode = 0;
    ready_low_left = 0;
    ready_high_left = 0;
    last_stall = 1'b0;
    gap_percent = 0;
    gap_max = 1;
    reg_stage = 0;
    reg_hold = 0;
    reg_latency = 0;
    reg_latency_min = 0;
    reg_reading = 1'b0;
    case_name = "none";
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;
    case (test_name)
      "workload": reg_offset_ns = 1.371;
      "workload2": reg_offset_ns = 0.533;
      "edges": reg_offset_ns = 2.719;
      "steep": reg_offset_ns = 3.157;
      "clk_reset": reg_offset_ns = 1.093;
      "reg_reset": reg_offset_ns = 2.261;
      "busy": reg_offset_ns = 0.777;
      "backpressure": reg_offset_ns = 3.611;
      "tlast": reg_offset_ns = 1.949;
      default: reg_offset_ns = 1.001;
    endcase
    $display("test %s: clk period %0.3f ns, regclk period %0.1f ns with offset %0.3f ns, LANES %0d",
             test_name, clk_high_ns + clk_low_ns, REGCLK_PERIOD_NS, reg_offset_ns, LANES);

    fork
      run_clk();
      run_regclk();
      clk_monitor();
      reg_monitor();
      run_ready();
    join_none

    // power-on reset
    wait_clk(6);
    checks_on = 1'b1;
    wait_clk(4);
    #(0.29);
    reg_rst_n = 1'b1;
    wait_clk(3);
    #(0.17);
    rst_n = 1'b1;

    // the reset tests make their own accesses in the first regclk cycle after a reset
    repeat (4) @(posedge regclk);

    case (test_name)
      "workload": run_case("workload", 1'b1);
      "workload2": run_case("workload2", 1'b0);
      "edges": run_case("edges", 1'b0);
      "steep": test_steep();
      "clk_reset": begin
        arm_watchdog(400000);
        calibrate_latency();
        test_clk_reset();
      end
      "reg_reset": begin
        arm_watchdog(400000);
        calibrate_latency();
        test_reg_reset();
      end
      "busy": begin
        arm_watchdog(400000);
        test_busy();
      end
      "backpressure": begin
        ready_mode = 2;
        gap_percent = 30;
        gap_max = 4;
        run_case("edges", 1'b0);
        ready_mode = 0;
        gap_percent = 0;
      end
      "tlast": test_tlast();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    $display("BENCH PASS");
    $finish;
  end

endmodule
