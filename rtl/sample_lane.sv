module sample_lane
  import mvs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  input  logic         issue_valid,
  input  logic         issue_group,
  input  logic [5:0]   issue_x,
  input  logic [5:0]   issue_y,
  input  logic [2:0]   issue_column,
  input  logic [18:0]  issue_tag,
  input  logic [215:0] group_h0,
  input  logic [215:0] group_h1,
  input  logic [39:0]  group_ref0,
  input  logic [39:0]  group_ref1,

  output logic         coord_valid,
  output logic         coord_visible,
  output logic [10:0]  coord_u,
  output logic         coord_u_low,
  output logic [9:0]   coord_v,
  output logic         coord_v_low,
  output logic [7:0]   coord_ref,
  output logic [18:0]  coord_tag,

  input  logic         fp_valid,
  input  logic         fp_in_tile,
  input  logic [31:0]  fp_pixels,
  input  logic [35:0]  fp_weights,
  input  logic [7:0]   fp_ref,
  input  logic [18:0]  fp_tag,

  output logic         term_valid,
  output logic [7:0]   term_r,
  output logic [7:0]   term_s,
  output logic [15:0]  term_rr,
  output logic [15:0]  term_ss,
  output logic [15:0]  term_rs,
  output logic [18:0]  term_tag
);

  // reciprocal seed table
  function automatic logic [2047:0] seed_table();
    logic [2047:0] table_bits;
    table_bits = '0;
    for (int i = 0; i < 128; i++) begin
      table_bits[i*16 +: 16] = 16'((((33'd1 << 25) / 33'(257 + 2 * i)) + 33'd1) >> 1);
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] SEED_TABLE = seed_table();

  function automatic logic [4:0] leading_one(input logic [29:0] value);
    logic [4:0] position;
    position = '0;
    for (int b = 0; b < 30; b++) begin
      if (value[b]) position = 5'(b);
    end
    return position;
  endfunction

  logic advance;
  assign advance = !hold;

  // projection products
  logic [215:0] h_select;
  logic [39:0]  ref_row;
  logic [63:0]  ref_bytes;
  logic [7:0]   ref_value;
  logic signed [29:0] x_product [2:0];
  logic signed [29:0] y_product [2:0];

  assign h_select = issue_group ? group_h1 : group_h0;
  assign ref_row = issue_group ? group_ref1 : group_ref0;
  // columns past the row read zero
  assign ref_bytes = {24'd0, ref_row};
  assign ref_value = ref_bytes[issue_column*8 +: 8];

  for (genvar r = 0; r < 3; r++) begin : g_row
    logic signed [29:0] h_x;
    logic signed [29:0] h_y;
    logic signed [29:0] h_c;
    assign h_x = 30'($signed(h_select[(r*3 + 0)*24 +: 24]));
    assign h_y = 30'($signed(h_select[(r*3 + 1)*24 +: 24]));
    assign h_c = 30'($signed(h_select[(r*3 + 2)*24 +: 24]));
    assign x_product[r] = h_x * $signed({24'd0, issue_x});
    assign y_product[r] = h_y * $signed({24'd0, issue_y}) + h_c;
  end

  logic               p1_valid;
  logic [7:0]         p1_ref;
  logic [18:0]        p1_tag;
  logic signed [29:0] p1_x [2:0];
  logic signed [29:0] p1_y [2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_ref <= ref_value;
      p1_tag <= issue_tag;
      p1_x <= x_product;
      p1_y <= y_product;
    end
  end

  // projection sums
  logic               p2_valid;
  logic [7:0]         p2_ref;
  logic [18:0]        p2_tag;
  logic signed [30:0] p2_h [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (advance) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p2_ref <= p1_ref;
      p2_tag <= p1_tag;
      for (int r = 0; r < 3; r++) begin
        p2_h[r] <= 31'(p1_x[r]) + 31'(p1_y[r]);
      end
    end
  end

  // sign and leading one of w
  logic               p3_valid;
  logic [7:0]         p3_ref;
  logic [18:0]        p3_tag;
  logic signed [30:0] p3_h0;
  logic signed [30:0] p3_h1;
  logic [29:0]        p3_w;
  logic [4:0]         p3_exponent;
  logic               p3_visible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (advance) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p3_ref <= p2_ref;
      p3_tag <= p2_tag;
      p3_h0 <= p2_h[0];
      p3_h1 <= p2_h[1];
      p3_w <= p2_h[2][29:0];
      p3_exponent <= leading_one(p2_h[2][29:0]);
      p3_visible <= !p2_h[2][30] && (p2_h[2][29:0] != '0);
    end
  end

  // normalize and seed
  logic [15:0] normalized;
  assign normalized = 16'((p3_w << (5'd30 - p3_exponent)) >> 14);

  logic               n0_valid;
  logic [7:0]         n0_ref;
  logic [18:0]        n0_tag;
  logic signed [30:0] n0_h0;
  logic signed [30:0] n0_h1;
  logic [4:0]         n0_exponent;
  logic               n0_visible;
  logic [15:0]        n0_mantissa;
  logic [15:0]        n0_seed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n0_valid <= 1'b0;
    end else if (advance) begin
      n0_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      n0_ref <= p3_ref;
      n0_tag <= p3_tag;
      n0_h0 <= p3_h0;
      n0_h1 <= p3_h1;
      n0_exponent <= p3_exponent;
      n0_visible <= p3_visible;
      n0_mantissa <= normalized;
      n0_seed <= SEED_TABLE[normalized[15:9]*16 +: 16];
    end
  end

  // newton step
  logic [16:0] seed_product;
  assign seed_product = 17'(({1'b1, n0_mantissa} * n0_seed + 33'h8000) >> 16);

  logic               n1_valid;
  logic [7:0]         n1_ref;
  logic [18:0]        n1_tag;
  logic signed [30:0] n1_h0;
  logic signed [30:0] n1_h1;
  logic [4:0]         n1_exponent;
  logic               n1_visible;
  logic [15:0]        n1_seed;
  logic [16:0]        n1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n1_valid <= 1'b0;
    end else if (advance) begin
      n1_valid <= n0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      n1_ref <= n0_ref;
      n1_tag <= n0_tag;
      n1_h0 <= n0_h0;
      n1_h1 <= n0_h1;
      n1_exponent <= n0_exponent;
      n1_visible <= n0_visible;
      n1_seed <= n0_seed;
      n1_q <= seed_product;
    end
  end

  logic               n2_valid;
  logic [7:0]         n2_ref;
  logic [18:0]        n2_tag;
  logic signed [30:0] n2_h0;
  logic signed [30:0] n2_h1;
  logic [4:0]         n2_exponent;
  logic               n2_visible;
  logic [15:0]        n2_seed;
  logic [16:0]        n2_g;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n2_valid <= 1'b0;
    end else if (advance) begin
      n2_valid <= n1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      n2_ref <= n1_ref;
      n2_tag <= n1_tag;
      n2_h0 <= n1_h0;
      n2_h1 <= n1_h1;
      n2_exponent <= n1_exponent;
      n2_visible <= n1_visible;
      n2_seed <= n1_seed;
      n2_g <= 17'(18'h20000 - {1'b0, n1_q});
    end
  end

  logic [15:0] refine_product;
  assign refine_product = 16'((n2_seed * n2_g + 33'h8000) >> 16);

  logic               n3_valid;
  logic [7:0]         n3_ref;
  logic [18:0]        n3_tag;
  logic signed [30:0] n3_h0;
  logic signed [30:0] n3_h1;
  logic [4:0]         n3_exponent;
  logic               n3_visible;
  logic [15:0]        n3_reciprocal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n3_valid <= 1'b0;
    end else if (advance) begin
      n3_valid <= n2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      n3_ref <= n2_ref;
      n3_tag <= n2_tag;
      n3_h0 <= n2_h0;
      n3_h1 <= n2_h1;
      n3_exponent <= n2_exponent;
      n3_visible <= n2_visible;
      n3_reciprocal <= refine_product;
    end
  end

  // coordinate partial products
  logic signed [38:0] u_low_part;
  logic signed [38:0] u_high_part;
  logic signed [38:0] v_low_part;
  logic signed [38:0] v_high_part;

  assign u_low_part = 39'(n3_h0) * $signed({31'd0, n3_reciprocal[7:0]});
  assign u_high_part = 39'(n3_h0) * $signed({31'd0, n3_reciprocal[15:8]});
  assign v_low_part = 39'(n3_h1) * $signed({31'd0, n3_reciprocal[7:0]});
  assign v_high_part = 39'(n3_h1) * $signed({31'd0, n3_reciprocal[15:8]});

  logic               x1_valid;
  logic [7:0]         x1_ref;
  logic [18:0]        x1_tag;
  logic [4:0]         x1_exponent;
  logic               x1_visible;
  logic signed [38:0] x1_u_low;
  logic signed [38:0] x1_u_high;
  logic signed [38:0] x1_v_low;
  logic signed [38:0] x1_v_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
    end else if (advance) begin
      x1_valid <= n3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x1_ref <= n3_ref;
      x1_tag <= n3_tag;
      x1_exponent <= n3_exponent;
      x1_visible <= n3_visible;
      x1_u_low <= u_low_part;
      x1_u_high <= u_high_part;
      x1_v_low <= v_low_part;
      x1_v_high <= v_high_part;
    end
  end

  // coordinate sums with rounding
  logic signed [47:0] round_bit;
  logic signed [47:0] u_sum;
  logic signed [47:0] v_sum;

  assign round_bit = 48'sd1 <<< (6'd11 + 6'(x1_exponent));
  assign u_sum = (48'(x1_u_high) <<< 8) + 48'(x1_u_low) + round_bit;
  assign v_sum = (48'(x1_v_high) <<< 8) + 48'(x1_v_low) + round_bit;

  logic               x2_valid;
  logic [7:0]         x2_ref;
  logic [18:0]        x2_tag;
  logic [4:0]         x2_exponent;
  logic               x2_visible;
  logic signed [47:0] x2_u;
  logic signed [47:0] x2_v;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
    end else if (advance) begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x2_ref <= x1_ref;
      x2_tag <= x1_tag;
      x2_exponent <= x1_exponent;
      x2_visible <= x1_visible;
      x2_u <= u_sum;
      x2_v <= v_sum;
    end
  end

  // coordinate shift
  logic [5:0]  coordinate_shift;
  logic [47:0] u_shifted;
  logic [47:0] v_shifted;

  assign coordinate_shift = 6'd12 + 6'(x2_exponent);
  assign u_shifted = 48'(x2_u >>> coordinate_shift);
  assign v_shifted = 48'(x2_v >>> coordinate_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
    end else if (advance) begin
      coord_valid <= x2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      coord_ref <= x2_ref;
      coord_tag <= x2_tag;
      coord_visible <= x2_visible;
      coord_u <= u_shifted[10:0];
      coord_u_low <= (u_shifted[47:11] == '0);
      coord_v <= v_shifted[9:0];
      coord_v_low <= (v_shifted[47:10] == '0);
    end
  end

  // interpolation products
  logic        i1_valid;
  logic        i1_in_tile;
  logic [7:0]  i1_ref;
  logic [18:0] i1_tag;
  logic [16:0] i1_product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= fp_valid;
    end
  end

  always_ff @(posedge clk) begin
    i1_in_tile <= fp_in_tile;
    i1_ref <= fp_ref;
    i1_tag <= fp_tag;
    for (int p = 0; p < 4; p++) begin
      i1_product[p] <= fp_pixels[p*8 +: 8] * fp_weights[p*9 +: 9];
    end
  end

  // interpolation sum
  logic [7:0] weighted_sum;
  assign weighted_sum = 8'((18'(i1_product[0]) + 18'(i1_product[1]) + 18'(i1_product[2])
                          + 18'(i1_product[3]) + 18'd128) >> 8);

  logic        i2_valid;
  logic [7:0]  i2_ref;
  logic [7:0]  i2_source;
  logic [18:0] i2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= i1_valid;
    end
  end

  always_ff @(posedge clk) begin
    i2_ref <= i1_ref;
    i2_tag <= i1_tag;
    i2_source <= i1_in_tile ? weighted_sum : 8'd0;
  end

  // ncc products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= i2_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_r <= i2_ref;
    term_s <= i2_source;
    term_rr <= i2_ref * i2_ref;
    term_ss <= i2_source * i2_source;
    term_rs <= i2_ref * i2_source;
    term_tag <= i2_tag;
  end

endmodule
