// TRS Gold sequence

module dfe_tracking_gold (
  input  logic        core_clk,
  input  logic        first,
  input  logic        advance,
  input  logic [30:0] cinit,
  output logic [1:0]  chips
);

  localparam int OFFSET = 1600;

  // Bit k of a window is x(n + k).
  function automatic logic [30:0] x1_step(input logic [30:0] window);
    return {window[3] ^ window[0], window[30:1]};
  endfunction

  function automatic logic [30:0] x2_step(input logic [30:0] window);
    return {window[3] ^ window[2] ^ window[1] ^ window[0], window[30:1]};
  endfunction

  function automatic logic [30:0] x1_start();
    logic [30:0] window;
    window = 31'd1;
    for (int n = 0; n < OFFSET; n++) begin
      window = x1_step(window);
    end
    return window;
  endfunction

  function automatic logic [30:0] x2_column(input int position);
    logic [30:0] window;
    window = 31'd1 << position;
    for (int n = 0; n < OFFSET; n++) begin
      window = x2_step(window);
    end
    return window;
  endfunction

  localparam logic [30:0] X1_START = x1_start();

  // jump x2 over the offset
  // The jump is linear in c_init, so every c_init bit adds a constant column. It is
  // registered to keep the settings off the descrambler path, so c_init must come one
  // cycle ahead of first.
  logic [30:0] x2_terms [31];
  logic [30:0] x2_jump;
  logic [30:0] x2_jump_held;

  for (genvar position = 0; position < 31; position++) begin : column
    localparam logic [30:0] COLUMN = x2_column(position);
    assign x2_terms[position] = cinit[position] ? COLUMN : '0;
  end

  always_comb begin
    x2_jump = '0;
    for (int position = 0; position < 31; position++) begin
      x2_jump = x2_jump ^ x2_terms[position];
    end
  end

  always_ff @(posedge core_clk) begin
    x2_jump_held <= x2_jump;
  end

  // pick the window of this element
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_base;
  logic [30:0] x2_base;

  assign x1_base = first ? X1_START : x1;
  assign x2_base = first ? x2_jump_held : x2;
  assign chips = x1_base[1:0] ^ x2_base[1:0];

  // advance two steps an element
  always_ff @(posedge core_clk) begin
    if (advance) begin
      x1 <= x1_step(x1_step(x1_base));
      x2 <= x2_step(x2_step(x2_base));
    end
  end

endmodule
