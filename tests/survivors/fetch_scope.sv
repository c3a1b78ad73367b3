// The source fetch unit, sample lane 0 and the accumulator, connected as the
// top connects them. The pixels of lane 0 and the terms of lane 0 stay inside,
// and lane 1 enters and leaves at the ports.
module fetch_scope
  import mvs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,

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

  input  logic         lane1_coord_valid,
  input  logic         lane1_coord_visible,
  input  logic [10:0]  lane1_coord_u,
  input  logic         lane1_coord_u_low,
  input  logic [9:0]   lane1_coord_v,
  input  logic         lane1_coord_v_low,
  input  logic [7:0]   lane1_coord_ref,
  input  logic [18:0]  lane1_coord_tag,

  input  logic         lane1_term_valid,
  input  logic [7:0]   lane1_term_r,
  input  logic [7:0]   lane1_term_s,
  input  logic [15:0]  lane1_term_rr,
  input  logic [15:0]  lane1_term_ss,
  input  logic [15:0]  lane1_term_rs,
  input  logic [18:0]  lane1_term_tag,

  output logic         lane0_coord_valid,
  output logic         lane0_coord_visible,
  output logic [10:0]  lane0_coord_u,
  output logic         lane0_coord_u_low,
  output logic [9:0]   lane0_coord_v,
  output logic         lane0_coord_v_low,
  output logic [7:0]   lane0_coord_ref,
  output logic [18:0]  lane0_coord_tag,

  output logic         pipe_hold,
  output logic         fetch_leave,
  output logic [5:0]   src_rd_en,
  output logic [47:0]  src_rd_addr,
  input  logic [767:0] src_rd_data,

  output logic [1:0]   fp_valid,
  output logic [1:0]   fp_in_tile,
  output logic [31:0]  lane1_fp_pixels,
  output logic [71:0]  fp_weights,
  output logic [15:0]  fp_ref,
  output logic [37:0]  fp_tag,

  output logic         accum_arrive,
  output logic         sums_valid,
  output logic [8:0]   sums_pass_index,
  output logic [2:0]   sums_index,
  output logic [1:0]   sums_view,
  output logic [12:0]  sum_r,
  output logic [12:0]  sum_s,
  output logic [20:0]  sum_rr,
  output logic [20:0]  sum_ss,
  output logic [20:0]  sum_rs
);

  logic [63:0] fp_pixels;
  logic        term_valid;
  logic [7:0]  term_r;
  logic [7:0]  term_s;
  logic [15:0] term_rr;
  logic [15:0] term_ss;
  logic [15:0] term_rs;
  logic [18:0] term_tag;

  assign lane1_fp_pixels = fp_pixels[63:32];

  sample_lane u_sample_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (pipe_hold),
    .issue_valid   (issue_valid),
    .issue_group   (issue_group),
    .issue_x       (issue_x),
    .issue_y       (issue_y),
    .issue_column  (issue_column),
    .issue_tag     (issue_tag),
    .group_h0      (group_h0),
    .group_h1      (group_h1),
    .group_ref0    (group_ref0),
    .group_ref1    (group_ref1),
    .coord_valid   (lane0_coord_valid),
    .coord_visible (lane0_coord_visible),
    .coord_u       (lane0_coord_u),
    .coord_u_low   (lane0_coord_u_low),
    .coord_v       (lane0_coord_v),
    .coord_v_low   (lane0_coord_v_low),
    .coord_ref     (lane0_coord_ref),
    .coord_tag     (lane0_coord_tag),
    .fp_valid      (fp_valid[0]),
    .fp_in_tile    (fp_in_tile[0]),
    .fp_pixels     (fp_pixels[31:0]),
    .fp_weights    (fp_weights[35:0]),
    .fp_ref        (fp_ref[7:0]),
    .fp_tag        (fp_tag[18:0]),
    .term_valid    (term_valid),
    .term_r        (term_r),
    .term_s        (term_s),
    .term_rr       (term_rr),
    .term_ss       (term_ss),
    .term_rs       (term_rs),
    .term_tag      (term_tag)
  );

  source_fetch u_source_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .coord_valid   ({lane1_coord_valid, lane0_coord_valid}),
    .coord_visible ({lane1_coord_visible, lane0_coord_visible}),
    .coord_u       ({lane1_coord_u, lane0_coord_u}),
    .coord_u_low   ({lane1_coord_u_low, lane0_coord_u_low}),
    .coord_v       ({lane1_coord_v, lane0_coord_v}),
    .coord_v_low   ({lane1_coord_v_low, lane0_coord_v_low}),
    .coord_ref     ({lane1_coord_ref, lane0_coord_ref}),
    .coord_tag     ({lane1_coord_tag, lane0_coord_tag}),
    .pipe_hold     (pipe_hold),
    .fetch_leave   (fetch_leave),
    .src_rd_en     (src_rd_en),
    .src_rd_addr   (src_rd_addr),
    .src_rd_data   (src_rd_data),
    .fp_valid      (fp_valid),
    .fp_in_tile    (fp_in_tile),
    .fp_pixels     (fp_pixels),
    .fp_weights    (fp_weights),
    .fp_ref        (fp_ref),
    .fp_tag        (fp_tag)
  );

  ncc_accum u_ncc_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .term_valid      ({lane1_term_valid, term_valid}),
    .term_r          ({lane1_term_r, term_r}),
    .term_s          ({lane1_term_s, term_s}),
    .term_rr         ({lane1_term_rr, term_rr}),
    .term_ss         ({lane1_term_ss, term_ss}),
    .term_rs         ({lane1_term_rs, term_rs}),
    .term_tag        ({lane1_term_tag, term_tag}),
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

endmodule
