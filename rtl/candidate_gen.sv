module candidate_gen
  import mvs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run_start,
  input  logic         pass_start,
  input  logic         pass_color,
  input  logic [31:0]  cfg_seed,
  input  logic [15:0]  cfg_perturb,
  output logic [1:0]   gen_rd_en,
  output logic [7:0]   gen_rd_addr_red,
  output logic [7:0]   gen_rd_addr_black,
  input  logic [1:0]   gen_rd_grant,
  input  logic [127:0] hyp_rd_data_red,
  input  logic [127:0] hyp_rd_data_black,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [8:0]   cand_pass_index,
  output logic [4:0]   cand_hx,
  output logic [4:0]   cand_hy,
  output logic [2:0]   cand_index,
  output logic [51:0]  cand_plane,
  output logic         cand_last,
  output logic [63:0]  cand_partner,
  output logic         cand_partner_halo
);

  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;
  localparam int LFSR_STEPS = 24;
  localparam logic [2:0] READ_OPS = 3'd5;
  localparam logic [8:0] LAST_PIXEL = 9'(PASS_PIXELS - 1);

  function automatic logic [31:0] lfsr_advance(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < LFSR_STEPS; step++)
      next = (next >> 1) ^ ({32{next[0]}} & LFSR_TAPS);
    return next;
  endfunction

  function automatic logic [23:0] field_shift(input logic [7:0] field, input logic [3:0] shift);
    return {{16{field[7]}}, field} << shift;
  endfunction

  // pixel order
  logic       color;
  logic       pass_active;
  logic [4:0] next_hx;
  logic [4:0] next_hy;
  logic [8:0] next_index;
  logic       job_start;

  // fetch job
  logic       job_active;
  logic [4:0] job_hx;
  logic [4:0] job_hy;
  logic [2:0] read_op;
  logic       read_mem;
  logic [3:0] read_column;
  logic [4:0] read_y;
  logic       read_granted;
  logic       capture_valid;
  logic [2:0] capture_op;
  logic       capture_mem;
  logic       capture_half;
  logic [127:0] capture_word;
  logic [51:0] capture_plane;
  logic [63:0] capture_other;
  logic       reads_done;
  logic [1:0] perturb_step;

  // perturbation
  logic [31:0] lfsr;
  logic [31:0] lfsr_next;
  logic [3:0]  shift_ab;
  logic [3:0]  shift_c;
  logic [23:0] delta_a;
  logic [23:0] delta_b;
  logic [23:0] delta_c;
  logic        delta_load;
  logic        delta_clk;
  logic [51:0] own_plane;
  logic [23:0] sum_a;
  logic [23:0] sum_b;
  logic [23:0] sum_c;
  logic [15:0] new_a;
  logic [15:0] new_b;
  logic [19:0] new_c;

  // pixel buffers
  logic [1:0]  full;
  logic        fill_ptr;
  logic        emit_ptr;
  logic [2:0]  emit_index;
  logic [1:0][CANDIDATES-1:0][51:0] buf_plane;
  logic [1:0][63:0] buf_partner;
  logic [1:0]  buf_halo;
  logic [1:0][4:0] buf_hx;
  logic [1:0][4:0] buf_hy;
  logic [1:0][8:0] buf_index;
  logic        take;

  assign job_start = pass_active & ~job_active & ~full[fill_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color <= 1'b0;
      pass_active <= 1'b0;
      next_hx <= 5'd1;
      next_hy <= 5'd1;
      next_index <= 9'd0;
    end else if (pass_start) begin
      color <= pass_color;
      pass_active <= 1'b1;
      next_hx <= 5'd1 + 5'(pass_color);
      next_hy <= 5'd1;
      next_index <= 9'd0;
    end else if (job_start) begin
      next_index <= next_index + 9'd1;
      if (next_index == LAST_PIXEL)
        pass_active <= 1'b0;
      if (next_hx >= 5'd29) begin
        next_hy <= next_hy + 5'd1;
        next_hx <= 5'd1 + 5'(next_hy[0] ^ color);
      end else begin
        next_hx <= next_hx + 5'd2;
      end
    end
  end

  // hypothesis reads: own, left, right, upper, lower
  always_comb begin
    read_mem = ~color;
    read_column = job_hx[4:1];
    read_y = job_hy;
    case (read_op)
      3'd0: read_mem = color;
      3'd1: read_column = 4'((job_hx - 5'd1) >> 1);
      3'd2: read_column = 4'((job_hx + 5'd1) >> 1);
      3'd3: read_y = job_hy - 5'd1;
      default: read_y = job_hy + 5'd1;
    endcase
  end

  assign gen_rd_en[0] = job_active & (read_op < READ_OPS) & ~read_mem;
  assign gen_rd_en[1] = job_active & (read_op < READ_OPS) & read_mem;
  assign gen_rd_addr_red = {read_y, read_column[3:1]};
  assign gen_rd_addr_black = {read_y, read_column[3:1]};
  assign read_granted = |(gen_rd_en & gen_rd_grant);
  assign reads_done = (read_op == READ_OPS) & ~capture_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      job_active <= 1'b0;
      read_op <= 3'd0;
      capture_valid <= 1'b0;
      perturb_step <= 2'd0;
      fill_ptr <= 1'b0;
    end else begin
      capture_valid <= read_granted;
      if (job_start) begin
        job_active <= 1'b1;
        read_op <= 3'd0;
        perturb_step <= 2'd0;
      end else if (job_active) begin
        if (read_granted)
          read_op <= read_op + 3'd1;
        if (reads_done) begin
          perturb_step <= perturb_step + 2'd1;
          if (perturb_step == 2'd2) begin
            job_active <= 1'b0;
            fill_ptr <= ~fill_ptr;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_hx <= next_hx;
      job_hy <= next_hy;
    end
    if (read_granted) begin
      capture_op <= read_op;
      capture_mem <= read_mem;
      capture_half <= read_column[0];
    end
  end

  // read data capture
  assign capture_word = capture_mem ? hyp_rd_data_black : hyp_rd_data_red;
  assign capture_plane = capture_half ? capture_word[127:76] : capture_word[63:12];
  assign capture_other = capture_half ? capture_word[63:0] : capture_word[127:64];

  // lfsr, 24 steps for each perturbation
  assign lfsr_next = lfsr_advance(lfsr);
  assign shift_ab = (perturb_step == 2'd0) ? cfg_perturb[3:0] : cfg_perturb[11:8];
  assign shift_c = (perturb_step == 2'd0) ? cfg_perturb[7:4] : cfg_perturb[15:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 32'd1;
    end else if (run_start) begin
      lfsr <= (cfg_seed == 32'd0) ? 32'd1 : cfg_seed;
    end else if (job_active && reads_done && perturb_step != 2'd2) begin
      lfsr <= lfsr_next;
    end
  end

  assign delta_load = job_active && reads_done;

  clock_gate u_gate_delta (
    .clk         (clk),
    .enable      (delta_load),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_a <= field_shift(lfsr_next[7:0], shift_ab);
    delta_b <= field_shift(lfsr_next[15:8], shift_ab);
    delta_c <= field_shift(lfsr_next[23:16], shift_c);
  end

  // saturating add to the own plane
  assign own_plane = buf_plane[fill_ptr][0];
  assign sum_a = {{8{own_plane[51]}}, own_plane[51:36]} + delta_a;
  assign sum_b = {{8{own_plane[35]}}, own_plane[35:20]} + delta_b;
  assign sum_c = {{4{own_plane[19]}}, own_plane[19:0]} + delta_c;

  always_comb begin
    new_a = sum_a[15:0];
    if (sum_a[23:15] != {9{sum_a[23]}})
      new_a = sum_a[23] ? 16'h8000 : 16'h7FFF;
    new_b = sum_b[15:0];
    if (sum_b[23:15] != {9{sum_b[23]}})
      new_b = sum_b[23] ? 16'h8000 : 16'h7FFF;
    new_c = sum_c[19:0];
    if (sum_c[23:19] != {5{sum_c[23]}})
      new_c = sum_c[23] ? 20'h80000 : 20'h7FFFF;
  end

  // buffer fill
  for (genvar entry = 0; entry < 2; entry++) begin : g_buf_entry
    logic pixel_load;
    logic pixel_clk;
    logic partner_load;
    logic partner_clk;

    assign pixel_load = job_start && (fill_ptr == 1'(entry));
    assign partner_load = capture_valid && (capture_op == 3'd0) && (fill_ptr == 1'(entry));

    clock_gate u_gate_pixel (
      .clk         (clk),
      .enable      (pixel_load),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      buf_hx[entry] <= next_hx;
      buf_hy[entry] <= next_hy;
      buf_index[entry] <= next_index;
      buf_halo[entry] <= ((next_hx ^ 5'd2) == 5'd0) || ((next_hx ^ 5'd2) == 5'd31);
    end

    // own plane loads with the partner word
    clock_gate u_gate_partner (
      .clk         (clk),
      .enable      (partner_load),
      .test_enable (scan_en),
      .gated_clk   (partner_clk)
    );

    always_ff @(posedge partner_clk) begin
      buf_partner[entry] <= capture_other;
      buf_plane[entry][0] <= capture_plane;
    end

    for (genvar c = 1; c < CANDIDATES; c++) begin : g_plane
      logic plane_capture;
      logic plane_perturb;
      logic plane_load;
      logic plane_clk;

      assign plane_capture = capture_valid && (capture_op == 3'(c));
      assign plane_perturb = job_active && reads_done && (perturb_step != 2'd0) && ({1'b1, perturb_step} == 3'(c));
      assign plane_load = (plane_capture || plane_perturb) && (fill_ptr == 1'(entry));

      clock_gate u_gate_plane (
        .clk         (clk),
        .enable      (plane_load),
        .test_enable (scan_en),
        .gated_clk   (plane_clk)
      );

      always_ff @(posedge plane_clk) begin
        if (plane_perturb)
          buf_plane[entry][c] <= {new_a, new_b, new_c};
        else
          buf_plane[entry][c] <= capture_plane;
      end
    end
  end

  // candidate emit
  // index 7 reads the last candidate
  logic [51:0] emit_plane [8];

  for (genvar c = 0; c < 8; c++) begin : g_emit_plane
    assign emit_plane[c] = buf_plane[emit_ptr][(c < CANDIDATES) ? c : CANDIDATES - 1];
  end

  assign take = cand_valid & cand_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      full <= 2'd0;
      emit_ptr <= 1'b0;
      emit_index <= 3'd0;
    end else begin
      if (job_active && reads_done && perturb_step == 2'd2)
        full[fill_ptr] <= 1'b1;
      if (take) begin
        if (emit_index == 3'(CANDIDATES - 1)) begin
          emit_index <= 3'd0;
          full[emit_ptr] <= 1'b0;
          emit_ptr <= ~emit_ptr;
        end else begin
          emit_index <= emit_index + 3'd1;
        end
      end
    end
  end

  assign cand_valid = full[emit_ptr];
  assign cand_index = emit_index;
  assign cand_plane = emit_plane[emit_index];
  assign cand_pass_index = buf_index[emit_ptr];
  assign cand_hx = buf_hx[emit_ptr];
  assign cand_hy = buf_hy[emit_ptr];
  assign cand_partner = buf_partner[emit_ptr];
  assign cand_partner_halo = buf_halo[emit_ptr];
  assign cand_last = (buf_index[emit_ptr] == LAST_PIXEL) && (emit_index == 3'(CANDIDATES - 1));

endmodule
