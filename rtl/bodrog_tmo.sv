// HDR tone and color-volume mapper, top level.
module bodrog_tmo
  import tmo_pkg::*;
#(
  parameter int KNOTS = 129
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [35:0]  pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,
  input  logic         pix_in_eof,
  input  logic         pix_in_cfg,
  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [35:0]  pix_out_data,
  output logic         pix_out_sof,
  output logic         pix_out_eol,
  output logic         pix_out_eof,
  output logic         pix_out_status,
  input  logic         grid_valid,
  output logic         grid_ready,
  input  logic [127:0] grid_data,
  input  logic         grid_sof,
  input  logic         grid_eol
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESET AND ENABLE
  logic                 rst;
  logic                 en_next;
  logic [EN_COPIES-1:0] en_q;

  tmo_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tmo_enable #(
    .COPIES (EN_COPIES)
  ) u_enable (
    .clk     (clk),
    .rst     (rst),
    .en_next (en_next),
    .en_q    (en_q)
  );

  // HEAD AND STATISTICS
  tmo_word_t  s1_word;
  logic [5:0] s1_bin;
  logic       s1_count;
  tmo_word_t  stats_word;
  logic       credit_valid;
  logic       credit_parity;

  tmo_head u_head (
    .clk           (clk),
    .rst           (rst),
    .en            (en_q[EN_HEAD]),
    .scan_en       (scan_en),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eof    (pix_in_eof),
    .pix_in_cfg    (pix_in_cfg),
    .credit_valid  (credit_valid),
    .credit_parity (credit_parity),
    .s1_word       (s1_word),
    .s1_bin        (s1_bin),
    .s1_count      (s1_count)
  );

  tmo_stats u_stats (
    .clk        (clk),
    .rst        (rst),
    .en         (en_q[EN_TONE]),
    .scan_en    (scan_en),
    .s1_word    (s1_word),
    .s1_bin     (s1_bin),
    .s1_count   (s1_count),
    .stats_word (stats_word)
  );

  // TONE
  tmo_word_t tone_word;

  tmo_tone #(
    .KNOTS (KNOTS)
  ) u_tone (
    .clk      (clk),
    .rst      (rst),
    .en       (en_q[EN_TONE]),
    .scan_en  (scan_en),
    .in_word  (stats_word),
    .out_word (tone_word)
  );

  // LOCAL
  tmo_word_t local_word;

  tmo_local u_local (
    .clk           (clk),
    .rst           (rst),
    .en            (en_q[EN_LOCAL]),
    .scan_en       (scan_en),
    .in_word       (tone_word),
    .out_word      (local_word),
    .grid_valid    (grid_valid),
    .grid_ready    (grid_ready),
    .grid_data     (grid_data),
    .grid_sof      (grid_sof),
    .grid_eol      (grid_eol),
    .credit_valid  (credit_valid),
    .credit_parity (credit_parity)
  );

  // GAMUT
  tmo_word_t gamut_word;

  tmo_gamut u_gamut (
    .clk      (clk),
    .rst      (rst),
    .en       (en_q[EN_GAMUT]),
    .en_lut   (en_q[EN_LUT67:EN_LUT01]),
    .scan_en  (scan_en),
    .in_word  (local_word),
    .out_word (gamut_word)
  );

  // OUTPUT
  tmo_out_queue u_out_queue (
    .clk            (clk),
    .rst            (rst),
    .en             (en_q[EN_OUT]),
    .scan_en        (scan_en),
    .in_word        (gamut_word),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_eof    (pix_out_eof),
    .pix_out_status (pix_out_status),
    .en_next        (en_next)
  );

endmodule
