// Capture buffer and descriptor queue

module dfe_capture
  import dfe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  input  logic [63:0]   in_data,
  input  logic          in_first,
  input  logic          in_last,
  input  logic          in_abort,
  input  descriptor_t   arrival_desc,
  input  logic          arrival_active,
  input  logic          loop_stop,
  input  logic          loop_restart,

  output logic          desc_valid,
  output descriptor_t   desc,
  input  logic          desc_take,
  output logic          cap_valid,
  output logic [63:0]   cap_data,
  input  logic          cap_ready,
  output logic          cap_abort,

  output logic [10:0]   fill,
  output logic [10:0]   peak_fill,
  output logic          overflow,
  output logic [15:0]   drop_count,
  output logic          queue_has_fast,
  output logic          backlog_small,
  input  logic          peak_fill_clear
);

  localparam int QUEUE  = 4;
  localparam int OUTPUT = 3;

  // write side
  logic [10:0] write_pointer;
  logic [10:0] write_pointer_next;
  logic [10:0] symbol_start;
  logic        writing;
  logic        dropping;
  logic        buffer_full;
  logic        queue_full;
  logic        push;
  logic        write_now;
  logic        drop;
  logic        withdraw;
  logic        withdraw_queued;
  logic        withdraw_taken;

  // descriptor queue
  descriptor_t entry [QUEUE];
  logic [QUEUE-1:0] entry_valid;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        take;
  logic [11:0] take_words;
  logic [QUEUE-1:0] fast_entries;

  // read side
  logic [10:0] read_pointer;
  logic [10:0] read_pointer_next;
  logic [11:0] remaining;
  logic        padding;
  logic        room;
  logic        read_issue;
  logic        read_macro;
  logic        issued_valid;
  logic [1:0]  issued_macro;
  logic        issued_zero;
  logic        returned_valid;
  logic [1:0]  returned_macro;
  logic        returned_zero;
  logic [63:0] returned_data;

  // macro ports
  logic [3:0]  ram_ce;
  logic [3:0]  ram_we;
  logic [7:0]  ram_addr [4];
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata [4];

  // output queue
  logic [63:0] out_word [OUTPUT];
  logic [1:0]  out_count;
  logic        out_pop;

  logic [11:0] arrival_length;

  // Classify the arriving sample
  assign buffer_full = fill[10];
  assign queue_full  = count == 3'(QUEUE);

  always_comb begin
    push      = 1'b0;
    write_now = 1'b0;
    drop      = 1'b0;
    withdraw  = 1'b0;
    if (in_valid) begin
      if (in_first) begin
        if (queue_full || buffer_full) begin
          drop = 1'b1;
        end else begin
          push      = 1'b1;
          write_now = 1'b1;
        end
      end else if (writing) begin
        if (buffer_full) begin
          drop     = 1'b1;
          withdraw = 1'b1;
        end else begin
          write_now = 1'b1;
        end
      end
    end else if (in_abort) begin
      withdraw = writing;
    end
  end

  // Withdraw the arriving symbol
  // A symbol whose descriptor the engine has already taken cannot leave the queue. Its unread
  // words are discarded instead, the engine gets zeros for the rest of its load, and
  // cap_abort tells the engine to drop the symbol once its load ends.
  assign withdraw_queued = withdraw && (count > 3'd1 || (count == 3'd1 && !desc_take));
  assign withdraw_taken  = withdraw && !withdraw_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_abort <= 1'b0;
    end else begin
      cap_abort <= withdraw_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing  <= 1'b0;
      dropping <= 1'b0;
    end else if (in_abort) begin
      writing  <= 1'b0;
      dropping <= 1'b0;
    end else if (in_valid) begin
      if (drop) begin
        writing  <= 1'b0;
        dropping <= !in_last;
      end else if (push) begin
        writing <= !in_last;
      end else if (writing && in_last) begin
        writing <= 1'b0;
      end else if (dropping && in_last) begin
        dropping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      symbol_start <= write_pointer;
    end
  end

  // Move the pointers
  assign read_pointer_next = read_pointer + 11'(read_macro);

  always_comb begin
    if (withdraw_queued) begin
      write_pointer_next = symbol_start;
    end else if (withdraw_taken) begin
      write_pointer_next = read_pointer_next;
    end else begin
      write_pointer_next = write_pointer + 11'(write_now);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      fill          <= write_pointer_next - read_pointer_next;
    end
  end

  // Count the drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow   <= 1'b0;
      drop_count <= '0;
    end else begin
      overflow <= drop;
      if (drop && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // Keep the descriptor queue
  assign take = desc_take && desc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      entry_valid <= '0;
    end else begin
      count <= count + 3'(push) - 3'(take) - 3'(withdraw_queued);
      if (take) begin
        head              <= head + 2'd1;
        entry_valid[head] <= 1'b0;
      end
      if (push) begin
        tail              <= tail + 2'd1;
        entry_valid[tail] <= 1'b1;
      end else if (withdraw_queued) begin
        tail                     <= tail - 2'd1;
        entry_valid[tail - 2'd1] <= 1'b0;
      end
    end
  end

  // Every queued descriptor takes the marks of a stop or restart of the timing loop
  descriptor_t pushed;

  always_comb begin
    pushed           = arrival_desc;
    pushed.stopped   = arrival_desc.stopped || loop_stop;
    pushed.restarted = arrival_desc.restarted || loop_restart;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (push && tail == 2'(i)) begin
        entry[i] <= pushed;
      end else begin
        entry[i].stopped   <= entry[i].stopped || loop_stop;
        entry[i].restarted <= entry[i].restarted || loop_restart;
      end
    end
  end

  assign desc_valid = count != 3'd0;
  assign desc       = entry[head];

  always_comb begin
    case (desc.size)
      2'd0:    take_words = 12'd512;
      2'd1:    take_words = 12'd1024;
      default: take_words = 12'd2048;
    endcase
  end

  // Issue the load reads
  // A read needs room for every word in flight, and it yields to a write of the same macro.
  assign out_pop    = cap_valid && cap_ready;
  assign room       = 3'(out_count) + 3'(issued_valid) + 3'(returned_valid) < 3'(OUTPUT) + 3'(out_pop);
  assign read_issue = remaining != 12'd0 && room && (padding || (fill != 11'd0
                      && !(write_now && write_pointer[1:0] == read_pointer[1:0])));
  assign read_macro = read_issue && !padding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      padding   <= 1'b0;
    end else begin
      if (take) begin
        remaining <= take_words;
      end else if (read_issue) begin
        remaining <= remaining - 12'd1;
      end
      if (withdraw_taken) begin
        padding <= 1'b1;
      end else if (read_issue && remaining == 12'd1) begin
        padding <= 1'b0;
      end
    end
  end

  // Drive the macros from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        ram_we[m] <= write_now && write_pointer[1:0] == 2'(m);
        ram_ce[m] <= (write_now && write_pointer[1:0] == 2'(m)) || (read_macro && read_pointer[1:0] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (write_now && write_pointer[1:0] == 2'(m)) begin
        ram_addr[m] <= write_pointer[9:2];
      end else if (read_macro && read_pointer[1:0] == 2'(m)) begin
        ram_addr[m] <= read_pointer[9:2];
      end
    end
    if (write_now) begin
      ram_wdata <= in_data;
    end
  end

  dfe_ram_capture u_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  dfe_ram_capture u_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  dfe_ram_capture u_ram2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[2])
  );

  dfe_ram_capture u_ram3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[3])
  );

  // Follow the reads through the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid   <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      issued_valid   <= read_issue;
      returned_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_macro   <= read_pointer[1:0];
    issued_zero    <= padding;
    returned_macro <= issued_macro;
    returned_zero  <= issued_zero;
  end

  assign returned_data = returned_zero ? 64'd0 : ram_rdata[returned_macro];

  // Queue the words for the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 2'(returned_valid) - 2'(out_pop);
    end
  end

  for (genvar k = 0; k < OUTPUT; k++) begin : g_out
    logic [63:0] behind;

    if (k < OUTPUT - 1) begin : g_shift
      assign behind = out_word[k+1];
    end else begin : g_end
      assign behind = out_word[k];
    end

    always_ff @(posedge clk) begin
      if (returned_valid && 2'(k) == out_count - 2'(out_pop)) begin
        out_word[k] <= returned_data;
      end else if (out_pop) begin
        out_word[k] <= behind;
      end
    end
  end

  assign cap_valid = out_count != 2'd0;
  assign cap_data  = out_word[0];

  // Report the fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_fill <= '0;
    end else if (peak_fill_clear || fill > peak_fill) begin
      peak_fill <= fill;
    end
  end

  assign arrival_length = (arrival_desc.size == 2'd0 ? 12'd512 : arrival_desc.size == 2'd1 ? 12'd1024 : 12'd2048)
                          + 12'(arrival_desc.cp);

  for (genvar k = 0; k < QUEUE; k++) begin : g_fast
    assign fast_entries[k] = entry_valid[k] && entry[k].fast;
  end

  // Count the arriving symbol as queued work, so that a switch to the slow clock waits
  // until the arrival has taken the slow part.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_has_fast <= 1'b0;
      backlog_small  <= 1'b1;
    end else begin
      queue_has_fast <= |fast_entries || (arrival_active && arrival_desc.fast);
      backlog_small  <= !arrival_active || 12'(fill) < arrival_length;
    end
  end

endmodule
