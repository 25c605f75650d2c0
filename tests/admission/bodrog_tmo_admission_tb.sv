`timescale 1ns/1ps

module bodrog_tmo_admission_tb;

  // LIMITS
  localparam int PIPE_STAGES   = 17;     // S0 to S16
  localparam int QUEUE_WORDS   = 3;
  localparam int STATUS_WORDS  = 64;
  localparam int STATUS_OPEN   = 64;     // enabled edges after the eof pixel before the input opens
  localparam int CONFIG_OPEN   = 8;      // the same after a configuration word with pix_in_eof
  localparam int STATUS_LAST   = STATUS_OPEN + 1;
  localparam int CONFIG_LAST   = CONFIG_OPEN + 1;
  localparam int MIN_COVER     = 4;      // least holds for each offset of the cover
  localparam int COUNT_MAX     = (1 << 23) - 1;
  localparam int START_RESET   = 8;
  localparam int RESET_ACTED   = 4;      // edges with rst_n low until the outputs must be quiet
  localparam int RELEASE_QUIET = 2;      // cycles after rst_n rises with pix_in_ready still low
  localparam int SETTLE        = 6;      // cycles after rst_n rises before the model starts
  localparam int IDLE_LIMIT    = 2000;
  localparam int MAX_CYCLES    = 400000;
  localparam int DRAIN_CYCLES  = 40;

  // STIMULUS SETTINGS
  localparam int FRAMES        = 400;
  localparam int STATS_PCT     = 85;
  localparam int MIDFRAME_PCT  = 15;
  localparam int INPUT_GAP_PCT = 6;
  localparam int WITHHOLD_PCT  = 50;
  localparam int READY_RUN     = 9;      // longest run of pix_out_ready high
  localparam int STALL_RUN     = 7;      // longest run of pix_out_ready low

  // CLOCK AND RESET
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  // DESIGN PORTS
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;
  logic         pix_in_valid  = 1'b0;
  logic         pix_in_ready;
  logic [35:0]  pix_in_data   = '0;
  logic         pix_in_sof    = 1'b0;
  logic         pix_in_eol    = 1'b0;
  logic         pix_in_eof    = 1'b0;
  logic         pix_in_cfg    = 1'b0;
  logic         pix_out_valid;
  logic         pix_out_ready = 1'b0;
  logic [35:0]  pix_out_data;
  logic         pix_out_sof;
  logic         pix_out_eol;
  logic         pix_out_eof;
  logic         pix_out_status;
  logic         grid_valid    = 1'b0;
  logic         grid_ready;
  logic [127:0] grid_data     = '0;
  logic         grid_sof      = 1'b0;
  logic         grid_eol      = 1'b0;

  bodrog_tmo dut (.*);

  // CLOCK
  initial begin
    real period_ns;
    int  period_ps;

    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // TYPES
  typedef struct packed {
    logic        cfg;
    logic        sof;
    logic        eol;
    logic        eof;
    logic [35:0] data;
  } word_t;

  typedef struct packed {
    logic        status;
    logic        sof;
    logic        eol;
    logic        eof;
    logic [35:0] data;
  } output_t;

  typedef enum logic [1:0] {NO_HOLD, STATUS_HOLD, CONFIG_HOLD} hold_t;

  // RANDOM NUMBERS
  int          seed = 1;
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return draw() % 100 < 32'(percent);
  endfunction

  // STREAM
  word_t stream [$];
  int    frames_made = 0;

  function automatic logic [35:0] header(input logic [3:0] target);
    return {target, 16'h0000, 16'(draw())};
  endfunction

  // Tone and gamut stay in bypass, because their tables are not reset and no
  // packet loads them, so every output word is known.
  function automatic logic [35:0] modes_word();
    return {32'h0, chance(STATS_PCT), 3'b000};
  endfunction

  // The local unit stays off, so that no packet can hold the input for a grid.
  function automatic logic [35:0] ignored_word();
    return 36'({draw(), draw()}) & ~36'h2;
  endfunction

  function automatic logic [3:0] ignored_target();
    int pick = draw_range(0, 12);
    return pick == 0 ? 4'd0 : 4'(pick + 3);
  endfunction

  // Channels are drawn below a random ceiling, so that every bin is reached.
  function automatic logic [35:0] random_pixel();
    logic [31:0] ceiling = draw() % 4096 + 1;
    return {12'(draw() % ceiling), 12'(draw() % ceiling), 12'(draw() % ceiling)};
  endfunction

  function automatic void push(input bit cfg, input bit sof, input bit eol, input bit eof, input logic [35:0] data);
    stream.push_back('{cfg, sof, eol, eof, data});
  endfunction

  function automatic void push_modes_packet();
    int words = draw_range(1, 3);

    push(1'b1, 1'b1, 1'b0, 1'b0, header(4'd1));
    for (int i = 0; i < words; i++)
      push(1'b1, 1'b0, 1'b0, i == words - 1, modes_word());
  endfunction

  function automatic void push_ignored_packet();
    int words = draw_range(1, 3);

    push(1'b1, 1'b1, 1'b0, 1'b0, header(ignored_target()));
    for (int i = 0; i < words; i++)
      push(1'b1, 1'b0, 1'b0, i == words - 1, ignored_word());
  endfunction

  // A header inside an open packet starts a new packet.
  function automatic void push_cut_packet();
    int words = draw_range(0, 2);

    push(1'b1, 1'b1, 1'b0, 1'b0, header(4'd1));
    for (int i = 0; i < words; i++)
      push(1'b1, 1'b0, 1'b0, 1'b0, modes_word());
    if (chance(50))
      push_modes_packet();
    else
      push_ignored_packet();
  endfunction

  function automatic void push_item();
    int pick = draw_range(0, 99);

    if (pick < 55)
      push_modes_packet();
    else if (pick < 65)
      push(1'b1, 1'b1, 1'b0, 1'b1, header(4'(draw())));
    else if (pick < 75)
      push_ignored_packet();
    else if (pick < 90)
      push(1'b1, 1'b0, 1'b0, chance(50), ignored_word());
    else
      push_cut_packet();
  endfunction

  function automatic void push_frame();
    int lines = draw_range(1, 4);
    int width = draw_range(1, 40);
    int pixels = lines * width;
    int break_at = pixels > 1 && chance(MIDFRAME_PCT) ? draw_range(1, pixels - 1) : -1;

    if (frames_made == 0)
      push_modes_packet();
    else
      for (int i = draw_range(0, 2); i > 0; i--)
        push_item();
    for (int n = 0; n < pixels; n++) begin
      if (n == break_at)
        push_item();
      push(1'b0, n == 0, n % width == width - 1, n == pixels - 1, random_pixel());
    end
    frames_made++;
  endfunction

  // SOURCE AND SINK
  bit    offering = 1'b0;
  word_t offered = '0;
  int    withhold_until = 0;         // enabled edges into a hold before the next word is offered
  bit    ready_state = 1'b0;
  int    ready_left = 0;

  // MODE TRACKING
  bit          in_packet = 1'b0;
  logic [3:0]  target = 4'd0;
  logic [3:0]  modes = 4'd0;         // stats_en, gamut_en, local_en, tone_en
  int          histogram [STATUS_WORDS];
  output_t     expected [$];

  // ENABLE MODEL
  bit          en_model = 1'b1;
  bit          stage_full [PIPE_STAGES];   // holds a word that will enter the output queue
  int          queue_count = 0;
  int          status_left = 0;            // status words still to be inserted
  hold_t       hold_kind = NO_HOLD;
  int          hold_edges = 0;             // enabled edges since the edge that started the hold
  int          hold_word = 0;              // input word that started it
  logic [STATUS_LAST:0] hold_hits = '0;

  // COVER
  int          stalled [STATUS_HOLD:CONFIG_HOLD][STATUS_LAST + 1];  // holds stalled after each enabled edge
  int          holds [STATUS_HOLD:CONFIG_HOLD];

  // BENCH STATE
  int          cycle = 0;
  int          reset_edges = 0;
  int          release_cycles = 0;
  int          last_progress = 0;
  int          words_in = 0;
  int          words_out = 0;
  int          drain_cycles = 0;
  bit          held = 1'b0;
  logic [39:0] held_word = '0;

  initial begin
    foreach (histogram[i]) histogram[i] = 0;
    foreach (stage_full[i]) stage_full[i] = 1'b0;
    foreach (stalled[kind, k]) stalled[kind][k] = 0;
    foreach (holds[kind]) holds[kind] = 0;
  end

  // The edge's remaining checks still run after $finish, so a failed run keeps quiet from here on.
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    failed = 1'b1;
    $finish;
  endtask

  function automatic string hold_name(input hold_t kind);
    return kind == STATUS_HOLD ? "status hold" : "configuration gap";
  endfunction

  function automatic int hold_open(input hold_t kind);
    return kind == STATUS_HOLD ? STATUS_OPEN : kind == CONFIG_HOLD ? CONFIG_OPEN : 0;
  endfunction

  function automatic int hold_last(input hold_t kind);
    return kind == STATUS_HOLD ? STATUS_LAST : CONFIG_LAST;
  endfunction

  function automatic string hold_state();
    if (hold_kind == NO_HOLD)
      return "no hold open";
    return $sformatf("%s of input word %0d at enabled edge %0d of %0d, %0d status words to insert",
                     hold_name(hold_kind), hold_word, hold_edges, hold_open(hold_kind), status_left);
  endfunction

  function automatic string describe(input logic [39:0] word);
    return $sformatf("status %b sof %b eol %b eof %b data %h", word[39], word[38], word[37], word[36], word[35:0]);
  endfunction

  // INPUT MONITOR
  function automatic hold_t take_input(input word_t word);
    logic [5:0] bin;

    words_in++;
    if (word.cfg) begin
      if (word.sof) begin
        target = word.data[35:32];
        in_packet = !word.eof;
      end else if (in_packet) begin
        if (target == 4'd1)
          modes = word.data[3:0];
        in_packet = !word.eof;
      end
      return word.eof ? CONFIG_HOLD : NO_HOLD;
    end

    expected.push_back('{1'b0, word.sof, word.eol, word.eof, word.data});
    if (!modes[3])
      return NO_HOLD;
    bin = 6'(max_channel(word.data) >> 6);
    if (histogram[bin] < COUNT_MAX)
      histogram[bin]++;
    if (!word.eof)
      return NO_HOLD;
    for (int i = 0; i < STATUS_WORDS; i++) begin
      expected.push_back('{1'b1, i == 0, i == STATUS_WORDS - 1, i == STATUS_WORDS - 1,
                           {6'd0, 6'(i), 1'b0, 23'(histogram[i])}});
      histogram[i] = 0;
    end
    return STATUS_HOLD;
  endfunction

  function automatic logic [11:0] max_channel(input logic [35:0] pixel);
    logic [11:0] red = pixel[35:24];
    logic [11:0] green = pixel[23:12];
    logic [11:0] blue = pixel[11:0];
    logic [11:0] top = red > green ? red : green;
    return top > blue ? top : blue;
  endfunction

  // OUTPUT MONITOR
  task automatic take_output(input logic [39:0] word);
    output_t want;

    if (expected.size() == 0)
      fail($sformatf("output word %0d was not expected: %s", words_out, describe(word)));
    want = expected.pop_front();
    if (word[39:36] !== {want.status, want.sof, want.eol, want.eof} || word[35:0] !== want.data)
      fail($sformatf("output word %0d is %s, expected %s", words_out, describe(word),
                     describe({want.status, want.sof, want.eol, want.eof, want.data})));
    words_out++;
  endtask

  // END OF RUN
  task automatic finish_run();
    for (int kind = STATUS_HOLD; kind <= CONFIG_HOLD; kind++) begin
      string counts = "";
      int    least = stalled[kind][0];

      for (int k = 0; k <= hold_last(hold_t'(kind)); k++) begin
        counts = {counts, $sformatf(" %0d", stalled[kind][k])};
        if (stalled[kind][k] < least)
          least = stalled[kind][k];
      end
      $display("COVER %s, %0d holds, holds with en low and a word waiting after enabled edge 0 to %0d:%s",
               hold_name(hold_t'(kind)), holds[kind], hold_last(hold_t'(kind)), counts);
      if (least < MIN_COVER)
        fail($sformatf("an offset of the %s was stalled in %0d holds, fewer than %0d", hold_name(hold_t'(kind)),
                       least, MIN_COVER));
    end

    $display("RESULT seed %0d: %0d frames, %0d input and %0d output words in %0d cycles",
             seed, frames_made, words_in, words_out, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // CYCLE
  always @(posedge clk) begin
    bit          checking;
    bit          input_fire;
    bit          output_fire;
    bit          expected_ready;
    bit          incoming;
    bit          en_next;
    hold_t       started;
    word_t       word_in;
    logic [39:0] word_out;

    if (cycle == 0) begin
      void'($value$plusargs("seed=%d", seed));
      random_state = 32'(seed) * 32'h9e3779b9 ^ 32'h6a09e667;
      if (random_state == 0)
        random_state = 32'h1;
    end
    cycle++;

    // SAMPLE
    if (rst_n === 1'b0) begin
      reset_edges++;
      release_cycles = 0;
    end else
      release_cycles++;
    checking = release_cycles > SETTLE;
    input_fire = pix_in_valid === 1'b1 && pix_in_ready === 1'b1;
    output_fire = pix_out_valid === 1'b1 && pix_out_ready === 1'b1;
    word_in = '{pix_in_cfg, pix_in_sof, pix_in_eol, pix_in_eof, pix_in_data};
    word_out = {pix_out_status, pix_out_sof, pix_out_eol, pix_out_eof, pix_out_data};

    // RESET
    if (rst_n === 1'b0 && reset_edges >= RESET_ACTED && (pix_in_ready !== 1'b0 || pix_out_valid !== 1'b0))
      fail($sformatf("port active in reset: pix_in_ready %b pix_out_valid %b", pix_in_ready, pix_out_valid));
    if (release_cycles > 0 && release_cycles <= RELEASE_QUIET && pix_in_ready !== 1'b0)
      fail($sformatf("pix_in_ready high in cycle %0d after rst_n rose", release_cycles));
    if (release_cycles > 0 && $isunknown({pix_in_ready, pix_out_valid, pix_out_sof, pix_out_eol, pix_out_eof,
                                          pix_out_status}))
      fail($sformatf("unknown control output: pix_in_ready %b pix_out_valid %b flags %b%b%b%b", pix_in_ready,
                     pix_out_valid, pix_out_sof, pix_out_eol, pix_out_eof, pix_out_status));

    // ENABLE MODEL AGAINST THE PORTS
    if (release_cycles > 0 && pix_out_valid !== (queue_count > 0))
      fail($sformatf("pix_out_valid %b, but the enable model holds %0d words in the output queue (en %b)",
                     pix_out_valid, queue_count, en_model));
    expected_ready = en_model && !(hold_kind != NO_HOLD && hold_edges < hold_open(hold_kind));
    if (checking && pix_in_ready !== expected_ready)
      fail($sformatf("pix_in_ready %b, expected %b: en %b, %s, pix_in_valid %b", pix_in_ready, expected_ready,
                     en_model, hold_state(), pix_in_valid));

    // With the local unit off the link takes no word.
    if (checking && grid_ready !== 1'b0)
      fail($sformatf("grid_ready %b with the local unit off", grid_ready));

    // OUTPUT HOLD
    if (held && (pix_out_valid !== 1'b1 || word_out !== held_word))
      fail($sformatf("stalled output word %0d changed: was %s, now valid %b %s", words_out, describe(held_word),
                     pix_out_valid, describe(word_out)));
    held = release_cycles > 0 && pix_out_valid === 1'b1 && pix_out_ready === 1'b0;
    held_word = word_out;

    // COVER
    if (checking && hold_kind != NO_HOLD && !en_model && pix_in_valid === 1'b1 && hold_edges <= hold_last(hold_kind)
        && !hold_hits[hold_edges]) begin
      hold_hits[hold_edges] = 1'b1;
      stalled[hold_kind][hold_edges]++;
    end

    // TRANSFERS
    started = NO_HOLD;
    if (input_fire)
      started = take_input(word_in);
    if (output_fire)
      take_output(word_out);
    if (input_fire || output_fire)
      last_progress = cycle;

    // ENABLE MODEL STEP
    incoming = en_model && stage_full[PIPE_STAGES - 1];
    en_next = queue_count + int'(incoming) <= QUEUE_WORDS - 1;
    queue_count += int'(incoming) - int'(output_fire);
    if (en_model) begin
      for (int s = PIPE_STAGES - 1; s > 0; s--)
        stage_full[s] = stage_full[s - 1];
      if (status_left > 0) begin
        stage_full[0] = 1'b1;
        status_left--;
      end else
        stage_full[0] = input_fire && !word_in.cfg;
      if (hold_kind != NO_HOLD)
        hold_edges++;
    end
    en_model = en_next;

    // HOLDS
    if (input_fire) begin
      hold_kind = started;
      hold_edges = 0;
      hold_word = words_in - 1;
      hold_hits = '0;
      withhold_until = 0;
      if (started == STATUS_HOLD)
        status_left = STATUS_WORDS;
      if (started != NO_HOLD)
        holds[started]++;
      if (started != NO_HOLD && chance(WITHHOLD_PCT))
        withhold_until = chance(70) ? hold_last(started) : draw_range(0, hold_last(started));
    end

    // WATCHDOG
    if (checking && cycle - last_progress > IDLE_LIMIT)
      fail($sformatf("no transfer for %0d cycles: input word %0d (valid %b ready %b), output word %0d, %0d expected",
                     IDLE_LIMIT, words_in, pix_in_valid, pix_in_ready, words_out, expected.size()));
    if (cycle > MAX_CYCLES)
      fail($sformatf("cycle limit of %0d reached with %0d of %0d frames made", MAX_CYCLES, frames_made, FRAMES));

    // RESET AND END
    if (rst_n === 1'b0 && reset_edges == START_RESET)
      rst_n <= 1'b1;
    if (checking && frames_made == FRAMES && stream.size() == 0 && !offering && !input_fire
        && expected.size() == 0 && queue_count == 0 && status_left == 0) begin
      drain_cycles++;
      if (drain_cycles == DRAIN_CYCLES)
        finish_run();
    end

    // DRIVE THE INPUT
    if (input_fire)
      offering = 1'b0;
    if (checking && !offering) begin
      if (stream.size() == 0 && frames_made < FRAMES)
        push_frame();
      if (stream.size() > 0 && !(hold_kind != NO_HOLD && hold_edges < withhold_until) && !chance(INPUT_GAP_PCT)) begin
        offered = stream.pop_front();
        offering = 1'b1;
      end
    end
    if (offering) begin
      pix_in_valid <= 1'b1;
      {pix_in_cfg, pix_in_sof, pix_in_eol, pix_in_eof, pix_in_data} <= offered;
    end else begin
      pix_in_valid <= 1'b0;
      {pix_in_cfg, pix_in_sof, pix_in_eol, pix_in_eof, pix_in_data} <= 40'({draw(), draw()});
    end

    // DRIVE THE OUTPUT
    if (ready_left == 0) begin
      ready_state = !ready_state;
      ready_left = ready_state ? draw_range(1, READY_RUN) : draw_range(1, STALL_RUN);
    end
    ready_left--;
    pix_out_ready <= ready_state;
  end

endmodule
