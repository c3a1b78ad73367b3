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

  logic       history_valid;
  logic [1:0] pulse_history;
  logic [1:0] phase_before;
  logic       start_before;
  logic [7:0] halves_before;
  logic [8:0] last_before;
  int         pulses;
  int         pulse_age;
  int         cycles;
  int         starts;
  int         loads;
  int         failures;
  int         margin_min;
  int         value_max;

  initial begin
    history_valid = 1'b0;
    cycles = 0;
    starts = 0;
    loads = 0;
    failures = 0;
    margin_min = 1000000;
    value_max = 0;
  end

  task automatic fail(input string message);
    failures++;
    $display("CHANGED TIMING FAIL: %s at %0.3f ns", message, $realtime);
  endtask

  // values before the edge, compared with those after it
  always @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else begin
      if (history_valid) begin
        cycles++;
        if (phase_before == 2'd0 && start_before) begin
          starts++;
          if (changed_last != 9'd0)
            fail($sformatf("CHANGED reads %0d after a run start", changed_last));
        end else if (halves_done == halves_before + 8'd1) begin
          loads++;
          if (pulse_history[0])
            fail("pixel_changed in the cycle in which HALVES_DONE counts");
          if (pulse_history[1])
            fail("pixel_changed one cycle before HALVES_DONE counts");
          if (changed_last > 9'd450)
            fail($sformatf("CHANGED took %0d, more than the 450 pixels of a half", changed_last));
          if (int'(changed_last) != pulses)
            fail($sformatf("CHANGED took %0d, but %0d pulses came since pass_start", changed_last, pulses));
          if (pulse_age < margin_min)
            margin_min = pulse_age;
          if (int'(changed_last) > value_max)
            value_max = int'(changed_last);
          $display("changed_timing: half %0d loads %0d, last pulse %0d cycles before the load",
                   halves_done, changed_last, pulse_age);
        end else if (changed_last != last_before) begin
          fail($sformatf("CHANGED moved from %0d to %0d while HALVES_DONE held", last_before, changed_last));
        end
      end

      history_valid <= 1'b1;
      phase_before <= phase;
      start_before <= start_accepted;
      halves_before <= halves_done;
      last_before <= changed_last;
    end
  end

  // pulses since pass_start and the age of the newest one, in cycles before the edge
  always @(posedge clk) begin
    if (!rst_n || pass_start) begin
      pulses <= 0;
      pulse_age <= 1000000;
    end else begin
      pulses <= pulses + int'(pixel_changed);
      pulse_age <= pixel_changed ? 0 : pulse_age + 1;
    end
    pulse_history <= {pulse_history[0], pixel_changed};
  end

  // a run without a finished half-iteration checks only the clear and the hold
  final begin
    if (cycles == 0)
      $display("CHANGED TIMING FAIL: no clk cycle out of reset was checked");
    else if (failures == 0 && loads == 0)
      $display("CHANGED TIMING PASS: %0d cycles, %0d run starts, no half-iteration counted", cycles, starts);
    else if (failures == 0)
      $display("CHANGED TIMING PASS: %0d cycles, %0d run starts, %0d loads, largest %0d, newest pulse at least %0d cycles before a load",
               cycles, starts, loads, value_max, margin_min);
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
