module sample_issue
  import mvs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                pass_start,
  input  logic                hold,

  input  logic                head_valid,
  input  logic [8:0]          head_pass_index,
  input  logic [4:0]          head_hx,
  input  logic [4:0]          head_hy,
  input  logic [2:0]          head_index,
  input  logic                head_last,
  output logic [1:0]          head_view,
  input  logic [215:0]        head_h,
  output logic                head_pop,

  input  logic                win_valid,
  input  logic [8:0]          win_pass_index,
  output logic [2:0]          win_row_select,
  input  logic [39:0]         win_row,
  output logic                win_pop,

  output logic [LANES-1:0]    issue_valid,
  output logic [LANES-1:0]    issue_group,
  output logic [LANES*6-1:0]  issue_x,
  output logic [LANES*6-1:0]  issue_y,
  output logic [LANES*3-1:0]  issue_column,
  output logic [LANES*19-1:0] issue_tag,
  output logic [215:0]        group_h0,
  output logic [215:0]        group_h1,
  output logic [39:0]         group_ref0,
  output logic [39:0]         group_ref1,

  output logic                issue_form,
  output logic                issue_pixel_start,
  output logic [8:0]          issue_pass_index
);

  // next group to load
  logic [1:0] next_view;
  logic [2:0] next_row;
  logic       next_end;
  logic       next_ready;
  logic       candidate_end;

  assign head_view = next_view;
  assign win_row_select = next_row;
  assign next_ready = next_end || (head_valid && win_valid);
  assign candidate_end = next_view == 2'd2 && next_row == 3'd4;

  // the two groups of the bundle in the window coordinate register
  logic       group_valid [1:0];
  logic [8:0] group_pass_index [1:0];
  logic [2:0] group_candidate [1:0];
  logic [1:0] group_view [1:0];
  logic [2:0] group_row [1:0];
  logic [4:0] group_hx [1:0];
  logic [4:0] group_hy [1:0];
  logic [1:0] prime;
  logic [3:0] position;

  // bundle forming
  logic       shift_needed;
  logic       step;
  logic       form;
  logic [3:0] start;
  logic       lead_valid [1:0];
  logic [8:0] lead_pass_index [1:0];
  logic [2:0] lead_candidate [1:0];
  logic [1:0] lead_view [1:0];
  logic [2:0] lead_row [1:0];
  logic [4:0] lead_hx [1:0];
  logic [4:0] lead_hy [1:0];

  assign shift_needed = (prime != 2'd0) || (position >= 4'd5);
  assign step = !hold && shift_needed && next_ready;
  assign head_pop = step && !next_end && candidate_end;
  assign win_pop = head_pop && head_index == 3'd6;
  assign start = (position >= 4'd5) ? position - 4'd5 : position;

  always_comb begin
    if (position >= 4'd5) begin
      lead_valid[0] = group_valid[1];
      lead_pass_index[0] = group_pass_index[1];
      lead_candidate[0] = group_candidate[1];
      lead_view[0] = group_view[1];
      lead_row[0] = group_row[1];
      lead_hx[0] = group_hx[1];
      lead_hy[0] = group_hy[1];
      lead_valid[1] = !next_end;
      lead_pass_index[1] = head_pass_index;
      lead_candidate[1] = head_index;
      lead_view[1] = next_view;
      lead_row[1] = next_row;
      lead_hx[1] = head_hx;
      lead_hy[1] = head_hy;
    end else begin
      lead_valid = group_valid;
      lead_pass_index = group_pass_index;
      lead_candidate = group_candidate;
      lead_view = group_view;
      lead_row = group_row;
      lead_hx = group_hx;
      lead_hy = group_hy;
    end
  end

  assign form = !hold && (prime == 2'd0) && (!shift_needed || next_ready) && lead_valid[0];
  assign issue_form = form;

  // lanes of the next bundle
  logic [LANES-1:0]   lane_valid;
  logic [LANES-1:0]   lane_group;
  logic [LANES-1:0]   lane_first;
  logic [5:0]         lane_x [LANES];
  logic [5:0]         lane_y [LANES];
  logic [2:0]         lane_column [LANES];
  logic [18:0]        lane_tag [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] offset;
    logic       second;
    logic [2:0] column;
    logic [4:0] sample;
    logic [2:0] row;
    assign offset = start + 4'(l);
    assign second = offset >= 4'd5;
    assign column = 3'(second ? offset - 4'd5 : offset);
    assign lane_group[l] = second;
    assign lane_valid[l] = second ? lead_valid[1] : lead_valid[0];
    assign lane_column[l] = column;
    assign row = second ? lead_row[1] : lead_row[0];
    assign sample = 5'(row) * 5'd5 + 5'(column);
    assign lane_x[l] = 6'(second ? lead_hx[1] : lead_hx[0]) - 6'd1 + 6'(column);
    assign lane_y[l] = 6'(second ? lead_hy[1] : lead_hy[0]) - 6'd1 + 6'(row);
    assign lane_tag[l] = second
        ? {lead_pass_index[1], lead_candidate[1], lead_view[1], sample}
        : {lead_pass_index[0], lead_candidate[0], lead_view[0], sample};
    assign lane_first[l] = lane_valid[l] && lane_tag[l][9:0] == 10'd0;
  end

  // group state
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      prime <= pass_start ? 2'd2 : 2'd0;
      position <= 4'd0;
      next_view <= 2'd0;
      next_row <= 3'd0;
      next_end <= 1'b0;
      group_valid <= '{2{1'b0}};
    end else begin
      if (step) begin
        group_valid[0] <= group_valid[1];
        group_valid[1] <= !next_end;
        if (prime != 2'd0) prime <= prime - 2'd1;
        if (!next_end) begin
          next_view <= (next_view == 2'd2) ? 2'd0 : next_view + 2'd1;
          if (next_view == 2'd2) next_row <= (next_row == 3'd4) ? 3'd0 : next_row + 3'd1;
          if (candidate_end && head_last) next_end <= 1'b1;
        end
      end
      if (form) begin
        position <= start + 4'(LANES);
      end
    end
  end

  // group register clock
  logic group_load;
  logic group_clk;

  assign group_load = step;

  clock_gate u_gate_group (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_pass_index[0] <= group_pass_index[1];
    group_candidate[0] <= group_candidate[1];
    group_view[0] <= group_view[1];
    group_row[0] <= group_row[1];
    group_hx[0] <= group_hx[1];
    group_hy[0] <= group_hy[1];
    group_h0 <= group_h1;
    group_ref0 <= group_ref1;
    group_pass_index[1] <= head_pass_index;
    group_candidate[1] <= head_index;
    group_view[1] <= next_view;
    group_row[1] <= next_row;
    group_hx[1] <= head_hx;
    group_hy[1] <= head_hy;
    group_h1 <= head_h;
    group_ref1 <= win_row;
  end

  // window coordinate register
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      issue_valid <= '0;
      issue_pixel_start <= 1'b0;
    end else if (!hold) begin
      issue_valid <= form ? lane_valid : '0;
      issue_pixel_start <= form && (lane_first != '0);
    end else begin
      issue_pixel_start <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      issue_group <= lane_group;
      for (int l = 0; l < LANES; l++) begin
        issue_x[l*6 +: 6] <= lane_x[l];
        issue_y[l*6 +: 6] <= lane_y[l];
        issue_column[l*3 +: 3] <= lane_column[l];
        issue_tag[l*19 +: 19] <= lane_tag[l];
        if (lane_first[l]) issue_pass_index <= lane_tag[l][18:10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(step && !next_end && head_pass_index != win_pass_index));
    end
  end

endmodule
