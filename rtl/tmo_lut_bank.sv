// One gamut LUT bank: corner address, SRAM, slot select and read hold.
module tmo_lut_bank #(
  parameter logic [2:0] BANK = 3'd0  // parity of the r, g and b node indices
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic         scan_en,
  input  logic         read_request,   // pixel entering S11 reads this bank
  input  logic         write_request,  // word entering S11 writes this bank
  input  logic [11:0]  node_index,     // r, g and b, four bits each
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         vertex_s11,     // word in S11 has a vertex here, for the read check
  output logic [35:0]  node            // S13
);

  // CORNER ADDRESS AND SLOT
  logic [3:0] r_half;
  logic [3:0] g_half;
  logic [3:0] b_half;
  logic [7:0] read_address;
  logic [1:0] read_slot;
  logic [1:0] b_word;

  // A corner lies one node up on each axis whose index parity differs from
  // the bank, so only an even bank can step into the next half index.
  always_comb begin
    r_half = {1'b0, node_index[11:9]} + {3'b000, node_index[8] & ~BANK[2]};
    g_half = {1'b0, node_index[7:5]} + {3'b000, node_index[4] & ~BANK[1]};
    b_half = {1'b0, node_index[3:1]} + {3'b000, node_index[0] & ~BANK[0]};
  end

  always_comb begin
    case (b_half)
      4'd0, 4'd1, 4'd2: b_word = 2'd0;
      4'd3, 4'd4, 4'd5: b_word = 2'd1;
      default:          b_word = 2'd2;
    endcase
    case (b_half)
      4'd0, 4'd3, 4'd6: read_slot = 2'd0;
      4'd1, 4'd4, 4'd7: read_slot = 2'd1;
      default:          read_slot = 2'd2;
    endcase
  end

  assign read_address = 8'd27 * {4'b0000, r_half} + 8'd3 * {4'b0000, g_half} + {6'b000000, b_word};

  // S11 REGISTERS
  logic       access_s11;
  logic       write_s11;
  logic [7:0] address_s11;
  logic [1:0] slot_s11;
  logic       clock_s11;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_s11 <= 1'b0;
      write_s11  <= 1'b0;
    end else if (en) begin
      access_s11 <= read_request | write_request;
      write_s11  <= write_request;
    end
  end

  tmo_clock_gate u_gate_s11 (
    .clk         (clk),
    .enable      (en & (read_request | write_request)),
    .test_enable (scan_en),
    .gated_clk   (clock_s11)
  );

  always_ff @(posedge clock_s11) begin
    address_s11 <= write_request ? write_address : read_address;
    slot_s11    <= read_slot;
  end

  // S12 SRAM
  logic [127:0] read_data;
  logic         read_s12;
  logic [1:0]   slot_s12;
  logic         clock_s12;

  // A word that leaves S11 on the edge where the reset asserts is lost, so
  // that edge writes nothing.
  tmo_sram u_sram (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .chip_enable  (en & access_s11 & ~rst),
    .write_enable (write_s11),
    .address      (address_s11),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_s12 <= 1'b0;
    end else if (en) begin
      read_s12 <= access_s11 & ~write_s11;
    end
  end

  tmo_clock_gate u_gate_s12 (
    .clk         (clk),
    .enable      (en & access_s11),
    .test_enable (scan_en),
    .gated_clk   (clock_s12)
  );

  always_ff @(posedge clock_s12) begin
    slot_s12 <= slot_s11;
  end

  // READ CHECK
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    en & access_s11 & ~write_s11 & ~scan_en |-> vertex_s11);

  // SLOT SELECT
  logic [35:0] selected;

  always_comb begin
    case (slot_s12)
      2'd0:    selected = read_data[35:0];
      2'd1:    selected = read_data[71:36];
      default: selected = read_data[107:72];
    endcase
  end

  // READ HOLD
  // The SRAM output goes unknown after an edge with chip enable low, so the
  // node read in S12 is kept here from the first stalled edge until S13 moves.
  logic        held;
  logic [35:0] hold_node;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (en) begin
      held <= 1'b0;
    end else if (read_s12) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~en & read_s12 & ~held) begin
      hold_node <= selected;
    end
  end

  // S13 REGISTER
  logic clock_s13;

  tmo_clock_gate u_gate_s13 (
    .clk         (clk),
    .enable      (en & read_s12),
    .test_enable (scan_en),
    .gated_clk   (clock_s13)
  );

  always_ff @(posedge clock_s13) begin
    node <= held ? hold_node : selected;
  end

endmodule
