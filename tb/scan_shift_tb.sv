// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 10.0;

  // RF samples and core clocks, held still
  logic         rf_clk = 0;
  logic         rf_rst_n = 1;
  logic         rx_valid = 0;
  logic [15:0]  rx_ant0_i = 0;
  logic [15:0]  rx_ant0_q = 0;
  logic [15:0]  rx_ant1_i = 0;
  logic [15:0]  rx_ant1_q = 0;
  logic         pll_fast_clk = 0;
  logic         pll_slow_clk = 0;
  logic         core_rst_n = 1;

  // Scan
  logic         scan_clk = 0;
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  // Element link
  wire          el_valid;
  wire  [63:0]  el_data;
  wire  [23:0]  el_tag;
  logic         el_ready = 0;
  wire          core_clk_out;

  // AHB-Lite, idle
  logic         hclk = 0;
  logic         hresetn = 1;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 0;
  logic [3:0]   ahb_hprot = 0;
  logic         ahb_hmastlock = 0;
  logic         ahb_hready = 1;
  logic [31:0]  ahb_hwdata = 0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  // Fabric pass-through
  logic         dfab_clk = 0;
  logic         dfab_rst_n = 1;
  logic [287:0] dfab_in = 0;
  wire  [287:0] dfab_out;

  walpolar_dfe dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Read the chain figures
  function automatic void read_chains();
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "shift: +cycles missing");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "shift: +length%0d missing", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "shift: +invert%0d missing", chain);
      invert[chain] = value[0];
    end
  endfunction

  // Make each chain's pattern: 0, 0, 1, 1, then a 32-bit LFSR with a seed of its own
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      pattern[chain] = {1'b0, 1'b0, 1'b1, 1'b1};
      while (pattern[chain].size() < cycles) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain].push_back(lfsr[0]);
      end
    end
  endfunction

  // Compare scan_out after shift edge n with the bit that entered length edges earlier
  task automatic compare(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index = edge_count - length[chain];
      logic expected;
      if (length[chain] == 0 || index < 0)
        continue;
      expected = pattern[chain][index] ^ invert[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0)
          first_mismatch[chain] = edge_count;
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    automatic int failed = 0;
    read_chains();
    make_patterns();
    $display("shift: %0d cycles of %0.1f ns on 16 chains", cycles, SCAN_PERIOD);

    // Shift with every reset asserted on request, which the chains must not notice
    if ($test$plusargs("reset_low")) begin
      {core_rst_n, rf_rst_n, hresetn, dfab_rst_n} = '0;
      $display("shift: every reset held low");
    end

    // Shift: new bits while scan_clk is low, scan_out sampled late in the high phase
    #(SCAN_PERIOD);
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][n];
      #(SCAN_PERIOD / 2) scan_clk = 1;
      #(SCAN_PERIOD * 0.4);
      compare(n + 1);
      #(SCAN_PERIOD * 0.1) scan_clk = 0;
      if ((n + 1) % 256 == 0)
        $display("shift: %0d cycles at %0t", n + 1, $time);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d invert %0d compared %0d mismatches %0d first %0d", chain,
               length[chain], invert[chain], compared[chain], mismatches[chain],
               mismatches[chain] ? first_mismatch[chain] : -1);
      if (length[chain] > 0 && (mismatches[chain] > 0 || compared[chain] == 0))
        failed++;
    end
    $display("shift: done, %0d chains failed", failed);
    if (failed > 0)
      $error("shift: %0d chains failed", failed);
    $finish;
  end

endmodule
