// Window prefetch from the grid buffer into the column queue, with row-check credits to the head.
module tmo_grid_prefetch (
  input  logic             clk,
  input  logic             rst,
  input  logic             en,
  input  logic             running,
  input  logic             frame_end,      // last pixel of an active frame leaves S5
  input  logic [1:0]       pop_count,      // columns finished by the pixel leaving S5
  input  logic [2:0]       slot_occupied,
  input  logic [2:0]       slot_complete,
  input  logic [2:0]       slot_parity,
  input  logic [2:0][6:0]  slot_row,
  input  logic [2:0][6:0]  slot_length,
  input  logic [95:0]      read_data,
  output logic             read_request,
  output logic [7:0]       read_address,
  output logic [2:0]       slot_release,
  output logic             parity,
  output logic [3:0][95:0] window,         // nodes N00, N10, N01, N11
  output logic [2:0]       column_count,
  output logic             credit_valid,
  output logic             credit_parity
);

  // Five columns let the next line's second column queue while the pixels
  // are still in the line's next-to-last cell, so its credit reaches the head
  // before a last cell of only a few pixels ends.
  localparam int ENTRIES = 5;

  function automatic logic [2:0] wrap(input logic [3:0] index);
    return index >= 4'(ENTRIES) ? 3'(index - 4'(ENTRIES)) : index[2:0];
  endfunction

  // LINE POSITION
  logic        parity_q;
  logic [11:0] line_q;
  logic [6:0]  column_q;
  logic        second_q;       // next read is the column's lower node
  logic [6:0]  top_row;
  logic [6:0]  bottom_row;

  // ROW LOOKUP
  logic [2:0] top_hit;
  logic [2:0] bottom_hit;
  logic [1:0] top_slot;
  logic [1:0] bottom_slot;
  logic [6:0] top_length;
  logic       rows_ready_q;
  logic [1:0] top_slot_q;
  logic [1:0] bottom_slot_q;
  logic [6:0] row_length_q;

  // READ SEQUENCE
  logic       flush;
  logic       issue;
  logic       start_column;
  logic       last_column;
  logic       next_cell_row;
  logic [1:0] read_slot;
  logic [7:0] slot_base;
  logic       read_pending_q;
  logic       pending_second_q;
  logic       pending_credit_q;

  // COLUMN QUEUE
  logic [95:0]  upper_node_q;
  logic [191:0] entry_q [ENTRIES];
  logic [2:0]   head_q;
  logic [2:0]   next_head;
  logic [2:0]   tail;
  logic [191:0] head_entry;
  logic [191:0] next_entry;
  logic [2:0]   count_q;
  logic [2:0]   reserve_q;      // queued columns and the one being read
  logic         lower_arrives;
  logic         push;

  // CREDIT
  logic credit_valid_q;
  logic credit_parity_q;

  // ROW LOOKUP
  always_comb begin
    top_row    = {1'b0, line_q[11:6]};
    bottom_row = top_row + 7'd1;
    for (int s = 0; s < 3; s++) begin
      top_hit[s]      = slot_occupied[s] & slot_complete[s] & (slot_parity[s] == parity_q) & (slot_row[s] == top_row);
      bottom_hit[s]   = slot_occupied[s] & slot_complete[s] & (slot_parity[s] == parity_q) & (slot_row[s] == bottom_row);
      slot_release[s] = slot_occupied[s] & (slot_parity[s] == parity_q) & (frame_end | (slot_row[s] < top_row));
    end
    top_slot    = top_hit[2] ? 2'd2 : {1'b0, top_hit[1]};
    bottom_slot = bottom_hit[2] ? 2'd2 : {1'b0, bottom_hit[1]};
    case (top_slot)
      2'd1:    top_length = slot_length[1];
      2'd2:    top_length = slot_length[2];
      default: top_length = slot_length[0];
    endcase
  end

  // The lookup is one cycle old, so it is dropped on the cycle the line
  // moves to a new pair of rows.
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_ready_q <= 1'b0;
    end else begin
      rows_ready_q <= running & ~flush & ~next_cell_row & (|top_hit) & (|bottom_hit);
    end
  end

  always_ff @(posedge clk) begin
    top_slot_q    <= top_slot;
    bottom_slot_q <= bottom_slot;
    row_length_q  <= top_length;
  end

  // READ REQUEST
  always_comb begin
    flush         = frame_end;
    read_request  = running & rows_ready_q & (second_q | (reserve_q < 3'(ENTRIES)));
    issue         = en & read_request;
    start_column  = issue & ~second_q;
    last_column   = (column_q + 7'd1) == row_length_q;
    next_cell_row = issue & second_q & last_column & (line_q[5:0] == 6'd63);
    read_slot     = second_q ? bottom_slot_q : top_slot_q;
    case (read_slot)
      2'd1:    slot_base = 8'd65;
      2'd2:    slot_base = 8'd130;
      default: slot_base = 8'd0;
    endcase
    read_address  = slot_base + {1'b0, column_q};
  end

  // LINE WALK
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_q <= 1'b0;
      line_q   <= '0;
      column_q <= '0;
      second_q <= 1'b0;
    end else if (flush) begin
      parity_q <= parity_q ^ frame_end;
      line_q   <= '0;
      column_q <= '0;
      second_q <= 1'b0;
    end else if (issue) begin
      second_q <= ~second_q;
      if (second_q & last_column) begin
        column_q <= '0;
        line_q   <= line_q + 12'd1;
      end else if (second_q) begin
        column_q <= column_q + 7'd1;
      end
    end
  end

  // READ DATA CAPTURE
  // Data is taken on the edge after the read whatever en is, because the
  // SRAM output is lost after an edge with its enable low.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q   <= 1'b0;
      pending_second_q <= 1'b0;
      pending_credit_q <= 1'b0;
    end else begin
      read_pending_q   <= issue & ~flush;
      pending_second_q <= second_q;
      pending_credit_q <= column_q == 7'd1;
    end
  end

  // An entry written on the flush edge is dropped by the count, so the entry
  // enables do not wait for en.
  always_comb begin
    lower_arrives = read_pending_q & pending_second_q;
    push          = lower_arrives & ~flush;
    tail          = wrap({1'b0, head_q} + {1'b0, count_q});
    next_head     = wrap({1'b0, head_q} + 4'd1);
  end

  always_ff @(posedge clk) begin
    if (read_pending_q & ~pending_second_q) begin
      upper_node_q <= read_data;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (lower_arrives & (tail == 3'(e))) begin
        entry_q[e] <= {read_data, upper_node_q};
      end
    end
  end

  // QUEUE OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q    <= '0;
      count_q   <= '0;
      reserve_q <= '0;
    end else if (flush) begin
      head_q    <= '0;
      count_q   <= '0;
      reserve_q <= '0;
    end else begin
      head_q    <= wrap({1'b0, head_q} + {2'b00, pop_count});
      count_q   <= count_q + {2'b00, push} - {1'b0, pop_count};
      reserve_q <= reserve_q + {2'b00, start_column} - {1'b0, pop_count};
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) reserve_q <= 3'(ENTRIES));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count_q <= reserve_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) {1'b0, pop_count} <= count_q);

  // CREDIT
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid_q  <= 1'b0;
      credit_parity_q <= 1'b0;
    end else begin
      credit_valid_q  <= push & pending_credit_q;
      credit_parity_q <= parity_q;
    end
  end

  // OUTPUTS
  always_comb begin
    case (head_q)
      3'd1:    head_entry = entry_q[1];
      3'd2:    head_entry = entry_q[2];
      3'd3:    head_entry = entry_q[3];
      3'd4:    head_entry = entry_q[4];
      default: head_entry = entry_q[0];
    endcase
    case (next_head)
      3'd1:    next_entry = entry_q[1];
      3'd2:    next_entry = entry_q[2];
      3'd3:    next_entry = entry_q[3];
      3'd4:    next_entry = entry_q[4];
      default: next_entry = entry_q[0];
    endcase
  end

  always_comb begin
    window[0]     = head_entry[95:0];
    window[1]     = next_entry[95:0];
    window[2]     = head_entry[191:96];
    window[3]     = next_entry[191:96];
    parity        = parity_q;
    column_count  = count_q;
    credit_valid  = credit_valid_q;
    credit_parity = credit_parity_q;
  end

endmodule
