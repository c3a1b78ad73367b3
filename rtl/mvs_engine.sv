module mvs_engine
  import mvs_pkg::*;
(
  input  logic         clk,
  input  logic         regclk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic [127:0] tile_tdata,
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  input  logic [2:0]   tile_tuser,
  output logic         tile_tready,

  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,
  output logic         res_done,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // resets
  logic clk_rst_n;
  logic regclk_rst_n;

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_en   (scan_en),
    .rst_out_n (clk_rst_n)
  );

  reset_sync u_rst_regclk (
    .clk       (regclk),
    .rst_in_n  (reg_rst_n),
    .scan_en   (scan_en),
    .rst_out_n (regclk_rst_n)
  );

  // register port and register file
  logic         req_level;
  logic         hold_write;
  logic [15:0]  hold_addr;
  logic [31:0]  hold_wdata;
  logic         ack_level;
  logic [31:0]  rdata_hold;
  logic         clk_reset_flag;
  logic         port_ack;

  reg_port u_reg_port (
    .regclk         (regclk),
    .reg_rst_n      (regclk_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (port_ack),
    .reg_rdata      (reg_rdata),
    .req_level      (req_level),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack_level      (ack_level),
    .rdata_hold     (rdata_hold),
    .clk_reset_flag (clk_reset_flag)
  );

  assign reg_ack = port_ack && regclk_rst_n;

  logic         start_accepted;
  logic         busy;
  logic         done;
  logic [1:0]   phase;
  logic [7:0]   halves_done;
  logic         first_pass;
  logic         issue_pixel_start;
  logic [8:0]   issue_pass_index;
  logic         err_early;
  logic         err_late;
  logic         err_tuser;
  logic [7:0]   cfg_iter_halves;
  logic [31:0]  cfg_seed;
  logic [15:0]  cfg_perturb;
  logic [863:0] cfg_view;

  reg_file u_reg_file (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .req_level         (req_level),
    .hold_write        (hold_write),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .ack_level         (ack_level),
    .rdata_hold        (rdata_hold),
    .clk_reset_flag    (clk_reset_flag),
    .start_accepted    (start_accepted),
    .busy              (busy),
    .done              (done),
    .phase             (phase),
    .halves_done       (halves_done),
    .first_pass        (first_pass),
    .issue_pixel_start (issue_pixel_start),
    .issue_pass_index  (issue_pass_index),
    .err_early         (err_early),
    .err_late          (err_late),
    .err_tuser         (err_tuser),
    .cfg_iter_halves   (cfg_iter_halves),
    .cfg_seed          (cfg_seed),
    .cfg_perturb       (cfg_perturb),
    .cfg_perf_start    (),
    .cfg_view          (cfg_view)
  );

  // run phases
  logic load_done;
  logic pass_done;
  logic unload_done;
  logic run_start;
  logic load_start;
  logic pass_start;
  logic pass_color;
  logic unload_start;

  sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .start_accepted  (start_accepted),
    .cfg_iter_halves (cfg_iter_halves),
    .load_done       (load_done),
    .pass_done       (pass_done),
    .unload_done     (unload_done),
    .run_start       (run_start),
    .load_start      (load_start),
    .pass_start      (pass_start),
    .pass_color      (pass_color),
    .first_pass      (first_pass),
    .unload_start    (unload_start),
    .busy            (busy),
    .done            (done),
    .phase           (phase),
    .halves_done     (halves_done)
  );

  assign res_done = done;

  // tile load
  logic         loader_tready;
  logic [5:0]   ld_src_we;
  logic [7:0]   ld_src_addr;
  logic [127:0] ld_src_data;
  logic         ld_ref_we;
  logic [7:0]   ld_ref_addr;
  logic [63:0]  ld_ref_data;
  logic [1:0]   ld_hyp_we;
  logic [7:0]   ld_hyp_addr;
  logic [127:0] ld_hyp_data;

  tile_loader u_tile_loader (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .load_start  (load_start),
    .tile_tdata  (tile_tdata),
    .tile_tvalid (tile_tvalid),
    .tile_tlast  (tile_tlast),
    .tile_tuser  (tile_tuser),
    .tile_tready (loader_tready),
    .ld_src_we   (ld_src_we),
    .ld_src_addr (ld_src_addr),
    .ld_src_data (ld_src_data),
    .ld_ref_we   (ld_ref_we),
    .ld_ref_addr (ld_ref_addr),
    .ld_ref_data (ld_ref_data),
    .ld_hyp_we   (ld_hyp_we),
    .ld_hyp_addr (ld_hyp_addr),
    .ld_hyp_data (ld_hyp_data),
    .load_done   (load_done),
    .err_early   (err_early),
    .err_late    (err_late),
    .err_tuser   (err_tuser)
  );

  assign tile_tready = loader_tready && clk_rst_n;

  // candidates
  logic [1:0]   gen_rd_en;
  logic [7:0]   gen_rd_addr_red;
  logic [7:0]   gen_rd_addr_black;
  logic [1:0]   gen_rd_grant;
  logic [127:0] hyp_rd_data_red;
  logic [127:0] hyp_rd_data_black;
  logic         cand_valid;
  logic         cand_ready;
  logic         cand_take;
  logic [8:0]   cand_pass_index;
  logic [4:0]   cand_hx;
  logic [4:0]   cand_hy;
  logic [2:0]   cand_index;
  logic [51:0]  cand_plane;
  logic         cand_last;
  logic [63:0]  cand_partner;
  logic         cand_partner_halo;
  logic         hs_ready;
  logic         select_ready;

  candidate_gen u_candidate_gen (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .run_start         (run_start),
    .pass_start        (pass_start),
    .pass_color        (pass_color),
    .cfg_seed          (cfg_seed),
    .cfg_perturb       (cfg_perturb),
    .gen_rd_en         (gen_rd_en),
    .gen_rd_addr_red   (gen_rd_addr_red),
    .gen_rd_addr_black (gen_rd_addr_black),
    .gen_rd_grant      (gen_rd_grant),
    .hyp_rd_data_red   (hyp_rd_data_red),
    .hyp_rd_data_black (hyp_rd_data_black),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .cand_pass_index   (cand_pass_index),
    .cand_hx           (cand_hx),
    .cand_hy           (cand_hy),
    .cand_index        (cand_index),
    .cand_plane        (cand_plane),
    .cand_last         (cand_last),
    .cand_partner      (cand_partner),
    .cand_partner_halo (cand_partner_halo)
  );

  assign cand_ready = hs_ready && select_ready;
  assign cand_take = cand_valid && cand_ready;

  // homographies and reference windows
  logic         head_valid;
  logic [8:0]   head_pass_index;
  logic [4:0]   head_hx;
  logic [4:0]   head_hy;
  logic [2:0]   head_index;
  logic         head_last;
  logic [1:0]   head_view;
  logic [215:0] head_h;
  logic         head_pop;

  homography_setup u_homography_setup (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .cand_take       (cand_take),
    .cand_pass_index (cand_pass_index),
    .cand_hx         (cand_hx),
    .cand_hy         (cand_hy),
    .cand_index      (cand_index),
    .cand_plane      (cand_plane),
    .cand_last       (cand_last),
    .cfg_view        (cfg_view),
    .hs_ready        (hs_ready),
    .head_valid      (head_valid),
    .head_pass_index (head_pass_index),
    .head_hx         (head_hx),
    .head_hy         (head_hy),
    .head_index      (head_index),
    .head_last       (head_last),
    .head_view       (head_view),
    .head_h          (head_h),
    .head_pop        (head_pop)
  );

  logic         ref_rd_en;
  logic [7:0]   ref_rd_addr;
  logic [63:0]  ref_rd_data;
  logic         win_valid;
  logic [8:0]   win_pass_index;
  logic [2:0]   win_row_select;
  logic [39:0]  win_row;
  logic         win_pop;

  ref_window u_ref_window (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_color     (pass_color),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .win_valid      (win_valid),
    .win_pass_index (win_pass_index),
    .win_row_select (win_row_select),
    .win_row        (win_row),
    .win_pop        (win_pop)
  );

  // sample stream
  logic                pipe_hold;
  logic                issue_form;
  logic [LANES-1:0]    issue_valid;
  logic [LANES-1:0]    issue_group;
  logic [LANES*6-1:0]  issue_x;
  logic [LANES*6-1:0]  issue_y;
  logic [LANES*3-1:0]  issue_column;
  logic [LANES*19-1:0] issue_tag;
  logic [215:0]        group_h0;
  logic [215:0]        group_h1;
  logic [39:0]         group_ref0;
  logic [39:0]         group_ref1;

  sample_issue u_sample_issue (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .hold              (pipe_hold),
    .head_valid        (head_valid),
    .head_pass_index   (head_pass_index),
    .head_hx           (head_hx),
    .head_hy           (head_hy),
    .head_index        (head_index),
    .head_last         (head_last),
    .head_view         (head_view),
    .head_h            (head_h),
    .head_pop          (head_pop),
    .win_valid         (win_valid),
    .win_pass_index    (win_pass_index),
    .win_row_select    (win_row_select),
    .win_row           (win_row),
    .win_pop           (win_pop),
    .issue_valid       (issue_valid),
    .issue_group       (issue_group),
    .issue_x           (issue_x),
    .issue_y           (issue_y),
    .issue_column      (issue_column),
    .issue_tag         (issue_tag),
    .group_h0          (group_h0),
    .group_h1          (group_h1),
    .group_ref0        (group_ref0),
    .group_ref1        (group_ref1),
    .issue_form        (issue_form),
    .issue_pixel_start (issue_pixel_start),
    .issue_pass_index  (issue_pass_index)
  );

  // lanes
  logic [LANES-1:0]     coord_valid;
  logic [LANES-1:0]     coord_visible;
  logic [LANES*11-1:0]  coord_u;
  logic [LANES-1:0]     coord_u_low;
  logic [LANES*10-1:0]  coord_v;
  logic [LANES-1:0]     coord_v_low;
  logic [LANES*8-1:0]   coord_ref;
  logic [LANES*19-1:0]  coord_tag;
  logic [LANES-1:0]     fp_valid;
  logic [LANES-1:0]     fp_in_tile;
  logic [LANES*32-1:0]  fp_pixels;
  logic [LANES*36-1:0]  fp_weights;
  logic [LANES*8-1:0]   fp_ref;
  logic [LANES*19-1:0]  fp_tag;
  logic [LANES-1:0]     term_valid;
  logic [LANES*8-1:0]   term_r;
  logic [LANES*8-1:0]   term_s;
  logic [LANES*16-1:0]  term_rr;
  logic [LANES*16-1:0]  term_ss;
  logic [LANES*16-1:0]  term_rs;
  logic [LANES*19-1:0]  term_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sample_lane u_sample_lane (
      .clk           (clk),
      .rst_n         (clk_rst_n),
      .hold          (pipe_hold),
      .issue_valid   (issue_valid[l]),
      .issue_group   (issue_group[l]),
      .issue_x       (issue_x[l*6 +: 6]),
      .issue_y       (issue_y[l*6 +: 6]),
      .issue_column  (issue_column[l*3 +: 3]),
      .issue_tag     (issue_tag[l*19 +: 19]),
      .group_h0      (group_h0),
      .group_h1      (group_h1),
      .group_ref0    (group_ref0),
      .group_ref1    (group_ref1),
      .coord_valid   (coord_valid[l]),
      .coord_visible (coord_visible[l]),
      .coord_u       (coord_u[l*11 +: 11]),
      .coord_u_low   (coord_u_low[l]),
      .coord_v       (coord_v[l*10 +: 10]),
      .coord_v_low   (coord_v_low[l]),
      .coord_ref     (coord_ref[l*8 +: 8]),
      .coord_tag     (coord_tag[l*19 +: 19]),
      .fp_valid      (fp_valid[l]),
      .fp_in_tile    (fp_in_tile[l]),
      .fp_pixels     (fp_pixels[l*32 +: 32]),
      .fp_weights    (fp_weights[l*36 +: 36]),
      .fp_ref        (fp_ref[l*8 +: 8]),
      .fp_tag        (fp_tag[l*19 +: 19]),
      .term_valid    (term_valid[l]),
      .term_r        (term_r[l*8 +: 8]),
      .term_s        (term_s[l*8 +: 8]),
      .term_rr       (term_rr[l*16 +: 16]),
      .term_ss       (term_ss[l*16 +: 16]),
      .term_rs       (term_rs[l*16 +: 16]),
      .term_tag      (term_tag[l*19 +: 19])
    );
  end

  // source fetch
  logic         fetch_leave;
  logic [5:0]   src_rd_en;
  logic [47:0]  src_rd_addr;
  logic [767:0] src_rd_data;

  source_fetch u_source_fetch (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .coord_valid   (coord_valid),
    .coord_visible (coord_visible),
    .coord_u       (coord_u),
    .coord_u_low   (coord_u_low),
    .coord_v       (coord_v),
    .coord_v_low   (coord_v_low),
    .coord_ref     (coord_ref),
    .coord_tag     (coord_tag),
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

  // correlation
  logic        accum_arrive;
  logic        sums_valid;
  logic [8:0]  sums_pass_index;
  logic [2:0]  sums_index;
  logic [1:0]  sums_view;
  logic [12:0] sum_r;
  logic [12:0] sum_s;
  logic [20:0] sum_rr;
  logic [20:0] sum_ss;
  logic [20:0] sum_rs;

  ncc_accum u_ncc_accum (
    .clk             (clk),
    .rst_n           (clk_rst_n),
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

  logic        cost_valid;
  logic [8:0]  cost_pass_index;
  logic [2:0]  cost_index;
  logic [32:0] cost_view;

  ncc_score u_ncc_score (
    .clk             (clk),
    .rst_n           (clk_rst_n),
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

  // selection and write-back
  logic         sel_wr_en;
  logic         sel_wr_color;
  logic [7:0]   sel_wr_addr;
  logic [127:0] sel_wr_data;

  candidate_select u_candidate_select (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_color        (pass_color),
    .cand_take         (cand_take),
    .cand_pass_index   (cand_pass_index),
    .cand_hx           (cand_hx),
    .cand_hy           (cand_hy),
    .cand_index        (cand_index),
    .cand_plane        (cand_plane),
    .cand_last         (cand_last),
    .cand_partner      (cand_partner),
    .cand_partner_halo (cand_partner_halo),
    .select_ready      (select_ready),
    .cost_valid        (cost_valid),
    .cost_pass_index   (cost_pass_index),
    .cost_index        (cost_index),
    .cost_view         (cost_view),
    .sel_wr_en         (sel_wr_en),
    .sel_wr_color      (sel_wr_color),
    .sel_wr_addr       (sel_wr_addr),
    .sel_wr_data       (sel_wr_data),
    .pass_done         (pass_done)
  );

  // result stream
  logic [1:0] rs_rd_en;
  logic [7:0] rs_rd_addr;
  logic       stream_tvalid;

  result_stream u_result_stream (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .unload_start      (unload_start),
    .rs_rd_en          (rs_rd_en),
    .rs_rd_addr        (rs_rd_addr),
    .hyp_rd_data_red   (hyp_rd_data_red),
    .hyp_rd_data_black (hyp_rd_data_black),
    .res_tdata         (res_tdata),
    .res_tvalid        (stream_tvalid),
    .res_tlast         (res_tlast),
    .res_tready        (res_tready),
    .unload_done       (unload_done)
  );

  assign res_tvalid = stream_tvalid && clk_rst_n;

  // source memories
  logic [5:0] src_ce;
  logic [7:0] src_addr [6];

  for (genvar m = 0; m < 6; m++) begin : g_src_port
    assign src_ce[m] = ld_src_we[m] || src_rd_en[m];
    assign src_addr[m] = ld_src_we[m] ? ld_src_addr : src_rd_addr[m*8 +: 8];
  end

  sram_256x128 u_src_v0_even (
    .clk (clk), .scan_en (scan_en), .ce (src_ce[0]), .we (ld_src_we[0]),
    .addr (src_addr[0]), .wdata (ld_src_data), .rdata (src_rd_data[0*128 +: 128])
  );

  sram_256x128 u_src_v0_odd (
    .clk (clk), .scan_en (scan_en), .ce (src_ce[1]), .we (ld_src_we[1]),
    .addr (src_addr[1]), .wdata (ld_src_data), .rdata (src_rd_data[1*128 +: 128])
  );

  sram_256x128 u_src_v1_even (
    .clk (clk), .scan_en (scan_en), .ce (src_ce[2]), .we (ld_src_we[2]),
    .addr (src_addr[2]), .wdata (ld_src_data), .rdata (src_rd_data[2*128 +: 128])
  );

  sram_256x128 u_src_v1_odd (
    .clk (clk), .scan_en (scan_en), .ce (src_ce[3]), .we (ld_src_we[3]),
    .addr (src_addr[3]), .wdata (ld_src_data), .rdata (src_rd_data[3*128 +: 128])
  );

  sram_256x128 u_src_v2_even (
    .clk (clk), .scan_en (scan_en), .ce (src_ce[4]), .we (ld_src_we[4]),
    .addr (src_addr[4]), .wdata (ld_src_data), .rdata (src_rd_data[4*128 +: 128])
  );

  sram_256x128 u_src_v2_odd (
    .clk (clk), .scan_en (scan_en), .ce (src_ce[5]), .we (ld_src_we[5]),
    .addr (src_addr[5]), .wdata (ld_src_data), .rdata (src_rd_data[5*128 +: 128])
  );

  // reference memory
  logic       ref_ce;
  logic [7:0] ref_addr;

  assign ref_ce = ld_ref_we || ref_rd_en;
  assign ref_addr = ld_ref_we ? ld_ref_addr : ref_rd_addr;

  sram_256x64 u_ref (
    .clk (clk), .scan_en (scan_en), .ce (ref_ce), .we (ld_ref_we),
    .addr (ref_addr), .wdata (ld_ref_data), .rdata (ref_rd_data)
  );

  // hypothesis memories; a write by the selection wins over a candidate read
  logic [1:0]   hyp_ce;
  logic [1:0]   hyp_we;
  logic [7:0]   hyp_addr [2];
  logic [127:0] hyp_wdata [2];
  logic [1:0]   hyp_select_write;
  logic [7:0]   gen_addr [2];

  assign gen_addr[0] = gen_rd_addr_red;
  assign gen_addr[1] = gen_rd_addr_black;

  for (genvar c = 0; c < 2; c++) begin : g_hyp_port
    assign hyp_select_write[c] = sel_wr_en && (sel_wr_color == 1'(c));
    assign hyp_we[c] = ld_hyp_we[c] || hyp_select_write[c];
    assign hyp_ce[c] = hyp_we[c] || gen_rd_en[c] || rs_rd_en[c];
    assign hyp_addr[c] = ld_hyp_we[c] ? ld_hyp_addr
                       : hyp_select_write[c] ? sel_wr_addr
                       : gen_rd_en[c] ? gen_addr[c]
                       : rs_rd_addr;
    assign hyp_wdata[c] = ld_hyp_we[c] ? ld_hyp_data : sel_wr_data;
    assign gen_rd_grant[c] = gen_rd_en[c] && !hyp_we[c];
  end

  sram_256x128 u_hyp_red (
    .clk (clk), .scan_en (scan_en), .ce (hyp_ce[0]), .we (hyp_we[0]),
    .addr (hyp_addr[0]), .wdata (hyp_wdata[0]), .rdata (hyp_rd_data_red)
  );

  sram_256x128 u_hyp_black (
    .clk (clk), .scan_en (scan_en), .ce (hyp_ce[1]), .we (hyp_we[1]),
    .addr (hyp_addr[1]), .wdata (hyp_wdata[1]), .rdata (hyp_rd_data_black)
  );

  // sample latency check: 22 cycles from the window coordinate register plus stalls met
  logic [7:0] check_cycle;
  logic [7:0] check_stalls;
  logic [7:0] check_stamp [16];
  logic [3:0] check_write;
  logic [3:0] check_read;
  logic [4:0] check_count;
  logic [7:0] check_leave;
  logic [7:0] check_upstream;

  assign check_upstream = check_cycle - check_stalls - 8'(pipe_hold) - check_stamp[check_read];

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      check_cycle <= '0;
      check_stalls <= '0;
      check_write <= '0;
      check_read <= '0;
      check_count <= '0;
      check_leave <= '0;
    end else begin
      check_cycle <= check_cycle + 8'd1;
      check_stalls <= check_stalls + 8'(pipe_hold);
      check_write <= check_write + 4'(issue_form);
      check_read <= check_read + 4'(fetch_leave);
      check_count <= check_count + 5'(issue_form) - 5'(fetch_leave);
      check_leave <= {check_leave[6:0], fetch_leave};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_form) begin
      check_stamp[check_write] <= check_cycle - check_stalls;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_rst_n) begin
      assert (!(fetch_leave && check_count == 5'd0));
      assert (!(fetch_leave && check_upstream > 8'(PIPE_LIMIT - 8)));
      assert (check_count <= 5'd16);
      assert (accum_arrive == check_leave[7]);
    end
  end

endmodule
