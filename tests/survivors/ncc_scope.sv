// The accumulator and the score unit, connected as the top connects them. The
// pass index between them is read by nothing else in the top.
module ncc_scope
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
  output logic [2:0]          sums_index,
  output logic [1:0]          sums_view,
  output logic [12:0]         sum_r,
  output logic [12:0]         sum_s,
  output logic [20:0]         sum_rr,
  output logic [20:0]         sum_ss,
  output logic [20:0]         sum_rs,

  output logic                cost_valid,
  output logic [8:0]          cost_pass_index,
  output logic [2:0]          cost_index,
  output logic [32:0]         cost_view
);

  logic [8:0] sums_pass_index;

  ncc_accum u_ncc_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .term_valid      (term_valid),
    .term_r          (term_r),
    .term_s          (term_s),
    .term_rr         (term_rr),
    .term_ss         (term_ss),
    .term_rs         (term_rs),
    .term_tag        (term_tag),
    .accum_arrive    (accum_arrive),
    .sums_valid      (sums_valid),
    .sums_pass_index (sums_pass_index),
    .sums_index      (sums_index),
    .sums_view       (sums_view),
    .sum_r           (sum_r),
    .sum_s           (sum_s),
    .sum_rr          (sum_rr),
    .sum_ss          (sum_ss),
    .sum_rs          (sum_rs)
  );

  ncc_score u_ncc_score (
    .clk             (clk),
    .rst_n           (rst_n),
    .sums_valid      (sums_valid),
    .sums_pass_index (sums_pass_index),
    .sums_index      (sums_index),
    .sums_view       (sums_view),
    .sum_r           (sum_r),
    .sum_s           (sum_s),
    .sum_rr          (sum_rr),
    .sum_ss          (sum_ss),
    .sum_rs          (sum_rs),
    .cost_valid      (cost_valid),
    .cost_pass_index (cost_pass_index),
    .cost_index      (cost_index),
    .cost_view       (cost_view)
  );

endmodule
