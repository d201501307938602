// RF sample interface

module dfe_rf_if (
  input  logic        rf_clk_int,
  input  logic        rf_rst_sync_n,
  input  logic        rx_valid,
  input  logic [15:0] rx_ant0_i,
  input  logic [15:0] rx_ant0_q,
  input  logic [15:0] rx_ant1_i,
  input  logic [15:0] rx_ant1_q,
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        fifo_pop,
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic        fifo_restart
);

  // rf side
  logic        sample_valid;
  logic [63:0] sample;
  logic        core_run_rf;
  logic        rf_run;
  logic        rf_cleared;
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_rf;
  logic [63:0] memory [8];
  logic        full;
  logic        write;

  // core side
  logic        rf_run_core;
  logic        rf_cleared_core;
  logic [3:0]  write_gray_core;
  logic        core_run;
  logic        open;
  logic        open_next;
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;
  logic [3:0]  read_bin_next;
  logic        empty;
  logic        load;

  // Register the samples
  always_ff @(posedge rf_clk_int) begin
    if (!rf_rst_sync_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
    end
  end

  always_ff @(posedge rf_clk_int) begin
    if (rx_valid) begin
      sample <= {rx_ant1_q, rx_ant1_i, rx_ant0_q, rx_ant0_i};
    end
  end

  // Follow the core run request
  // This synchronizer stays out of the rf reset, so the write pointer is cleared only
  // after the core side has seen the rf side stop and has put its read side in reset.
  dfe_sync u_core_run_sync (
    .clk   (rf_clk_int),
    .rst_n (1'b1),
    .d     (core_run),
    .q     (core_run_rf)
  );

  always_ff @(posedge rf_clk_int) begin
    if (!rf_rst_sync_n) begin
      rf_run <= 1'b0;
    end else begin
      rf_run <= core_run_rf;
    end
  end

  always_ff @(posedge rf_clk_int) begin
    rf_cleared <= !core_run_rf;
  end

  // Write into the FIFO
  dfe_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (rf_clk_int),
    .rst_n (rf_rst_sync_n),
    .d     (read_gray),
    .q     (read_gray_rf)
  );

  assign full  = write_gray == {~read_gray_rf[3:2], read_gray_rf[1:0]};
  assign write = sample_valid && rf_run && !full;

  always_ff @(posedge rf_clk_int) begin
    if (!core_run_rf) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin  <= write_bin + 4'd1;
      write_gray <= (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);
    end
  end

  always_ff @(posedge rf_clk_int) begin
    if (write) begin
      memory[write_bin[2:0]] <= sample;
    end
  end

  // Bring the rf state to the core
  dfe_sync u_rf_run_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (rf_run),
    .q     (rf_run_core)
  );

  dfe_sync u_rf_cleared_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (rf_cleared),
    .q     (rf_cleared_core)
  );

  dfe_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // Sequence the restart handshake
  // The read side opens only after the rf side has cleared its write pointer for this
  // request and has then started to write, and it closes as soon as the rf side stops.
  // The core can leave reset before rf_clk has ticked, while the report is still unknown, so
  // core_run rises only on a report of 1. An unknown report then leaves it at 0 instead of
  // holding the whole handshake loop at X in a four-state simulation.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_run <= 1'b0;
    end else if (!core_run) begin
      if (rf_cleared_core)
        core_run <= 1'b1;
    end else if (open) begin
      core_run <= rf_run_core;
    end
  end

  assign open_next = core_run && (open ? rf_run_core : rf_run_core && !rf_cleared_core);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      open <= 1'b0;
    end else begin
      open <= open_next;
    end
  end

  assign fifo_restart = !open;

  // Read into the output register
  assign empty         = read_gray == write_gray_core;
  assign load          = open && !empty && (!fifo_valid || fifo_pop);
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !open_next) begin
      read_bin   <= '0;
      read_gray  <= '0;
      fifo_valid <= 1'b0;
    end else if (load) begin
      read_bin   <= read_bin_next;
      read_gray  <= read_bin_next ^ (read_bin_next >> 1);
      fifo_valid <= 1'b1;
    end else if (fifo_pop) begin
      fifo_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      fifo_data <= memory[read_bin[2:0]];
    end
  end

endmodule
