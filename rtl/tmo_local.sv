// Local unit: grid-interpolated offset added to each pixel in stages S5 to S10.
module tmo_local (
  input  logic               clk,
  input  logic               rst,
  input  logic               en,
  input  logic               scan_en,
  input  tmo_pkg::tmo_word_t in_word,
  output tmo_pkg::tmo_word_t out_word,
  input  logic               grid_valid,
  output logic               grid_ready,
  input  logic [127:0]       grid_data,
  input  logic               grid_sof,
  input  logic               grid_eol,
  output logic               credit_valid,
  output logic               credit_parity
);

  import tmo_pkg::*;

  localparam int STAGES = 6;

  typedef struct packed {
    logic valid;
    logic cfg;
    logic status;
    logic sof;
    logic eol;
    logic eof;
  } flags_t;

  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [35:0] data;
  } payload_t;

  // MODE DECODE
  logic       in_header;
  logic       in_data_word;
  logic       in_pixel;
  logic       in_active;
  logic       mode_write;
  logic [3:0] target_q;           // target of the open packet, 0 when none
  logic       local_en_q;
  logic       local_en_next;
  logic       frame_active_q;
  logic       frame_active_next;
  logic       running;            // enabled or still in an active frame
  logic       running_next;

  // PIPELINE SLOTS
  flags_t            flags_q [STAGES];    // index 0 is S5
  logic [4:0]        active_q;            // active pixel in S5 to S9
  payload_t          payload_s5_q;
  payload_t          payload_s6_q;
  payload_t          payload_s7_q;
  payload_t          payload_s8_q;
  payload_t          payload_s9_q;
  payload_t          payload_s10_q;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clock;

  // WINDOW CONTROL
  logic       frame_end;
  logic [1:0] pop_count;
  logic [2:0] column_count;

  // GRID BUFFER PORT
  logic             read_request;
  logic [7:0]       read_address;
  logic             write_enable;
  logic [7:0]       write_address;
  logic [95:0]      write_data;
  logic             buffer_enable;
  logic [7:0]       buffer_address;
  logic [127:0]     buffer_read_data;
  logic [2:0]       slot_occupied;
  logic [2:0]       slot_complete;
  logic [2:0]       slot_parity;
  logic [2:0][6:0]  slot_row;
  logic [2:0][6:0]  slot_length;
  logic [2:0]       slot_release;
  logic             prefetch_parity;
  logic [3:0][95:0] window;

  // OFFSET
  logic [12:0] offset_sum;
  logic [13:0] offset_wide;
  logic [13:0] channel_sum [3];
  logic [35:0] mapped_data;

  // MODE DECODE
  always_comb begin
    in_header    = in_word.valid & in_word.cfg & in_word.sof;
    in_data_word = in_word.valid & in_word.cfg & ~in_word.sof;
    in_pixel     = in_word.valid & ~in_word.cfg & ~in_word.status;
    mode_write   = in_data_word & (target_q == TARGET_MODES);
    in_active    = in_pixel & (in_word.sof ? local_en_q : frame_active_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target_q <= '0;
    end else if (en & in_header) begin
      target_q <= in_word.eof ? 4'd0 : in_word.data[35:32];
    end else if (en & in_data_word & in_word.eof) begin
      target_q <= '0;
    end
  end

  // FRAME ACTIVITY
  // A frame keeps the enable it found when its first pixel entered S5, so a
  // change of local_en mid-frame applies from the next frame.
  always_comb begin
    frame_end     = en & active_q[0] & flags_q[0].eof;
    local_en_next = local_en_q;
    if (en & mode_write) begin
      local_en_next = in_word.data[MODE_LOCAL];
    end
    frame_active_next = frame_active_q;
    if (en & in_pixel & in_word.sof) begin
      frame_active_next = local_en_q;
    end else if (frame_end) begin
      frame_active_next = 1'b0;
    end
    running      = local_en_q | frame_active_q;
    running_next = local_en_next | frame_active_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_en_q     <= 1'b0;
      frame_active_q <= 1'b0;
    end else begin
      local_en_q     <= local_en_next;
      frame_active_q <= frame_active_next;
    end
  end

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        flags_q[i] <= '0;
      end
      active_q <= '0;
    end else if (en) begin
      flags_q[0] <= {in_word.valid, in_word.cfg, in_word.status, in_word.sof, in_word.eol, in_word.eof};
      for (int i = 1; i < STAGES; i++) begin
        flags_q[i] <= flags_q[i-1];
      end
      active_q <= {active_q[3:0], in_active};
    end
  end

  // STAGE CLOCK GATES
  always_comb begin
    stage_enable[0] = en & in_word.valid;
    for (int i = 1; i < STAGES; i++) begin
      stage_enable[i] = en & flags_q[i-1].valid;
    end
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_stage_gate
    tmo_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[i])
    );
  end

  // STAGE PAYLOAD
  always_ff @(posedge stage_clock[0]) begin
    payload_s5_q <= {in_word.x, in_word.y, in_word.data};
  end

  always_ff @(posedge stage_clock[1]) begin
    payload_s6_q <= payload_s5_q;
  end

  always_ff @(posedge stage_clock[2]) begin
    payload_s7_q <= payload_s6_q;
  end

  always_ff @(posedge stage_clock[3]) begin
    payload_s8_q <= payload_s7_q;
  end

  always_ff @(posedge stage_clock[4]) begin
    payload_s9_q <= payload_s8_q;
  end

  // S10 ROUND, ADD AND CLAMP
  // The rounding bit enters as a carry so the offset needs no adder of its own.
  always_comb begin
    offset_wide = {{2{offset_sum[12]}}, offset_sum[12:1]};
    for (int c = 0; c < 3; c++) begin
      channel_sum[c] = {2'b00, payload_s9_q.data[12*c +: 12]} + offset_wide + {13'd0, offset_sum[0]};
      if (channel_sum[c][13]) begin
        mapped_data[12*c +: 12] = 12'd0;
      end else if (channel_sum[c][12]) begin
        mapped_data[12*c +: 12] = 12'd4095;
      end else begin
        mapped_data[12*c +: 12] = channel_sum[c][11:0];
      end
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    payload_s10_q.x    <= payload_s9_q.x;
    payload_s10_q.y    <= payload_s9_q.y;
    payload_s10_q.data <= active_q[4] ? mapped_data : payload_s9_q.data;
  end

  // OUTPUT WORD
  always_comb begin
    out_word.valid  = flags_q[5].valid;
    out_word.cfg    = flags_q[5].cfg;
    out_word.status = flags_q[5].status;
    out_word.sof    = flags_q[5].sof;
    out_word.eol    = flags_q[5].eol;
    out_word.eof    = flags_q[5].eof;
    out_word.x      = payload_s10_q.x;
    out_word.y      = payload_s10_q.y;
    out_word.data   = payload_s10_q.data;
  end

  // WINDOW CONTROL
  // The pixel in S5 gathers from the queue head during its S6 cycle, so its
  // columns are popped as it leaves S5.
  always_comb begin
    if (en & active_q[0] & flags_q[0].eol) begin
      pop_count = 2'd2;
    end else if (en & active_q[0] & (payload_s5_q.x[5:0] == 6'd63)) begin
      pop_count = 2'd1;
    end else begin
      pop_count = 2'd0;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) active_q[0] |-> column_count >= 3'd2);

  // GRID LINK AND RING
  tmo_grid_link u_link (
    .clk             (clk),
    .rst             (rst),
    .running_next    (running_next),
    .grid_valid      (grid_valid),
    .grid_ready      (grid_ready),
    .grid_data       (grid_data[95:0]),
    .grid_sof        (grid_sof),
    .grid_eol        (grid_eol),
    .read_request    (read_request),
    .frame_end       (frame_end),
    .prefetch_parity (prefetch_parity),
    .slot_release    (slot_release),
    .slot_occupied   (slot_occupied),
    .slot_complete   (slot_complete),
    .slot_parity     (slot_parity),
    .slot_row        (slot_row),
    .slot_length     (slot_length),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // PREFETCH AND COLUMN QUEUE
  tmo_grid_prefetch u_prefetch (
    .clk           (clk),
    .rst           (rst),
    .en            (en),
    .running       (running),
    .frame_end     (frame_end),
    .pop_count     (pop_count),
    .slot_occupied (slot_occupied),
    .slot_complete (slot_complete),
    .slot_parity   (slot_parity),
    .slot_row      (slot_row),
    .slot_length   (slot_length),
    .read_data     (buffer_read_data[95:0]),
    .read_request  (read_request),
    .read_address  (read_address),
    .slot_release  (slot_release),
    .parity        (prefetch_parity),
    .window        (window),
    .column_count  (column_count),
    .credit_valid  (credit_valid),
    .credit_parity (credit_parity)
  );

  // GRID BUFFER
  // A pending read holds the port through stalls, so only the read needs en.
  always_comb begin
    buffer_enable  = write_enable | (en & read_request);
    buffer_address = read_request ? read_address : write_address;
  end

  tmo_sram u_grid_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .chip_enable  (buffer_enable),
    .write_enable (write_enable),
    .address      (buffer_address),
    .write_data   ({32'd0, write_data}),
    .read_data    (buffer_read_data)
  );

  // INTERPOLATION S5 TO S9
  tmo_local_interp u_interp (
    .clk     (clk),
    .en      (en),
    .scan_en (scan_en),
    .pixel   (in_word.data),
    .load    (in_active),
    .active  (active_q[3:0]),
    .window  (window),
    .cell_x  (payload_s7_q.x[5:0]),
    .cell_y  (payload_s8_q.y[5:0]),
    .sum     (offset_sum)
  );

endmodule
