module ncc_accum
  import mvs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    term_valid,
  input  logic [LANES*8-1:0]  term_r,
  input  logic [LANES*8-1:0]  term_s,
  input  logic [LANES*16-1:0] term_rr,
  input  logic [LANES*16-1:0] term_ss,
  input  logic [LANES*16-1:0] term_rs,
  input  logic [LANES*19-1:0] term_tag,

  output logic                accum_arrive,
  output logic                sums_valid,
  output logic [8:0]          sums_pass_index,
  output logic [2:0]          sums_index,
  output logic [1:0]          sums_view,
  output logic [12:0]         sum_r,
  output logic [12:0]         sum_s,
  output logic [20:0]         sum_rr,
  output logic [20:0]         sum_ss,
  output logic [20:0]         sum_rs
);

  // a bundle holds at most two groups, and they differ in view
  logic [1:0]       lead_view;
  logic [LANES-1:0] in_lead;
  logic [LANES-1:0] in_next;

  assign lead_view = term_tag[6:5];

  for (genvar l = 0; l < LANES; l++) begin : g_split
    assign in_lead[l] = term_valid[l] && term_tag[l*19 + 5 +: 2] == lead_view;
    assign in_next[l] = term_valid[l] && term_tag[l*19 + 5 +: 2] != lead_view;
  end

  logic [1:0]  part_valid_next;
  logic [1:0]  part_first_next;
  logic [1:0]  part_last_next;
  logic [1:0]  part_view_next [2];
  logic [11:0] part_key_next [2];
  logic [9:0]  part_r_next [2];
  logic [9:0]  part_s_next [2];
  logic [17:0] part_rr_next [2];
  logic [17:0] part_ss_next [2];
  logic [17:0] part_rs_next [2];

  always_comb begin
    part_valid_next = {|in_next, |in_lead};
    part_first_next = '0;
    part_last_next = '0;
    part_view_next[0] = lead_view;
    part_view_next[1] = lead_view;
    part_key_next[0] = term_tag[18:7];
    part_key_next[1] = term_tag[18:7];
    for (int g = 0; g < 2; g++) begin
      part_r_next[g] = '0;
      part_s_next[g] = '0;
      part_rr_next[g] = '0;
      part_ss_next[g] = '0;
      part_rs_next[g] = '0;
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (in_next[l]) begin
        part_view_next[1] = term_tag[l*19 + 5 +: 2];
        part_key_next[1] = term_tag[l*19 + 7 +: 12];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < 2; g++) begin
        if ((g == 0) ? in_lead[l] : in_next[l]) begin
          part_r_next[g] = part_r_next[g] + 10'(term_r[l*8 +: 8]);
          part_s_next[g] = part_s_next[g] + 10'(term_s[l*8 +: 8]);
          part_rr_next[g] = part_rr_next[g] + 18'(term_rr[l*16 +: 16]);
          part_ss_next[g] = part_ss_next[g] + 18'(term_ss[l*16 +: 16]);
          part_rs_next[g] = part_rs_next[g] + 18'(term_rs[l*16 +: 16]);
          if (term_tag[l*19 +: 5] == 5'd0) part_first_next[g] = 1'b1;
          if (term_tag[l*19 +: 5] == 5'd24) part_last_next[g] = 1'b1;
        end
      end
    end
  end

  // group partial sums
  logic        bundle_valid;
  logic [1:0]  part_valid;
  logic [1:0]  part_first;
  logic [1:0]  part_last;
  logic [1:0]  part_view [2];
  logic [11:0] part_key [2];
  logic [9:0]  part_r [2];
  logic [9:0]  part_s [2];
  logic [17:0] part_rr [2];
  logic [17:0] part_ss [2];
  logic [17:0] part_rs [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_valid <= 1'b0;
      part_valid <= '0;
    end else begin
      bundle_valid <= |term_valid;
      part_valid <= part_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    part_first <= part_first_next;
    part_last <= part_last_next;
    part_view <= part_view_next;
    part_key <= part_key_next;
    part_r <= part_r_next;
    part_s <= part_s_next;
    part_rr <= part_rr_next;
    part_ss <= part_ss_next;
    part_rs <= part_rs_next;
  end

  assign accum_arrive = bundle_valid;

  // accumulate per view
  logic [2:0][12:0] acc_r;
  logic [2:0][12:0] acc_s;
  logic [2:0][20:0] acc_rr;
  logic [2:0][20:0] acc_ss;
  logic [2:0][20:0] acc_rs;
  logic [12:0] new_r [3];
  logic [12:0] new_s [3];
  logic [20:0] new_rr [3];
  logic [20:0] new_ss [3];
  logic [20:0] new_rs [3];
  logic [2:0]  hit;
  logic [2:0]  hit_last;
  logic [11:0] hit_key [3];

  for (genvar v = 0; v < 3; v++) begin : g_view
    logic       use_next;
    logic       restart;
    assign use_next = part_valid[1] && part_view[1] == 2'(v);
    assign hit[v] = use_next || (part_valid[0] && part_view[0] == 2'(v));
    assign restart = use_next ? part_first[1] : part_first[0];
    assign hit_last[v] = hit[v] && (use_next ? part_last[1] : part_last[0]);
    assign hit_key[v] = use_next ? part_key[1] : part_key[0];
    assign new_r[v] = (restart ? 13'd0 : acc_r[v]) + 13'(use_next ? part_r[1] : part_r[0]);
    assign new_s[v] = (restart ? 13'd0 : acc_s[v]) + 13'(use_next ? part_s[1] : part_s[0]);
    assign new_rr[v] = (restart ? 21'd0 : acc_rr[v]) + 21'(use_next ? part_rr[1] : part_rr[0]);
    assign new_ss[v] = (restart ? 21'd0 : acc_ss[v]) + 21'(use_next ? part_ss[1] : part_ss[0]);
    assign new_rs[v] = (restart ? 21'd0 : acc_rs[v]) + 21'(use_next ? part_rs[1] : part_rs[0]);

    logic       acc_load;
    logic       acc_clk;

    assign acc_load = hit[v];

    clock_gate u_gate_acc (
      .clk         (clk),
      .enable      (acc_load),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_r[v] <= new_r[v];
      acc_s[v] <= new_s[v];
      acc_rr[v] <= new_rr[v];
      acc_ss[v] <= new_ss[v];
      acc_rs[v] <= new_rs[v];
    end
  end

  // finished view sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= |hit_last;
    end
  end

  logic sum_load;
  logic sum_clk;

  assign sum_load = |hit_last;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int v = 0; v < 3; v++) begin
      if (hit_last[v]) begin
        sums_view <= 2'(v);
        sums_pass_index <= hit_key[v][11:3];
        sums_index <= hit_key[v][2:0];
        sum_r <= new_r[v];
        sum_s <= new_s[v];
        sum_rr <= new_rr[v];
        sum_ss <= new_ss[v];
        sum_rs <= new_rs[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((hit_last & (hit_last - 3'd1)) == 3'd0);
    end
  end

endmodule
