module ref_window
  import mvs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_color,

  output logic        ref_rd_en,
  output logic [7:0]  ref_rd_addr,
  input  logic [63:0] ref_rd_data,

  output logic        win_valid,
  output logic [8:0]  win_pass_index,
  input  logic [2:0]  win_row_select,
  output logic [39:0] win_row,
  input  logic        win_pop
);

  // pixel order of the half-iteration
  logic       load_active;
  logic [8:0] load_pass_index;
  logic [4:0] load_hx;
  logic [4:0] load_hy;

  function automatic logic [4:0] first_column(input logic row_odd, input logic color);
    return ((row_odd ^ 1'b1) == color) ? 5'd1 : 5'd2;
  endfunction

  // two live windows: the head and the one behind it
  logic [1:0][199:0] window;
  logic [1:0]   window_valid;
  logic [8:0]   window_pass_index [2];
  logic         move;

  assign move = window_valid[1] && (!window_valid[0] || win_pop);

  // read sequence of the window behind the head
  logic       fetch_busy;
  logic       fill_pending;
  logic       row_ready;
  logic       row_last;
  logic [3:0] fetch_count;
  logic [2:0] fetch_row;
  logic       fetch_word;
  logic [2:0] fetch_column;
  logic [7:0] row_base;
  logic       fill_start;

  assign fetch_row = 3'(fetch_count >> 1);
  assign fetch_word = fetch_count[0];
  assign row_base = 8'(({3'd0, load_hy} + 8'(fetch_row) - 8'd1) * 8'd5);
  assign fetch_column = 3'((load_hx - 5'd1) >> 3);
  assign fill_start = load_active && !fill_pending && (!window_valid[1] || move);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      load_active <= pass_start;
      load_pass_index <= 9'd0;
      load_hy <= 5'd1;
      load_hx <= first_column(1'b1, pass_color);
      fetch_busy <= 1'b0;
      fill_pending <= 1'b0;
      fetch_count <= 4'd0;
      ref_rd_en <= 1'b0;
    end else begin
      ref_rd_en <= fetch_busy;
      if (fill_start) begin
        fill_pending <= 1'b1;
      end else if (row_ready && row_last) begin
        fill_pending <= 1'b0;
      end
      if (fill_start) begin
        fetch_busy <= 1'b1;
        fetch_count <= 4'd0;
      end else if (fetch_busy) begin
        fetch_count <= fetch_count + 4'd1;
        if (fetch_count == 4'd9) begin
          fetch_busy <= 1'b0;
          load_pass_index <= load_pass_index + 9'd1;
          if (load_pass_index == 9'(PASS_PIXELS - 1)) load_active <= 1'b0;
          if (load_hx >= 5'd29) begin
            load_hy <= load_hy + 5'd1;
            load_hx <= first_column(!load_hy[0], pass_color);
          end else begin
            load_hx <= load_hx + 5'd2;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_busy) begin
      ref_rd_addr <= row_base + 8'(fetch_column) + 8'(fetch_word);
    end
  end

  // returning words
  logic       data_valid;
  logic       data_word;
  logic [2:0] data_row;
  logic [2:0] data_offset;
  logic [8:0] data_pass_index;
  logic       data_last;
  logic [63:0] low_word;
  logic [2:0] row_index;
  logic [2:0] row_offset;
  logic [63:0] row_low;
  logic [63:0] row_high;
  logic [8:0] row_pass_index;
  logic [2:0] issue_row;
  logic       issue_word;
  logic       issue_last;
  logic [2:0] issue_offset;
  logic [8:0] issue_pass_index;
  logic       low_load;
  logic       low_clk;
  logic       row_load;
  logic       row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      data_valid <= 1'b0;
      row_ready <= 1'b0;
    end else begin
      data_valid <= ref_rd_en;
      row_ready <= data_valid && data_word;
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= fetch_row;
    issue_word <= fetch_word;
    issue_last <= fetch_count == 4'd9;
    issue_offset <= 3'(load_hx - 5'd1);
    issue_pass_index <= load_pass_index;
    data_row <= issue_row;
    data_word <= issue_word;
    data_last <= issue_last;
    data_offset <= issue_offset;
    data_pass_index <= issue_pass_index;
  end

  assign low_load = data_valid && !data_word;
  assign row_load = data_valid && data_word;

  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= ref_rd_data;
  end

  clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_low <= low_word;
    row_high <= ref_rd_data;
    row_index <= data_row;
    row_offset <= data_offset;
    row_last <= data_last;
    row_pass_index <= data_pass_index;
  end

  // window store
  logic [39:0] row_bytes;
  logic        head_load;
  logic        head_clk;
  assign row_bytes = 40'({row_high, row_low} >> {row_offset, 3'b000});

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      window_valid <= 2'b00;
    end else begin
      if (move) begin
        window_valid[0] <= 1'b1;
      end else if (win_pop) begin
        window_valid[0] <= 1'b0;
      end
      if (row_ready && row_last) begin
        window_valid[1] <= 1'b1;
      end else if (move) begin
        window_valid[1] <= 1'b0;
      end
    end
  end

  assign head_load = move;

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    window[0] <= window[1];
    window_pass_index[0] <= window_pass_index[1];
  end

  for (genvar r = 0; r < 5; r++) begin : g_window_row
    logic window_load;
    logic window_clk;

    assign window_load = row_ready && (row_index == 3'(r));

    clock_gate u_gate_window (
      .clk         (clk),
      .enable      (window_load),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window[1][r*40 +: 40] <= row_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      window_pass_index[1] <= row_pass_index;
    end
  end

  assign win_valid = window_valid[0];
  assign win_pass_index = window_pass_index[0];
  always_comb begin
    win_row = '0;
    for (int r = 0; r < 5; r++) begin
      if (win_row_select == 3'(r)) win_row = window[0][r*40 +: 40];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(win_pop && !window_valid[0]));
      assert (!(row_ready && move));
    end
  end

endmodule
