// Histogram of the largest channel code, read out into the status words.
module tmo_stats
  import tmo_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       en,
  input  logic       scan_en,
  input  tmo_word_t  s1_word,
  input  logic [5:0] s1_bin,
  input  logic       s1_count,
  output tmo_word_t  stats_word
);

  localparam logic [22:0] COUNT_LIMIT = '1;

  // S1 READ
  // The word in S1 reads its bin. The write of the word ahead of it is still
  // pending in S2, so a read of that bin takes the pending value instead.
  logic [22:0] bin_count [64];
  logic [22:0] array_count;
  logic [22:0] read_count;
  logic        readout;
  logic        update;
  logic        forward;
  logic        pending_valid;  // S2 word writes its bin
  logic        pending_clear;  // S2 word is a status word
  logic [5:0]  pending_bin;
  logic [22:0] pending_read;
  logic [22:0] write_count;

  assign array_count = bin_count[s1_bin];
  assign readout     = s1_word.valid & s1_word.status;
  assign update      = s1_count | readout;
  assign forward     = pending_valid & (pending_bin == s1_bin);
  assign read_count  = forward ? write_count : array_count;

  always_comb begin
    stats_word = s1_word;
    if (readout) begin
      stats_word.data[22:0] = read_count;
    end
  end

  // S2 PENDING WRITE
  logic clock_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_clear <= 1'b0;
    end else if (en) begin
      pending_valid <= update;
      pending_clear <= readout;
    end
  end

  tmo_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (en & update),
    .test_enable (scan_en),
    .gated_clk   (clock_pending)
  );

  always_ff @(posedge clock_pending) begin
    pending_bin  <= s1_bin;
    pending_read <= read_count;
  end

  // Reset runs through the same write port: every bin clock is enabled and
  // the shared write value is zero.
  always_comb begin
    if (rst | pending_clear) begin
      write_count = '0;
    end else if (pending_read == COUNT_LIMIT) begin
      write_count = COUNT_LIMIT;
    end else begin
      write_count = pending_read + 23'd1;
    end
  end

  // BIN REGISTERS
  for (genvar bin = 0; bin < 64; bin++) begin : g_bin
    logic        clock_bin;
    logic [22:0] count;

    tmo_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (en & (pending_valid & (pending_bin == 6'(bin))))),
      .test_enable (scan_en),
      .gated_clk   (clock_bin)
    );

    always_ff @(posedge clock_bin) begin
      count <= write_count;
    end

    assign bin_count[bin] = count;
  end

endmodule
