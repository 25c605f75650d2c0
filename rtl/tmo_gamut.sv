// Gamut unit: tetrahedral interpolation in a 17-cube LUT held in eight banks.
module tmo_gamut
  import tmo_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       en,
  input  logic [3:0] en_lut,
  input  logic       scan_en,
  input  tmo_word_t  in_word,
  output tmo_word_t  out_word
);

  typedef struct packed {
    logic valid;
    logic cfg;
    logic status;
    logic sof;
    logic eol;
    logic eof;
  } slot_flags_t;

  // CONFIGURATION DECODE
  logic        header;
  logic        data_word;
  logic        lut_word;
  logic        lut_write;
  logic        pixel;
  logic        read_request;
  logic        modes_open;
  logic        lut_open;
  logic        gamut_en;
  logic [10:0] pointer;     // bank and word address
  logic [1:0]  node_count;  // data words staged for the next bank word

  assign header       = in_word.valid & in_word.cfg & in_word.sof;
  assign data_word    = in_word.valid & in_word.cfg & ~in_word.sof;
  assign lut_word     = data_word & lut_open;
  assign lut_write    = lut_word & (node_count == 2'd2);
  assign pixel        = in_word.valid & ~in_word.cfg & ~in_word.status;
  assign read_request = pixel & gamut_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      modes_open <= 1'b0;
      lut_open   <= 1'b0;
      gamut_en   <= 1'b0;
      pointer    <= '0;
      node_count <= '0;
    end else if (en) begin
      if (header) begin
        modes_open <= (in_word.data[35:32] == TARGET_MODES) & ~in_word.eof;
        lut_open   <= (in_word.data[35:32] == TARGET_LUT) & ~in_word.eof;
        pointer    <= in_word.data[10:0];
        node_count <= 2'd0;
      end else if (data_word) begin
        if (modes_open) begin
          gamut_en <= in_word.data[MODE_GAMUT];
        end
        if (lut_write) begin
          pointer    <= pointer + 11'd1;
          node_count <= 2'd0;
        end else if (lut_word) begin
          node_count <= node_count + 2'd1;
        end
        if (in_word.eof) begin
          modes_open <= 1'b0;
          lut_open   <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) node_count != 2'd3);

  // VERTEX BANKS
  // The tetrahedron is picked as the word enters S11, so that a pixel reads
  // only the four banks of its vertices. The tests run in the order of the
  // vertex select, ties included, and their results travel with the word.
  logic [2:0] order_in;      // fr >= fg, fg >= fb, fr >= fb
  logic [2:0] parity_in;
  logic [2:0] step1_in;
  logic [2:0] step2_in;
  logic [7:0] corner_read;   // corner offsets of V0 to V3
  logic [7:0] bank_read;

  assign order_in  = {in_word.data[31:24] >= in_word.data[19:12],
                      in_word.data[19:12] >= in_word.data[7:0],
                      in_word.data[31:24] >= in_word.data[7:0]};
  assign parity_in = {in_word.data[32], in_word.data[20], in_word.data[8]};

  always_comb begin
    if (order_in[2] & order_in[1]) begin
      step1_in = 3'b100;
      step2_in = 3'b110;
    end else if (order_in[2] & order_in[0]) begin
      step1_in = 3'b100;
      step2_in = 3'b101;
    end else if (order_in[2]) begin
      step1_in = 3'b001;
      step2_in = 3'b101;
    end else if (order_in[1] & order_in[0]) begin
      step1_in = 3'b010;
      step2_in = 3'b110;
    end else if (order_in[1]) begin
      step1_in = 3'b010;
      step2_in = 3'b011;
    end else begin
      step1_in = 3'b001;
      step2_in = 3'b011;
    end
  end

  always_comb begin
    corner_read           = 8'b1000_0001;
    corner_read[step1_in] = 1'b1;
    corner_read[step2_in] = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      bank_read[bank] = read_request & corner_read[3'(bank) ^ parity_in];
    end
  end

  // LUT WRITE STAGING
  // The third node of a bank word is not staged. The write data takes it
  // straight from the S11 data register while the write waits in S11.
  logic [35:0]  staged_node0;
  logic [35:0]  staged_node1;
  logic [127:0] write_data;
  logic [7:0]   write_request;
  logic         clock_stage0;
  logic         clock_stage1;

  tmo_clock_gate u_gate_stage0 (
    .clk         (clk),
    .enable      (en & (lut_word & (node_count == 2'd0))),
    .test_enable (scan_en),
    .gated_clk   (clock_stage0)
  );

  tmo_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (en & (lut_word & (node_count == 2'd1))),
    .test_enable (scan_en),
    .gated_clk   (clock_stage1)
  );

  always_ff @(posedge clock_stage0) begin
    staged_node0 <= in_word.data;
  end

  always_ff @(posedge clock_stage1) begin
    staged_node1 <= in_word.data;
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_request[bank] = lut_write & (pointer[10:8] == 3'(bank));
    end
  end

  // S11 TO S13 SLOTS
  slot_flags_t flags_s11;
  slot_flags_t flags_s12;
  slot_flags_t flags_s13;
  slot_flags_t flags_s14;
  slot_flags_t flags_s15;
  slot_flags_t flags_s16;
  logic        mapped_s11;  // pixel interpolated through the LUT
  logic        mapped_s12;
  logic        mapped_s13;
  logic [35:0] data_s11;
  logic [35:0] data_s12;
  logic [35:0] data_s13;
  logic [2:0]  order_s11;   // tetrahedron tests of the word
  logic [2:0]  order_s12;
  logic [2:0]  order_s13;
  logic        clock_s11;
  logic        clock_s12;
  logic        clock_s13;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_s11  <= '0;
      flags_s12  <= '0;
      flags_s13  <= '0;
      flags_s14  <= '0;
      flags_s15  <= '0;
      flags_s16  <= '0;
      mapped_s11 <= 1'b0;
      mapped_s12 <= 1'b0;
      mapped_s13 <= 1'b0;
    end else if (en) begin
      flags_s11  <= '{valid:  in_word.valid,
                       cfg:    in_word.cfg,
                       status: in_word.status,
                       sof:    in_word.sof,
                       eol:    in_word.eol,
                       eof:    in_word.eof};
      flags_s12  <= flags_s11;
      flags_s13  <= flags_s12;
      flags_s14  <= flags_s13;
      flags_s15  <= flags_s14;
      flags_s16  <= flags_s15;
      mapped_s11 <= read_request;
      mapped_s12 <= mapped_s11;
      mapped_s13 <= mapped_s12;
    end
  end

  tmo_clock_gate u_gate_s11 (
    .clk         (clk),
    .enable      (en & in_word.valid),
    .test_enable (scan_en),
    .gated_clk   (clock_s11)
  );

  tmo_clock_gate u_gate_s12 (
    .clk         (clk),
    .enable      (en & flags_s11.valid),
    .test_enable (scan_en),
    .gated_clk   (clock_s12)
  );

  tmo_clock_gate u_gate_s13 (
    .clk         (clk),
    .enable      (en & flags_s12.valid),
    .test_enable (scan_en),
    .gated_clk   (clock_s13)
  );

  always_ff @(posedge clock_s11) begin
    data_s11  <= in_word.data;
    order_s11 <= order_in;
  end

  always_ff @(posedge clock_s12) begin
    data_s12  <= data_s11;
    order_s12 <= order_s11;
  end

  always_ff @(posedge clock_s13) begin
    data_s13  <= data_s12;
    order_s13 <= order_s12;
  end

  assign write_data = {20'd0, data_s11, staged_node1, staged_node0};

  // READ CHECK
  // The vertices of the word in S11, found apart from the read decision.
  // V1 steps along the largest fraction and V2 along all but the smallest,
  // a tie going to r, then g, then b. Each bank asserts that it reads only
  // for one of them.
  logic [7:0] check_r;
  logic [7:0] check_g;
  logic [7:0] check_b;
  logic [2:0] check_parity;
  logic [2:0] largest_axis;   // one-hot r, g, b
  logic [2:0] smallest_axis;
  logic [2:0] check_corner;
  logic [7:0] vertex_s11;

  assign check_r      = data_s11[31:24];
  assign check_g      = data_s11[19:12];
  assign check_b      = data_s11[7:0];
  assign check_parity = {data_s11[32], data_s11[20], data_s11[8]};

  always_comb begin
    if (check_r >= check_g && check_r >= check_b) begin
      largest_axis = 3'b100;
    end else if (check_g >= check_b) begin
      largest_axis = 3'b010;
    end else begin
      largest_axis = 3'b001;
    end
    if (check_b <= check_r && check_b <= check_g) begin
      smallest_axis = 3'b001;
    end else if (check_g <= check_r) begin
      smallest_axis = 3'b010;
    end else begin
      smallest_axis = 3'b100;
    end
    for (int bank = 0; bank < 8; bank++) begin
      check_corner     = 3'(bank) ^ check_parity;
      vertex_s11[bank] = check_corner == 3'b000 || check_corner == largest_axis
                         || check_corner == ~smallest_axis || check_corner == 3'b111;
    end
  end

  // LUT BANKS
  logic [35:0] bank_node [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tmo_lut_bank #(
      .BANK (3'(bank))
    ) u_bank (
      .clk           (clk),
      .rst           (rst),
      .en            (en_lut[bank / 2]),
      .scan_en       (scan_en),
      .read_request  (bank_read[bank]),
      .write_request (write_request[bank]),
      .node_index    ({in_word.data[35:32], in_word.data[23:20], in_word.data[11:8]}),
      .write_address (pointer[7:0]),
      .write_data    (write_data),
      .vertex_s11    (vertex_s11[bank]),
      .node          (bank_node[bank])
    );
  end

  // S14 TETRAHEDRON
  // The tests come with the word from S11, so the select takes exactly the
  // banks that were read.
  logic [7:0] fraction_r;
  logic [7:0] fraction_g;
  logic [7:0] fraction_b;
  logic       r_over_g;
  logic       g_over_b;
  logic       r_over_b;
  logic [2:0] step1;  // corner offset of V1, one bit each for r, g, b
  logic [2:0] step2;  // corner offset of V2
  logic [7:0] largest;
  logic [7:0] middle;
  logic [7:0] smallest;

  assign fraction_r = data_s13[31:24];
  assign fraction_g = data_s13[19:12];
  assign fraction_b = data_s13[7:0];
  assign r_over_g   = order_s13[2];
  assign g_over_b   = order_s13[1];
  assign r_over_b   = order_s13[0];

  always_comb begin
    if (r_over_g & g_over_b) begin
      step1    = 3'b100;
      step2    = 3'b110;
      largest  = fraction_r;
      middle   = fraction_g;
      smallest = fraction_b;
    end else if (r_over_g & r_over_b) begin
      step1    = 3'b100;
      step2    = 3'b101;
      largest  = fraction_r;
      middle   = fraction_b;
      smallest = fraction_g;
    end else if (r_over_g) begin
      step1    = 3'b001;
      step2    = 3'b101;
      largest  = fraction_b;
      middle   = fraction_r;
      smallest = fraction_g;
    end else if (g_over_b & r_over_b) begin
      step1    = 3'b010;
      step2    = 3'b110;
      largest  = fraction_g;
      middle   = fraction_r;
      smallest = fraction_b;
    end else if (g_over_b) begin
      step1    = 3'b010;
      step2    = 3'b011;
      largest  = fraction_g;
      middle   = fraction_b;
      smallest = fraction_r;
    end else begin
      step1    = 3'b001;
      step2    = 3'b011;
      largest  = fraction_b;
      middle   = fraction_g;
      smallest = fraction_r;
    end
  end

  // VERTEX SELECT
  // Words that are not mapped pass as V0 with weight 256. The other vertices
  // are forced to zero for them, because their banks were not read.
  logic [2:0]  parity;
  logic [2:0]  vertex_bank [4];
  logic [35:0] vertex [4];
  logic [8:0]  weight_first;  // w0, 256 for a word that is not mapped
  logic [7:0]  weight [1:3];

  assign parity         = {data_s13[32], data_s13[20], data_s13[8]};
  assign vertex_bank[0] = parity;
  assign vertex_bank[1] = parity ^ step1;
  assign vertex_bank[2] = parity ^ step2;
  assign vertex_bank[3] = ~parity;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      vertex[k] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        vertex[k] = vertex[k] | (bank_node[bank] & {36{mapped_s13 & (vertex_bank[k] == 3'(bank))}});
      end
    end
    vertex[0] = vertex[0] | (data_s13 & {36{~mapped_s13}});
  end

  // WEIGHTS
  always_comb begin
    weight_first = mapped_s13 ? 9'd256 - {1'b0, largest} : 9'd256;
    weight[1]    = largest - middle;
    weight[2]    = middle - smallest;
    weight[3]    = smallest;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    mapped_s13 |-> {1'b0, weight_first} + {2'b00, weight[1]} + {2'b00, weight[2]} + {2'b00, weight[3]} == 10'd256);

  // S14 REGISTERS
  logic [35:0] vertex_s14 [4];
  logic [8:0]  weight_first_s14;
  logic [7:0]  weight_s14 [1:3];
  logic        clock_s14;

  tmo_clock_gate u_gate_s14 (
    .clk         (clk),
    .enable      (en & flags_s13.valid),
    .test_enable (scan_en),
    .gated_clk   (clock_s14)
  );

  always_ff @(posedge clock_s14) begin
    vertex_s14       <= vertex;
    weight_first_s14 <= weight_first;
    weight_s14       <= weight;
  end

  // S15 PRODUCTS
  // Weights never exceed 256, which keeps every product within 20 bits.
  logic [19:0] product [4][3];
  logic [19:0] product_s15 [4][3];
  logic        clock_s15;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      product[0][channel] = {8'd0, vertex_s14[0][12 * channel +: 12]} * {11'd0, weight_first_s14};
      for (int k = 1; k < 4; k++) begin
        product[k][channel] = {8'd0, vertex_s14[k][12 * channel +: 12]} * {12'd0, weight_s14[k]};
      end
    end
  end

  tmo_clock_gate u_gate_s15 (
    .clk         (clk),
    .enable      (en & flags_s14.valid),
    .test_enable (scan_en),
    .gated_clk   (clock_s15)
  );

  always_ff @(posedge clock_s15) begin
    product_s15 <= product;
  end

  // S16 SUM AND ROUND
  // No clamp is built because weights that sum to 256 keep the rounded sum
  // within 0..4095.
  logic [19:0] sum [3];
  logic [35:0] data_s16;
  logic        clock_s16;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      sum[channel] = product_s15[0][channel] + product_s15[1][channel]
                   + product_s15[2][channel] + product_s15[3][channel] + 20'd128;
    end
  end

  tmo_clock_gate u_gate_s16 (
    .clk         (clk),
    .enable      (en & flags_s15.valid),
    .test_enable (scan_en),
    .gated_clk   (clock_s16)
  );

  always_ff @(posedge clock_s16) begin
    data_s16 <= {sum[2][19:8], sum[1][19:8], sum[0][19:8]};
  end

  // OUTPUT WORD
  assign out_word = '{valid:  flags_s16.valid,
                      cfg:    flags_s16.cfg,
                      status: flags_s16.status,
                      sof:    flags_s16.sof,
                      eol:    flags_s16.eol,
                      eof:    flags_s16.eof,
                      x:      12'd0,
                      y:      12'd0,
                      data:   data_s16};

endmodule
