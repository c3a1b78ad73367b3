module homography_setup
  import mvs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,

  input  logic         cand_take,
  input  logic [8:0]   cand_pass_index,
  input  logic [4:0]   cand_hx,
  input  logic [4:0]   cand_hy,
  input  logic [2:0]   cand_index,
  input  logic [51:0]  cand_plane,
  input  logic         cand_last,
  input  logic [863:0] cfg_view,
  output logic         hs_ready,

  output logic         head_valid,
  output logic [8:0]   head_pass_index,
  output logic [4:0]   head_hx,
  output logic [4:0]   head_hy,
  output logic [2:0]   head_index,
  output logic         head_last,
  input  logic [1:0]   head_view,
  output logic [215:0] head_h,
  input  logic         head_pop
);

  // three sets: the head, the next one and the one being built
  logic [2:0]   slot_busy;
  logic [2:0]   slot_done;
  logic [2:0][647:0] slot_h;
  logic [2:0][8:0] slot_pass_index;
  logic [2:0][4:0] slot_hx;
  logic [2:0][4:0] slot_hy;
  logic [2:0][2:0] slot_index;
  logic [2:0]   slot_last;
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic         write_busy;
  logic         read_busy;
  logic         read_done;

  // builder
  logic        build_busy;
  logic [3:0]  build_count;
  logic [1:0]  build_slot;
  logic [51:0] build_plane;
  logic        take;
  logic        plane_load;
  logic        plane_clk;

  // pointer value 3 reads slot 2
  assign write_busy = write_slot[1] ? slot_busy[2] : slot_busy[write_slot[0]];
  assign hs_ready = !write_busy && (!build_busy || build_count == 4'd13);
  assign take = cand_take && hs_ready;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // operand select
  logic        op_valid [1:0];
  logic [23:0] op_t [2];
  logic [19:0] op_p [2];
  logic [23:0] op_a [2];
  logic [4:0]  op_entry [1:0];

  // entry e = 2 * build_count + j holds H[view][row][column] with e = 9 * view + 3 * row + column
  for (genvar j = 0; j < 2; j++) begin : g_operand
    logic [4:0] entry;
    assign entry = 5'({build_count, 1'b0} + j);
    assign op_valid[j] = build_busy && entry < 5'd27;
    assign op_entry[j] = entry;

    always_comb begin
      op_a[j] = '0;
      op_t[j] = '0;
      op_p[j] = '0;
      for (int c = 0; c < 14; c++) begin
        if (build_count == 4'(c) && 2 * c + j < 27) begin
          op_a[j] = cfg_view[((2 * c + j) / 9 * 12 + (2 * c + j) % 9) * 24 +: 24];
          op_t[j] = cfg_view[((2 * c + j) / 9 * 12 + 9 + (2 * c + j) % 9 / 3) * 24 +: 24];
          case ((2 * c + j) % 3)
            0: op_p[j] = 20'($signed(build_plane[51:36]));
            1: op_p[j] = 20'($signed(build_plane[35:20]));
            default: op_p[j] = build_plane[19:0];
          endcase
        end
      end
    end
  end

  // multiplier pipeline, two lanes
  logic               m0_valid [1:0];
  logic               m0_last;
  logic [1:0]         m0_slot;
  logic [4:0]         m0_entry [1:0];
  logic signed [23:0] m0_t [2];
  logic [19:0]        m0_p [2];
  logic signed [23:0] m0_a [1:0];

  logic               m1_valid [1:0];
  logic               m1_last;
  logic [1:0]         m1_slot;
  logic [4:0]         m1_entry [1:0];
  logic signed [33:0] m1_low [2];
  logic signed [33:0] m1_high [2];
  logic signed [23:0] m1_a [1:0];

  logic               m2_valid [1:0];
  logic               m2_last;
  logic [1:0]         m2_slot;
  logic [4:0]         m2_entry [1:0];
  logic signed [27:0] m2_rounded [2];
  logic signed [23:0] m2_a [1:0];

  logic [23:0]        result [2];

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      m0_valid <= '{2{1'b0}};
      m1_valid <= '{2{1'b0}};
      m2_valid <= '{2{1'b0}};
    end else begin
      m0_valid <= op_valid;
      m1_valid <= m0_valid;
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m0_last <= build_count == 4'd13;
    m0_slot <= build_slot;
    m0_entry <= op_entry;
    for (int j = 0; j < 2; j++) begin
      m0_t[j] <= $signed(op_t[j]);
      m0_p[j] <= op_p[j];
      m0_a[j] <= $signed(op_a[j]);
    end

    m1_last <= m0_last;
    m1_slot <= m0_slot;
    m1_entry <= m0_entry;
    m1_a <= m0_a;
    for (int j = 0; j < 2; j++) begin
      m1_low[j] <= 34'(m0_t[j]) * $signed({24'd0, m0_p[j][9:0]});
      m1_high[j] <= 34'(m0_t[j]) * 34'($signed(m0_p[j][19:10]));
    end

    m2_last <= m1_last;
    m2_slot <= m1_slot;
    m2_entry <= m1_entry;
    m2_a <= m1_a;
    for (int j = 0; j < 2; j++) begin
      m2_rounded[j] <= 28'(((44'(m1_high[j]) <<< 10) + 44'(m1_low[j]) + 44'sd32768) >>> 16);
    end
  end

  // add A and saturate
  for (genvar j = 0; j < 2; j++) begin : g_result
    logic signed [28:0] sum;
    assign sum = 29'(m2_a[j]) + 29'(m2_rounded[j]);
    assign result[j] = (sum > 29'sd8388607) ? 24'h7FFFFF
                     : (sum < -29'sd8388608) ? 24'h800000
                     : sum[23:0];
  end

  // homography entries
  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar e = 0; e < 27; e++) begin : g_entry
      logic entry_load;
      logic entry_clk;

      assign entry_load = m2_valid[e % 2] && m2_slot == 2'(s) && m2_entry[e % 2] == 5'(e);

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slot_h[s][e*24 +: 24] <= result[e % 2];
      end
    end
  end

  // builder and slot state
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      slot_busy <= '0;
      slot_done <= '0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      build_busy <= 1'b0;
      build_count <= 4'd0;
      build_slot <= 2'd0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (take && write_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
          slot_done[s] <= 1'b0;
        end
        if (m2_valid[0] && m2_last && m2_slot == 2'(s)) begin
          slot_done[s] <= 1'b1;
        end
        if (head_pop && head_valid && read_slot == 2'(s)) begin
          slot_busy[s] <= 1'b0;
          slot_done[s] <= 1'b0;
        end
      end

      if (take) begin
        write_slot <= next_slot(write_slot);
        build_slot <= write_slot;
        build_busy <= 1'b1;
        build_count <= 4'd0;
      end else if (build_busy) begin
        build_count <= build_count + 4'd1;
        if (build_count == 4'd13) build_busy <= 1'b0;
      end
      if (head_pop && head_valid) begin
        read_slot <= next_slot(read_slot);
      end
    end
  end

  // plane being built
  assign plane_load = take;

  clock_gate u_gate_plane (
    .clk         (clk),
    .enable      (plane_load),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    build_plane <= cand_plane;
  end

  // slot labels
  for (genvar s = 0; s < 3; s++) begin : g_label
    logic label_load;
    logic label_clk;

    assign label_load = take && write_slot == 2'(s);

    clock_gate u_gate_label (
      .clk         (clk),
      .enable      (label_load),
      .test_enable (scan_en),
      .gated_clk   (label_clk)
    );

    always_ff @(posedge label_clk) begin
      slot_pass_index[s] <= cand_pass_index;
      slot_hx[s] <= cand_hx;
      slot_hy[s] <= cand_hy;
      slot_index[s] <= cand_index;
      slot_last[s] <= cand_last;
    end
  end

  // head of the queue
  assign read_busy = read_slot[1] ? slot_busy[2] : slot_busy[read_slot[0]];
  assign read_done = read_slot[1] ? slot_done[2] : slot_done[read_slot[0]];
  assign head_valid = read_busy && read_done;
  assign head_pass_index = read_slot[1] ? slot_pass_index[2] : slot_pass_index[read_slot[0]];
  assign head_hx = read_slot[1] ? slot_hx[2] : slot_hx[read_slot[0]];
  assign head_hy = read_slot[1] ? slot_hy[2] : slot_hy[read_slot[0]];
  assign head_index = read_slot[1] ? slot_index[2] : slot_index[read_slot[0]];
  assign head_last = read_slot[1] ? slot_last[2] : slot_last[read_slot[0]];
  always_comb begin
    head_h = '0;
    for (int s = 0; s < 3; s++) begin
      for (int v = 0; v < 3; v++) begin
        if (read_slot == 2'(s) && head_view == 2'(v)) head_h = slot_h[s][v*216 +: 216];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_pop && !head_valid));
      assert (!(cand_take && !hs_ready));
    end
  end

endmodule
