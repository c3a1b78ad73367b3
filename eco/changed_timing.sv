module changed_timing (
  input logic       clk,
  input logic       rst_n,
  input logic       start_accepted,
  input logic       pass_start,
  input logic       pixel_changed,
  input logic [1:0] phase,
  input logic [7:0] halves_done,
  input logic [8:0] changed_last
);

  localparam int SHOWN = 10;
  localparam int NO_PULSE = 1000000;

  bit         reset_seen;
  bit         reset_before;
  bit         start_before;
  bit         start_two_before;
  bit         pulse_before;
  bit         counting;
  bit         counted;
  logic [7:0] halves_before;
  logic [8:0] last_before;
  int         pulses;
  int         pulse_age;
  int         cycles;
  int         starts;
  int         resets;
  int         loads;
  int         failures;
  int         shown [string];
  int         margin_min;
  int         value_max;

  initial begin
    reset_seen = 1'b0;
    reset_before = 1'b0;
    cycles = 0;
    starts = 0;
    resets = 0;
    loads = 0;
    failures = 0;
    margin_min = NO_PULSE;
    value_max = 0;
  end

  // the first few failures of each kind
  task automatic fail(input string kind, input string message);
    failures++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= SHOWN)
      $error("CHANGED TIMING FAIL: %s: %s at %0.3f ns", kind, message, $realtime);
  endtask

  // Signals read here hold the values of the cycle that the edge ends, the
  // _before copies those of the cycle ahead of it.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_seen && !reset_before) resets++;
      reset_seen = 1'b1;
      reset_before = 1'b1;
      start_before = 1'b0;
      start_two_before = 1'b0;
      pulse_before = 1'b0;
      counting = 1'b0;
      pulses = 0;
      pulse_age = NO_PULSE;
      halves_before = halves_done;
      last_before = changed_last;
    end else if (reset_seen) begin
      cycles++;
      counted = !start_before && halves_done === halves_before + 8'd1;

      // CHANGED against the cycle before
      if (reset_before) begin
        if (changed_last !== 9'd0)
          fail("reset", $sformatf("CHANGED reads %0d in the cycle after rst_n", changed_last));
      end else if (start_two_before) begin
        if (changed_last !== 9'd0)
          fail("start", $sformatf("CHANGED reads %0d two cycles after a run start", changed_last));
      end else if (counted) begin
        loads++;
        if (pulse_before)
          fail("count", "pixel_changed in the cycle in which HALVES_DONE counts");
        if (pulses > 450)
          fail("pixels", $sformatf("%0d pulses in one half-iteration of 450 pixels", pulses));
        if (changed_last !== 9'(pulses))
          fail("value", $sformatf("CHANGED took %0d, but %0d pulses came since pass_start", changed_last, pulses));
        if (pulse_age < margin_min)
          margin_min = pulse_age;
        if (int'(changed_last) > value_max)
          value_max = int'(changed_last);
      end else if (changed_last !== last_before) begin
        if (start_before)
          fail("start", $sformatf("CHANGED moved from %0d to %0d in the cycle after a run start", last_before, changed_last));
        else
          fail("hold", $sformatf("CHANGED moved from %0d to %0d while HALVES_DONE held", last_before, changed_last));
      end

      // pulses from the cycle after pass_start up to the cycle before the count
      if (counted)
        counting = 1'b0;
      if (pixel_changed !== 1'b0 && !(counting && pixel_changed === 1'b1))
        fail("window", $sformatf("pixel_changed is %b between a count of HALVES_DONE and the next pass_start", pixel_changed));
      if (pass_start) begin
        counting = 1'b1;
        pulses = 0;
        pulse_age = NO_PULSE;
      end else if (pixel_changed === 1'b1) begin
        pulses++;
        pulse_age = 0;
      end else if (pulse_age < NO_PULSE) begin
        pulse_age++;
      end

      if (phase === 2'd0 && start_accepted === 1'b1)
        starts++;
      reset_before = 1'b0;
      start_two_before = start_before;
      start_before = phase === 2'd0 && start_accepted === 1'b1;
      pulse_before = pixel_changed === 1'b1;
      halves_before = halves_done;
      last_before = changed_last;
    end
  end

  final begin
    if (cycles == 0)
      $display("CHANGED TIMING FAIL: no clk cycle out of reset was checked");
    else if (failures > 0)
      $display("CHANGED TIMING FAIL: %0d failures in %0d cycles", failures, cycles);
    else if (loads == 0)
      $display("CHANGED TIMING PASS: %0d cycles, %0d run starts, %0d clk resets after the first, no half-iteration counted",
               cycles, starts, resets);
    else
      $display("CHANGED TIMING PASS: %0d cycles, %0d run starts, %0d clk resets after the first, %0d loads, largest %0d, latest pulse at count-%0d",
               cycles, starts, resets, loads, value_max, margin_min);
  end

endmodule

bind sequencer changed_timing u_changed_timing (
  .clk            (clk),
  .rst_n          (rst_n),
  .start_accepted (start_accepted),
  .pass_start     (pass_start),
  .pixel_changed  (pixel_changed),
  .phase          (phase),
  .halves_done    (halves_done),
  .changed_last   (changed_last)
);
