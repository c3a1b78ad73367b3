module candidate_select
  import mvs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         pass_color,
  input  logic         cand_take,
  input  logic [8:0]   cand_pass_index,
  input  logic [4:0]   cand_hx,
  input  logic [4:0]   cand_hy,
  input  logic [2:0]   cand_index,
  input  logic [51:0]  cand_plane,
  input  logic         cand_last,
  input  logic [63:0]  cand_partner,
  input  logic         cand_partner_halo,
  output logic         select_ready,
  input  logic         cost_valid,
  input  logic [8:0]   cost_pass_index,
  input  logic [2:0]   cost_index,
  input  logic [32:0]  cost_view,
  output logic         sel_wr_en,
  output logic         sel_wr_color,
  output logic [7:0]   sel_wr_addr,
  output logic [127:0] sel_wr_data,
  output logic         pass_done
);

  localparam int PLANE_DEPTH = 16;
  localparam int PIXEL_DEPTH = 4;
  localparam logic [2:0] LAST_CANDIDATE = 3'(CANDIDATES - 1);
  localparam logic [8:0] LAST_PIXEL = 9'(PASS_PIXELS - 1);

  // plane queue, candidate order
  logic [PLANE_DEPTH-1:0][51:0] plane_queue;
  logic [3:0]  plane_write_ptr;
  logic [3:0]  plane_read_ptr;
  logic [4:0]  plane_count;

  // pixel queue, filled at the last candidate of a pixel
  logic [PIXEL_DEPTH-1:0][4:1]  pixel_hx;
  logic [PIXEL_DEPTH-1:0][4:0]  pixel_hy;
  logic [PIXEL_DEPTH-1:0][63:0] pixel_partner;
  logic [PIXEL_DEPTH-1:0]       pixel_halo;
  logic [1:0]  pixel_write_ptr;
  logic [1:0]  pixel_read_ptr;
  logic [2:0]  pixel_count;
  logic        pixel_push;

  logic        unused_fields;

  // cost stage
  logic [10:0] view_cost [VIEWS];
  logic        cost_valid_q;
  logic [2:0]  cost_index_q;
  logic        cost_last_q;
  logic [51:0] cost_plane_q;
  logic [11:0] sum_01;
  logic [11:0] sum_02;
  logic [11:0] sum_12;
  logic        less_01;
  logic        less_02;
  logic        less_12;
  logic        cost_load;
  logic        cost_clk;

  // selection stage
  logic [11:0] candidate_cost;
  logic        better;
  logic [51:0] best_plane;
  logic [11:0] best_cost;
  logic        result_valid;
  logic        result_last;
  logic [63:0] result;
  logic        result_load;
  logic        result_clk;

  // write-back stage
  logic        color;
  logic [63:0] held;
  logic [4:1]  head_hx;
  logic        write_last;
  logic        write_load;
  logic        write_clk;
  logic        held_load;
  logic        held_clk;

  assign unused_fields = ^{cand_pass_index, cand_hx[0], cand_last};

  assign select_ready = (plane_count != 5'(PLANE_DEPTH)) && (pixel_count != 3'(PIXEL_DEPTH));
  assign pixel_push = cand_take & (cand_index == LAST_CANDIDATE);

  // queue entries
  for (genvar entry = 0; entry < PLANE_DEPTH; entry++) begin : g_plane_entry
    logic plane_load;
    logic plane_clk;

    assign plane_load = cand_take && (plane_write_ptr == 4'(entry));

    clock_gate u_gate_plane (
      .clk         (clk),
      .enable      (plane_load),
      .test_enable (scan_en),
      .gated_clk   (plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      plane_queue[entry] <= cand_plane;
    end
  end

  for (genvar entry = 0; entry < PIXEL_DEPTH; entry++) begin : g_pixel_entry
    logic pixel_load;
    logic pixel_clk;

    assign pixel_load = pixel_push && (pixel_write_ptr == 2'(entry));

    clock_gate u_gate_pixel (
      .clk         (clk),
      .enable      (pixel_load),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pixel_hx[entry] <= cand_hx[4:1];
      pixel_hy[entry] <= cand_hy;
      pixel_partner[entry] <= cand_partner;
      pixel_halo[entry] <= cand_partner_halo;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      plane_write_ptr <= 4'd0;
      plane_read_ptr <= 4'd0;
      plane_count <= 5'd0;
      pixel_write_ptr <= 2'd0;
      pixel_read_ptr <= 2'd0;
      pixel_count <= 3'd0;
    end else begin
      if (cand_take)
        plane_write_ptr <= plane_write_ptr + 4'd1;
      if (cost_valid)
        plane_read_ptr <= plane_read_ptr + 4'd1;
      plane_count <= plane_count + 5'(cand_take) - 5'(cost_valid);
      if (pixel_push)
        pixel_write_ptr <= pixel_write_ptr + 2'd1;
      if (result_valid)
        pixel_read_ptr <= pixel_read_ptr + 2'd1;
      pixel_count <= pixel_count + 3'(pixel_push) - 3'(result_valid);
    end
  end

  // pair sums and compares of the view costs
  for (genvar view = 0; view < VIEWS; view++) begin : g_view
    assign view_cost[view] = cost_view[view*11 +: 11];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      cost_valid_q <= 1'b0;
    else
      cost_valid_q <= cost_valid;
  end

  assign cost_load = cost_valid;

  clock_gate u_gate_cost (
    .clk         (clk),
    .enable      (cost_load),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost_index_q <= cost_index;
    cost_last_q <= (cost_pass_index == LAST_PIXEL);
    cost_plane_q <= plane_queue[plane_read_ptr];
    sum_01 <= {1'b0, view_cost[0]} + {1'b0, view_cost[1]};
    sum_02 <= {1'b0, view_cost[0]} + {1'b0, view_cost[2]};
    sum_12 <= {1'b0, view_cost[1]} + {1'b0, view_cost[2]};
    less_01 <= view_cost[0] < view_cost[1];
    less_02 <= view_cost[0] < view_cost[2];
    less_12 <= view_cost[1] < view_cost[2];
  end

  // two lowest view costs: drop the highest
  always_comb begin
    if (!less_01 && !less_02)
      candidate_cost = sum_12;
    else if (less_01 && !less_12)
      candidate_cost = sum_02;
    else
      candidate_cost = sum_01;
  end

  // lowest cost wins, ties to the lower index
  assign better = (cost_index_q == 3'd0) || (candidate_cost < best_cost);

  assign result_load = cost_valid_q && (cost_index_q == LAST_CANDIDATE);

  // best keeps its multiplexer, because its load passes through the cost compare
  always_ff @(posedge clk) begin
    if (cost_valid_q && better) begin
      best_plane <= cost_plane_q;
      best_cost <= candidate_cost;
    end
  end

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= better ? {cost_plane_q, candidate_cost} : {best_plane, best_cost};
    result_last <= cost_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      result_valid <= 1'b0;
    else
      result_valid <= result_load;
  end

  // word write-back once both pixels of the word are decided
  assign head_hx = pixel_hx[pixel_read_ptr];

  always_ff @(posedge clk) begin
    if (pass_start)
      color <= pass_color;
  end

  assign sel_wr_color = color;

  assign write_load = result_valid;
  assign held_load = result_valid && !head_hx[1];

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sel_wr_addr <= {pixel_hy[pixel_read_ptr], head_hx[4:2]};
    if (pixel_halo[pixel_read_ptr]) begin
      if (head_hx[1])
        sel_wr_data <= {result, pixel_partner[pixel_read_ptr]};
      else
        sel_wr_data <= {pixel_partner[pixel_read_ptr], result};
    end else begin
      sel_wr_data <= {result, held};
    end
  end

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      sel_wr_en <= 1'b0;
      write_last <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      sel_wr_en <= result_valid & (pixel_halo[pixel_read_ptr] | head_hx[1]);
      write_last <= result_valid & result_last;
      pass_done <= sel_wr_en & write_last;
    end
  end

endmodule
