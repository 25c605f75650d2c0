// Input register, word decode, pixel coordinates, histogram bin and admission control.
module tmo_head
  import tmo_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        scan_en,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [35:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,
  input  logic        pix_in_cfg,
  input  logic        credit_valid,
  input  logic        credit_parity,
  output tmo_word_t   s1_word,
  output logic [5:0]  s1_bin,
  output logic        s1_count
);

  // S0 INPUT REGISTER
  logic        accept_q;
  logic        offered;   // the next enabled edge takes the word at the pins
  logic        accepted;
  logic        s0_valid;
  logic        s0_cfg;
  logic        s0_sof;
  logic        s0_eol;
  logic        s0_eof;
  logic [35:0] s0_data;
  logic        clock_s0;

  // The synchronized reset also gates ready, so no word is taken in the
  // first cycle of a reset, before accept_q has cleared.
  assign pix_in_ready = en & accept_q & ~rst;
  assign offered      = pix_in_valid & accept_q;
  assign accepted     = en & offered;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_cfg   <= 1'b0;
      s0_sof   <= 1'b0;
      s0_eol   <= 1'b0;
      s0_eof   <= 1'b0;
    end else if (en) begin
      s0_valid <= offered;
      s0_cfg   <= offered & pix_in_cfg;
      s0_sof   <= offered & pix_in_sof;
      s0_eol   <= offered & pix_in_eol;
      s0_eof   <= offered & pix_in_eof;
    end
  end

  tmo_clock_gate u_gate_s0 (
    .clk         (clk),
    .enable      (en & offered),
    .test_enable (scan_en),
    .gated_clk   (clock_s0)
  );

  always_ff @(posedge clock_s0) begin
    s0_data <= pix_in_data;
  end

  // MODE DECODE
  logic s0_pixel;
  logic s0_header;
  logic s0_data_word;
  logic modes_open;
  logic stats_en;
  logic local_en;

  assign s0_pixel     = s0_valid & ~s0_cfg;
  assign s0_header    = s0_valid & s0_cfg & s0_sof;
  assign s0_data_word = s0_valid & s0_cfg & ~s0_sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      modes_open <= 1'b0;
      stats_en   <= 1'b0;
      local_en   <= 1'b0;
    end else if (en) begin
      if (s0_header) begin
        modes_open <= (s0_data[35:32] == TARGET_MODES) & ~s0_eof;
      end else if (s0_data_word) begin
        if (modes_open) begin
          stats_en <= s0_data[MODE_STATS];
          local_en <= s0_data[MODE_LOCAL];
        end
        if (s0_eof) begin
          modes_open <= 1'b0;
        end
      end
    end
  end

  // PIXEL COORDINATES
  logic [11:0] x_count;
  logic [11:0] y_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_count <= '0;
      y_count <= '0;
    end else if (en & s0_pixel) begin
      if (s0_eol) begin
        x_count <= '0;
      end else begin
        x_count <= x_count + 12'd1;
      end
      if (s0_eof) begin
        y_count <= '0;
      end else if (s0_eol) begin
        y_count <= y_count + 12'd1;
      end
    end
  end

  // HISTOGRAM BIN
  // The shift by 6 commutes with the maximum, so only the top six bits of
  // each channel are compared.
  logic [5:0] red_green_top;
  logic [5:0] pixel_bin;

  always_comb begin
    if (s0_data[35:30] > s0_data[23:18]) begin
      red_green_top = s0_data[35:30];
    end else begin
      red_green_top = s0_data[23:18];
    end
    if (s0_data[11:6] > red_green_top) begin
      pixel_bin = s0_data[11:6];
    end else begin
      pixel_bin = red_green_top;
    end
  end

  // STATUS INSERTION
  // S1 counts through the status packet by itself: the eof pixel of a counted
  // frame is followed by bin 0, and each status word by the next bin up to 63.
  logic        s1_valid;
  logic        s1_cfg;
  logic        s1_status;
  logic        s1_sof;
  logic        s1_eol;
  logic        s1_eof;
  logic [11:0] s1_x;
  logic [11:0] s1_y;
  logic [35:0] s1_data;
  logic        frame_counted;  // S1 holds the eof pixel of a counted frame
  logic        inserting;
  logic [5:0]  insert_bin;
  logic        last_bin;
  logic        clock_s1;

  assign frame_counted = s1_count & s1_eof;
  assign inserting     = frame_counted | (s1_status & (s1_bin != 6'd63));
  assign insert_bin    = frame_counted ? 6'd0 : s1_bin + 6'd1;
  assign last_bin      = s1_status & (s1_bin == 6'd62);

  // S1 FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s1_cfg    <= 1'b0;
      s1_status <= 1'b0;
      s1_sof    <= 1'b0;
      s1_eol    <= 1'b0;
      s1_eof    <= 1'b0;
      s1_count  <= 1'b0;
    end else if (en) begin
      if (inserting) begin
        s1_valid  <= 1'b1;
        s1_cfg    <= 1'b0;
        s1_status <= 1'b1;
        s1_sof    <= frame_counted;
        s1_eol    <= last_bin;
        s1_eof    <= last_bin;
        s1_count  <= 1'b0;
      end else begin
        s1_valid  <= s0_valid;
        s1_cfg    <= s0_cfg;
        s1_status <= 1'b0;
        s1_sof    <= s0_sof;
        s1_eol    <= s0_eol;
        s1_eof    <= s0_eof;
        s1_count  <= s0_pixel & stats_en;
      end
    end
  end

  // S1 DATA
  tmo_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (en & (s0_valid | inserting)),
    .test_enable (scan_en),
    .gated_clk   (clock_s1)
  );

  always_ff @(posedge clock_s1) begin
    s1_x <= x_count;
    s1_y <= y_count;
    if (inserting) begin
      s1_data <= {6'd0, insert_bin, 24'd0};
      s1_bin  <= insert_bin;
    end else begin
      s1_data <= s0_data;
      s1_bin  <= pixel_bin;
    end
  end

  assign s1_word = '{valid:  s1_valid,
                     cfg:    s1_cfg,
                     status: s1_status,
                     sof:    s1_sof,
                     eol:    s1_eol,
                     eof:    s1_eof,
                     x:      s1_x,
                     y:      s1_y,
                     data:   s1_data};

  // ROW CHECK CREDITS
  // A frame is active when the local unit was enabled as its first pixel was
  // accepted. Between frames the current local_en copy stands for the next one.
  logic       pixel_accepted;
  logic       line_start;    // the next pixel starts a line
  logic       frame_start;   // the next pixel starts a frame
  logic       frame_active;
  logic       active_now;
  logic       line_spend;
  logic       frame_end;
  logic       parity;
  logic       credit_match;
  logic [3:0] credit_count;
  logic [3:0] credits_kept;   // count after this edge if no line starts
  logic [3:0] credits_spent;  // count after this edge if a line starts

  assign pixel_accepted = accepted & ~pix_in_cfg;
  assign active_now     = frame_start ? local_en : frame_active;
  assign line_spend     = pixel_accepted & line_start & active_now;
  assign frame_end      = pixel_accepted & pix_in_eof & active_now;
  assign credit_match   = credit_valid & (credit_parity == parity);
  assign credits_kept   = credit_count + {3'd0, credit_match};
  assign credits_spent  = credits_kept - {3'd0, line_start & active_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      line_start   <= 1'b1;
      frame_start  <= 1'b1;
      frame_active <= 1'b0;
      parity       <= 1'b0;
      credit_count <= '0;
    end else begin
      if (pixel_accepted) begin
        line_start  <= pix_in_eol;
        frame_start <= pix_in_eof;
        if (frame_start) begin
          frame_active <= local_en;
        end
      end
      parity <= parity ^ frame_end;
      if (frame_end) begin
        credit_count <= '0;
      end else if (pixel_accepted) begin
        credit_count <= credits_spent;
      end else begin
        credit_count <= credits_kept;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) credit_match |-> credit_count != 4'd15);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) line_spend |-> credit_count != 4'd0);

  // CONFIGURATION GAP
  logic [3:0] config_wait;       // enabled cycles left before the next word
  logic [3:0] config_wait_kept;  // count after this edge if no packet ends

  always_comb begin
    if (en & (config_wait != 4'd0)) begin
      config_wait_kept = config_wait - 4'd1;
    end else begin
      config_wait_kept = config_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_wait <= '0;
    end else if (accepted & pix_in_cfg & pix_in_eof) begin
      config_wait <= 4'd8;
    end else begin
      config_wait <= config_wait_kept;
    end
  end

  // ACCEPT REGISTER
  // Each hold is taken on the state after this edge. Every outcome is formed
  // from registers, and the pins only pick one, because they arrive late.
  // A word may enter S0 only if S1 will not be inserting on the edge that
  // moves it on, so the first word after a status packet follows bin 63
  // with no gap.
  logic       s0_frame_counted;
  logic       hold_status_moved;  // en high, no eof pixel of a counted frame taken
  logic       hold_status;
  logic       hold_idle;
  logic       accept_idle;
  logic [3:0] accept_pixel;       // by {eol, eof} of an accepted pixel
  logic       accept_next;

  // A configuration word waiting at the pins needs no credit. The source
  // must hold it until it is taken, so a packet that follows an active frame
  // (one that disables the local unit, say) never waits for a grid. The edge
  // that takes a data word is not exempt, because a data word outside a
  // packet may be followed by a pixel. A header is always followed by a word
  // of its packet and keeps the exemption.
  logic config_waiting;

  assign config_waiting    = pix_in_valid & pix_in_cfg & ~(accepted & ~pix_in_sof);
  assign s0_frame_counted  = s0_pixel & s0_eof & stats_en;
  assign hold_status_moved = s0_frame_counted | frame_counted | (s1_status & (s1_bin < 6'd61));

  always_comb begin
    if (en) begin
      hold_status = hold_status_moved;
    end else begin
      hold_status = s0_frame_counted | frame_counted | (s1_status & (s1_bin < 6'd62));
    end
    hold_idle   = hold_status
                | (config_wait_kept != 4'd0)
                | (line_start & active_now & (credits_kept == 4'd0) & ~config_waiting);
    accept_idle = ~hold_idle;

    // pixel taken on this edge, so en is high
    for (int flags = 0; flags < 4; flags++) begin
      logic eol;
      logic eof;
      logic hold_credit;
      eol = flags[1];
      eof = flags[0];
      if (!eol) begin
        hold_credit = 1'b0;
      end else if (eof) begin
        hold_credit = local_en & (active_now | (credits_spent == 4'd0));
      end else begin
        hold_credit = active_now & (credits_spent == 4'd0);
      end
      accept_pixel[flags] = ~(hold_status_moved
                            | (eof & stats_en)
                            | (config_wait_kept != 4'd0)
                            | hold_credit);
    end

    if (!accepted) begin
      accept_next = accept_idle;
    end else if (pix_in_cfg) begin
      accept_next = accept_idle & ~pix_in_eof;
    end else begin
      accept_next = accept_pixel[{pix_in_eol, pix_in_eof}];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept_next;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) en & inserting |-> ~s0_valid);

endmodule
