// ============================================================================
// seed_loader_tb.sv  Unit test of the seed loader's parser and buffer
// ============================================================================

`timescale 1ns / 1ps

module seed_loader_tb;

  parameter  int  TAPS   = 16;
  localparam real PERIOD = 8.928;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_TAP    = 2'd1;
  localparam logic [1:0] KIND_LOOP   = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic [33:0]          seed_word = '0;
  logic                 seed_valid = 1'b0;
  logic                 seed_read;
  logic                 header;
  logic                 load;
  logic [TAPS*32-1:0]   tap_words;
  logic [31:0]          timing_freq_word;
  logic [31:0]          timing_phase_word;
  logic [31:0]          carrier_freq_word;
  logic [15:0]          agc_gain_word;
  logic                 seeded;
  logic [1:0]           seed_tag;

  always #(PERIOD / 2.0) clk = ~clk;

  seed_loader #(
    .EQ_TAPS (TAPS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .core_in_reset     (1'b0),
    .seed_word         (seed_word),
    .seed_valid        (seed_valid),
    .seed_read         (seed_read),
    .header            (header),
    .load              (load),
    .tap_words         (tap_words),
    .timing_freq_word  (timing_freq_word),
    .timing_phase_word (timing_phase_word),
    .carrier_freq_word (carrier_freq_word),
    .agc_gain_word     (agc_gain_word),
    .seeded            (seeded),
    .seed_tag          (seed_tag)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // ==========================================================================
  // Seed FIFO
  // ==========================================================================

  // The head holds until the loader pops it. An empty FIFO shows a random
  // word, which the loader must not take.
  logic [33:0] fifo [$];
  logic [33:0] popped;
  bit          was_popped;

  always @(posedge clk) begin
    was_popped = 1'b0;
    if (seed_read) begin
      check(fifo.size() != 0, "pop of an empty seed FIFO");
      popped     = fifo.pop_front();
      was_popped = 1'b1;
    end
  end

  always @(negedge clk) begin
    seed_valid = fifo.size() != 0;
    seed_word  = seed_valid ? fifo[0] : {$urandom, $urandom};
  end

  // ==========================================================================
  // Reference parser
  // ==========================================================================

  // Each word takes effect at the edge that pops it. A header starts a seed
  // in any state, words in the expected order are stored, the last word
  // loads, and any other word drops the seed until the next header.
  typedef enum {WAIT_HEADER, TAKE_TAPS, TAKE_LOOP, TAKE_LAST} parse_state_t;

  parse_state_t       state = WAIT_HEADER;
  int                 count = 0;
  logic [1:0]         pending_tag = '0;
  logic [TAPS*32-1:0] model_taps = 'x;
  logic [31:0]        model_timing_freq = 'x;
  logic [31:0]        model_timing_phase = 'x;
  logic [31:0]        model_carrier_freq = 'x;
  logic [15:0]        model_agc_gain = 'x;
  bit                 model_header = 1'b0;
  bit                 model_load = 1'b0;
  bit                 model_seeded = 1'b0;
  logic [1:0]         model_tag = '0;
  int                 loop_taken = 0;
  int                 last_taken = 0;
  int                 loop_stray = 0;
  int                 last_stray = 0;
  int                 loads = 0;

  task automatic parse(input logic [33:0] word);
    logic [1:0] kind;
    kind = word[33:32];
    if (kind == KIND_HEADER) begin
      state        = TAKE_TAPS;
      count        = 0;
      pending_tag  = word[4:3];
      model_header = 1'b1;
    end else if (state == TAKE_TAPS && kind == KIND_TAP) begin
      model_taps = {word[31:0], model_taps[TAPS*32-1:32]};
      count++;
      if (count == TAPS) begin
        state = TAKE_LOOP;
        count = 0;
      end
    end else if (state == TAKE_LOOP && kind == KIND_LOOP) begin
      model_timing_freq  = model_timing_phase;
      model_timing_phase = model_carrier_freq;
      model_carrier_freq = word[31:0];
      loop_taken++;
      count++;
      if (count == 3) begin
        state = TAKE_LAST;
      end
    end else if (state == TAKE_LAST && kind == KIND_LAST) begin
      model_agc_gain = word[15:0];
      model_load     = 1'b1;
      last_taken++;
      state = WAIT_HEADER;
    end else begin
      loop_stray += kind == KIND_LOOP;
      last_stray += kind == KIND_LAST;
      state = WAIT_HEADER;
    end
  endtask

  always @(posedge clk) begin
    #0.1;
    if (!rst_n) begin
      state        = WAIT_HEADER;
      model_header = 1'b0;
      model_load   = 1'b0;
      model_seeded = 1'b0;
      model_tag    = '0;
      pending_tag  = '0;
    end else begin
      if (model_header) begin
        model_seeded = 1'b0;
      end else if (model_load) begin
        model_seeded = 1'b1;
        model_tag    = pending_tag;
      end
      model_header = 1'b0;
      model_load   = 1'b0;
      if (was_popped) begin
        parse(popped);
      end
    end
  end

  always @(negedge clk) begin
    check(header === model_header && load === model_load,
          $sformatf("header %b load %b, expected %b %b", header, load, model_header, model_load));
    check(seeded === model_seeded && seed_tag === model_tag,
          $sformatf("seeded %b tag %0d, expected %b %0d", seeded, seed_tag, model_seeded, model_tag));
    check(tap_words === model_taps, "tap words");
    check(timing_freq_word === model_timing_freq && timing_phase_word === model_timing_phase
          && carrier_freq_word === model_carrier_freq,
          $sformatf("loop words %h %h %h, expected %h %h %h", timing_freq_word, timing_phase_word,
                    carrier_freq_word, model_timing_freq, model_timing_phase, model_carrier_freq));
    check(agc_gain_word === model_agc_gain,
          $sformatf("AGC gain word %h, expected %h", agc_gain_word, model_agc_gain));
    loads += load;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // A seed holds a header, the taps, loop words 0 to 2 and loop word 3. A
  // fault puts a word of the wrong kind at one place.
  typedef enum {GOOD, LOOP_AMONG_TAPS, LAST_AMONG_LOOP, LOOP_AS_LAST, TAP_AMONG_LOOP, HEADER_AMONG_TAPS} fault_t;

  function automatic void make_seed(input fault_t fault, input int tag, ref logic [33:0] words [$]);
    int place;
    words.delete();
    words.push_back({KIND_HEADER, 27'd0, 2'(tag), 3'($urandom_range(0, 6))});
    repeat (TAPS) words.push_back({KIND_TAP, 32'($urandom)});
    repeat (3) words.push_back({KIND_LOOP, 32'($urandom)});
    words.push_back({KIND_LAST, 32'($urandom)});
    case (fault)
      LOOP_AMONG_TAPS:   words[$urandom_range(1, TAPS)][33:32] = KIND_LOOP;
      LAST_AMONG_LOOP:   words[TAPS + $urandom_range(1, 3)][33:32] = KIND_LAST;
      LOOP_AS_LAST:      words[TAPS + 4][33:32] = KIND_LOOP;
      TAP_AMONG_LOOP:    words[TAPS + $urandom_range(1, 3)][33:32] = KIND_TAP;
      HEADER_AMONG_TAPS: begin
        place = $urandom_range(2, TAPS);
        words[place] = {KIND_HEADER, 27'd0, 2'(tag + 1), 3'd0};
      end
      default: ;
    endcase
  endfunction

  // All words at once, so the loader reads one every two cycles
  task automatic send_burst(input logic [33:0] words [$]);
    @(negedge clk);
    foreach (words[n]) fifo.push_back(words[n]);
    wait_empty();
  endtask

  // One word at a time, with the FIFO empty between some of them
  task automatic send_spaced(input logic [33:0] words [$]);
    foreach (words[n]) begin
      @(negedge clk);
      fifo.push_back(words[n]);
      repeat ($urandom_range(0, 4)) @(negedge clk);
    end
    wait_empty();
  endtask

  task automatic wait_empty();
    int guard;
    guard = 0;
    while (fifo.size() != 0 && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 1000, "seed FIFO drains");
    repeat (4) @(negedge clk);
  endtask

  logic [33:0] words [$];
  int          seed = 1;
  int          good_seeds = 0;
  fault_t      fault;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($test$plusargs("scan_en")) begin
      scan_en = 1'b1;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Loop and last words before any header are ignored
    words = '{{KIND_LOOP, 32'h1111_1111}, {KIND_LAST, 32'h2222_2222}, {KIND_TAP, 32'h3333_3333}};
    send_burst(words);
    check(loads == 0 && !seeded, "no load without a header");

    // Good seeds, read back to back and spaced
    make_seed(GOOD, 1, words);
    send_burst(words);
    make_seed(GOOD, 2, words);
    send_spaced(words);
    good_seeds = 2;
    check(loads == 2 && seeded && seed_tag == 2'd2, "two good seeds loaded");

    // Each fault drops its seed and leaves the buffer as it is
    for (int kind = LOOP_AMONG_TAPS; kind <= HEADER_AMONG_TAPS; kind++) begin
      make_seed(fault_t'(kind), 3, words);
      send_burst(words);
      make_seed(GOOD, kind, words);
      send_spaced(words);
      good_seeds++;
    end

    // Random seeds, each good or with a fault
    repeat (40) begin
      fault = ($urandom_range(0, 1) == 0) ? GOOD : fault_t'($urandom_range(1, 5));
      make_seed(fault, $urandom_range(0, 3), words);
      if ($urandom_range(0, 1) == 0) begin
        send_burst(words);
      end else begin
        send_spaced(words);
      end
    end

    $display("loads %0d, loop words taken %0d, last words taken %0d, stray loop words %0d, stray last words %0d",
             loads, loop_taken, last_taken, loop_stray, last_stray);
    check(loads == last_taken && loads >= good_seeds, "loads");
    check(loop_taken > 60 && last_taken > 20 && loop_stray > 5 && last_stray > 5, "words of each kind in and out of their states");

    if (errors == 0) begin
      $display("PASS seed_loader_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL seed_loader_tb: %0d errors", errors);
    end
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL seed_loader_tb: watchdog");
  end

endmodule
