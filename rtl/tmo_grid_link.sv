// Grid link register and the three tagged row slots of the grid buffer.
module tmo_grid_link (
  input  logic            clk,
  input  logic            rst,
  input  logic            running_next,
  input  logic            grid_valid,
  output logic            grid_ready,
  input  logic [95:0]     grid_data,
  input  logic            grid_sof,
  input  logic            grid_eol,
  input  logic            read_request,     // a prefetch read holds the port
  input  logic            frame_end,
  input  logic            prefetch_parity,
  input  logic [2:0]      slot_release,
  output logic [2:0]      slot_occupied,
  output logic [2:0]      slot_complete,
  output logic [2:0]      slot_parity,
  output logic [2:0][6:0] slot_row,
  output logic [2:0][6:0] slot_length,
  output logic            write_enable,
  output logic [7:0]      write_address,
  output logic [95:0]     write_data
);

  localparam logic [6:0] ROW_NODES = 7'd65;

  // LINK REGISTER
  logic        ready_q;
  logic        full_q;
  logic        full_next;
  logic        word_sof_q;
  logic        word_eol_q;
  logic [95:0] word_q;

  // GRID STATE
  logic       discard_q;        // drop words until the next grid_sof
  logic       first_grid_q;     // no grid yet since the unit started
  logic       grid_parity_q;
  logic [6:0] row_count_q;
  logic       row_open_q;
  logic [1:0] row_slot_q;
  logic [6:0] node_q;

  // SLOT TAGS
  logic [2:0]      occupied_q;
  logic [2:0]      complete_q;
  logic [2:0]      tag_parity_q;
  logic [2:0][6:0] tag_row_q;
  logic [2:0][6:0] tag_length_q;

  // WORD HANDLING
  logic       free_found;
  logic [1:0] free_slot;
  logic       needs_slot;
  logic       allocate;
  logic       new_grid;
  logic       dropping;
  logic       in_row;
  logic       store;
  logic       skip;
  logic       drain;
  logic       close_row;
  logic       new_parity;
  logic [6:0] new_row;
  logic [6:0] row_length;
  logic       stale;
  logic       lost_row;
  logic       abandon;
  logic [2:0] release_slot;
  logic [7:0] slot_base;

  always_comb begin
    // lowest free slot
    free_found = ~&occupied_q;
    if (~occupied_q[0]) begin
      free_slot = 2'd0;
    end else if (~occupied_q[1]) begin
      free_slot = 2'd1;
    end else begin
      free_slot = 2'd2;
    end

    // action on the word in the link register
    needs_slot   = word_sof_q | (~discard_q & ~row_open_q);
    allocate     = full_q & needs_slot & free_found;
    new_grid     = allocate & word_sof_q;
    dropping     = full_q & ~word_sof_q & discard_q;
    in_row       = full_q & ~word_sof_q & ~discard_q & row_open_q;
    store        = in_row & (node_q != ROW_NODES);
    skip         = in_row & (node_q == ROW_NODES);
    write_enable = store & ~read_request;
    drain        = dropping | write_enable | skip;
    close_row    = (write_enable | skip) & word_eol_q;
    row_length   = (node_q == ROW_NODES) ? ROW_NODES : node_q + 7'd1;

    // tags of a new row
    new_parity = grid_parity_q;
    if (word_sof_q) begin
      new_parity = first_grid_q ? prefetch_parity : ~grid_parity_q;
    end
    new_row = word_sof_q ? 7'd0 : row_count_q;

    // A grid whose frame has ended at S5 is dropped up to the next grid_sof,
    // and so is a row whose slot the prefetcher has taken back.
    stale    = frame_end & ~first_grid_q & (grid_parity_q == prefetch_parity) & ~new_grid;
    lost_row = 1'b0;
    for (int s = 0; s < 3; s++) begin
      lost_row = lost_row | (row_open_q & slot_release[s] & (row_slot_q == 2'(s)) & ~new_grid);
    end
    abandon = stale | lost_row;

    // A row left open by a missing grid_eol is freed when the next grid starts.
    for (int s = 0; s < 3; s++) begin
      release_slot[s] = slot_release[s]
                      | (allocate & abandon & (free_slot == 2'(s)))
                      | (new_grid & row_open_q & (row_slot_q == 2'(s)));
    end
  end

  // LINK REGISTER
  // The register takes the pins whenever it is empty, so grid inputs pass
  // one multiplexer before it. While the unit is off the link takes no new
  // word, but a grid already started stays in the ring and the word in the
  // register is still written. Grids therefore pair with active frames in
  // link order, whatever the timing of the link against a mode packet.
  always_comb begin
    if (ready_q) begin
      full_next = grid_valid;
    end else begin
      full_next = full_q & ~drain;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      full_q  <= 1'b0;
    end else begin
      ready_q <= running_next & ~full_next;
      full_q  <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_sof_q <= 1'b0;
    end else if (ready_q) begin
      word_sof_q <= grid_sof;
    end else if (allocate) begin
      word_sof_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      word_eol_q <= grid_eol;
      word_q     <= grid_data;
    end
  end

  // GRID STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_q     <= 1'b1;
      first_grid_q  <= 1'b1;
      grid_parity_q <= 1'b0;
      row_open_q    <= 1'b0;
      row_count_q   <= '0;
      row_slot_q    <= '0;
      node_q        <= '0;
    end else begin
      if (new_grid) begin
        discard_q     <= 1'b0;
        first_grid_q  <= 1'b0;
        grid_parity_q <= new_parity;
      end else if (abandon) begin
        discard_q <= 1'b1;
      end

      if (abandon) begin
        row_open_q <= 1'b0;
      end else if (allocate) begin
        row_open_q <= 1'b1;
      end else if (close_row) begin
        row_open_q <= 1'b0;
      end

      if (new_grid) begin
        row_count_q <= '0;
      end else if (close_row) begin
        row_count_q <= row_count_q + 7'd1;
      end

      if (allocate) begin
        row_slot_q <= free_slot;
        node_q     <= '0;
      end else if (write_enable) begin
        node_q <= node_q + 7'd1;
      end
    end
  end

  // SLOT TAGS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (rst) begin
        occupied_q[s] <= 1'b0;
        complete_q[s] <= 1'b0;
      end else if (release_slot[s]) begin
        occupied_q[s] <= 1'b0;
      end else if (allocate & (free_slot == 2'(s))) begin
        occupied_q[s] <= 1'b1;
        complete_q[s] <= 1'b0;
      end else if (close_row & (row_slot_q == 2'(s))) begin
        complete_q[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (allocate & (free_slot == 2'(s))) begin
        tag_parity_q[s] <= new_parity;
        tag_row_q[s]    <= new_row;
      end
      if (close_row & (row_slot_q == 2'(s))) begin
        tag_length_q[s] <= row_length;
      end
    end
  end

  // The open row's slot is decoded to one hot, so a slot number of 3 fails
  // the check instead of reading past the end of occupied_q.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) row_open_q |-> |(occupied_q & (3'b001 << row_slot_q)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) node_q <= ROW_NODES);

  // BUFFER WRITE
  always_comb begin
    case (row_slot_q)
      2'd1:    slot_base = 8'd65;
      2'd2:    slot_base = 8'd130;
      default: slot_base = 8'd0;
    endcase
    write_address = slot_base + {1'b0, node_q};
    write_data    = word_q;
  end

  // OUTPUTS
  always_comb begin
    grid_ready    = ready_q & ~rst;
    slot_occupied = occupied_q;
    slot_complete = complete_q;
    slot_parity   = tag_parity_q;
    slot_row      = tag_row_q;
    slot_length   = tag_length_q;
  end

endmodule
