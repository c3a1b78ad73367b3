module result_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         unload_start,
  output logic [1:0]   rs_rd_en,
  output logic [7:0]   rs_rd_addr,
  input  logic [127:0] hyp_rd_data_red,
  input  logic [127:0] hyp_rd_data_black,
  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,
  output logic         unload_done
);

  localparam int DEPTH = 3;

  logic        active;
  logic        issued_all;
  logic [4:0]  hx;
  logic [4:0]  hy;
  logic        color;
  logic        issue;
  logic        pixel_last;

  logic        inflight;
  logic        inflight_color;
  logic        inflight_half;
  logic        inflight_last;
  logic [63:0] read_word;

  logic [DEPTH-1:0][63:0] fifo_data;
  logic [DEPTH-1:0] fifo_last;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [1:0]  count;
  logic        pop;
  logic [1:0]  read_next;
  logic [63:0] head_data;
  logic        head_last;

  // read issue, with room kept for the read in flight
  assign color = hx[0] ^ hy[0];
  assign pixel_last = (hx == 5'd30) && (hy == 5'd30);
  assign issue = active & ~issued_all & ({1'b0, count} + {2'b0, inflight} < 3'(DEPTH));
  assign rs_rd_en = {issue & color, issue & ~color};
  assign rs_rd_addr = {hy, hx[4:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issued_all <= 1'b0;
      hx <= 5'd1;
      hy <= 5'd1;
      inflight <= 1'b0;
    end else begin
      inflight <= issue;
      if (unload_start) begin
        active <= 1'b1;
        issued_all <= 1'b0;
        hx <= 5'd1;
        hy <= 5'd1;
      end else begin
        if (unload_done)
          active <= 1'b0;
        if (issue) begin
          if (pixel_last) begin
            issued_all <= 1'b1;
          end else if (hx == 5'd30) begin
            hx <= 5'd1;
            hy <= hy + 5'd1;
          end else begin
            hx <= hx + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      inflight_color <= color;
      inflight_half <= hx[1];
      inflight_last <= pixel_last;
    end
  end

  // capture and output queue
  always_comb begin
    if (inflight_color)
      read_word = inflight_half ? hyp_rd_data_black[127:64] : hyp_rd_data_black[63:0];
    else
      read_word = inflight_half ? hyp_rd_data_red[127:64] : hyp_rd_data_red[63:0];
  end

  assign res_tvalid = (count != 2'd0);
  assign res_tdata = head_data;
  assign res_tlast = res_tvalid & head_last;
  assign pop = res_tvalid & res_tready;
  assign unload_done = pop & res_tlast;

  // queue entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_fifo
    logic entry_load;
    logic entry_clk;

    assign entry_load = inflight && write_ptr == 2'(e);

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data[e] <= read_word;
      fifo_last[e] <= inflight_last;
    end
  end

  // queue head in registers
  // The head entry is kept in its own registers, so that the result stream leaves from
  // flip-flops and not through the read multiplexer.
  always_comb begin
    if (!rst_n || unload_start)
      read_next = 2'd0;
    else if (pop)
      read_next = (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
    else
      read_next = read_ptr;
  end

  // pointer value 3 reads the last entry
  always_ff @(posedge clk) begin
    if (inflight && write_ptr == read_next) begin
      head_data <= read_word;
      head_last <= inflight_last;
    end else begin
      head_data <= read_next[1] ? fifo_data[DEPTH - 1] : fifo_data[read_next[0]];
      head_last <= read_next[1] ? fifo_last[DEPTH - 1] : fifo_last[read_next[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || unload_start) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 2'd0;
    end else begin
      if (inflight)
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      read_ptr <= read_next;
      count <= count + {1'b0, inflight} - {1'b0, pop};
    end
  end

endmodule
