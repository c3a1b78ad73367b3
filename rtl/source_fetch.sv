module source_fetch
  import mvs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 pass_start,

  input  logic [LANES-1:0]     coord_valid,
  input  logic [LANES-1:0]     coord_visible,
  input  logic [LANES*11-1:0]  coord_u,
  input  logic [LANES-1:0]     coord_u_low,
  input  logic [LANES*10-1:0]  coord_v,
  input  logic [LANES-1:0]     coord_v_low,
  input  logic [LANES*8-1:0]   coord_ref,
  input  logic [LANES*19-1:0]  coord_tag,

  output logic                 pipe_hold,
  output logic                 fetch_leave,

  output logic [5:0]           src_rd_en,
  output logic [47:0]          src_rd_addr,
  input  logic [767:0]         src_rd_data,

  output logic [LANES-1:0]     fp_valid,
  output logic [LANES-1:0]     fp_in_tile,
  output logic [LANES*32-1:0]  fp_pixels,
  output logic [LANES*36-1:0]  fp_weights,
  output logic [LANES*8-1:0]   fp_ref,
  output logic [LANES*19-1:0]  fp_tag
);

  localparam int ENTRIES = 2 * LANES;

  function automatic logic at_most_one(input logic [ENTRIES-1:0] bits);
    logic seen;
    logic many;
    seen = 1'b0;
    many = 1'b0;
    for (int n = 0; n < ENTRIES; n++) begin
      many = many | (seen & bits[n]);
      seen = seen | bits[n];
    end
    return !many;
  endfunction

  // bounds compare and footprint words of the arriving bundle
  logic [LANES-1:0] c_in_tile;
  logic [1:0]       c_view [LANES];
  logic             c_pair [LANES];
  logic [7:0]       c_word_even [LANES][2];
  logic [7:0]       c_word_odd [LANES][2];

  for (genvar l = 0; l < LANES; l++) begin : g_bounds
    logic [6:0] ui;
    logic [5:0] vi;
    logic [4:0] row_even;
    logic [4:0] row_odd;
    logic [2:0] column;
    assign ui = coord_u[l*11 + 4 +: 7];
    assign vi = coord_v[l*10 + 4 +: 6];
    assign c_in_tile[l] = coord_valid[l] && coord_visible[l]
                       && coord_u_low[l] && (ui != 7'd127)
                       && coord_v_low[l] && (vi != 6'd63);
    assign c_view[l] = coord_tag[l*19 + 5 +: 2];
    assign c_pair[l] = (ui[3:0] == 4'd15);
    assign row_even = 5'((6'(vi) + 6'd1) >> 1);
    assign row_odd = vi[5:1];
    assign column = ui[6:4];
    assign c_word_even[l][0] = {row_even, column};
    assign c_word_even[l][1] = {row_even, 3'(column + 3'd1)};
    assign c_word_odd[l][0] = {row_odd, column};
    assign c_word_odd[l][1] = {row_odd, 3'(column + 3'd1)};
  end

  // fetch rule, applied as the bundle arrives
  // The read lists are formed one stage ahead of the fetch stage, against the words that the
  // memories will hold once every bundle ahead has read, so that the stay of a bundle and the
  // stall are known from registers.
  logic [5:0]         held_valid;
  logic [7:0]         held_addr [6];
  logic [ENTRIES-1:0] c_list [6];
  logic [7:0]         c_entry [6][ENTRIES];
  logic [7:0]         c_last [6];
  logic [5:0]         c_single;
  logic               c_final;
  logic [3:0]         c_held [LANES];

  for (genvar m = 0; m < 6; m++) begin : g_memory
    logic [ENTRIES-1:0] needed;

    for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
      localparam int LANE = n / 2;
      localparam int WORD = n % 2;
      assign c_entry[m][n] = (m % 2 == 1) ? c_word_odd[LANE][WORD] : c_word_even[LANE][WORD];
      assign needed[n] = c_in_tile[LANE]
                      && (c_view[LANE] == 2'(m / 2))
                      && (WORD == 0 || c_pair[LANE]);
    end

    always_comb begin
      c_list[m] = '0;
      for (int n = 0; n < ENTRIES; n++) begin
        logic first;
        first = needed[n];
        for (int p = 0; p < n; p++) begin
          if (needed[p] && c_entry[m][p] == c_entry[m][n]) first = 1'b0;
        end
        if (held_valid[m] && held_addr[m] == c_entry[m][n]) first = 1'b0;
        c_list[m][n] = first;
      end
    end

    always_comb begin
      c_last[m] = held_addr[m];
      for (int n = 0; n < ENTRIES; n++) begin
        if (c_list[m][n]) c_last[m] = c_entry[m][n];
      end
    end

    assign c_single[m] = at_most_one(c_list[m]);
  end

  assign c_final = (c_single == '1);

  // view 3 reads the memories of view 2
  logic [7:0] held_valid_read;
  logic [7:0] held_addr_read [8];

  for (genvar m = 0; m < 8; m++) begin : g_held_read
    assign held_valid_read[m] = held_valid[(m < 6) ? m : m - 2];
    assign held_addr_read[m] = held_addr[(m < 6) ? m : m - 2];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_held_match
    logic [2:0] even_memory;
    logic [2:0] odd_memory;
    assign even_memory = {c_view[l], 1'b0};
    assign odd_memory = {c_view[l], 1'b1};
    assign c_held[l][0] = held_valid_read[even_memory]
                       && held_addr_read[even_memory] == c_word_even[l][0];
    assign c_held[l][1] = held_valid_read[even_memory]
                       && held_addr_read[even_memory] == c_word_even[l][1];
    assign c_held[l][2] = held_valid_read[odd_memory]
                       && held_addr_read[odd_memory] == c_word_odd[l][0];
    assign c_held[l][3] = held_valid_read[odd_memory]
                       && held_addr_read[odd_memory] == c_word_odd[l][1];
  end

  // fetch stage and skid
  logic               d_valid;
  logic               d_new;
  logic               d_final;
  logic [ENTRIES-1:0] d_list [6];
  logic [3:0]         d_held [LANES];
  logic [LANES-1:0]   d_lane_valid;
  logic [LANES-1:0]   d_in_tile;
  logic [6:0]         d_ui [LANES];
  logic [3:0]         d_fx [LANES];
  logic [5:0]         d_vi [LANES];
  logic [3:0]         d_fy [LANES];
  logic [7:0]         d_ref [LANES];
  logic [18:0]        d_tag [LANES];

  logic               skid_valid;
  logic               skid_final;
  logic [ENTRIES-1:0] skid_list [6];
  logic [3:0]         skid_held [LANES];
  logic [LANES-1:0]   skid_lane_valid;
  logic [LANES-1:0]   skid_in_tile;
  logic [6:0]         skid_ui [LANES];
  logic [3:0]         skid_fx [LANES];
  logic [5:0]         skid_vi [LANES];
  logic [3:0]         skid_fy [LANES];
  logic [7:0]         skid_ref [LANES];
  logic [18:0]        skid_tag [LANES];

  logic c_move;
  logic d_leave;
  logic d_free;
  logic stall;
  logic rest_final;

  // every enable below comes from registers
  assign c_move = !stall && (|coord_valid);
  assign d_leave = d_valid && d_final;
  assign d_free = !d_valid || d_final;
  assign pipe_hold = stall;
  assign fetch_leave = d_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_new <= 1'b0;
      skid_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      stall <= d_valid && !d_final;
      d_new <= 1'b0;
      if (d_free) begin
        d_valid <= skid_valid || c_move;
        d_new <= skid_valid || c_move;
      end
      if (skid_valid && d_free) begin
        skid_valid <= 1'b0;
      end else if (c_move && !d_free) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      held_valid <= '0;
    end else if (c_move) begin
      for (int m = 0; m < 6; m++) begin
        if (c_list[m] != '0) held_valid[m] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_move) begin
      held_addr <= c_last;
    end
  end

  always_ff @(posedge clk) begin
    if (d_free && skid_valid) begin
      d_final <= skid_final;
      d_list <= skid_list;
      d_held <= skid_held;
      d_lane_valid <= skid_lane_valid;
      d_in_tile <= skid_in_tile;
      d_ui <= skid_ui;
      d_fx <= skid_fx;
      d_vi <= skid_vi;
      d_fy <= skid_fy;
      d_ref <= skid_ref;
      d_tag <= skid_tag;
    end else if (d_free) begin
      d_final <= c_final;
      d_list <= c_list;
      d_held <= c_held;
      d_lane_valid <= coord_valid;
      d_in_tile <= c_in_tile;
      for (int l = 0; l < LANES; l++) begin
        d_ui[l] <= coord_u[l*11 + 4 +: 7];
        d_fx[l] <= coord_u[l*11 +: 4];
        d_vi[l] <= coord_v[l*10 + 4 +: 6];
        d_fy[l] <= coord_v[l*10 +: 4];
        d_ref[l] <= coord_ref[l*8 +: 8];
        d_tag[l] <= coord_tag[l*19 +: 19];
      end
    end else begin
      d_final <= rest_final;
      d_list <= rest;
    end
  end

  // skid buffer clock
  logic skid_load;
  logic skid_clk;

  assign skid_load = c_move && !d_free;

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_final <= c_final;
    skid_list <= c_list;
    skid_held <= c_held;
    skid_lane_valid <= coord_valid;
    skid_in_tile <= c_in_tile;
    for (int l = 0; l < LANES; l++) begin
      skid_ui[l] <= coord_u[l*11 + 4 +: 7];
      skid_fx[l] <= coord_u[l*11 +: 4];
      skid_vi[l] <= coord_v[l*10 + 4 +: 6];
      skid_fy[l] <= coord_v[l*10 +: 4];
      skid_ref[l] <= coord_ref[l*8 +: 8];
      skid_tag[l] <= coord_tag[l*19 +: 19];
    end
  end

  // one read a cycle from each list
  logic [1:0] d_view [LANES];
  logic [7:0] word_even [LANES][2];
  logic [7:0] word_odd [LANES][2];

  for (genvar l = 0; l < LANES; l++) begin : g_words
    logic [4:0] row_even;
    logic [4:0] row_odd;
    logic [2:0] column;
    assign d_view[l] = d_tag[l][6:5];
    assign row_even = 5'((6'(d_vi[l]) + 6'd1) >> 1);
    assign row_odd = d_vi[l][5:1];
    assign column = d_ui[l][6:4];
    assign word_even[l][0] = {row_even, column};
    assign word_even[l][1] = {row_even, 3'(column + 3'd1)};
    assign word_odd[l][0] = {row_odd, column};
    assign word_odd[l][1] = {row_odd, 3'(column + 3'd1)};
  end

  logic [ENTRIES-1:0] pick [6];
  logic [ENTRIES-1:0] rest [6];
  logic [7:0]         pick_addr [6];
  logic [5:0]         rest_single;

  for (genvar m = 0; m < 6; m++) begin : g_read
    logic [7:0] entry_addr [ENTRIES];

    for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
      localparam int LANE = n / 2;
      localparam int WORD = n % 2;
      assign entry_addr[n] = (m % 2 == 1) ? word_odd[LANE][WORD] : word_even[LANE][WORD];
    end

    assign pick[m] = d_list[m] & (~d_list[m] + ENTRIES'(1));
    assign rest[m] = d_list[m] & ~pick[m];
    assign rest_single[m] = at_most_one(rest[m]);

    always_comb begin
      pick_addr[m] = '0;
      for (int n = 0; n < ENTRIES; n++) begin
        if (pick[m][n]) pick_addr[m] = entry_addr[n];
      end
    end
  end

  assign rest_final = (rest_single == '1);

  // channel address register
  logic [5:0] e_en;
  logic [7:0] e_addr [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_en <= '0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        e_en[m] <= d_valid && (d_list[m] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (d_valid && d_list[m] != '0) begin
        e_addr[m] <= pick_addr[m];
      end
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_port
    assign src_rd_en[m] = e_en[m];
    assign src_rd_addr[m*8 +: 8] = e_addr[m];
  end

  // read data and held words
  logic [5:0]   m_en;
  logic [7:0]   m_addr [6];
  logic [5:0]   arrive;
  logic [5:0][7:0] arrive_addr;
  logic [5:0][127:0] read_data;
  logic [127:0] held_data [6];
  logic         d_new_1;
  logic         d_new_2;
  logic         capture_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_en <= '0;
      arrive <= '0;
      d_new_1 <= 1'b0;
      d_new_2 <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      m_en <= e_en;
      arrive <= m_en;
      d_new_1 <= d_new;
      d_new_2 <= d_new_1;
      capture_first <= d_new_2;
    end
  end

  always_ff @(posedge clk) begin
    m_addr <= e_addr;
    for (int m = 0; m < 6; m++) begin
      if (d_new_2) begin
        held_data[m] <= read_data[m];
      end
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_read_data
    logic read_load;
    logic read_clk;

    assign read_load = m_en[m];

    clock_gate u_gate_read (
      .clk         (clk),
      .enable      (read_load),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data[m] <= src_rd_data[m*128 +: 128];
      arrive_addr[m] <= m_addr[m];
    end
  end

  // capture context, three cycles behind the decision
  logic [LANES-1:0] ctx_in_tile [3];
  logic [1:0]       ctx_view [3][LANES];
  logic [6:0]       ctx_ui [3][LANES];
  logic [5:0]       ctx_vi [3][LANES];
  logic [3:0]       ctx_held [3][LANES];

  always_ff @(posedge clk) begin
    if (d_new) begin
      ctx_in_tile[0] <= d_in_tile & d_lane_valid;
      ctx_view[0] <= d_view;
      ctx_ui[0] <= d_ui;
      ctx_vi[0] <= d_vi;
      ctx_held[0] <= d_held;
    end
    if (d_new_1) begin
      ctx_in_tile[1] <= ctx_in_tile[0];
      ctx_view[1] <= ctx_view[0];
      ctx_ui[1] <= ctx_ui[0];
      ctx_vi[1] <= ctx_vi[0];
      ctx_held[1] <= ctx_held[0];
    end
    if (d_new_2) begin
      ctx_in_tile[2] <= ctx_in_tile[1];
      ctx_view[2] <= ctx_view[1];
      ctx_ui[2] <= ctx_ui[1];
      ctx_vi[2] <= ctx_vi[1];
      ctx_held[2] <= ctx_held[1];
    end
  end

  // view 3 reads the memories of view 2
  logic [7:0]   arrive_read;
  logic [7:0]   arrive_addr_read [8];
  logic [127:0] read_data_read [8];
  logic [127:0] held_data_read [8];

  for (genvar m = 0; m < 8; m++) begin : g_data_read
    assign arrive_read[m] = arrive[(m < 6) ? m : m - 2];
    assign arrive_addr_read[m] = arrive_addr[(m < 6) ? m : m - 2];
    assign read_data_read[m] = read_data[(m < 6) ? m : m - 2];
    assign held_data_read[m] = held_data[(m < 6) ? m : m - 2];
  end

  // footprint select
  logic [7:0] pixel [LANES][4];
  logic [3:0] captured [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_select
    logic [2:0]   even_memory;
    logic [2:0]   odd_memory;
    logic [3:0]   offset;
    logic         pair;
    logic [7:0]   word [2][2];
    logic [127:0] read_word [2];
    logic [127:0] held_word [2];
    logic [3:0]   take_first;
    logic [3:0]   take_arrive;

    assign even_memory = {ctx_view[2][l], 1'b0};
    assign odd_memory = {ctx_view[2][l], 1'b1};
    assign offset = ctx_ui[2][l][3:0];
    assign pair = (offset == 4'd15);
    assign read_word[0] = read_data_read[even_memory];
    assign read_word[1] = read_data_read[odd_memory];
    assign held_word[0] = held_data_read[even_memory];
    assign held_word[1] = held_data_read[odd_memory];
    assign word[0][0] = {5'((6'(ctx_vi[2][l]) + 6'd1) >> 1), ctx_ui[2][l][6:4]};
    assign word[0][1] = {5'((6'(ctx_vi[2][l]) + 6'd1) >> 1), 3'(ctx_ui[2][l][6:4] + 3'd1)};
    assign word[1][0] = {ctx_vi[2][l][5:1], ctx_ui[2][l][6:4]};
    assign word[1][1] = {ctx_vi[2][l][5:1], 3'(ctx_ui[2][l][6:4] + 3'd1)};

    for (genvar r = 0; r < 2; r++) begin : g_parity
      logic [2:0]   memory;
      logic [127:0] source;
      logic [15:0]  bytes;
      assign memory = (r == 0) ? even_memory : odd_memory;
      assign take_first[r*2] = capture_first && ctx_in_tile[2][l] && ctx_held[2][l][r*2];
      assign take_first[r*2 + 1] = capture_first && ctx_in_tile[2][l] && pair
                                && ctx_held[2][l][r*2 + 1];
      assign take_arrive[r*2] = ctx_in_tile[2][l] && arrive_read[memory]
                             && arrive_addr_read[memory] == word[r][0];
      assign take_arrive[r*2 + 1] = ctx_in_tile[2][l] && pair && arrive_read[memory]
                                 && arrive_addr_read[memory] == word[r][1];
      assign source = take_first[r*2] ? held_word[r] : read_word[r];
      assign bytes = 16'(source >> {offset, 3'b000});

      always_ff @(posedge clk) begin
        if (take_first[r*2] || take_arrive[r*2]) begin
          pixel[l][r*2] <= bytes[7:0];
          if (!pair) pixel[l][r*2 + 1] <= bytes[15:8];
        end
        if (take_first[r*2 + 1]) begin
          pixel[l][r*2 + 1] <= held_word[r][7:0];
        end else if (take_arrive[r*2 + 1]) begin
          pixel[l][r*2 + 1] <= read_word[r][7:0];
        end
      end
    end

    // footprint completeness check
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        captured[l] <= '0;
      end else begin
        captured[l] <= (capture_first ? 4'd0 : captured[l]) | take_first | take_arrive
                     | (pair ? 4'd0 : {take_first[2] | take_arrive[2], 1'b0,
                                       take_first[0] | take_arrive[0], 1'b0});
      end
    end
  end

  // bundle after the fetch stage
  logic [LANES-1:0] e_valid;
  logic [LANES-1:0] e_in_tile;
  logic [3:0]       e_fx [LANES];
  logic [3:0]       e_fy [LANES];
  logic [LANES-1:0] e_odd;
  logic [7:0]       e_ref [LANES];
  logic [18:0]      e_tag [LANES];
  logic [LANES-1:0] m_valid;
  logic [LANES-1:0] m_in_tile;
  logic [3:0]       m_fx [LANES];
  logic [3:0]       m_fy [LANES];
  logic [LANES-1:0] m_odd;
  logic [7:0]       m_ref [LANES];
  logic [18:0]      m_tag [LANES];
  logic [LANES-1:0] r_valid;
  logic [LANES-1:0] r_in_tile;
  logic [3:0]       r_fx [LANES];
  logic [3:0]       r_fy [LANES];
  logic [LANES-1:0] r_odd;
  logic [7:0]       r_ref [LANES];
  logic [18:0]      r_tag [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= '0;
      m_valid <= '0;
      r_valid <= '0;
      fp_valid <= '0;
    end else begin
      e_valid <= d_leave ? d_lane_valid : '0;
      m_valid <= e_valid;
      r_valid <= m_valid;
      fp_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_in_tile <= d_in_tile;
    e_fx <= d_fx;
    e_fy <= d_fy;
    e_ref <= d_ref;
    e_tag <= d_tag;
    for (int l = 0; l < LANES; l++) begin
      e_odd[l] <= d_vi[l][0];
    end
    m_in_tile <= e_in_tile;
    m_fx <= e_fx;
    m_fy <= e_fy;
    m_odd <= e_odd;
    m_ref <= e_ref;
    m_tag <= e_tag;
    r_in_tile <= m_in_tile;
    r_fx <= m_fx;
    r_fy <= m_fy;
    r_odd <= m_odd;
    r_ref <= m_ref;
    r_tag <= m_tag;
  end

  // transport register and weights
  for (genvar l = 0; l < LANES; l++) begin : g_transport
    logic [4:0] left;
    logic [4:0] top;
    logic [8:0] weight_a0;
    logic [8:0] weight_a1;
    logic [8:0] weight_b0;
    logic [8:0] weight_b1;
    assign left = 5'd16 - 5'(r_fx[l]);
    assign top = 5'd16 - 5'(r_fy[l]);
    assign weight_a0 = 9'(left * top);
    assign weight_a1 = 9'(r_fx[l] * top);
    assign weight_b0 = 9'(left * r_fy[l]);
    assign weight_b1 = 9'(r_fx[l] * r_fy[l]);

    always_ff @(posedge clk) begin
      fp_in_tile[l] <= r_in_tile[l];
      fp_ref[l*8 +: 8] <= r_ref[l];
      fp_tag[l*19 +: 19] <= r_tag[l];
      if (r_odd[l]) begin
        fp_weights[l*36 +: 36] <= {weight_a1, weight_a0, weight_b1, weight_b0};
      end else begin
        fp_weights[l*36 +: 36] <= {weight_b1, weight_b0, weight_a1, weight_a0};
      end
    end

    assign fp_pixels[l*32 +: 32] = {pixel[l][3], pixel[l][2], pixel[l][1], pixel[l][0]};
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_valid && c_move));
      for (int l = 0; l < LANES; l++) begin
        assert (!(fp_valid[l] && fp_in_tile[l] && captured[l] != 4'hf));
      end
    end
  end

endmodule
