// Four-state reset testbench

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int OUTPUTS = 9;
  localparam int CLOCKS = 5;
  localparam int RESET_EDGES = 3;

  // RF samples, idle
  logic         rf_clk = 0;
  logic         rf_rst_n = 0;
  logic         rx_valid = 0;
  logic [15:0]  rx_ant0_i = 0;
  logic [15:0]  rx_ant0_q = 0;
  logic [15:0]  rx_ant1_i = 0;
  logic [15:0]  rx_ant1_q = 0;

  // Core clocks and reset, scan off
  logic         pll_fast_clk = 0;
  logic         pll_slow_clk = 0;
  logic         core_rst_n = 0;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  // Element link, always ready
  wire          el_valid;
  wire  [63:0]  el_data;
  wire  [23:0]  el_tag;
  logic         el_ready = 1;
  wire          core_clk_out;

  // AHB-Lite, idle
  logic         hclk = 0;
  logic         hresetn = 0;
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
  logic         dfab_rst_n = 0;
  logic [287:0] dfab_in = 0;
  wire  [287:0] dfab_out;

  walpolar_dfe dut (.*);

  // Clocks at their constraint periods
  always #(0.904224 / 2) pll_fast_clk = !pll_fast_clk;
  always #(1.808449 / 2) pll_slow_clk = !pll_slow_clk;
  always #(32.552 / 2) rf_clk = !rf_clk;
  always #(5.0 / 2) hclk = !hclk;
  always #(1.25 / 2) dfab_clk = !dfab_clk;

  // Fabric words change on every edge, so the pass-through shows its latency
  always @(posedge dfab_clk)
    dfab_in <= #0.1 {9{dfab_in[31:0] + 32'h9e37_79b9}};

  // Count clock edges while the resets are held
  string clock_names [CLOCKS] = '{"pll_fast_clk", "pll_slow_clk", "rf_clk", "hclk", "dfab_clk"};
  int reset_edges [CLOCKS];
  always @(posedge pll_fast_clk) if (!core_rst_n) reset_edges[0]++;
  always @(posedge pll_slow_clk) if (!core_rst_n) reset_edges[1]++;
  always @(posedge rf_clk) if (!rf_rst_n) reset_edges[2]++;
  always @(posedge hclk) if (!hresetn) reset_edges[3]++;
  always @(posedge dfab_clk) if (!dfab_rst_n) reset_edges[4]++;

  // Watch every output and note when it became known for good
  string names [OUTPUTS] = '{"el_valid", "ahb_hreadyout", "ahb_hresp", "core_clk_out", "scan_out",
                             "dfab_out", "el_data", "el_tag", "ahb_hrdata"};
  bit control [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 0, 0, 0};
  realtime known_since [OUTPUTS];
  int watched_unknown [OUTPUTS];
  bit watching;
  int clock_edges;

  function automatic void note(int index, bit unknown);
    if (unknown) begin
      known_since[index] = -1;
      if (watching)
        watched_unknown[index]++;
    end else if (known_since[index] < 0) begin
      known_since[index] = $realtime;
    end
  endfunction

  always @(el_valid) note(0, $isunknown(el_valid));
  always @(ahb_hreadyout) note(1, $isunknown(ahb_hreadyout));
  always @(ahb_hresp) note(2, $isunknown(ahb_hresp));
  always @(core_clk_out) note(3, $isunknown(core_clk_out));
  always @(scan_out) note(4, $isunknown(scan_out));
  always @(dfab_out) note(5, $isunknown(dfab_out));
  always @(el_data) note(6, $isunknown(el_data));
  always @(el_tag) note(7, $isunknown(el_tag));
  always @(ahb_hrdata) note(8, $isunknown(ahb_hrdata));
  always @(posedge core_clk_out) if (watching) clock_edges++;

  function automatic int unknown_bits(int index);
    logic [287:0] value;
    int count = 0;
    case (index)
      0: value = el_valid;
      1: value = ahb_hreadyout;
      2: value = ahb_hresp;
      3: value = core_clk_out;
      4: value = scan_out;
      5: value = dfab_out;
      6: value = el_data;
      7: value = el_tag;
      default: value = ahb_hrdata;
    endcase
    foreach (value[bit_index])
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

  // Show the narrow outputs' final values
  function automatic string value_text(int index);
    case (index)
      0: return $sformatf("%b", el_valid);
      1: return $sformatf("%b", ahb_hreadyout);
      2: return $sformatf("%b", ahb_hresp);
      4: return $sformatf("%h", scan_out);
      default: return "-";
    endcase
  endfunction

  initial begin
    realtime hold_ns;
    realtime run_ns;
    realtime settle_ns;
    realtime release_time;
    automatic int short_clocks = 0;

    if (!$value$plusargs("hold_ns=%f", hold_ns))
      hold_ns = 4 * 32.552;
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 5000.0;
    if (!$value$plusargs("settle_ns=%f", settle_ns))
      settle_ns = 100.0;
    foreach (known_since[index])
      known_since[index] = -1;

    // Take the outputs' first values, which no event may announce
    #0;
    note(0, $isunknown(el_valid));
    note(1, $isunknown(ahb_hreadyout));
    note(2, $isunknown(ahb_hresp));
    note(3, $isunknown(core_clk_out));
    note(4, $isunknown(scan_out));
    note(5, $isunknown(dfab_out));
    note(6, $isunknown(el_data));
    note(7, $isunknown(el_tag));
    note(8, $isunknown(ahb_hrdata));
    $display("reset: every reset low, held for %0.3f ns", hold_ns);

    // Release the asynchronous resets, then each synchronous one just after its own clock edge
    #(hold_ns);
    core_rst_n = 1;
    rf_rst_n = 1;
    @(posedge hclk) #0.1 hresetn = 1;
    @(posedge dfab_clk) #0.1 dfab_rst_n = 1;
    release_time = $realtime;
    foreach (reset_edges[clock]) begin
      $display("reset: %s had %0d rising edges in reset", clock_names[clock], reset_edges[clock]);
      if (reset_edges[clock] < RESET_EDGES)
        short_clocks++;
    end
    if (short_clocks > 0)
      $fatal(1, "reset: %0d clocks had fewer than %0d edges in reset", short_clocks, RESET_EDGES);
    $display("reset: released at %0.3f ns", release_time);

    // Watch from shortly after the release to the end
    #(settle_ns);
    watching = 1;
    foreach (names[index])
      if (known_since[index] < 0)
        watched_unknown[index]++;
    $display("reset: watching from %0.0f ns to %0.0f ns", $realtime, run_ns);
    while ($realtime + 500 <= run_ns) begin
      #500;
      $display("reset: %0.0f ns", $realtime);
    end
    #(run_ns - $realtime);

    // Report each output
    foreach (names[index])
      $display("output %s %s known_since %0.3f unknown_bits %0d watched_unknown %0d value %s", names[index],
               control[index] ? "control" : "data", known_since[index], unknown_bits(index),
               watched_unknown[index], value_text(index));
    $display("reset: core_clk_out had %0d rising edges while watched", clock_edges);
    $display("reset: done");
    $finish;
  end

endmodule
