// Walpolar-DFE shared types

package dfe_pkg;

  // Metal revision, moved by a metal-only change of the layout
  localparam logic [3:0] METAL_REVISION = 4'h0;

  // committed settings, as held in the core
  typedef struct packed {
    logic        enable;
    logic [1:0]  part_size;
    logic [6:0]  part_num_rb;
    logic        part_fast;
    logic [7:0]  window_backoff;
    logic [10:0] schedule;
    logic [31:0] freq;
    logic [15:0] loop_kf;
    logic [7:0]  loop_threshold;
    logic        loop_freq_en;
    logic        loop_time_en;
    logic [11:0] ssb_first_sc;
    logic [13:0] ssb_symbols;
    logic [6:0]  coreset_num_rb;
    logic [6:0]  coreset_first_rb;
    logic [1:0]  coreset_duration;
    logic [1:0]  coreset_l;
    logic [1:0]  coreset_r;
    logic        coreset_interleaved;
    logic [3:0]  coreset_start;
    logic [8:0]  coreset_shift;
    logic [3:0]  trs_l1;
    logic [3:0]  trs_l2;
    logic [1:0]  trs_k0;
    logic [6:0]  trs_rb;
    logic [6:0]  trs_num_rb;
    logic        trs_enable;
    logic [30:0] trs_cinit0;
    logic [30:0] trs_cinit1;
    logic [14*16-1:0] phase;
  } settings_t;

  // symbol descriptor, written by the timing loop at the first window sample
  // backoff is the clamped window backoff B of the symbol, which the time loop takes out of
  // its timing error. stopped is set in every descriptor that the core holds while the
  // committed enable is 0 and when the enable is set again part-way, and restarted when an rf
  // restart aborts the loop, so that each copy tells which of the two its symbol has crossed.
  typedef struct packed {
    logic [1:0]  size;
    logic [6:0]  num_rb;
    logic        fast;
    logic [7:0]  cp;
    logic [7:0]  backoff;
    logic [15:0] phase;
    logic [3:0]  symbol;
    logic [3:0]  slot;
    logic        stopped;
    logic        restarted;
  } descriptor_t;

endpackage
