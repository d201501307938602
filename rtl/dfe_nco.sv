// Arrival NCO

module dfe_nco (
  input  logic        clk,
  input  logic        advance,
  input  logic        clear,
  input  logic        load,
  input  logic [31:0] freq,
  input  logic [15:0] phase_term,
  output logic [31:0] phase
);

  logic [31:0] accumulator;
  logic [31:0] step;

  // Step the accumulator once a sample time
  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator <= '0;
    end else if (advance) begin
      accumulator <= accumulator + step;
    end
  end

  // Take the new frequency word after the boundary sample
  always_ff @(posedge clk) begin
    if (clear || (advance && load)) begin
      step <= freq;
    end
  end

  // Add the symbol phase term
  always_ff @(posedge clk) begin
    if (advance) begin
      phase <= {accumulator[31:16] + phase_term, accumulator[15:0]};
    end
  end

endmodule
