module sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_accepted,
  input  logic [7:0] cfg_iter_halves,
  input  logic       load_done,
  input  logic       pass_done,
  input  logic       unload_done,
  output logic       run_start,
  output logic       load_start,
  output logic       pass_start,
  output logic       pass_color,
  output logic       first_pass,
  output logic       unload_start,
  output logic       busy,
  output logic       done,
  output logic [1:0] phase,
  output logic [7:0] halves_done
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_LOAD = 2'd1;
  localparam logic [1:0] PHASE_ITERATE = 2'd2;
  localparam logic [1:0] PHASE_UNLOAD = 2'd3;

  logic [7:0] halves_next;

  assign halves_next = halves_done + 8'd1;
  assign busy = (phase != PHASE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      done <= 1'b0;
      halves_done <= 8'd0;
      pass_color <= 1'b0;
      first_pass <= 1'b0;
      run_start <= 1'b0;
      load_start <= 1'b0;
      pass_start <= 1'b0;
      unload_start <= 1'b0;
    end else begin
      run_start <= 1'b0;
      load_start <= 1'b0;
      pass_start <= 1'b0;
      unload_start <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          if (start_accepted) begin
            phase <= PHASE_LOAD;
            done <= 1'b0;
            halves_done <= 8'd0;
            pass_color <= 1'b0;
            first_pass <= 1'b0;
            run_start <= 1'b1;
            load_start <= 1'b1;
          end
        end

        PHASE_LOAD: begin
          if (load_done) begin
            if (cfg_iter_halves == 8'd0) begin
              phase <= PHASE_UNLOAD;
              unload_start <= 1'b1;
            end else begin
              phase <= PHASE_ITERATE;
              pass_color <= 1'b0;
              first_pass <= 1'b1;
              pass_start <= 1'b1;
            end
          end
        end

        PHASE_ITERATE: begin
          if (pass_done) begin
            halves_done <= halves_next;
            first_pass <= 1'b0;
            if (halves_next == cfg_iter_halves) begin
              phase <= PHASE_UNLOAD;
              unload_start <= 1'b1;
            end else begin
              pass_color <= ~pass_color;
              pass_start <= 1'b1;
            end
          end
        end

        default: begin
          if (unload_done) begin
            phase <= PHASE_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
