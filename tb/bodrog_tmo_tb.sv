`timescale 1ns/1ps

module bodrog_tmo_tb;

  // LIMITS
  localparam int MAX_INPUT_WORDS  = 65536;
  localparam int MAX_GRID_WORDS   = 65536;
  localparam int MAX_OUTPUT_WORDS = 131072;
  localparam int MAX_FRAMES       = 4096;
  localparam int MAX_LATENCY      = 22;
  localparam int IDLE_LIMIT       = 20000;  // cycles without any transfer
  localparam int DRAIN_CYCLES     = 300;
  localparam int START_RESET      = 10;     // edges with rst_n low at the start
  localparam int RESET_ACTED      = 4;      // edges from rst_n low until the outputs must be quiet
  localparam int RELEASE_QUIET    = 2;      // edges after rst_n rises with the outputs still quiet
  localparam int PACKET_HOLD      = 8;
  localparam int STATUS_HOLD      = 64;
  localparam int GRID_HOLD_BASE   = 200;
  localparam int GRID_HOLD_SPREAD = 300;
  localparam int GRID_HOLD_WAIT   = 4000;   // release a held grid start once the input stands still this long
  localparam int RESET_PARTS      = 4;      // streams a to d of the reset run
  localparam int TRAP_PIXELS      = 3;      // pixels that fill the output queue ahead of a trapped word
  localparam int TRAP_ENTRY       = 16;     // edges from the last of them to the trapped word's acceptance
  localparam int TRAP_RESET       = 20;     // edges from the last of them to rst_n low
  localparam int CURVE_STAGE      = 1;      // stage that holds a trapped curve word
  localparam int LUT_STAGE        = 11;     // stage that holds a trapped LUT word
  localparam int QUEUE_WORDS      = 3;      // output queue depth
  localparam int QUEUE_ENTRY      = 17;     // enabled edges from acceptance to the output queue
  localparam int STATUS_WORDS     = 64;
  localparam int FLIGHT_SLOTS     = 256;
  localparam int POP_FIRST        = 6;      // enabled edges from a pixel's acceptance until it leaves S5
  localparam int POP_LAST         = 8;
  localparam int MIN_READ_STALLS  = 96;     // least hits of the read stall cover in the prefetch run
  localparam int SCAN_PARTS       = 3;      // streams a to c of the scan run
  localparam int CHAIN_MAX        = 2048;   // longest scan chain that the scan run can find
  localparam int CHAIN_MATCH      = 64;     // shift edges that must agree before a chain length is taken
  localparam int SHIFT_RECORD     = CHAIN_MAX + CHAIN_MATCH;
  localparam int PACKET_CASES     = 6;
  localparam int CUT_NONE         = 0;
  localparam int CUT_TAKEN        = 1;      // part a ends as rst_n falls on the edge that takes its next-to-last word
  localparam int CUT_TRAPPED      = 2;      // part a ends in a LUT word trapped in S11
  localparam int CUT_RELEASED     = 3;      // part a ends in a LUT word that leaves S11 with en high as the reset asserts

  // Case files are filled with ones before loading. Legal words have zeros in
  // bits [39:36] (pixel words) or [99:98] (grid words), so a short file shows.
  localparam logic [43:0] NO_WORD      = '1;
  localparam logic [99:0] NO_GRID_WORD = '1;
  localparam logic [31:0] NO_COUNT     = '1;

  // CLOCK AND RESET
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  // DESIGN PORTS
  logic         scan_en      = 1'b0;
  logic [7:0]   scan_in      = '0;
  logic [7:0]   scan_out;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic [35:0]  pix_in_data  = '0;
  logic         pix_in_sof   = 1'b0;
  logic         pix_in_eol   = 1'b0;
  logic         pix_in_eof   = 1'b0;
  logic         pix_in_cfg   = 1'b0;
  logic         pix_out_valid;
  logic         pix_out_ready = 1'b0;
  logic [35:0]  pix_out_data;
  logic         pix_out_sof;
  logic         pix_out_eol;
  logic         pix_out_eof;
  logic         pix_out_status;
  logic         grid_valid   = 1'b0;
  logic         grid_ready;
  logic [127:0] grid_data    = '0;
  logic         grid_sof     = 1'b0;
  logic         grid_eol     = 1'b0;

  bodrog_tmo dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_in_eof     (pix_in_eof),
    .pix_in_cfg     (pix_in_cfg),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_eof    (pix_out_eof),
    .pix_out_status (pix_out_status),
    .grid_valid     (grid_valid),
    .grid_ready     (grid_ready),
    .grid_data      (grid_data),
    .grid_sof       (grid_sof),
    .grid_eol       (grid_eol)
  );

  // CLOCK
  initial begin
    real period_ns;
    int  period_ps;
    real high_ns;
    real low_ns;

    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // RUN SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  int    seed = 1;
  int    input_gap_pct;
  int    grid_gap_pct;
  int    stall_pct;
  int    burst_pct;
  bit    grid_hold;
  bit    ready_held;
  bit    measure_rate;
  bit    reset_run;
  bit    scan_run;
  int    part_count;
  bit    check_gaps;
  bit    paced;
  int    max_cycles;

  // PACKET CASES
  string packet_names [PACKET_CASES] = '{"stray_after_frame", "stray_after_reset", "curve_word_at_reset",
                                         "sof_pixel_at_reset", "lut_word_at_reset", "lut_word_leaving_s11"};
  int    packet_cuts  [PACKET_CASES] = '{CUT_NONE, CUT_NONE, CUT_TAKEN, CUT_TAKEN, CUT_TRAPPED, CUT_RELEASED};
  bit    packet_holds [PACKET_CASES] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
  string case_name = "";
  bit    packets_run;
  int    part_case   [2 * PACKET_CASES];
  int    part_letter [2 * PACKET_CASES];
  bit    cut_taken;
  int    cut_cycle = -1;          // edge that took the next-to-last word of a part cut as it is taken, and rst_n fell

  // CASE DATA
  logic [43:0] input_words  [MAX_INPUT_WORDS];
  logic [99:0] grid_words   [MAX_GRID_WORDS];
  logic [43:0] output_words [MAX_OUTPUT_WORDS];
  logic [31:0] counts       [3];
  int          input_count;
  int          grid_count;
  int          output_count;
  int          pixel_word   [MAX_INPUT_WORDS];  // input index of each pixel
  int          pixel_count;
  int          hold_after   [MAX_INPUT_WORDS];  // cycles the input must stay closed behind the word
  bit          status_after [MAX_INPUT_WORDS];  // a status packet follows the pixel
  bit          column_pop   [MAX_INPUT_WORDS];  // an active pixel that ends a grid cell or a line
  int          grid_number  [MAX_GRID_WORDS];   // grid that each grid word belongs to
  bit          row_inside   [MAX_GRID_WORDS];   // grid word that is not the first node of a row
  int          local_start  [MAX_FRAMES];       // input index of the first pixel of each frame with the local unit on
  int          local_frames;
  bit          trap_end;                        // the stream ends in a curve or LUT word that the reset must catch
  int          trap_words;                      // words after the trapped frame
  int          trap_entry;                      // edges from the last trapped pixel to the last word's acceptance
  string       case_dir;

  // BENCH STATE
  typedef enum {START, RUN, RESTORE, MID_RESET, DRAIN} phase_t;

  phase_t      phase = START;
  int          cycle = 0;
  int          phase_edges = 0;
  int          reset_length = START_RESET;
  int          reset_edges = 0;      // consecutive edges with rst_n low
  int          release_edges = 0;    // edges since rst_n rose
  bit          reset_seen = 1'b0;
  int          last_progress = 0;
  int          part = 0;
  int          reset_armed_cycle = -1;
  bit          shifting = 1'b0;      // scan_en is high from the next edge
  bit          outputs_ignored = 1'b0;
  int          shift_edges = 0;
  int          shift_words = 0;
  int          shift_end = -1;       // last shift edge, once the chains are known

  // SCAN CHAINS
  logic [7:0]  shifted_in  [SHIFT_RECORD];  // scan_in on each of the first shift edges
  logic [7:0]  shifted_out [SHIFT_RECORD];  // scan_out before each of them
  int          chain_length [8];            // 0 where scan_out[i] follows no chain
  bit          chain_inverts [8];
  int          chains = 0;

  int          input_index = 0;
  int          grid_index = 0;
  int          output_index = 0;
  int          pixels_in = 0;
  int          pixels_out = 0;
  int          accept_cycle [MAX_INPUT_WORDS];
  int          input_closed_until = 0;
  bit          offer_first_input = 1'b0;
  bit          input_taken = 1'b0;   // the word at the pins went in on the last edge
  bit          offer_first_grid = 1'b0;

  int          grid_sofs_taken = 0;
  int          hold_released = -1;
  int          hold_left = -1;
  int          last_input_cycle = 0;
  bit          hold_fallback_noted = 1'b0;

  bit          held = 1'b0;
  logic [43:0] held_word = '0;
  int          burst_left = 0;

  bit          trap_stall = 1'b0;
  bit          trap_release = 1'b0;   // pix_out_ready is high in the cycle after rst_n falls
  int          trap_last_pixel = -1;  // edge that took the last pixel ahead of the trapped word

  int          last_pixel_out = -1;
  int          out_line = 0;

  int          latency_first = 0;
  int          latency_max = 0;
  int          latency_samples = 0;
  int          frame_first_cycle = -1;
  int          frame_pixels = 0;
  real         rate_sum = 0.0;
  int          rate_frames = 0;

  int          total_in = 0;
  int          total_grid = 0;
  int          total_out = 0;
  int          stalled_cycles = 0;

  // ENABLE MODEL
  bit          model_en = 1'b1;      // en in the cycle that starts at this edge
  bit          en_history [8];       // model_en by cycle
  int          enabled_edges = 0;
  int          queue_words = 0;
  int          flight_stamp [FLIGHT_SLOTS];  // enabled edge count at which each queue-bound word entered S0
  int          flight_first = 0;
  int          flight_count = 0;
  int          last_stamp = -1;
  int          pop_stamp [FLIGHT_SLOTS];
  int          pop_first = 0;
  int          pop_count = 0;
  int          frames_started = 0;   // active frames whose first pixel was accepted
  int          frames_ended = 0;

  // READ STALL COVER
  bit          link_waiting = 1'b0;
  int          link_accepted = 0;
  bit          link_inside = 1'b0;
  int          link_held = 0;        // link words held behind a read
  int          read_stalls = 0;      // of these, written on the stalled edge right after the read
  int          read_stall_links = 0; // of these, with the next link word taken in the same stall

  // REPORTING
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic string describe(input logic [43:0] word);
    return $sformatf("status %b sof %b eol %b eof %b data %h (R %h G %h B %h)", word[43], word[42],
                     word[41], word[40], word[35:0], word[35:24], word[23:12], word[11:0]);
  endfunction

  function automatic bit chance(input int pct);
    return pct > 0 && $urandom_range(99) < pct;
  endfunction

  // CASE LOADING
  task automatic load_case(input string dir, input int trap_stage);
    int local_en;
    int stats_en;
    logic [3:0] target;
    bit packet_open;
    int frame_local;
    int column;
    int grids;
    logic [43:0] word;

    case_dir = dir;
    for (int i = 0; i < 3; i++)
      counts[i] = NO_COUNT;
    $readmemh({dir, "/counts.hex"}, counts);
    for (int i = 0; i < 3; i++)
      if ($isunknown(counts[i]) || counts[i] == NO_COUNT)
        fail($sformatf("cannot read three counts from %s/counts.hex", dir));
    if (counts[0] > MAX_INPUT_WORDS || counts[1] > MAX_GRID_WORDS || counts[2] > MAX_OUTPUT_WORDS)
      fail($sformatf("case %s is larger than the bench's arrays", dir));
    input_count = counts[0];
    grid_count = counts[1];
    output_count = counts[2];

    for (int i = 0; i < input_count; i++)
      input_words[i] = NO_WORD;
    for (int i = 0; i < grid_count; i++)
      grid_words[i] = NO_GRID_WORD;
    for (int i = 0; i < output_count; i++)
      output_words[i] = NO_WORD;
    if (input_count > 0)
      $readmemh({dir, "/pix_in.hex"}, input_words, 0, input_count - 1);
    if (grid_count > 0)
      $readmemh({dir, "/grid.hex"}, grid_words, 0, grid_count - 1);
    if (output_count > 0)
      $readmemh({dir, "/pix_out.hex"}, output_words, 0, output_count - 1);
    for (int i = 0; i < input_count; i++)
      if ($isunknown(input_words[i]) || input_words[i][39:36] != 4'h0)
        fail($sformatf("%s/pix_in.hex: word %0d missing or malformed", dir, i));
    for (int i = 0; i < grid_count; i++)
      if ($isunknown(grid_words[i]) || grid_words[i][99:98] != 2'b00)
        fail($sformatf("%s/grid.hex: word %0d missing or malformed", dir, i));
    for (int i = 0; i < output_count; i++)
      if ($isunknown(output_words[i]) || output_words[i][39:36] != 4'h0)
        fail($sformatf("%s/pix_out.hex: word %0d missing or malformed", dir, i));

    // Follow the mode register through the stream to know which frames
    // close the input behind them and which frames take a grid. Data words
    // outside a packet are ignored, as in the design.
    local_en = 0;
    stats_en = 0;
    target = 4'h0;
    packet_open = 1'b0;
    pixel_count = 0;
    local_frames = 0;
    frame_local = 0;
    column = 0;
    for (int i = 0; i < input_count; i++) begin
      word = input_words[i];
      hold_after[i] = 0;
      status_after[i] = 1'b0;
      column_pop[i] = 1'b0;
      if (word[43]) begin
        if (word[42]) begin
          target = word[35:32];
          packet_open = 1'b1;
        end else if (packet_open && target == 4'd1) begin
          local_en = int'(word[1]);
          stats_en = int'(word[3]);
        end
        if (word[40]) begin
          hold_after[i] = PACKET_HOLD;
          packet_open = 1'b0;
        end
      end else begin
        pixel_word[pixel_count] = i;
        pixel_count++;
        if (word[42]) begin
          frame_local = local_en;
          column = 0;
        end
        if (word[42] && local_en != 0 && local_frames < MAX_FRAMES) begin
          local_start[local_frames] = i;
          local_frames++;
        end
        if (word[40] && stats_en != 0) begin
          hold_after[i] = STATUS_HOLD;
          status_after[i] = 1'b1;
        end
        column_pop[i] = frame_local != 0 && (column % 64 == 63 || word[41]);
        column = word[41] ? 0 : column + 1;
      end
    end

    grids = 0;
    for (int i = 0; i < grid_count; i++) begin
      if (grid_words[i][96])
        grids++;
      grid_number[i] = grids - 1;
      row_inside[i] = !grid_words[i][96] && i > 0 && !grid_words[i - 1][97];
    end

    // A cut stream ends with a frame of TRAP_PIXELS pixels, statistics off,
    // then a curve header and one data word, or a LUT header and three data
    // words. Those pixels are lost in the reset and are not in the expected
    // output.
    trap_words = trap_stage == LUT_STAGE ? 4 : 2;
    trap_entry = TRAP_ENTRY + 1 - trap_stage;
    trap_end = trap_stage > 0 && input_count > TRAP_PIXELS + trap_words && input_words[input_count - 1][43];
    if (trap_end) begin
      word = input_words[input_count - trap_words];
      if (trap_stage == CURVE_STAGE) begin
        if (!(word[43] && word[42] && !word[40] && word[35:32] == 4'd2) || input_words[input_count - 1][42] ||
            !input_words[input_count - 1][40] || stats_en != 0)
          fail($sformatf("%s does not end with a curve packet of one data word after a frame with statistics off", dir));
      end else begin
        if (!(word[43] && word[42] && !word[40] && word[35:32] == 4'd3) || stats_en != 0)
          fail($sformatf("%s does not end with a LUT packet of three data words after a frame with statistics off", dir));
        for (int i = input_count - 3; i < input_count; i++)
          if (!input_words[i][43] || input_words[i][42] || input_words[i][40] != (i == input_count - 1))
            fail($sformatf("%s does not end with a LUT packet of three data words after a frame with statistics off", dir));
      end
      for (int i = input_count - trap_words - TRAP_PIXELS; i < input_count - trap_words; i++)
        if (input_words[i][43] || input_words[i][42] != (i == input_count - trap_words - TRAP_PIXELS) ||
            input_words[i][40] != (i == input_count - trap_words - 1))
          fail($sformatf("%s: the last frame before the final packet must have %0d pixels", dir, TRAP_PIXELS));
    end
    trap_stall = 1'b0;
    trap_release = 1'b0;
    trap_last_pixel = -1;

    input_index = 0;
    grid_index = 0;
    output_index = 0;
    pixels_in = 0;
    pixels_out = 0;
    last_pixel_out = -1;
    out_line = 0;
    input_closed_until = 0;
    grid_sofs_taken = 0;
    hold_released = -1;
    hold_left = -1;
    held = 1'b0;
    frame_first_cycle = -1;
    frame_pixels = 0;
    frames_started = 0;
    frames_ended = 0;

    $display("CASE %s: %0d input words (%0d pixels), %0d grid words, %0d output words, %0d frames with the local unit on",
             dir, input_count, pixel_count, grid_count, output_count, local_frames);
    if (trap_end && trap_stage == CURVE_STAGE)
      $display("CASE %s ends with a curve word that the reset catches in S1", dir);
    if (trap_end && trap_stage == LUT_STAGE)
      $display("CASE %s ends with a LUT word that the reset catches in S11", dir);
  endtask

  task automatic start_part();
    int  index;
    bit  cut;
    bit  lut_cut;
    string dir;

    cut_taken = 1'b0;
    cut_cycle = -1;
    if (packets_run) begin
      index = part_case[part];
      cut = packet_cuts[index] != CUT_NONE && part_letter[part] == 0;
      lut_cut = cut && (packet_cuts[index] == CUT_TRAPPED || packet_cuts[index] == CUT_RELEASED);
      dir = {case_root, "/packets/", packet_names[index]};
      if (packet_cuts[index] != CUT_NONE)
        dir = $sformatf("%s/%c", dir, 8'h61 + part_letter[part]);
      grid_hold = packet_holds[index];
      load_case(dir, lut_cut ? LUT_STAGE : 0);
      if (lut_cut && !trap_end)
        fail($sformatf("%s does not end in a LUT word for the reset to trap in S11", dir));
      cut_taken = cut && packet_cuts[index] == CUT_TAKEN;
      if (cut_taken && (input_count < 2 || !input_words[input_count - 2][43] || input_words[input_count - 2][40]))
        fail($sformatf("%s does not end in a configuration word without eof and one more word", dir));
    end else if (part_count == 1)
      load_case({case_root, "/", test_name}, 0);
    else
      load_case($sformatf("%s/%s/%c", case_root, test_name, 8'h61 + part),
                reset_run && part > 0 && part < part_count - 1 ? CURVE_STAGE : 0);
  endtask

  // SETTINGS
  initial begin
    int hold_setting;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));

    case (test_name)
      "workload", "bypass", "packets": begin
        input_gap_pct = 0;  grid_gap_pct = 0;  stall_pct = 0;  burst_pct = 0;  grid_hold = 1'b0;
      end
      "stalls", "reset": begin
        input_gap_pct = 20; grid_gap_pct = 30; stall_pct = 30; burst_pct = 5;  grid_hold = 1'b0;
      end
      "grid": begin
        input_gap_pct = 10; grid_gap_pct = 10; stall_pct = 0;  burst_pct = 0;  grid_hold = 1'b1;
      end
      "midframe": begin
        input_gap_pct = 10; grid_gap_pct = 10; stall_pct = 0;  burst_pct = 0;  grid_hold = 1'b0;
      end
      "prefetch": begin
        input_gap_pct = 0;  grid_gap_pct = 0;  stall_pct = 0;  burst_pct = 0;  grid_hold = 1'b0;
      end
      "scan": begin
        input_gap_pct = 10; grid_gap_pct = 0;  stall_pct = 0;  burst_pct = 0;  grid_hold = 1'b0;
      end
      default: begin
        input_gap_pct = 10; grid_gap_pct = 20; stall_pct = 15; burst_pct = 3;  grid_hold = 1'b0;
      end
    endcase
    void'($value$plusargs("input_gap=%d", input_gap_pct));
    void'($value$plusargs("grid_gap=%d", grid_gap_pct));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("burst=%d", burst_pct));
    if ($value$plusargs("grid_hold=%d", hold_setting))
      grid_hold = hold_setting != 0;
    paced = test_name == "prefetch";
    ready_held = stall_pct == 0 && burst_pct == 0 && !paced;
    measure_rate = test_name == "workload";
    packets_run = test_name == "packets";
    check_gaps = ready_held && input_gap_pct == 0 && grid_gap_pct == 0 && !grid_hold && !packets_run;
    reset_run = test_name == "reset";
    scan_run = test_name == "scan";
    part_count = reset_run ? RESET_PARTS : scan_run ? SCAN_PARTS : 1;

    // A packets run takes every case in turn, or the one that +case names.
    if (packets_run) begin
      void'($value$plusargs("case=%s", case_name));
      part_count = 0;
      for (int i = 0; i < PACKET_CASES; i++)
        if (case_name == "" || case_name == packet_names[i])
          for (int letter = 0; letter < (packet_cuts[i] == CUT_NONE ? 1 : 2); letter++) begin
            part_case[part_count] = i;
            part_letter[part_count] = letter;
            part_count++;
          end
      if (part_count == 0)
        fail($sformatf("no packets case is named %s", case_name));
    end
    start_part();

    max_cycles = part_count * (100000 + 8 * (input_count + grid_count + output_count));
    void'($value$plusargs("max_cycles=%d", max_cycles));

    $display("TEST %s seed %0d: input gaps %0d%%, grid gaps %0d%%, ready low %0d%% with bursts %0d%%, grid hold %0d",
             test_name, seed, input_gap_pct, grid_gap_pct, stall_pct, burst_pct, grid_hold);
  end

  // ENABLE MODEL
  // The prefetch run follows the enable as the specification gives it: en is
  // a register whose next value is occupancy + incoming <= 2, and a word
  // accepted on an enabled edge enters the output queue on the 17th enabled
  // edge after it. Status words take the 64 slots right behind their frame's
  // last pixel. The model must agree with pix_out_valid in every cycle, and
  // no word may be taken while its en is low.
  task automatic push_flight(input int stamp);
    if (flight_count == FLIGHT_SLOTS)
      fail("enable model: more words in flight than it can hold");
    if (stamp <= last_stamp)
      fail($sformatf("enable model: input word %0d takes pipeline slot %0d, which slot %0d already passed",
                     input_index, stamp, last_stamp));
    flight_stamp[(flight_first + flight_count) % FLIGHT_SLOTS] = stamp;
    flight_count++;
    last_stamp = stamp;
  endtask

  task automatic enter_pipeline(input logic [43:0] word);
    if (frames_started < local_frames && local_start[frames_started] == input_index)
      frames_started++;
    push_flight(enabled_edges);
    if (column_pop[input_index]) begin
      pop_stamp[(pop_first + pop_count) % FLIGHT_SLOTS] = enabled_edges;
      pop_count++;
    end
    if (status_after[input_index])
      for (int j = 1; j <= STATUS_WORDS; j++)
        push_flight(enabled_edges + j);
    if (word[40] && frames_ended < frames_started)
      frames_ended++;
  endtask

  task automatic advance_model(input bit input_fire, input bit output_fire);
    bit en_before;
    bit incoming;

    en_before = model_en;
    if (pix_out_valid !== (queue_words > 0))
      fail($sformatf("enable model: pix_out_valid is %b at cycle %0d with %0d words in the output queue",
                     pix_out_valid, cycle, queue_words));
    if (input_fire && !en_before)
      fail($sformatf("enable model: input word %0d accepted at cycle %0d, where en is low", input_index, cycle));
    if (en_before)
      enabled_edges++;
    incoming = en_before && flight_count > 0 && flight_stamp[flight_first] + QUEUE_ENTRY == enabled_edges;
    if (incoming) begin
      flight_first = (flight_first + 1) % FLIGHT_SLOTS;
      flight_count--;
    end
    model_en = queue_words + int'(incoming) < QUEUE_WORDS;
    queue_words = queue_words + int'(incoming) - int'(output_fire);
    en_history[cycle % 8] = model_en;
    while (pop_count > 0 && pop_stamp[pop_first] + POP_LAST < enabled_edges) begin
      pop_first = (pop_first + 1) % FLIGHT_SLOTS;
      pop_count--;
    end
  endtask

  // READ STALL COVER
  // The bench cannot see a prefetch read and infers one from the link. A grid
  // word inside a row is written on the edge that ends its first cycle in the
  // link register without a read request on the buffer port, and grid_ready
  // is high in the cycle after that edge. A word held longer met a request,
  // and the request ended in the cycle before the write, so a read issued on
  // that cycle's closing edge and the cycle must be enabled. The cover counts
  // those reads whose next edge is stalled, so that the held word is written
  // on it, and where the next link word is taken before the stall ends.
  task automatic watch_link(input bit grid_fire);
    int written;

    if (link_waiting && grid_ready === 1'b1) begin
      written = cycle - 1;
      link_waiting = 1'b0;
      if (link_inside && written >= link_accepted + 2) begin
        link_held++;
        if (!en_history[(written - 2) % 8])
          fail($sformatf("grid word %0d, taken at cycle %0d, was held until cycle %0d with no read before its write",
                         grid_index - 1, link_accepted, written));
        if (!en_history[(written - 1) % 8]) begin
          read_stalls++;
          if (grid_fire && !en_history[(cycle - 1) % 8])
            read_stall_links++;
        end
      end
    end
    if (grid_fire) begin
      link_waiting = 1'b1;
      link_accepted = cycle;
      link_inside = row_inside[grid_index];
    end
  endtask

  // The grid of the frame being admitted streams freely. Words inside a row
  // of a later grid are offered only from the edge on which a pixel that ends
  // a cell leaves S5 until the stall after the second enabled edge that
  // follows, which is when the prefetcher reads the next column. This only
  // aims the stimulus, and the cover does not rely on it.
  function automatic bit grid_due();
    int reach;
    int pop;

    if (!row_inside[grid_index] || grid_number[grid_index] <= frames_ended)
      return 1'b1;
    if (pop_count == 0)
      return 1'b0;
    reach = enabled_edges + int'(model_en);
    pop = pop_stamp[pop_first];
    return (reach >= pop + POP_FIRST && reach < pop + POP_LAST) || (reach == pop + POP_LAST && !model_en);
  endfunction

  // TRANSFERS
  task automatic take_input();
    logic [43:0] word;

    // In a netlist, shift drives pix_in_ready from the chains, so the input
    // closes behind a packet only while scan_en is low.
    word = input_words[input_index];
    if (scan_en === 1'b1)
      shift_words++;
    else if (cycle <= input_closed_until)
      fail($sformatf("input word %0d accepted at cycle %0d, %0d cycles after word %0d that must close the input for %0d cycles",
                     input_index, cycle, cycle - (input_closed_until - hold_after[input_index - 1]),
                     input_index - 1, hold_after[input_index - 1]));
    if (!word[43]) begin
      accept_cycle[pixels_in] = cycle;
      pixels_in++;
    end
    if (trap_end && input_index == input_count - trap_words - 1)
      trap_last_pixel = cycle;
    if (trap_end && input_index >= input_count - trap_words && cycle != trap_last_pixel + trap_entry + input_index - input_count + 1)
      fail($sformatf("input word %0d taken at cycle %0d, %0d cycles after the last pixel ahead of it, but offered to enter after %0d",
                     input_index, cycle, cycle - trap_last_pixel, trap_entry + input_index - input_count + 1));
    if (cut_taken && input_index == input_count - 2)
      cut_cycle = cycle;
    if (hold_after[input_index] > 0)
      input_closed_until = cycle + hold_after[input_index];
    if (paced && !word[43])
      enter_pipeline(word);
    input_index++;
    total_in++;
    last_progress = cycle;
    last_input_cycle = cycle;
  endtask

  task automatic take_grid();
    if (grid_words[grid_index][96])
      grid_sofs_taken++;
    grid_index++;
    total_grid++;
    last_progress = cycle;
  endtask

  task automatic report_mismatch(input logic [43:0] expected, input logic [43:0] actual);
    string source;
    int pixel;
    int input_word;

    source = $sformatf("status word of bin %0d", expected[29:24]);
    if (!expected[43]) begin
      pixel = pixels_out;
      if (pixel < pixel_count) begin
        input_word = pixel_word[pixel];
        source = $sformatf("pixel %0d, input word %0d %h", pixel, input_word, input_words[input_word]);
        if (pixel < pixels_in)
          source = {source, $sformatf(" accepted at cycle %0d", accept_cycle[pixel])};
      end
    end
    $display("MISMATCH output word %0d of %s at cycle %0d (%s)", output_index, case_dir, cycle, source);
    $display("  expected %s", describe(expected));
    $display("  got      %s", describe(actual));
    for (int j = output_index - 8; j < output_index + 64; j++)
      if (j >= 0 && j < output_count && j != output_index && output_words[j] === actual) begin
        $display("  the word received equals expected word %0d", j);
        break;
      end
    fail($sformatf("output word %0d differs from %s/pix_out.hex at cycle %0d (%s)", output_index, case_dir, cycle, source));
  endtask

  task automatic take_output(input logic [43:0] actual);
    logic [43:0] expected;
    int latency;

    if (output_index >= output_count)
      fail($sformatf("extra output word at cycle %0d after all %0d expected words of %s: %s",
                     cycle, output_count, case_dir, describe(actual)));
    expected = output_words[output_index];
    if (actual !== expected)
      report_mismatch(expected, actual);

    if (!expected[43]) begin
      if (pixels_out >= pixels_in)
        fail($sformatf("output pixel %0d at cycle %0d before its input was accepted", pixels_out, cycle));
      if (ready_held) begin
        latency = cycle - accept_cycle[pixels_out];
        if (latency_samples == 0)
          latency_first = latency;
        if (latency > latency_max)
          latency_max = latency;
        latency_samples++;
        if (latency != latency_first)
          fail($sformatf("latency of pixel %0d (input word %0d) is %0d cycles, earlier pixels took %0d",
                         pixels_out, pixel_word[pixels_out], latency, latency_first));
        if (latency > MAX_LATENCY)
          fail($sformatf("latency of %0d cycles exceeds the specification's limit of %0d", latency, MAX_LATENCY));
      end

      // With ready held and no input gaps, pixels that follow each other
      // in the input leave on consecutive cycles, across lines as well.
      if (expected[42])
        out_line = 0;
      if (check_gaps && !expected[42] && pixels_out > 0 && pixel_word[pixels_out] == pixel_word[pixels_out - 1] + 1 &&
          cycle != last_pixel_out + 1)
        fail($sformatf("output pixel %0d (input word %0d, line %0d of its frame) left at cycle %0d, %0d cycles after the pixel before it",
                       pixels_out, pixel_word[pixels_out], out_line, cycle, cycle - last_pixel_out));
      last_pixel_out = cycle;
      if (expected[41])
        out_line++;

      if (expected[42]) begin
        frame_first_cycle = cycle;
        frame_pixels = 0;
      end
      frame_pixels++;
      if (expected[40] && frame_first_cycle >= 0) begin
        rate_sum += real'(frame_pixels) / real'(cycle - frame_first_cycle + 1);
        rate_frames++;
        frame_first_cycle = -1;
      end
      pixels_out++;
    end

    output_index++;
    total_out++;
    last_progress = cycle;
  endtask

  // MID-TRAFFIC RESET
  function automatic bit reset_due();
    if (input_index >= input_count && output_index >= output_count)
      return 1'b1;
    if (output_index < output_count / 2)
      return 1'b0;
    if (reset_armed_cycle < 0)
      reset_armed_cycle = cycle;
    if (cycle - reset_armed_cycle > 2000)
      return 1'b1;
    return pix_out_valid === 1'b1 && pix_out_ready === 1'b0 && pix_in_valid === 1'b1 &&
           (grid_valid === 1'b1 || grid_index >= grid_count);
  endfunction

  // GRID HOLD
  // In the grid run each grid start waits until the pixel source offers the
  // first pixel of the frame that the grid belongs to, and then some hundreds
  // of cycles more, so the frame start always waits for its grid rows.
  function automatic bit grid_released();
    int hold_wait;

    if (!grid_hold || !grid_words[grid_index][96] || hold_released == grid_index)
      return 1'b1;
    if (hold_left < 0) begin
      hold_wait = cycle - last_input_cycle;
      if (grid_sofs_taken < local_frames && input_index >= local_start[grid_sofs_taken])
        hold_left = GRID_HOLD_BASE + $urandom_range(GRID_HOLD_SPREAD - 1);
      else if (hold_wait > GRID_HOLD_WAIT) begin
        if (!hold_fallback_noted)
          $display("NOTE grid word %0d released at cycle %0d after the input stood still at word %0d for %0d cycles",
                   grid_index, cycle, input_index, hold_wait);
        hold_fallback_noted = 1'b1;
        hold_left = GRID_HOLD_BASE;
      end
      return 1'b0;
    end
    if (hold_left > 0) begin
      hold_left--;
      return 1'b0;
    end
    hold_released = grid_index;
    hold_left = -1;
    return 1'b1;
  endfunction

  // TRAPPED WORD
  // The stream's last frame enters an empty pipeline with pix_out_ready
  // low. Its last pixel fills the three-word queue TRAP_ENTRY + 1 edges after
  // its acceptance and the pipeline stops there, so a word accepted
  // TRAP_ENTRY edges after it stays in S1 until the reset, and one accepted
  // ten edges earlier stays in S11. In the released case pix_out_ready is
  // high in the one cycle after rst_n falls, so the queue gives up a trapped
  // pixel, en rises in the cycle where the synchronized reset asserts, and
  // the LUT word leaves S11 on the edge that ends that cycle. It must write
  // nothing, as a word held there does.
  function automatic bit trap_allows();
    int left;

    left = input_count - input_index;
    if (!trap_end || left > TRAP_PIXELS + trap_words)
      return 1'b1;
    if (left > trap_words) begin
      if (output_index < output_count)
        return 1'b0;
      trap_stall = 1'b1;
      return 1'b1;
    end
    return trap_last_pixel >= 0 && cycle >= trap_last_pixel + trap_entry - left;
  endfunction

  // WORD TAKEN AS THE RESET STARTS
  // The next-to-last word of a part cut as it is taken waits for the last
  // expected output, so no pixel is lost in the reset. rst_n falls on the
  // edge that takes it, and the last word, offered right behind it, is taken
  // on the next edge. It is in S1 with en high as the synchronized reset
  // asserts.
  function automatic bit cut_allows();
    if (!cut_taken || input_index != input_count - 2)
      return 1'b1;
    return output_index >= output_count && grid_index >= grid_count;
  endfunction

  // SCAN CHAINS
  // In a netlist the chains hold garbage when shift ends, and the first edges
  // after it can write any SRAM word, which the specification allows. The scan
  // run finds each chain at the ports and shifts its recorded contents back in,
  // so that shift ends in the state it started from. A chain of L flops shows
  // its old contents on scan_out for the first L shift edges, and then the
  // scan_in of L edges before, perhaps inverted. The RTL ties scan_out low.
  task automatic find_chains();
    bit found;
    bit inverts;

    for (int chain = 0; chain < 8; chain++) begin
      chain_length[chain] = 0;
      for (int length = 1; length <= CHAIN_MAX && chain_length[chain] == 0; length++) begin
        inverts = shifted_out[length][chain] ^ shifted_in[0][chain];
        found = 1'b1;
        for (int edge_index = length; edge_index < SHIFT_RECORD && found; edge_index++)
          found = shifted_out[edge_index][chain] === (shifted_in[edge_index - length][chain] ^ inverts);
        if (found) begin
          chain_length[chain] = length;
          chain_inverts[chain] = inverts;
        end
      end
      if (chain_length[chain] > 0) begin
        chains++;
        $display("SCAN chain %0d: %0d flops, %s", chain, chain_length[chain],
                 chain_inverts[chain] ? "inverting" : "not inverting");
      end
    end
    if (chains == 0)
      $display("SCAN no chain found behind scan_out");
  endtask

  function automatic logic [7:0] next_scan_in();
    logic [7:0] bits;
    int edge_number;

    bits = 8'($urandom);
    edge_number = shift_edges + 1;
    if (shift_end > 0)
      for (int chain = 0; chain < 8; chain++)
        if (chain_length[chain] > 0 && edge_number > shift_end - chain_length[chain])
          bits[chain] = shifted_out[edge_number - shift_end + chain_length[chain] - 1][chain] ^ chain_inverts[chain];
    return bits;
  endfunction

  // SOURCES AND SINK
  task automatic drive_inputs();
    logic [43:0] word;
    logic [99:0] node;
    logic [63:0] noise;

    noise = {$urandom, $urandom};
    if (phase != START && phase != DRAIN && input_index < input_count && trap_allows() && cut_allows() &&
        (offer_first_input || (pix_in_valid === 1'b1 && !input_taken) ||
         (trap_end && input_index >= input_count - TRAP_PIXELS - trap_words) || !chance(input_gap_pct))) begin
      // An offered word stays at the pins until it is taken.
      word = input_words[input_index];
      pix_in_valid <= 1'b1;
      pix_in_cfg   <= word[43];
      pix_in_sof   <= word[42];
      pix_in_eol   <= word[41];
      pix_in_eof   <= word[40];
      pix_in_data  <= word[35:0];
    end else begin
      pix_in_valid <= 1'b0;
      pix_in_cfg   <= noise[36];
      pix_in_sof   <= noise[37];
      pix_in_eol   <= noise[38];
      pix_in_eof   <= noise[39];
      pix_in_data  <= noise[35:0];
    end

    noise = {$urandom, $urandom};
    if (phase != START && phase != DRAIN && grid_index < grid_count && grid_released() &&
        (offer_first_grid || !chance(grid_gap_pct)) && (!paced || grid_due())) begin
      node = grid_words[grid_index];
      grid_valid <= 1'b1;
      grid_eol   <= node[97];
      grid_sof   <= node[96];
      grid_data  <= {32'h0, node[95:0]};
    end else begin
      grid_valid <= 1'b0;
      grid_eol   <= noise[62];
      grid_sof   <= noise[63];
      grid_data  <= {32'h0, noise[31:0], $urandom, $urandom};
    end

    if (trap_release)
      pix_out_ready <= 1'b1;
    else if (trap_stall)
      pix_out_ready <= 1'b0;
    else if (phase == DRAIN || ready_held)
      pix_out_ready <= 1'b1;
    else if (paced)
      // A full queue takes one word. The word that the next enabled cycle
      // brings fills it again, so every enabled cycle is followed by two
      // stalled ones while pixels or status words reach the queue.
      pix_out_ready <= queue_words == QUEUE_WORDS || flight_count == 0;
    else if (burst_left > 0) begin
      pix_out_ready <= 1'b0;
      burst_left--;
    end else if (chance(burst_pct)) begin
      pix_out_ready <= 1'b0;
      burst_left = $urandom_range(3);
    end else
      pix_out_ready <= !chance(stall_pct);

    scan_en <= shifting;
    scan_in <= shifting ? next_scan_in() : 8'h00;
  endtask

  // END OF RUN
  task automatic finish_run();
    if (ready_held && latency_samples > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (measure_rate) begin
      if (rate_frames == 0)
        fail("no whole frame was seen at the output to measure pixels per cycle");
      $display("FIGURE pixels_per_cycle %0.4f", rate_sum / rate_frames);
      $display("RATE averaged over %0d frames", rate_frames);
    end
    if (paced) begin
      $display("COVER %0d link words held behind a prefetch read, %0d written on the stalled edge right after it, %0d of them with the next link word taken in that stall",
               link_held, read_stalls, read_stall_links);
      if (read_stall_links < MIN_READ_STALLS)
        fail($sformatf("the stall right after a prefetch read, with a link word written and another taken in it, was hit %0d times, fewer than %0d",
                       read_stall_links, MIN_READ_STALLS));
    end
    if (scan_run) begin
      $display("FIGURE scan_chains %0d", chains);
      $display("FIGURE scan_shift_edges %0d", shift_edges);
      $display("FIGURE scan_shift_words %0d", shift_words);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("RESULT %s: %0d input, %0d grid and %0d output transfers in %0d cycles, output stalled in %0d",
             test_name, total_in, total_grid, total_out, cycle, stalled_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // CYCLE
  always @(posedge clk) begin
    bit          input_fire;
    bit          grid_fire;
    bit          output_fire;
    logic [43:0] output_word;

    // Seed here because each process draws from its own generator.
    if (cycle == 0)
      void'($urandom(seed));
    cycle++;
    phase_edges++;

    // Sample the ports as they were before this edge.
    input_fire  = pix_in_valid === 1'b1 && pix_in_ready === 1'b1;
    grid_fire   = grid_valid === 1'b1 && grid_ready === 1'b1;
    output_fire = pix_out_valid === 1'b1 && pix_out_ready === 1'b1;
    output_word = {pix_out_status, pix_out_sof, pix_out_eol, pix_out_eof, 4'h0, pix_out_data};

    if (rst_n === 1'b0) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < RELEASE_QUIET + 1)
        release_edges++;
    end
    if (reset_edges >= RESET_ACTED)
      reset_seen = 1'b1;
    if (scan_en === 1'b1) begin
      if (shift_edges < SHIFT_RECORD) begin
        shifted_in[shift_edges] = scan_in;
        shifted_out[shift_edges] = scan_out;
      end
      shift_edges++;
    end

    // PORT CHECKS
    if (reset_seen && $isunknown({pix_in_ready, grid_ready, pix_out_valid, pix_out_sof, pix_out_eol,
                                  pix_out_eof, pix_out_status}))
      fail($sformatf("unknown control output at cycle %0d: pix_in_ready %b grid_ready %b pix_out_valid %b sof %b eol %b eof %b status %b",
                     cycle, pix_in_ready, grid_ready, pix_out_valid, pix_out_sof, pix_out_eol,
                     pix_out_eof, pix_out_status));
    if (reset_edges >= RESET_ACTED || (reset_seen && release_edges > 0 && release_edges <= RELEASE_QUIET))
      if (pix_in_ready !== 1'b0 || grid_ready !== 1'b0 || pix_out_valid !== 1'b0)
        fail($sformatf("port active in reset at cycle %0d (%0d edges after rst_n %s): pix_in_ready %b grid_ready %b pix_out_valid %b",
                       cycle, reset_edges > 0 ? reset_edges : release_edges, reset_edges > 0 ? "fell" : "rose",
                       pix_in_ready, grid_ready, pix_out_valid));

    // A word may vanish once the synchronized reset has asserted.
    if (held && reset_edges < 3) begin
      if (pix_out_valid !== 1'b1)
        fail($sformatf("pix_out_valid fell at cycle %0d while output word %0d was stalled", cycle, output_index));
      if (output_word !== held_word)
        fail($sformatf("output word %0d changed at cycle %0d while stalled: was %s, now %s",
                       output_index, cycle, describe(held_word), describe(output_word)));
    end
    held = reset_seen && pix_out_valid === 1'b1 && pix_out_ready === 1'b0;
    held_word = output_word;
    if (held)
      stalled_cycles++;

    if (phase == DRAIN && pix_out_valid !== 1'b0)
      fail($sformatf("output word offered at cycle %0d after all %0d expected words: %s",
                     cycle, output_count, describe(output_word)));

    // MODEL AND COVER
    if (paced && reset_seen) begin
      advance_model(input_fire, output_fire);
      watch_link(grid_fire);
    end

    // TRANSFERS
    input_taken = input_fire;
    if (input_fire) begin
      take_input();
      offer_first_input = 1'b0;
    end
    if (grid_fire) begin
      take_grid();
      offer_first_grid = 1'b0;
    end
    // Outputs from the start of part b until the reset are not compared. The
    // model does not follow shift, in which every gated clock runs and the LUT
    // writes are dropped, and in a netlist the chains drive the outputs.
    if (trap_release) begin
      if (!output_fire)
        fail($sformatf("the full output queue gave up no word as pix_out_ready rose at cycle %0d, after rst_n fell", cycle));
    end else if (output_fire && reset_seen && !outputs_ignored)
      take_output(output_word);
    trap_release = 1'b0;

    // WATCHDOG
    if (phase != START && cycle - last_progress > IDLE_LIMIT)
      fail($sformatf("no transfer since cycle %0d (%0d cycles) at cycle %0d: input word %0d of %0d (valid %b ready %b), grid word %0d of %0d (valid %b ready %b), output word %0d of %0d",
                     last_progress, IDLE_LIMIT, cycle, input_index, input_count, pix_in_valid, pix_in_ready, grid_index,
                     grid_count, grid_valid, grid_ready, output_index, output_count));
    if (cycle > max_cycles)
      fail($sformatf("cycle limit of %0d reached: input word %0d of %0d, grid word %0d of %0d, output word %0d of %0d",
                     max_cycles, input_index, input_count, grid_index, grid_count, output_index, output_count));

    // PHASES
    case (phase)
      START:
        if (phase_edges == reset_length) begin
          rst_n <= 1'b1;
          phase = RUN;
          phase_edges = 0;
          offer_first_input = 1'b1;
          offer_first_grid = 1'b1;
          last_input_cycle = cycle;
          last_progress = cycle;
        end
      RUN:
        if (reset_run && part < part_count - 1) begin
          if (trap_end ? input_index == input_count && cycle >= trap_last_pixel + TRAP_RESET : reset_due()) begin
            $display("RESET asserted at cycle %0d: input word %0d of %0d, grid word %0d of %0d, output word %0d of %0d",
                     cycle, input_index, input_count, grid_index, grid_count, output_index, output_count);
            rst_n <= 1'b0;
            phase = MID_RESET;
            phase_edges = 0;
            reset_length = RESET_ACTED + $urandom_range(6);
          end
        end else if (cut_taken && cut_cycle == cycle) begin
          $display("RESET asserted at cycle %0d as input word %0d of %0d is taken, output word %0d of %0d",
                   cycle, input_index - 1, input_count, output_index, output_count);
          rst_n <= 1'b0;
          phase = MID_RESET;
          phase_edges = 0;
          reset_length = RESET_ACTED + $urandom_range(6);
        end else if (packets_run && trap_end) begin
          if (input_index == input_count && cycle >= trap_last_pixel + TRAP_RESET) begin
            $display("RESET asserted at cycle %0d: input word %0d of %0d, grid word %0d of %0d, output word %0d of %0d",
                     cycle, input_index, input_count, grid_index, grid_count, output_index, output_count);
            rst_n <= 1'b0;
            trap_release = packet_cuts[part_case[part]] == CUT_RELEASED;
            phase = MID_RESET;
            phase_edges = 0;
            reset_length = RESET_ACTED + $urandom_range(6);
          end
        end else if (input_index == input_count && grid_index == grid_count && output_index == output_count) begin
          if (scan_run && part == 0) begin
            $display("SCAN shift starts at cycle %0d", cycle);
            part++;
            start_part();
            shifting = 1'b1;
            outputs_ignored = 1'b1;
            offer_first_input = 1'b1;
            offer_first_grid = 1'b1;
            last_input_cycle = cycle;
            last_progress = cycle;
          end else if (scan_run && part == 1) begin
            phase = RESTORE;
            phase_edges = 0;
          end else begin
            phase = DRAIN;
            phase_edges = 0;
          end
        end
      RESTORE:
        if (shift_end < 0 && shift_edges >= SHIFT_RECORD) begin
          find_chains();
          shift_end = shift_edges + CHAIN_MAX;
        end else if (shift_edges == shift_end) begin
          $display("RESET asserted at cycle %0d as scan_en falls, after %0d shift edges and %0d words",
                   cycle, shift_edges, shift_words);
          shifting = 1'b0;
          rst_n <= 1'b0;
          phase = MID_RESET;
          phase_edges = 0;
          reset_length = RESET_ACTED + $urandom_range(6);
        end
      MID_RESET:
        if (cut_taken && phase_edges == 1 && input_index != input_count)
          fail($sformatf("input word %0d of %s was not taken on the edge after rst_n fell, at cycle %0d, so it was not in S1 as the reset asserted",
                         input_count - 1, case_dir, cycle));
        else if (phase_edges == reset_length) begin
          if (packets_run && (input_index != input_count || grid_index != grid_count || output_index != output_count))
            fail($sformatf("%s: input word %0d of %0d, grid word %0d of %0d and output word %0d of %0d transferred by the end of its reset",
                           case_dir, input_index, input_count, grid_index, grid_count, output_index, output_count));
          rst_n <= 1'b1;
          part++;
          start_part();
          outputs_ignored = 1'b0;
          phase = RUN;
          phase_edges = 0;
          offer_first_input = 1'b1;
          offer_first_grid = 1'b1;
          last_input_cycle = cycle;
          burst_left = 0;
          last_progress = cycle;
        end
      DRAIN:
        if (phase_edges == DRAIN_CYCLES) begin
          if (packets_run && part < part_count - 1) begin
            $display("RESET asserted at cycle %0d after %s", cycle, case_dir);
            rst_n <= 1'b0;
            phase = MID_RESET;
            phase_edges = 0;
            reset_length = RESET_ACTED + $urandom_range(6);
          end else
            finish_run();
        end
      default: ;
    endcase

    drive_inputs();
  end

endmodule
