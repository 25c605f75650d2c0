// Three-word output queue whose first entry drives the pix_out port.
module tmo_out_queue
  import tmo_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        scan_en,
  input  tmo_word_t   in_word,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [35:0] pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        pix_out_eof,
  output logic        pix_out_status,
  output logic        en_next
);

  typedef struct packed {
    logic sof;
    logic eol;
    logic eof;
    logic status;
  } entry_flags_t;

  // INCOMING WORD
  // Configuration words and bubbles never enter, so a configuration word
  // leaves the pipeline here.
  logic         incoming;
  entry_flags_t incoming_flags;

  assign incoming       = en & in_word.valid & ~in_word.cfg;
  assign incoming_flags = '{sof:    in_word.sof & incoming,
                            eol:    in_word.eol & incoming,
                            eof:    in_word.eof & incoming,
                            status: in_word.status & incoming};

  // NEXT STATE
  // Both outcomes of Q0 and Q1 are formed from registers, and the late
  // pix_out_ready only picks one. Q2 needs no ready for its word, because a
  // word stays there only while Q0 and Q1 stay full. An empty entry loads the
  // incoming word whatever its valid bit becomes, so when the head leaves,
  // each entry takes the word that the entry above it would hold.
  // The synchronous reset is folded into both outcomes, so nothing follows
  // the select. The outcomes are kept nets, because synthesis otherwise merges
  // the select into their logic and puts the reset behind it.
  logic [2:0]   valid;
  entry_flags_t flags [3];
  logic [35:0]  data [3];
  (* keep *) logic [2:0]   valid_hold;
  (* keep *) logic         valid_head_shift;
  (* keep *) logic         valid_tail_shift;
  (* keep *) entry_flags_t flags_hold [3];
  (* keep *) logic [35:0]  data_hold [3];

  always_comb begin
    valid_hold[0]    = valid[0] | incoming;
    valid_hold[1]    = valid[1] | (incoming & valid[0]);
    valid_hold[2]    = valid[2] | (incoming & valid[1]);
    valid_head_shift = valid[1] | incoming;
    valid_tail_shift = incoming & valid[2];
    for (int entry = 0; entry < 3; entry++) begin
      if (valid[entry]) begin
        flags_hold[entry] = flags[entry];
        data_hold[entry]  = data[entry];
      end else begin
        flags_hold[entry] = incoming_flags;
        data_hold[entry]  = in_word.data;
      end
    end
    if (rst) begin
      valid_hold       = '0;
      valid_head_shift = 1'b0;
      valid_tail_shift = 1'b0;
      flags_hold       = '{default: '0};
    end
  end

  // ENTRY REGISTERS
  logic [2:0] clock_entry;
  logic [2:0] entry_enable;

  always_ff @(posedge clk) begin
    if (pix_out_ready) begin
      valid    <= {valid_tail_shift, valid_hold[2], valid_head_shift};
      flags[0] <= flags_hold[1];
      flags[1] <= flags_hold[2];
    end else begin
      valid    <= valid_hold;
      flags[0] <= flags_hold[0];
      flags[1] <= flags_hold[1];
    end
    if (rst) begin
      flags[2] <= '0;
    end else if (incoming) begin
      flags[2] <= incoming_flags;
    end
  end

  // An entry's data changes only on an incoming word or a shift out of the
  // entry above it.
  assign entry_enable[0] = (en & (in_word.valid & ~in_word.cfg)) | valid[1];
  assign entry_enable[1] = (en & (in_word.valid & ~in_word.cfg)) | valid[2];
  assign entry_enable[2] = en & (in_word.valid & ~in_word.cfg);

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic [35:0] value;

    tmo_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (clock_entry[entry])
    );

    if (entry < 2) begin : g_shift
      always_ff @(posedge clock_entry[entry]) begin
        if (pix_out_ready) begin
          value <= data_hold[entry + 1];
        end else begin
          value <= data_hold[entry];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clock_entry[entry]) begin
        value <= in_word.data;
      end
    end

    assign data[entry] = value;
  end

  // PORT AND ENABLE
  // The enable counts no word out, since pix_out_ready must not reach it. The
  // queue still never overflows and stays one word deep with ready high.
  assign pix_out_valid  = valid[0];
  assign pix_out_data   = data[0];
  assign pix_out_sof    = flags[0].sof;
  assign pix_out_eol    = flags[0].eol;
  assign pix_out_eof    = flags[0].eof;
  assign pix_out_status = flags[0].status;
  assign en_next        = ~(valid[2] | (valid[1] & incoming));

  // QUEUE CHECKS
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;
  logic       taken;

  assign occupancy      = {2'd0, valid[0]} + {2'd0, valid[1]} + {2'd0, valid[2]};
  assign taken          = pix_out_ready & valid[0];
  assign occupancy_next = occupancy + {2'd0, incoming} - {2'd0, taken};

  assert property (@(posedge clk) disable iff (rst !== 1'b0) occupancy_next <= 3'd3);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) incoming |-> ~valid[2] | taken);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (valid[0] | ~valid[1]) & (valid[1] | ~valid[2]));
  assert property (@(posedge clk) rst === 1'b1 |=> valid === 3'd0 && flags[0] === '0 && flags[1] === '0 && flags[2] === '0);

endmodule
