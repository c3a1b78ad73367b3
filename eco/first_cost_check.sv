module first_cost_check
  import mvs_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        pass_start,
  input logic        cost_valid_q,
  input logic [2:0]  cost_index_q,
  input logic [11:0] candidate_cost,
  input logic        result_valid,
  input logic        result_last,
  input logic [63:0] result,
  input logic [11:0] first_cost,
  input logic        pixel_changed
);

  localparam int DEPTH = 4;
  localparam int SHOWN = 10;

  // pixel being scored
  bit          scoring;
  logic [11:0] own_cost;
  logic [11:0] best_cost;
  int          improvements;
  bit          equal_seen;

  // scored pixels waiting for their result
  logic [11:0] queue_own [DEPTH];
  logic [11:0] queue_best [DEPTH];
  int          queue_improvements [DEPTH];
  bit          queue_equal [DEPTH];
  int          head;
  int          count;

  bit   reset_seen;
  bit   pulse_free;
  bit   pulse_due;
  bit   pulse_expected;
  int   pixels;
  int   changed;
  int   last_changed;
  int   improved_twice;
  int   equal_kept;
  int   failures;
  int   shown [string];

  initial begin
    reset_seen = 1'b0;
    pulse_free = 1'b0;
    pulse_due = 1'b0;
    pixels = 0;
    changed = 0;
    last_changed = 0;
    improved_twice = 0;
    equal_kept = 0;
    failures = 0;
  end

  // the first few failures of each kind
  task automatic fail(input string kind, input string message);
    failures++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= SHOWN)
      $error("FIRST COST FAIL: %s: %s at %0.3f ns", kind, message, $realtime);
  endtask

  task automatic flush();
    scoring = 1'b0;
    head = 0;
    count = 0;
    pulse_due = 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      pulse_free = 1'b1;
      flush();
    end else if (reset_seen) begin
      // pulse for the result of the cycle before
      // pixel_changed has no reset, so it is not judged in the cycle after one
      if (pulse_free)
        pulse_free = 1'b0;
      else if (pulse_due && pixel_changed !== pulse_expected)
        fail("pulse", $sformatf("pixel_changed is %b one cycle after a result, expected %b", pixel_changed, pulse_expected));
      else if (!pulse_due && pixel_changed !== 1'b0)
        fail("pulse", $sformatf("pixel_changed is %b without a result one cycle before", pixel_changed));
      pulse_due = 1'b0;

      if (pass_start) begin
        flush();
      end else begin
        if (result_valid === 1'b1) begin
          if (count == 0) begin
            fail("order", "a result with no pixel scored");
          end else begin
            if (first_cost !== queue_own[head])
              fail("first_cost", $sformatf("held cost %03h at the result, candidate 0 scored %03h", first_cost, queue_own[head]));
            if (result[11:0] !== queue_best[head])
              fail("cost", $sformatf("result cost %03h, lowest candidate cost %03h", result[11:0], queue_best[head]));
            pulse_due = 1'b1;
            pulse_expected = queue_improvements[head] > 0;
            pixels++;
            if (pulse_expected) changed++;
            if (pulse_expected && result_last === 1'b1) last_changed++;
            if (queue_improvements[head] >= 2) improved_twice++;
            if (!pulse_expected && queue_equal[head]) equal_kept++;
            head = (head + 1) % DEPTH;
            count--;
          end
        end

        // candidates in order, a pixel at a time
        if (cost_valid_q === 1'b1) begin
          if (cost_index_q == 3'd0) begin
            if (scoring) fail("order", "candidate 0 before the last candidate of the pixel before");
            scoring = 1'b1;
            own_cost = candidate_cost;
            best_cost = candidate_cost;
            improvements = 0;
            equal_seen = 1'b0;
          end else if (!scoring) begin
            fail("order", $sformatf("candidate %0d with no candidate 0 before it", cost_index_q));
          end else begin
            if (candidate_cost < best_cost) begin
              best_cost = candidate_cost;
              improvements++;
            end
            if (candidate_cost == own_cost) equal_seen = 1'b1;
          end
          if (scoring && cost_index_q == 3'(CANDIDATES - 1)) begin
            if (count == DEPTH) begin
              fail("order", "more scored pixels than results");
            end else begin
              queue_own[(head + count) % DEPTH] = own_cost;
              queue_best[(head + count) % DEPTH] = best_cost;
              queue_improvements[(head + count) % DEPTH] = improvements;
              queue_equal[(head + count) % DEPTH] = equal_seen;
              count++;
            end
            scoring = 1'b0;
          end
        end
      end
    end
  end

  final begin
    $display("first_cost_check: pixels %0d, changed %0d, last_changed %0d, improved_twice %0d, equal_kept %0d",
             pixels, changed, last_changed, improved_twice, equal_kept);
    if (!reset_seen)
      $display("FIRST COST FAIL: rst_n never reached the select unit");
    else if (failures > 0)
      $display("FIRST COST FAIL: %0d failures in %0d results", failures, pixels);
    else
      $display("FIRST COST PASS: %0d results, first_cost and pixel_changed as scored", pixels);
  end

endmodule

bind candidate_select first_cost_check u_first_cost_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .pass_start     (pass_start),
  .cost_valid_q   (cost_valid_q),
  .cost_index_q   (cost_index_q),
  .candidate_cost (candidate_cost),
  .result_valid   (result_valid),
  .result_last    (result_last),
  .result         (result),
  .first_cost     (first_cost),
  .pixel_changed  (pixel_changed)
);
