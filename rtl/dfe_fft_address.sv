// FFT stage schedule

module dfe_fft_address #(
  parameter int NUM_BFU = 2
) (
  input  logic       core_clk,
  input  logic       core_rst_sync_n,
  input  logic       start,
  input  logic [1:0] size,
  output logic       valid,
  output logic       antenna,
  output logic [3:0] stage,
  output logic       last_stage,
  output logic       swap,
  output logic [9:0] low_word,
  output logic [9:0] high_word,
  output logic [9:0] angle_even,
  output logic [9:0] angle_odd,
  output logic       done
);

  // Drain the 7-deep pipeline, counting 6 down to 0, so that done marks the last write-back.
  localparam logic [3:0] DRAIN_LAST = 4'd6;

  logic       running;
  logic       draining;
  logic       final_drain;
  logic [3:0] drain_count;
  logic [8:0] count;
  logic [3:0] stage_last;
  logic [8:0] count_last;
  logic [3:0] span_log;
  logic [3:0] position;
  logic [3:0] angle_shift;
  logic [9:0] below_mask;
  logic [9:0] above_mask;

  // Decode the transform size
  always_comb begin
    case (size)
      2'd0:    begin stage_last = 4'd8;  count_last = 9'd127; end
      2'd1:    begin stage_last = 4'd9;  count_last = 9'd255; end
      default: begin stage_last = 4'd10; count_last = 9'd511; end
    endcase
  end

  // Place the butterfly pair of this count
  assign span_log    = stage_last - stage;
  assign position    = (span_log == 4'd0) ? 4'd0 : span_log - 4'd1;
  assign angle_shift = 4'd10 - span_log;
  assign last_stage  = (span_log == 4'd0);

  assign below_mask = (10'd1 << position) - 10'd1;
  assign above_mask = ~((below_mask << 1) | 10'd1);
  assign low_word   = ({1'b0, count} & below_mask) | ({count, 1'b0} & above_mask);
  assign high_word  = low_word | (10'd1 << position);
  assign swap       = ^low_word;

  // Take the angles of the even and odd sample
  assign angle_even = 10'({count, 1'b0} << angle_shift);
  assign angle_odd  = 10'({count, 1'b1} << angle_shift);

  assign valid = running;

  // Step through stages and antennas
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      running  <= 1'b0;
      draining <= 1'b0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running  <= 1'b1;
        draining <= 1'b0;
      end else if (running && count == count_last && (NUM_BFU == 4 || antenna)
                   && (NUM_BFU == 4 || stage == stage_last)) begin
        running  <= 1'b0;
        draining <= 1'b1;
      end else if (draining && drain_count == 4'd0) begin
        draining <= 1'b0;
        running  <= !final_drain;
        done     <= final_drain;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      count   <= 9'd0;
      stage   <= 4'd0;
      antenna <= 1'b0;
    end else if (running) begin
      count <= (count == count_last) ? 9'd0 : count + 9'd1;
      if (count == count_last) begin
        if (NUM_BFU == 2)
          antenna <= !antenna;
        if ((NUM_BFU == 4 || antenna) && stage != stage_last)
          stage <= stage + 4'd1;
        final_drain <= (stage == stage_last);
        drain_count <= DRAIN_LAST;
      end
    end else if (draining) begin
      drain_count <= drain_count - 4'd1;
    end
  end

endmodule
