module ncc_score
  import mvs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sums_valid,
  input  logic [8:0]  sums_pass_index,
  input  logic [2:0]  sums_index,
  input  logic [1:0]  sums_view,
  input  logic [12:0] sum_r,
  input  logic [12:0] sum_s,
  input  logic [20:0] sum_rr,
  input  logic [20:0] sum_ss,
  input  logic [20:0] sum_rs,

  output logic        cost_valid,
  output logic [8:0]  cost_pass_index,
  output logic [2:0]  cost_index,
  output logic [32:0] cost_view
);

  // reciprocal square root table at interval midpoints, Q[i] for i = 16 to 63
  function automatic logic [15:0] rsqrt_entry(input int index);
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] middle;
    low = 64'd0;
    high = 64'd65536;
    while (low < high) begin
      middle = (low + high + 64'd1) >> 1;
      if ((2 * middle - 1) * (2 * middle - 1) * 64'(2 * index + 1) <= (64'd1 << 39)) begin
        low = middle;
      end else begin
        high = middle - 64'd1;
      end
    end
    return 16'(low);
  endfunction

  function automatic logic [1023:0] rsqrt_table();
    logic [1023:0] table_bits;
    table_bits = '0;
    for (int i = 16; i < 64; i++) begin
      table_bits[i*16 +: 16] = rsqrt_entry(i);
    end
    return table_bits;
  endfunction

  localparam logic [1023:0] RSQRT_TABLE = rsqrt_table();

  function automatic logic [3:0] leading_pair(input logic [25:0] value);
    logic [3:0] position;
    position = '0;
    for (int b = 0; b < 26; b++) begin
      if (value[b]) position = 4'(b / 2);
    end
    return position;
  endfunction

  // pipeline tags
  localparam int STAGES = 7;

  logic [STAGES-1:0] stage_valid;
  logic [13:0]       stage_key [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], sums_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_key[0] <= {sums_pass_index, sums_index, sums_view};
    for (int s = 1; s < STAGES; s++) begin
      stage_key[s] <= stage_key[s-1];
    end
  end

  // products
  logic [25:0] cross_rs;
  logic [25:0] cross_rr;
  logic [25:0] cross_ss;
  logic [25:0] scaled_rs;
  logic [25:0] scaled_rr;
  logic [25:0] scaled_ss;

  always_ff @(posedge clk) begin
    cross_rs <= sum_r * sum_s;
    cross_rr <= sum_r * sum_r;
    cross_ss <= sum_s * sum_s;
    scaled_rs <= 26'(sum_rs) * 26'd25;
    scaled_rr <= 26'(sum_rr) * 26'd25;
    scaled_ss <= 26'(sum_ss) * 26'd25;
  end

  // covariance and variances
  logic signed [26:0] covariance;
  logic [25:0]        variance_r;
  logic [25:0]        variance_s;

  always_ff @(posedge clk) begin
    covariance <= $signed({1'b0, scaled_rs}) - $signed({1'b0, cross_rs});
    variance_r <= scaled_rr - cross_rr;
    variance_s <= scaled_ss - cross_ss;
  end

  // normalize
  logic [4:0] even_r;
  logic [4:0] even_s;
  logic [5:0] index_r;
  logic [5:0] index_s;

  assign even_r = {leading_pair(variance_r), 1'b0};
  assign even_s = {leading_pair(variance_s), 1'b0};
  assign index_r = (even_r >= 5'd4) ? 6'(variance_r >> (even_r - 5'd4))
                                     : 6'(variance_r << (5'd4 - even_r));
  assign index_s = (even_s >= 5'd4) ? 6'(variance_s >> (even_s - 5'd4))
                                     : 6'(variance_s << (5'd4 - even_s));

  logic signed [26:0] n_covariance;
  logic               n_zero;
  logic [5:0]         n_index_r;
  logic [5:0]         n_index_s;
  logic [4:0]         n_shift;

  always_ff @(posedge clk) begin
    n_covariance <= covariance;
    n_zero <= (variance_r == '0) || (variance_s == '0);
    n_index_r <= index_r;
    n_index_s <= index_s;
    n_shift <= 5'd6 + 5'((6'(even_r) + 6'(even_s)) >> 1);
  end

  // table lookup
  logic signed [26:0] t_covariance;
  logic               t_zero;
  logic [15:0]        t_root_r;
  logic [15:0]        t_root_s;
  logic [4:0]         t_shift;

  always_ff @(posedge clk) begin
    t_covariance <= n_covariance;
    t_zero <= n_zero;
    t_root_r <= RSQRT_TABLE[n_index_r*16 +: 16];
    t_root_s <= RSQRT_TABLE[n_index_s*16 +: 16];
    t_shift <= n_shift;
  end

  // gain
  logic [15:0] gain_product;
  assign gain_product = 16'((t_root_r * t_root_s + 32'h8000) >> 16);

  logic signed [26:0] g_covariance;
  logic               g_zero;
  logic [15:0]        g_gain;
  logic [4:0]         g_shift;

  always_ff @(posedge clk) begin
    g_covariance <= t_covariance;
    g_zero <= t_zero;
    g_gain <= gain_product;
    g_shift <= t_shift;
  end

  // correlation partial products
  logic signed [37:0] round_bit;
  logic signed [37:0] low_part;
  logic signed [37:0] high_part;

  assign round_bit = 38'sd1 <<< (g_shift - 5'd1);
  assign low_part = 38'(g_covariance) * $signed({30'd0, g_gain[7:0]}) + round_bit;
  assign high_part = 38'(g_covariance) * $signed({30'd0, g_gain[15:8]});

  logic               c_zero;
  logic [4:0]         c_shift;
  logic signed [37:0] c_low;
  logic signed [37:0] c_high;

  always_ff @(posedge clk) begin
    c_zero <= g_zero;
    c_shift <= g_shift;
    c_low <= low_part;
    c_high <= high_part;
  end

  // correlation sum
  logic signed [46:0] s_sum;
  logic               s_zero;
  logic [4:0]         s_shift;

  always_ff @(posedge clk) begin
    s_sum <= (47'(c_high) <<< 8) + 47'(c_low);
    s_zero <= c_zero;
    s_shift <= c_shift;
  end

  // clamp and view cost
  logic signed [46:0] correlation;
  logic signed [11:0] clamped;
  logic [11:0]        inverted;
  logic [10:0]        view_cost;

  assign correlation = s_sum >>> s_shift;
  assign clamped = (correlation > 47'sd1024) ? 12'sd1024
                 : (correlation < -47'sd1024) ? -12'sd1024
                 : 12'(correlation);
  assign inverted = 12'd1024 - 12'(clamped);
  assign view_cost = s_zero ? 11'd1024 : (inverted > 12'd2047) ? 11'd2047 : inverted[10:0];

  logic        v_valid;
  logic [13:0] v_key;
  logic [10:0] v_cost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    v_key <= stage_key[STAGES-1];
    v_cost <= view_cost;
  end

  // gather the three views of a candidate
  logic [21:0] held_costs;

  always_ff @(posedge clk) begin
    if (v_valid && v_key[1:0] == 2'd0) held_costs[10:0] <= v_cost;
    if (v_valid && v_key[1:0] == 2'd1) held_costs[21:11] <= v_cost;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= v_valid && v_key[1:0] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (v_valid && v_key[1:0] == 2'd2) begin
      cost_pass_index <= v_key[13:5];
      cost_index <= v_key[4:2];
      cost_view <= {v_cost, held_costs};
    end
  end

endmodule
