// Tone curve: double-buffered knot table and linear interpolation of each channel.
module tmo_tone
  import tmo_pkg::*;
#(
  parameter int KNOTS = 65
) (
  input  logic      clk,
  input  logic      rst,
  input  logic      en,
  input  logic      scan_en,
  input  tmo_word_t in_word,
  output tmo_word_t out_word
);

  localparam int SEGMENT_BITS  = $clog2(KNOTS - 1);
  localparam int FRACTION_BITS = 12 - SEGMENT_BITS;
  localparam int POINTER_BITS  = $clog2(KNOTS);
  localparam int EVEN_KNOTS    = (KNOTS + 1) / 2;
  localparam int ODD_KNOTS     = (KNOTS - 1) / 2;
  localparam int SUM_BITS      = 12 + FRACTION_BITS;
  localparam int EVEN_GROUPS   = (EVEN_KNOTS + 7) / 8;
  localparam int ODD_GROUPS    = (ODD_KNOTS + 7) / 8;

  typedef struct packed {
    logic valid;
    logic cfg;
    logic status;
    logic sof;
    logic eol;
    logic eof;
  } slot_flags_t;

  // CONFIGURATION DECODE
  logic                    header;
  logic                    data_word;
  logic                    pixel;
  logic                    curve_write;
  logic                    swap;
  logic                    modes_open;
  logic                    curve_open;
  logic                    in_range;         // pointer is below KNOTS
  logic [POINTER_BITS-1:0] pointer;          // next shadow knot
  logic                    tone_en;
  logic                    shadow_complete;

  assign header      = in_word.valid & in_word.cfg & in_word.sof;
  assign data_word   = in_word.valid & in_word.cfg & ~in_word.sof;
  assign pixel       = in_word.valid & ~in_word.cfg & ~in_word.status;
  // A word in S1 as the synchronized reset asserts writes nothing
  assign curve_write = data_word & curve_open & in_range & ~rst;
  assign swap        = pixel & in_word.sof & shadow_complete & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      modes_open      <= 1'b0;
      curve_open      <= 1'b0;
      in_range        <= 1'b0;
      pointer         <= '0;
      tone_en         <= 1'b0;
      shadow_complete <= 1'b0;
    end else if (en) begin
      if (header) begin
        modes_open <= (in_word.data[35:32] == TARGET_MODES) & ~in_word.eof;
        curve_open <= (in_word.data[35:32] == TARGET_CURVE) & ~in_word.eof;
        in_range   <= in_word.data[15:0] < 16'(KNOTS);
        pointer    <= in_word.data[POINTER_BITS-1:0];
        if ((in_word.data[35:32] == TARGET_CURVE) & in_word.eof) begin
          shadow_complete <= 1'b1;
        end
      end else if (data_word) begin
        if (modes_open) begin
          tone_en <= in_word.data[MODE_TONE];
        end
        if (curve_write) begin
          pointer  <= pointer + 1'b1;
          in_range <= pointer != POINTER_BITS'(KNOTS - 1);
        end
        if (in_word.eof) begin
          modes_open <= 1'b0;
          curve_open <= 1'b0;
          if (curve_open) begin
            shadow_complete <= 1'b1;
          end
        end
      end else if (swap) begin
        shadow_complete <= 1'b0;
      end
    end
  end

  // SHADOW TABLE
  logic [11:0] shadow_knot [KNOTS];

  for (genvar knot = 0; knot < KNOTS; knot++) begin : g_shadow
    logic        clock_knot;
    logic [11:0] value;

    tmo_clock_gate u_gate (
      .clk         (clk),
      .enable      (en & (curve_write & (pointer == POINTER_BITS'(knot)))),
      .test_enable (scan_en),
      .gated_clk   (clock_knot)
    );

    always_ff @(posedge clock_knot) begin
      value <= in_word.data[11:0];
    end

    assign shadow_knot[knot] = value;
  end

  // ACTIVE TABLE
  // The table takes the whole shadow on the edge that moves a sof pixel into
  // S2, so that pixel already reads the new curve.
  logic [11:0] even_knot [EVEN_KNOTS];
  logic [11:0] odd_knot [ODD_KNOTS];
  logic        clock_active;

  tmo_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (en & swap),
    .test_enable (scan_en),
    .gated_clk   (clock_active)
  );

  always_ff @(posedge clock_active) begin
    for (int n = 0; n < EVEN_KNOTS; n++) begin
      even_knot[n] <= shadow_knot[2 * n];
    end
    for (int n = 0; n < ODD_KNOTS; n++) begin
      odd_knot[n] <= shadow_knot[2 * n + 1];
    end
  end

  // KNOT INDEX PREDECODE
  // Knots i and i+1 lie one in each half: the odd half is read at i/2 and
  // the even half at (i+1)/2. Both indexes are decoded ahead of S2 into a
  // one-hot group of eight and a one-hot entry within the group, so the
  // S2 read is a shallow AND-OR.
  typedef struct packed {
    logic [EVEN_GROUPS-1:0] even_group;
    logic [7:0]             even_entry;
    logic [ODD_GROUPS-1:0]  odd_group;
    logic [7:0]             odd_entry;
  } knot_select_t;

  knot_select_t select_in [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [SEGMENT_BITS-1:0] segment;
      logic [SEGMENT_BITS-1:0] even_index;
      logic [SEGMENT_BITS-2:0] odd_index;
      segment    = in_word.data[12 * channel + 11 -: SEGMENT_BITS];
      odd_index  = segment[SEGMENT_BITS-1:1];
      even_index = {1'b0, odd_index} + {{(SEGMENT_BITS - 1){1'b0}}, segment[0]};
      select_in[channel] = '0;
      for (int group = 0; group < EVEN_GROUPS; group++) begin
        select_in[channel].even_group[group] = even_index[SEGMENT_BITS-1:3] == (SEGMENT_BITS - 3)'(group);
      end
      select_in[channel].even_entry[even_index[2:0]] = 1'b1;
      select_in[channel].odd_group[odd_index[SEGMENT_BITS-2:3]]   = 1'b1;
      select_in[channel].odd_entry[odd_index[2:0]]   = 1'b1;
    end
  end

  // S2 REGISTERS
  slot_flags_t  flags_s2;
  logic [11:0]  x_s2;
  logic [11:0]  y_s2;
  logic [35:0]  data_s2;
  knot_select_t select_s2 [3];
  logic         clock_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_s2 <= '0;
    end else if (en) begin
      flags_s2 <= '{valid:  in_word.valid,
                    cfg:    in_word.cfg,
                    status: in_word.status,
                    sof:    in_word.sof,
                    eol:    in_word.eol,
                    eof:    in_word.eof};
    end
  end

  tmo_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (en & in_word.valid),
    .test_enable (scan_en),
    .gated_clk   (clock_s2)
  );

  always_ff @(posedge clock_s2) begin
    x_s2      <= in_word.x;
    y_s2      <= in_word.y;
    data_s2   <= in_word.data;
    select_s2 <= select_in;
  end

  // S2 KNOT SELECT
  // Words that are not mapped pass as the lower knot with a zero fraction,
  // which the interpolation returns unchanged.
  logic                     mapped;
  logic [11:0]              knot_low [3];
  logic [11:0]              knot_high [3];
  logic [FRACTION_BITS-1:0] fraction [3];

  assign mapped = flags_s2.valid & ~flags_s2.cfg & ~flags_s2.status & tone_en;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [11:0] code;
      logic [11:0] even_read;
      logic [11:0] odd_read;
      code      = data_s2[12 * channel +: 12];
      even_read = '0;
      odd_read  = '0;
      for (int n = 0; n < EVEN_KNOTS; n++) begin
        if (select_s2[channel].even_group[n / 8] & select_s2[channel].even_entry[n % 8]) begin
          even_read = even_read | even_knot[n];
        end
      end
      for (int n = 0; n < ODD_KNOTS; n++) begin
        if (select_s2[channel].odd_group[n / 8] & select_s2[channel].odd_entry[n % 8]) begin
          odd_read = odd_read | odd_knot[n];
        end
      end
      if (!mapped) begin
        knot_low[channel] = code;
      end else if (code[12 - SEGMENT_BITS]) begin
        knot_low[channel] = odd_read;
      end else begin
        knot_low[channel] = even_read;
      end
      if (code[12 - SEGMENT_BITS]) begin
        knot_high[channel] = even_read;
      end else begin
        knot_high[channel] = odd_read;
      end
      fraction[channel] = code[FRACTION_BITS-1:0] & {FRACTION_BITS{mapped}};
    end
  end

  // S3 REGISTERS
  slot_flags_t              flags_s3;
  logic [11:0]              x_s3;
  logic [11:0]              y_s3;
  logic [11:0]              knot_low_s3 [3];
  logic [11:0]              knot_high_s3 [3];
  logic [FRACTION_BITS-1:0] fraction_s3 [3];
  logic                     clock_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_s3 <= '0;
    end else if (en) begin
      flags_s3 <= flags_s2;
    end
  end

  tmo_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (en & flags_s2.valid),
    .test_enable (scan_en),
    .gated_clk   (clock_s3)
  );

  always_ff @(posedge clock_s3) begin
    x_s3         <= x_s2;
    y_s3         <= y_s2;
    knot_low_s3  <= knot_low;
    knot_high_s3 <= knot_high;
    fraction_s3  <= fraction;
  end

  // S3 WEIGHTED SUM
  // With F fraction bits, K[i] (2^F - g) + K[i+1] g is the sum over the
  // fraction bits of (bit ? K[i+1] : K[i]) at its weight, plus K[i]. This is
  // the specification's 8-bit form divided by 2^(8-F), so rounding adds
  // 2^(F-1) and shifts by F. The weights are positive and sum to one, so the
  // result never leaves 0..4095 and the clamp needs no logic.
  logic [SUM_BITS-1:0] weighted_sum [3];
  logic [11:0]         tone_code [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      weighted_sum[channel] = SUM_BITS'(knot_low_s3[channel]) + SUM_BITS'(2 ** (FRACTION_BITS - 1));
      for (int bit_index = 0; bit_index < FRACTION_BITS; bit_index++) begin
        if (fraction_s3[channel][bit_index]) begin
          weighted_sum[channel] = weighted_sum[channel] + (SUM_BITS'(knot_high_s3[channel]) << bit_index);
        end else begin
          weighted_sum[channel] = weighted_sum[channel] + (SUM_BITS'(knot_low_s3[channel]) << bit_index);
        end
      end
      tone_code[channel] = weighted_sum[channel][SUM_BITS-1:FRACTION_BITS];
    end
  end

  // S4 REGISTERS
  slot_flags_t flags_s4;
  logic [11:0] x_s4;
  logic [11:0] y_s4;
  logic [35:0] data_s4;
  logic        clock_s4;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_s4 <= '0;
    end else if (en) begin
      flags_s4 <= flags_s3;
    end
  end

  tmo_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (en & flags_s3.valid),
    .test_enable (scan_en),
    .gated_clk   (clock_s4)
  );

  always_ff @(posedge clock_s4) begin
    x_s4    <= x_s3;
    y_s4    <= y_s3;
    data_s4 <= {tone_code[2], tone_code[1], tone_code[0]};
  end

  assign out_word = '{valid:  flags_s4.valid,
                      cfg:    flags_s4.cfg,
                      status: flags_s4.status,
                      sof:    flags_s4.sof,
                      eol:    flags_s4.eol,
                      eof:    flags_s4.eof,
                      x:      x_s4,
                      y:      y_s4,
                      data:   data_s4};

endmodule
