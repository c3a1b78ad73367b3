module tile_loader
  import mvs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_start,
  input  logic [127:0] tile_tdata,
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  input  logic [2:0]   tile_tuser,
  output logic         tile_tready,
  output logic [5:0]   ld_src_we,
  output logic [7:0]   ld_src_addr,
  output logic [127:0] ld_src_data,
  output logic         ld_ref_we,
  output logic [7:0]   ld_ref_addr,
  output logic [63:0]  ld_ref_data,
  output logic [1:0]   ld_hyp_we,
  output logic [7:0]   ld_hyp_addr,
  output logic [127:0] ld_hyp_data,
  output logic         load_done,
  output logic         err_early,
  output logic         err_late,
  output logic         err_tuser
);

  logic         active;
  logic [2:0]   segment;
  logic [8:0]   beat;
  logic         dropping;
  logic         ref_pending;
  logic         ref_second;
  logic         finishing;
  logic [7:0]   write_addr;
  logic [127:0] beat_data;

  logic         take;
  logic         at_last_beat;
  logic         segment_end;
  logic [1:0]   view;

  // beat decode
  assign tile_tready = active & ~ref_pending;
  assign take = tile_tvalid & tile_tready;
  assign at_last_beat = (segment == SEG_REF) ? (beat == 9'(REF_BEATS - 1)) : (beat == 9'(VIEW_BEATS - 1));
  assign segment_end = take & tile_tlast;
  assign view = 2'(segment - SEG_VIEW0);

  // segment and beat counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      segment <= SEG_REF;
      beat <= 9'd0;
      dropping <= 1'b0;
      finishing <= 1'b0;
      load_done <= 1'b0;
      err_early <= 1'b0;
      err_late <= 1'b0;
      err_tuser <= 1'b0;
    end else begin
      finishing <= 1'b0;
      load_done <= finishing;
      err_early <= take & ~dropping & tile_tlast & ~at_last_beat;
      err_late <= take & ~dropping & ~tile_tlast & at_last_beat;
      err_tuser <= take & (tile_tuser != segment);

      if (load_start) begin
        active <= 1'b1;
        segment <= SEG_REF;
        beat <= 9'd0;
        dropping <= 1'b0;
      end else if (segment_end) begin
        beat <= 9'd0;
        dropping <= 1'b0;
        if (segment == SEG_HYP) begin
          active <= 1'b0;
          finishing <= 1'b1;
        end else begin
          segment <= segment + 3'd1;
        end
      end else if (take && !dropping) begin
        if (at_last_beat)
          dropping <= 1'b1;
        else
          beat <= beat + 9'd1;
      end
    end
  end

  // write strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_src_we <= 6'd0;
      ld_ref_we <= 1'b0;
      ld_hyp_we <= 2'd0;
      ref_pending <= 1'b0;
      ref_second <= 1'b0;
    end else begin
      ld_src_we <= 6'd0;
      ld_ref_we <= 1'b0;
      ld_hyp_we <= 2'd0;
      ref_pending <= 1'b0;
      ref_second <= ref_pending;
      if (ref_pending) begin
        ld_ref_we <= 1'b1;
      end else if (take && !dropping) begin
        case (segment)
          SEG_REF: begin
            ld_ref_we <= 1'b1;
            ref_pending <= 1'b1;
          end
          SEG_HYP: ld_hyp_we[beat[8]] <= 1'b1;
          default: ld_src_we[{view, beat[3]}] <= 1'b1;
        endcase
      end
    end
  end

  // beat data and address
  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= tile_tdata;
      case (segment)
        SEG_REF: write_addr <= {beat[6:0], 1'b0};
        SEG_HYP: write_addr <= beat[7:0];
        default: write_addr <= {beat[8:4], beat[2:0]};
      endcase
    end
  end

  assign ld_src_addr = write_addr;
  assign ld_src_data = beat_data;
  assign ld_hyp_addr = write_addr;
  assign ld_hyp_data = beat_data;
  // a reference beat is written as two words, the upper one a cycle later
  assign ld_ref_addr = {write_addr[7:1], ref_second};
  assign ld_ref_data = ref_second ? beat_data[127:64] : beat_data[63:0];

endmodule
