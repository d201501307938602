// Vectoring CORDIC

module dfe_tracking_cordic (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        start,
  input  logic [21:0] x_in,
  input  logic [21:0] y_in,
  output logic        done,
  output logic [31:0] theta
);

  function automatic logic [31:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    return 32'd536870912;
      4'd1:    return 32'd316933406;
      4'd2:    return 32'd167458907;
      4'd3:    return 32'd85004756;
      4'd4:    return 32'd42667331;
      4'd5:    return 32'd21354465;
      4'd6:    return 32'd10679838;
      4'd7:    return 32'd5340245;
      4'd8:    return 32'd2670163;
      4'd9:    return 32'd1335087;
      4'd10:   return 32'd667544;
      4'd11:   return 32'd333772;
      4'd12:   return 32'd166886;
      4'd13:   return 32'd83443;
      4'd14:   return 32'd41722;
      default: return 32'd20861;
    endcase
  endfunction

  logic signed [23:0] x;
  logic signed [23:0] y;
  logic [31:0]        z;
  logic [3:0]         iteration;
  logic               busy;

  // shift by the iteration
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // fold the left half plane, then rotate toward the x axis
  always_ff @(posedge core_clk) begin
    if (start) begin
      if (x_in[21]) begin
        x <= -24'(signed'(x_in));
        y <= -24'(signed'(y_in));
        z <= 32'h8000_0000;
      end else begin
        x <= 24'(signed'(x_in));
        y <= 24'(signed'(y_in));
        z <= '0;
      end
    end else if (busy) begin
      if (!y[23]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent(iteration);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent(iteration);
      end
    end
  end

  // count the iterations
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && iteration == 4'd15;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && iteration == 4'd15) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      iteration <= '0;
    end else if (busy) begin
      iteration <= iteration + 4'd1;
    end
  end

  assign theta = z;

endmodule
