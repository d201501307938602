// CORDIC rotator

module dfe_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_phase,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        out_abort,
  output logic        out_saturated
);

  localparam int STAGES = 16;
  localparam int GAIN   = STAGES + 1;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] ANT0  = 2'd1;
  localparam logic [1:0] ANT1  = 2'd2;
  localparam logic [1:0] ABORT = 2'd3;

  localparam logic [31:0] ATAN [STAGES] = '{
    32'd536870912, 32'd316933406, 32'd167458907, 32'd85004756,
    32'd42667331,  32'd21354465,  32'd10679838,  32'd5340245,
    32'd2670163,   32'd1335087,   32'd667544,    32'd333772,
    32'd166886,    32'd83443,     32'd41722,     32'd20861
  };

  // Width of the angle residue entering iteration i, from its worst-case range
  // The residue is computed modulo 2^W, which is exact because it always fits.
  function automatic int angle_width(int i);
    if (i < 2) begin
      return 30;
    end else begin
      return 32 - i;
    end
  endfunction

  logic [1:0]  kind  [GAIN + 1];
  logic        first [GAIN + 2];
  logic        last  [GAIN + 2];

  logic [31:0] ant1_sample;
  logic [1:0]  quadrant;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [17:0] rotated_x;
  logic [17:0] rotated_y;

  logic signed [19:0] x [STAGES + 1];
  logic signed [19:0] y [STAGES + 1];

  logic signed [35:0] high_x;
  logic signed [35:0] high_y;
  logic signed [35:0] low_x;
  logic signed [35:0] low_y;
  logic [15:0]        gain_i;
  logic [15:0]        gain_q;
  logic [31:0]        ant0_result;

  // Track what each stage holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= GAIN; s++) begin
        kind[s] <= EMPTY;
      end
    end else begin
      if (in_valid) begin
        kind[0] <= ANT0;
      end else if (in_abort) begin
        kind[0] <= ABORT;
      end else if (kind[0] == ANT0) begin
        kind[0] <= ANT1;
      end else begin
        kind[0] <= EMPTY;
      end
      for (int s = 1; s <= GAIN; s++) begin
        kind[s] <= kind[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first[0] <= in_first;
    last[0]  <= in_last;
    for (int s = 1; s <= GAIN + 1; s++) begin
      first[s] <= first[s-1];
      last[s]  <= last[s-1];
    end
  end

  // Hold antenna 1 for the second cycle
  // Antenna 1 takes the cycle after each sample, so samples must come at least two cycles
  // apart and an abort never in the cycle right after a sample.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      ant1_sample <= in_data[63:32];
      quadrant    <= in_phase[31:30];
    end
  end

  // Rotate by the quadrant
  always_comb begin
    logic [1:0] q;
    q        = in_valid ? in_phase[31:30] : quadrant;
    sample_i = in_valid ? in_data[15:0] : ant1_sample[15:0];
    sample_q = in_valid ? in_data[31:16] : ant1_sample[31:16];
    case (q)
      2'd0: begin
        rotated_x = {{2{sample_i[15]}}, sample_i};
        rotated_y = {{2{sample_q[15]}}, sample_q};
      end
      2'd1: begin
        rotated_x = -{{2{sample_q[15]}}, sample_q};
        rotated_y = {{2{sample_i[15]}}, sample_i};
      end
      2'd2: begin
        rotated_x = -{{2{sample_i[15]}}, sample_i};
        rotated_y = -{{2{sample_q[15]}}, sample_q};
      end
      default: begin
        rotated_x = {{2{sample_q[15]}}, sample_q};
        rotated_y = -{{2{sample_i[15]}}, sample_i};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    x[0] <= {rotated_x, 2'b00};
    y[0] <= {rotated_y, 2'b00};
  end

  // Iterate, one stage a cycle
  // The angle of a sample time is the same for both antennas, so the angle path loads
  // only with antenna 0 and the antenna 1 entry reads the same residues a cycle later.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    localparam int W = angle_width(i);
    localparam int H = i == STAGES - 1 ? 1 : W;

    logic [H-1:0] angle;
    logic         positive;

    if (i == 0) begin : g_load
      always_ff @(posedge clk) begin
        if (in_valid) begin
          angle <= in_phase[29:0];
        end
      end

      // The first residue is phi[29:0], which is never negative
      assign positive = 1'b1;
    end else begin : g_follow
      localparam int WP = angle_width(i - 1);

      logic signed [WP-1:0] previous;
      logic                 previous_negative;

      assign previous          = g_stage[i-1].angle;
      assign previous_negative = i > 1 && previous[WP-1];

      if (H > 1) begin : g_residue
        logic [W-1:0] residue;

        assign residue = previous_negative ? previous[W-1:0] + W'(ATAN[i-1]) : previous[W-1:0] - W'(ATAN[i-1]);

        always_ff @(posedge clk) begin
          if (kind[i-1] == ANT0) begin
            angle <= residue;
          end
        end
      end else begin : g_sign
        // Keep only the sign, which is all that the last iteration reads
        always_ff @(posedge clk) begin
          if (kind[i-1] == ANT0) begin
            angle <= previous_negative ? previous < -WP'(ATAN[i-1]) : previous < WP'(ATAN[i-1]);
          end
        end
      end

      assign positive = !angle[H-1];
    end

    always_ff @(posedge clk) begin
      if (positive) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
      end
    end
  end

  // Scale by the CORDIC gain
  // 19898 = 2^14 + 2^12 + 2^1 - 2^9 - 2^6 - 2^3, summed in two halves over two cycles.
  always_ff @(posedge clk) begin
    high_x <= (36'(x[STAGES]) <<< 14) + (36'(x[STAGES]) <<< 12) + (36'(x[STAGES]) <<< 1) + 36'sd65536;
    high_y <= (36'(y[STAGES]) <<< 14) + (36'(y[STAGES]) <<< 12) + (36'(y[STAGES]) <<< 1) + 36'sd65536;
    low_x  <= (36'(x[STAGES]) <<< 9) + (36'(x[STAGES]) <<< 6) + (36'(x[STAGES]) <<< 3);
    low_y  <= (36'(y[STAGES]) <<< 9) + (36'(y[STAGES]) <<< 6) + (36'(y[STAGES]) <<< 3);
  end

  function automatic logic [15:0] saturate(logic signed [35:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 17);
    if (shifted > 19'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  function automatic logic clips(logic signed [35:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 17);
    return shifted > 19'sd32767 || shifted < -19'sd32768;
  endfunction

  assign gain_i = saturate(high_x - low_x);
  assign gain_q = saturate(high_y - low_y);

  // Flag a clip of the gain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_saturated <= 1'b0;
    end else begin
      out_saturated <= (kind[GAIN] == ANT0 || kind[GAIN] == ANT1)
                       && (clips(high_x - low_x) || clips(high_y - low_y));
    end
  end

  // Pair the antennas into a capture word
  always_ff @(posedge clk) begin
    if (kind[GAIN] == ANT0) begin
      ant0_result <= {gain_q, gain_i};
    end
    if (kind[GAIN] == ANT1) begin
      out_data <= {gain_q, gain_i, ant0_result};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
    end else begin
      out_valid <= kind[GAIN] == ANT1;
      out_abort <= kind[GAIN] == ABORT;
    end
  end

  always_ff @(posedge clk) begin
    if (kind[GAIN] == ANT1) begin
      out_first <= first[GAIN+1];
      out_last  <= last[GAIN+1];
    end
  end

endmodule
