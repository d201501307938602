// FFT twiddle table

module dfe_twiddle (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        busy,
  input  logic        angle_valid,
  input  logic [9:0]  angle_even,
  input  logic [9:0]  angle_odd,
  output logic [16:0] cosine_even,
  output logic [16:0] sine_even,
  output logic [16:0] cosine_odd,
  output logic [16:0] sine_odd,
  input  logic        tw_req,
  input  logic        tw_write,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_wdata,
  output logic        tw_done,
  output logic        tw_error,
  output logic [31:0] tw_rdata,
  output logic        access_pending
);

  logic [9:0]  angle [2];
  logic        exact [2];
  logic        swap [2];
  logic [7:0]  row [2];

  logic        accept;
  logic        access_1;
  logic        access_2;

  logic        ram_enable [2];
  logic        ram_write;
  logic [7:0]  ram_address [2];
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data [2];

  logic        read_1 [2];
  logic        read_2 [2];
  logic        exact_1 [2];
  logic        exact_2 [2];
  logic        exact_3 [2];
  logic        swap_1 [2];
  logic        swap_2 [2];
  logic        swap_3 [2];
  logic        rotate_1 [2];
  logic        rotate_2 [2];
  logic        rotate_3 [2];
  logic [31:0] table_row [2];

  logic signed [16:0] table_cosine [2];
  logic signed [16:0] table_sine [2];
  logic signed [16:0] folded_x [2];
  logic signed [16:0] folded_y [2];
  logic signed [16:0] cosine [2];
  logic signed [16:0] sine [2];

  assign angle[0] = angle_even;
  assign angle[1] = angle_odd;

  // Fold the angle onto the first eighth
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      exact[copy] = (angle[copy][8:0] == 9'd0);
      swap[copy]  = angle[copy][8] && (angle[copy][7:0] != 8'd0);
      row[copy]   = swap[copy] ? ~angle[copy][7:0] : angle[copy][7:0] - 8'd1;
    end
  end

  // Serve a table access only while no transform runs
  assign accept         = tw_req && !busy;
  assign access_pending = access_1 || access_2;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      access_1 <= 1'b0;
      access_2 <= 1'b0;
      tw_done  <= 1'b0;
      tw_error <= 1'b0;
    end else begin
      access_1 <= accept;
      access_2 <= access_1;
      tw_done  <= access_2 || (tw_req && busy);
      tw_error <= tw_req && busy;
    end
  end

  // Drive the macros from registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      for (int copy = 0; copy < 2; copy++)
        ram_enable[copy] <= 1'b0;
      ram_write <= 1'b0;
    end else if (accept) begin
      ram_enable[0] <= 1'b1;
      ram_enable[1] <= tw_write;
      ram_write     <= tw_write;
    end else begin
      for (int copy = 0; copy < 2; copy++)
        ram_enable[copy] <= angle_valid && !exact[copy];
      ram_write <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int copy = 0; copy < 2; copy++)
      ram_address[copy] <= accept ? tw_addr : row[copy];
    ram_write_data <= tw_wdata;
  end

  dfe_ram_twiddle u_ram0 (
    .clk          (core_clk),
    .enable       (ram_enable[0]),
    .write_enable (ram_write),
    .address      (ram_address[0]),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[0])
  );

  dfe_ram_twiddle u_ram1 (
    .clk          (core_clk),
    .enable       (ram_enable[1]),
    .write_enable (ram_write),
    .address      (ram_address[1]),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[1])
  );

  // Carry the fold along the macro read
  always_ff @(posedge core_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      exact_1[copy]  <= exact[copy];
      swap_1[copy]   <= swap[copy];
      rotate_1[copy] <= angle[copy][9];
      exact_2[copy]  <= exact_1[copy];
      swap_2[copy]   <= swap_1[copy];
      rotate_2[copy] <= rotate_1[copy];
      exact_3[copy]  <= exact_2[copy];
      swap_3[copy]   <= swap_2[copy];
      rotate_3[copy] <= rotate_2[copy];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      for (int copy = 0; copy < 2; copy++) begin
        read_1[copy] <= 1'b0;
        read_2[copy] <= 1'b0;
      end
    end else begin
      for (int copy = 0; copy < 2; copy++) begin
        read_1[copy] <= accept ? (copy == 0 && !tw_write) : (angle_valid && !exact[copy]);
        read_2[copy] <= read_1[copy];
      end
    end
  end

  // Register the macro outputs
  always_ff @(posedge core_clk) begin
    for (int copy = 0; copy < 2; copy++)
      if (read_2[copy])
        table_row[copy] <= ram_read_data[copy];
  end

  assign tw_rdata = table_row[0];

  // Unfold to cosine and sine. The exact angles come out as (32768, 0) before the rotation,
  // which the butterfly rounds to exactly the plain and swapped differences.
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      table_cosine[copy] = 17'($signed(table_row[copy][15:0]));
      table_sine[copy]   = 17'($signed(table_row[copy][31:16]));
      if (exact_3[copy]) begin
        folded_x[copy] = 17'sd32768;
        folded_y[copy] = 17'sd0;
      end else if (swap_3[copy]) begin
        folded_x[copy] = table_sine[copy];
        folded_y[copy] = table_cosine[copy];
      end else begin
        folded_x[copy] = table_cosine[copy];
        folded_y[copy] = table_sine[copy];
      end
    end
  end

  // Leave the last register to each butterfly unit, so that shared copies fan out less
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      cosine[copy] = rotate_3[copy] ? -folded_y[copy] : folded_x[copy];
      sine[copy]   = rotate_3[copy] ? folded_x[copy] : folded_y[copy];
    end
  end

  assign cosine_even = cosine[0];
  assign sine_even   = sine[0];
  assign cosine_odd  = cosine[1];
  assign sine_odd    = sine[1];

endmodule
