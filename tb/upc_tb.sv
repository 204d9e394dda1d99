// UPC engine testbench

`timescale 1ns/1ps

module upc_tb;

  localparam int STIMULUS_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int STIMULUS_BITS = 300;
  localparam int EXPECTED_BITS = 276;

  // stream entries, as written by the case generator
  localparam int KIND_END = 0;
  localparam int KIND_BEAT = 1;
  localparam int KIND_EVENT = 2;
  localparam int EXPECT_WORD = 1;
  localparam int EXPECT_BREAK = 2;
  localparam int EXPECT_SYNC = 3;
  localparam int EVENT_RESET_MAIN = 1;
  localparam int EVENT_RESET_APB = 2;
  localparam int EVENT_TOKENS = 3;
  localparam int EVENT_QUIET = 4;
  localparam int EVENT_OUTPUT_HOLD = 5;
  localparam int EVENT_CHECK_REFUSED = 6;

  // causes of a refusal, as the bench tells them from the port
  localparam int CAUSE_WORD = 1;
  localparam int CAUSE_BANK = 2;
  localparam int CAUSE_TOKEN = 3;

  // checks of the register run
  localparam int CHECK_REGISTERS = 1;
  localparam int CHECK_PAIR_SAME_WORD = 2;
  localparam int CHECK_PAIR_SAME_BANK = 3;
  localparam int CHECK_ENABLE = 4;
  localparam int CHECK_DRAIN_BUSY = 5;
  localparam int CHECK_COUNTERS = 6;

  // register map
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_TOKEN_COUNT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BEATS_IN = 12'h010;
  localparam logic [11:0] ADDRESS_BEATS_OUT = 12'h014;
  localparam logic [11:0] ADDRESS_TILES_IN = 12'h018;
  localparam logic [11:0] ADDRESS_TILES_OUT = 12'h01C;
  localparam logic [11:0] ADDRESS_REFUSED_CYCLES = 12'h020;
  localparam logic [11:0] ADDRESS_FORWARDS = 12'h024;
  localparam int STATUS_READY = 0;
  localparam int STATUS_CLEARING = 1;
  localparam int STATUS_FILL_TILE = 2;
  localparam int STATUS_DRAIN_BUSY = 3;
  localparam int STATUS_CONFIG_PENDING = 4;

  // output ready patterns
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_HOLD = 2;

  localparam int BEAT_CYCLES = 16 / upc_pkg::LANES;
  localparam int SAME_BANK_DISTANCE = upc_pkg::LANES == 16 ? 6 : 7;
  // Words the drain may have read and not yet sent: six buffer entries and the output register,
  // because a read credit returns when the buffer hands its word on, not when the word is taken
  localparam int OUTPUT_BUFFER = 7;
  localparam int CLEAR_CYCLES = 256;
  localparam int APB_WAIT_LIMIT = 200;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [6:0]   in_token = '0;
  logic [2:0]   in_chunk = '0;
  logic [15:0]  in_gate = '0;
  logic         in_end = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic [6:0]   out_token;
  logic [2:0]   out_chunk;
  logic         out_end;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  upc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_token   (in_token),
    .in_chunk   (in_chunk),
    .in_gate    (in_gate),
    .in_end     (in_end),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_token  (out_token),
    .out_chunk  (out_chunk),
    .out_end    (out_end),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state
  string test;
  real clock_period = 0.847;
  int unsigned random_state = 32'h2545F491;
  logic [STIMULUS_BITS-1:0] stimulus [STIMULUS_DEPTH];
  logic [EXPECTED_BITS-1:0] expected [EXPECTED_DEPTH];
  int stimulus_beats = 0;
  int expected_words = 0;
  int errors = 0;
  longint cycle = 0;

  // counts since the last rst_n
  int accepted = 0;
  int taken = 0;
  int ends_accepted = 0;
  int ends_taken = 0;
  int accepted_total = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint last_progress_cycle = 0;

  // checker state
  int expected_index = 0;
  int syncs_reached = 0;
  int segment_ends_taken = 0;
  bit checking = 1'b0;
  int out_mode = OUT_ALWAYS;
  bit out_offered = 1'b0;
  logic [266:0] out_offered_word = '0;

  // register state the bench expects
  int token_register = 128;
  int refused_seen = 0;
  int forwards_seen = 0;
  bit apb_busy = 1'b0;
  bit apb_abort = 1'b0;
  bit apb_background = 1'b0;
  bit main_in_reset = 1'b0;
  bit counter_error_allowed = 1'b0;
  int beats_in_read = 0;
  bit beats_in_read_error = 1'b0;
  bit beats_in_read_valid = 1'b0;
  bit filler_counting = 1'b0;

  // Refused cycles, counted from the port in the cycles where readiness is known to be high: from an
  // acceptance on, until rst_n or ENABLE low
  bit refusal_window = 1'b0;
  int refused_total = 0;
  int refused_word = 0;
  int refused_bank = 0;
  int refused_other = 0;
  int refused_since_reset = 0;
  int offer_refused [CAUSE_TOKEN:CAUSE_WORD];
  int last_refused [CAUSE_TOKEN:CAUSE_WORD];
  int longest_refusal = 0;

  // beats accepted at the last edges, as seen at the port; index k for k edges ago
  localparam int RECENT = SAME_BANK_DISTANCE;
  bit         recent_valid [1:RECENT];
  logic [6:0] recent_token [1:RECENT];
  logic [2:0] recent_chunk [1:RECENT];
  bit         recent_end [1:RECENT];
  int         fills_ended = 0;
  int         segment_words = 0;
  int         segment_tokens = 0;
  int         segment_tokens_of = -1;

  // end of the run's checks, for monitors bound into the bench
  event run_end;

  // state of the configuration run
  localparam int TOKEN_WORDS = 8;
  localparam int CLOSED_CYCLES = 2000;
  bit directed_counting = 1'b0;
  bit rows_on = 1'b0;
  bit rows_idle = 1'b1;
  int tile_words = 0;
  int tile_end_word = 0;
  logic [6:0] tile_end_token = '0;
  logic [2:0] tile_end_chunk = '0;
  bit tile_unknown = 1'b0;
  string tile_order_error = "";

  // clocks
  initial begin : main_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", clock_period));
    period_ps = $rtoi(clock_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #1.3;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Functional mode
  // The functional constraints leave setup from scan_in and to scan_out
  // untimed, on the grounds that scan_en stays 0 and no flop samples its scan
  // input. Every run of this bench is functional, so scan_en must never leave 0.
  always @(posedge clk) begin
    if (scan_en !== 1'b0) fail($sformatf("scan_en is %b in a functional run", scan_en));
  end

  // Failure reporting
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test, cycle, message);
    if (errors >= 5) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, errors);
      $fatal(1, "testbench stopped");
    end
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string word_text(input logic [266:0] word);
    return $sformatf("token %0d chunk %0d end %0d data %h", word[262:256], word[265:263],
                     word[266], word[255:0]);
  endfunction

  // Stream loading
  task automatic load_cases();
    string path;
    int handle;
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '0;
    path = {"tests/cases/", test, ".in.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      $fatal(1, "missing stimulus");
    end
    $fclose(handle);
    $readmemh(path, stimulus);
    path = {"tests/cases/", test, ".out.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      $fatal(1, "missing expected stream");
    end
    $fclose(handle);
    $readmemh(path, expected);

    stimulus_beats = 0;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus[i][299:296] != KIND_END; i++) begin
      if (stimulus[i][299:296] == KIND_BEAT) stimulus_beats++;
    end
    expected_words = 0;
    for (int i = 0; i < EXPECTED_DEPTH && expected[i][275:272] != KIND_END; i++) begin
      if (expected[i][275:272] == EXPECT_WORD) expected_words++;
    end
    if (stimulus_beats == 0 || expected_words == 0) begin
      fail("empty stimulus or expected stream");
      $fatal(1, "empty case");
    end
    $display("%s: %0d beats, %0d expected words, %0d lanes", test, stimulus_beats,
             expected_words, upc_pkg::LANES);
  endtask

  // APB master, driven and sampled at the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits,
                            output bit aborted);
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    aborted = 1'b0;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1) begin
      if (apb_abort) begin
        aborted = 1'b1;
        break;
      end
      if (apb_ready !== 1'b0) fail($sformatf("apb_ready is %b", apb_ready));
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to 0x%03h not complete after %0d wait states", address, waits));
        aborted = 1'b1;
        break;
      end
    end
    if (aborted) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end else begin
      read_data = apb_rdata;
      error = apb_slverr;
      if ($isunknown(apb_slverr) || (!write && $isunknown(apb_rdata))) begin
        fail($sformatf("APB access to 0x%03h completes with unknown response", address));
      end

      // Idle right after the edge that completes the access, so a next setup can follow at once
      @(posedge pclk);
      #0.1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error,
                          output int waits);
    bit aborted;
    apb_access(1'b0, address, '0, value, error, waits, aborted);
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] value,
                                  input bit want_error);
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    apb_access(1'b1, address, value, unused, error, waits, aborted);
    if (error !== want_error) begin
      fail($sformatf("write of 0x%08h to 0x%03h: slverr %0d, expected %0d", value, address,
                     error, want_error));
    end
    if (address < 12'h00C && waits != 0) begin
      fail($sformatf("write to 0x%03h took %0d wait states", address, waits));
    end
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] want,
                                 input bit want_error, input int allowed_waits = 0);
    logic [31:0] value;
    bit error;
    int waits;
    apb_read(address, value, error, waits);
    if (error !== want_error || value !== want) begin
      fail($sformatf("read of 0x%03h: 0x%08h slverr %0d, expected 0x%08h slverr %0d", address,
                     value, error, want, want_error));
    end
    if (address < 12'h00C && waits > allowed_waits) begin
      fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
    end
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    bit error;
    int waits;
    apb_read(address, data, error, waits);
    if (error) fail($sformatf("counter read of 0x%03h completes with slverr", address));
    if (waits == 0) fail($sformatf("counter read of 0x%03h took no wait state", address));
    value = data;
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    int waits;
    apb_read(ADDRESS_STATUS, status, error, waits);
    if (error) fail("STATUS read completes with slverr");
    if (status[31:5] != 0) fail($sformatf("STATUS reads 0x%08h, unused bits set", status));
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int limit,
                             input string what);
    logic [31:0] status;
    int reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > limit) begin
        fail($sformatf("STATUS bit %0d not %0d after %0d reads (%s)", bit_index, level, limit,
                       what));
        break;
      end
    end while (status[bit_index] !== level);
  endtask

  task automatic write_token_count(input int value);
    logic [31:0] status;
    apb_write_expect(ADDRESS_TOKEN_COUNT, value, 1'b0);
    read_status(status);
    if (!status[STATUS_CONFIG_PENDING]) fail("CONFIG_PENDING is 0 right after a TOKEN_COUNT write");
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 50, "token count write");
    token_register = value;
  endtask

  // Output checker, driven and sampled at the falling edge of clk
  function automatic bit choose_out_ready();
    case (out_mode)
      OUT_ALWAYS: return 1'b1;
      OUT_HOLD: return 1'b0;
      default: return (next_random() % 100) < 65;
    endcase
  endfunction

  task automatic skip_syncs();
    while (expected_index < EXPECTED_DEPTH && expected[expected_index][275:272] == EXPECT_SYNC) begin
      syncs_reached++;
      expected_index++;
    end
  endtask

  task automatic take_word();
    logic [EXPECTED_BITS-1:0] entry;
    logic [266:0] got;
    string lanes;
    entry = expected[expected_index];
    got = {out_end, out_chunk, out_token, out_data};
    if ($isunknown(got)) fail($sformatf("word %0d has unknown bits: %s", taken, word_text(got)));
    if (entry[275:272] != EXPECT_WORD) begin
      fail($sformatf("word %0d not expected: %s", taken, word_text(got)));
    end else if (entry[271:268] != out_end || entry[267:264] != out_chunk ||
                 entry[263:256] != out_token || entry[255:0] !== out_data) begin
      lanes = "";
      for (int lane = 0; lane < 16; lane++) begin
        if (entry[16 * lane +: 16] !== out_data[16 * lane +: 16]) begin
          lanes = {lanes, $sformatf(" lane %0d %h/%h", lane, out_data[16 * lane +: 16],
                                    entry[16 * lane +: 16])};
        end
      end
      fail($sformatf("word %0d: got token %0d chunk %0d end %0d, expected token %0d chunk %0d end %0d;%s",
                     taken, out_token, out_chunk, out_end, entry[263:256], entry[267:264],
                     entry[271:268], lanes));
    end
    if (entry[275:272] == EXPECT_WORD) expected_index++;
    skip_syncs();
    taken++;
    segment_words++;
    if (out_end) begin
      ends_taken++;
      segment_ends_taken++;
      segment_words = 0;
    end
    last_progress_cycle = cycle;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) fail("out_valid is unknown");

      // Check that an offered word holds until it is taken
      if (out_offered) begin
        if (out_valid !== 1'b1 || {out_end, out_chunk, out_token, out_data} !== out_offered_word) begin
          fail($sformatf("word offered and not taken changed: %s", word_text(out_offered_word)));
        end
      end

      out_ready = choose_out_ready();
      out_offered = 1'b0;
      if (out_valid === 1'b1) begin
        if (out_ready) begin
          take_word();
        end else begin
          out_offered = 1'b1;
          out_offered_word = {out_end, out_chunk, out_token, out_data};
        end
      end
    end
  end

  // Row input driver
  // Valid and the header are set at the falling edge and never look at in_ready, and an idle header is
  // unknown. The transfer is sampled just before the rising edge.
  task automatic offer(input logic [STIMULUS_BITS-1:0] entry);
    in_valid = 1'b1;
    in_end = entry[284];
    in_gate = entry[283:268];
    in_chunk = entry[266:264];
    in_token = entry[262:256];
    in_data = entry[255:0];
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_end = 1'bx;
    in_gate = 'x;
    in_chunk = 'x;
    in_token = 'x;
    in_data = 'x;
  endtask

  task automatic count_accept(input bit is_end);
    accepted++;
    accepted_total++;
    if (is_end) ends_accepted++;
    if (first_accept_cycle < 0) first_accept_cycle = cycle + 1;
    last_accept_cycle = cycle + 1;
    last_progress_cycle = cycle;
  endtask

  // Check that in_ready does not follow the data, gate or end of the offered beat
  task automatic check_ready_inputs();
    logic ready_before;
    logic [255:0] data;
    logic [15:0] gate;
    logic last;
    #0.1;
    ready_before = in_ready;
    data = in_data;
    gate = in_gate;
    last = in_end;
    in_data = ~data;
    in_gate = ~gate;
    in_end = ~last;
    #0.05;
    if (in_ready !== ready_before) begin
      fail($sformatf("in_ready follows the data, gate or end of the offered beat (token %0d chunk %0d)",
                     in_token, in_chunk));
    end
    in_data = data;
    in_gate = gate;
    in_end = last;
  endtask

  task automatic drive_stream();
    int index = 0;
    int event_number = 0;
    bit taken_now;
    logic [STIMULUS_BITS-1:0] entry;
    idle();
    @(negedge clk);
    forever begin
      entry = stimulus[index];
      if (entry[299:296] == KIND_END) begin
        idle();
        return;
      end
      if (entry[299:296] == KIND_EVENT) begin
        idle();
        handle_event(entry, event_number);
        event_number++;
        index++;
        continue;
      end

      // Idle cycles before the beat
      for (int gap = 0; gap < entry[295:288]; gap++) begin
        idle();
        @(negedge clk);
      end

      // Offer until taken
      offer(entry);
      do begin
        check_ready_inputs();
        @(posedge clk);
        if (in_ready !== 1'b0 && in_ready !== 1'b1 && !main_in_reset) fail("in_ready is unknown");
        taken_now = in_ready === 1'b1;
        if (taken_now) count_accept(entry[284]);
        @(negedge clk);
      end while (!taken_now);
      index++;
    end
  endtask

  // Words of the segment being sent: those taken so far and those still expected up to its end
  function automatic int tokens_of_segment();
    int words = segment_words;
    for (int index = expected_index; index < EXPECTED_DEPTH; index++) begin
      if (expected[index][275:272] == EXPECT_WORD) begin
        words++;
        if (expected[index][271:268] != 0) break;
      end else if (expected[index][275:272] != EXPECT_SYNC) begin
        break;
      end
    end
    return words / 8;
  endfunction

  // A beat may enter a tile only once that tile's previous fill has released its token. The drain
  // reads a token's eight words before it zeroes them, so a token is released no earlier than when
  // all but OUTPUT_BUFFER of the words up to it have been taken.
  task automatic check_release(input int token, input int words_now);
    int previous = fills_ended - 2;
    int needed;
    if (previous < 0 || ends_taken > previous) return;
    if (ends_taken < previous) begin
      fail($sformatf("beat for token %0d accepted into a tile whose previous fill waits behind another drain",
                     token));
      return;
    end
    if (segment_tokens_of != ends_taken) begin
      segment_tokens = tokens_of_segment();
      segment_tokens_of = ends_taken;
    end
    needed = 8 * (token + 1 < segment_tokens ? token + 1 : segment_tokens) - OUTPUT_BUFFER;
    if (words_now < needed) begin
      fail($sformatf("beat for token %0d accepted after %0d words of its tile's unsent fill were taken, %0d needed",
                     token, words_now, needed));
    end
  endtask

  // Row monitor, sampled just before each rising edge
  always @(posedge clk) begin : row_monitor
    bit offered;
    bit ready;
    bit word;
    bit bank;
    bit paced;
    int words_now;
    offered = in_valid === 1'b1;
    ready = in_ready === 1'b1;
    if (rst_n !== 1'b1 || main_in_reset) begin
      for (int k = 1; k <= RECENT; k++) recent_valid[k] = 1'b0;
      fills_ended = 0;
      segment_tokens_of = -1;
      refusal_window = 1'b0;
    end else begin

      // Refusal of the word one edge ahead (same tile, so not after an in_end) and of the bank W - 2 ahead
      word = recent_valid[1] && !recent_end[1] && recent_token[1] === in_token && recent_chunk[1] === in_chunk;
      bank = recent_valid[RECENT] && recent_chunk[RECENT] === in_chunk;
      paced = BEAT_CYCLES > 1 && recent_valid[1];
      if (offered && ready) begin
        if (word) fail($sformatf("token %0d chunk %0d accepted one edge after a beat of the same word", in_token, in_chunk));
        if (bank) fail($sformatf("chunk %0d accepted %0d edges after a beat of the same bank", in_chunk, RECENT));
        if (paced) fail("beat accepted in the cycle after an acceptance at 8 lanes");
        words_now = segment_words - (out_valid === 1'b1 && out_ready === 1'b1 ? 1 : 0);
        check_release(int'(in_token), words_now);
      end

      // Count the refused cycles of the offered beat
      if (offered && !ready && refusal_window && !paced) begin
        refused_total++;
        refused_since_reset++;
        if (word) begin
          refused_word++;
          offer_refused[CAUSE_WORD]++;
        end
        if (bank) begin
          refused_bank++;
          offer_refused[CAUSE_BANK]++;
        end
        if (!word && !bank) begin
          refused_other++;
          offer_refused[CAUSE_TOKEN]++;
        end
      end
      if (offered && ready) begin
        if (offer_refused[CAUSE_WORD] + offer_refused[CAUSE_BANK] + offer_refused[CAUSE_TOKEN] > longest_refusal) begin
          longest_refusal = offer_refused[CAUSE_WORD] + offer_refused[CAUSE_BANK] + offer_refused[CAUSE_TOKEN];
        end
        last_refused = offer_refused;
        for (int cause = CAUSE_WORD; cause <= CAUSE_TOKEN; cause++) offer_refused[cause] = 0;
        refusal_window = 1'b1;
      end

      for (int k = RECENT; k > 1; k--) begin
        recent_valid[k] = recent_valid[k-1];
        recent_token[k] = recent_token[k-1];
        recent_chunk[k] = recent_chunk[k-1];
        recent_end[k] = recent_end[k-1];
      end
      recent_valid[1] = offered && ready;
      recent_token[1] = in_token;
      recent_chunk[1] = in_chunk;
      recent_end[1] = in_end === 1'b1;
      if (offered && ready && in_end === 1'b1) fills_ended++;
    end
  end

  initial begin
    for (int cause = CAUSE_WORD; cause <= CAUSE_TOKEN; cause++) begin
      offer_refused[cause] = 0;
      last_refused[cause] = 0;
    end
  end

  // in_ready stays known whatever the idle header holds
  always @(negedge clk) begin
    if (checking && !main_in_reset && $isunknown(in_ready)) begin
      fail($sformatf("in_ready is %b with in_valid %b", in_ready, in_valid));
    end
  end

  // Hold the output for a number of cycles, then go back to the run's pattern
  task automatic hold_output(input int cycles);
    int mode = out_mode;
    out_mode = OUT_HOLD;
    $display("%s: output held for %0d cycles from cycle %0d", test, cycles, cycle);
    repeat (cycles) @(negedge clk);
    out_mode = mode;
  endtask

  task automatic check_refused(input int cause, input int cycles);
    string name = cause == CAUSE_WORD ? "word" : cause == CAUSE_BANK ? "bank" : "token";
    $display("%s: last beat refused %0d cycles for its %s at cycle %0d", test, last_refused[cause], name, cycle);
    if (last_refused[cause] < cycles) begin
      fail($sformatf("last beat refused %0d cycles for its %s, at least %0d expected", last_refused[cause], name,
                     cycles));
    end
  endtask

  // Wait until every word before event number `number` was taken
  task automatic wait_sync(input int number);
    longint start = cycle;
    while (syncs_reached <= number) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("words before event %0d not all taken", number));
        break;
      end
    end
  endtask

  task automatic wait_quiet(input int number);
    wait_sync(number);
    repeat (32) @(negedge clk);
    wait_status(STATUS_DRAIN_BUSY, 1'b0, 400, "drain to finish");
    repeat (4) @(negedge clk);
  endtask

  task automatic handle_event(input logic [STIMULUS_BITS-1:0] entry, input int number);
    int code = entry[295:288];
    case (code)
      EVENT_TOKENS: begin
        wait_sync(number);
        $display("%s: token count %0d at cycle %0d", test, entry[283:268], cycle);
        write_token_count(entry[283:268]);
      end
      EVENT_RESET_MAIN: reset_main(entry);
      EVENT_RESET_APB: fork reset_apb(entry[256]); join_none
      EVENT_QUIET: begin
        wait_quiet(number);
        register_check(entry[263:256], entry[283:268]);
      end
      EVENT_OUTPUT_HOLD: fork hold_output(entry[283:268]); join_none
      EVENT_CHECK_REFUSED: check_refused(entry[263:256], entry[283:268]);
      default: fail($sformatf("unknown event %0d in the stimulus", code));
    endcase
    @(negedge clk);
  endtask

  // Count the filler at the edges, because it is offered at any time in the cycle
  always @(posedge clk) begin
    if (filler_counting && in_valid === 1'b1 && in_ready === 1'b1) count_accept(1'b0);
  end

  // Reset of the clk domain alone in mid-traffic
  task automatic reset_main(input logic [STIMULUS_BITS-1:0] filler);
    int held_cycles;
    longint released;
    logic [31:0] status;

    read_status(status);
    if (status[STATUS_FILL_TILE] !== ends_accepted[0]) fail("FILL_TILE is not the tile being filled");

    // Offer the filler every cycle around the assertion
    offer(filler);
    in_end = 1'b0;
    apb_background = 1'b1;
    fork apb_traffic(); join_none
    filler_counting = 1'b1;
    repeat (3) @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    main_in_reset = 1'b1;
    counter_error_allowed = 1'b1;
    $display("%s: rst_n asserted at cycle %0d after %0d beats and %0d words", test, cycle,
             accepted, taken);
    for (held_cycles = 0; held_cycles < 60; held_cycles++) begin
      @(negedge clk);
      if (held_cycles >= 2) begin
        if (in_ready !== 1'b0) fail("in_ready is not low while the clk domain is in reset");
        if (out_valid !== 1'b0) fail("out_valid is not low while the clk domain is in reset");
      end
    end
    filler_counting = 1'b0;
    apb_background = 1'b0;

    // Words of the stream before the reset are a prefix of its expected stream
    if (segment_ends_taken == 0) fail("no tile was sent before rst_n");
    while (expected_index < EXPECTED_DEPTH && expected[expected_index][275:272] != EXPECT_BREAK &&
           expected[expected_index][275:272] != KIND_END) begin
      expected_index++;
    end
    if (expected[expected_index][275:272] != EXPECT_BREAK) fail("no break in the expected stream");
    expected_index++;
    skip_syncs();
    accepted = 0;
    taken = 0;
    ends_accepted = 0;
    ends_taken = 0;
    segment_ends_taken = 0;
    segment_words = 0;
    refused_since_reset = 0;
    out_offered = 1'b0;

    // Release, then access both sides in the first cycle after
    while (apb_busy) @(negedge pclk);
    @(negedge pclk);
    #1.0;
    rst_n = 1'b1;
    released = cycle;
    main_in_reset = 1'b0;
    $display("%s: rst_n released at cycle %0d", test, cycle);
    fork
      begin
        logic [31:0] value;
        bit error;
        int waits;
        apb_read_expect(ADDRESS_TOKEN_COUNT, token_register, 1'b0);
        apb_read(ADDRESS_BEATS_IN, value, error, waits);
        if (!error || value != 0) fail("counter read during the clear sweep does not fail");
        wait_status(STATUS_READY, 1'b1, 400, "clear sweep after rst_n");
        counter_error_allowed = 1'b0;
        read_status(value);
        if (value[STATUS_FILL_TILE] !== 1'b0 || ends_accepted != 0) fail("fill tile is not 0 after rst_n");
      end
      watch_clear(released);
    join_none
  endtask

  // Check the ports stay closed through the clear sweep
  task automatic watch_clear(input longint released);
    while (in_ready !== 1'b1) begin
      if (out_valid !== 1'b0) fail("out_valid rises before a tile was filled after reset");
      @(negedge clk);
      if (cycle - released > 5000) begin
        fail("in_ready does not rise after the clear sweep");
        break;
      end
    end
    if (cycle - released < CLEAR_CYCLES) begin
      fail($sformatf("in_ready rises %0d cycles after rst_n, before the clear sweep ends",
                     cycle - released));
    end
    $display("%s: in_ready rises %0d cycles after rst_n", test, cycle - released);
  endtask

  // APB accesses on every pclk cycle while a reset is tried
  task automatic apb_traffic();
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    int step = 0;
    while (apb_background) begin
      case (step % 4)
        0: begin
          apb_access(1'b0, ADDRESS_TOKEN_COUNT, '0, value, error, waits, aborted);
          if (!aborted && (error || value != token_register)) begin
            fail($sformatf("TOKEN_COUNT reads 0x%08h slverr %0d, expected 0x%08h", value, error,
                           token_register));
          end
        end
        1: begin
          apb_access(1'b0, ADDRESS_BEATS_IN, '0, value, error, waits, aborted);
          if (!aborted && error && !counter_error_allowed) fail("BEATS_IN read fails outside a reset");
          if (!aborted && error && value != 0) fail("a failed counter read does not read zero");
          if (!aborted && !error && value > accepted_total) fail("BEATS_IN above the beats accepted");
          if (!aborted) begin
            beats_in_read = value;
            beats_in_read_error = error;
            beats_in_read_valid = 1'b1;
          end
        end
        2: begin
          apb_access(1'b1, ADDRESS_CONTROL, 32'h1, value, error, waits, aborted);
          if (!aborted && error) fail("CONTROL write completes with slverr");
        end
        default: begin
          apb_access(1'b0, ADDRESS_TILES_IN, '0, value, error, waits, aborted);
          if (!aborted && error && !counter_error_allowed) fail("TILES_IN read fails outside a reset");
        end
      endcase
      step++;
    end
  endtask

  // Reset of the pclk domain alone in mid-traffic
  task automatic reset_apb(input bit hold_access);
    int accepted_before;
    int ends_before;
    int value;
    longint start = cycle;

    // Assert during a counter read when the master holds its access through the reset
    apb_background = 1'b1;
    fork apb_traffic(); join_none
    if (hold_access) begin
      do begin
        @(negedge pclk);
        if (cycle - start > 5000) begin
          fail("no counter read to hold through presetn");
          break;
        end
      end while (!(apb_sel && apb_enable && !apb_write && apb_addr == ADDRESS_BEATS_IN));
    end else begin
      repeat (7) @(negedge pclk);
    end
    #2.1;
    presetn = 1'b0;
    accepted_before = accepted;
    if (hold_access) $display("%s: presetn asserted at cycle %0d, master holds its access", test, cycle);
    else $display("%s: presetn asserted at cycle %0d, master is reset too", test, cycle);

    // A master that is reset too drops its access once the registers reset
    for (int edges = 0; edges < 6; edges++) begin
      @(negedge pclk);
      if (edges == 2) begin
        apb_background = 1'b0;
        apb_abort = !hold_access;
      end
      if (edges >= 2 && apb_ready !== 1'b0) fail("apb_ready is not low while presetn is low");
    end
    if (!hold_access) begin
      while (apb_busy) @(negedge pclk);
    end
    #1.7;
    presetn = 1'b1;
    apb_abort = 1'b0;
    token_register = 128;
    beats_in_read_valid = 1'b0;
    if (accepted == accepted_before) fail("no beat accepted while presetn was low");
    ends_before = ends_accepted;
    $display("%s: presetn released at cycle %0d", test, cycle);

    // The held read is decoded again after the reset and returns the count of that time
    if (hold_access) begin
      accepted_before = accepted;
      while (apb_busy) @(negedge pclk);
      if (!beats_in_read_valid || beats_in_read_error || beats_in_read < accepted_before - 2) begin
        fail($sformatf("read held through presetn: BEATS_IN %0d slverr %0d, at least %0d expected",
                       beats_in_read, beats_in_read_error, accepted_before - 2));
      end
    end

    // An access in the first cycle after the reset waits out the reset synchronizer
    apb_read_expect(ADDRESS_TOKEN_COUNT, 32'h80, 1'b0, 4);
    apb_read_expect(ADDRESS_CONTROL, 32'h1, 1'b0);
    read_counter(ADDRESS_TILES_IN, value);
    if (value < ends_before || value > ends_accepted) begin
      fail($sformatf("first counter read after presetn: TILES_IN %0d, expected %0d to %0d", value,
                     ends_before, ends_accepted));
    end
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 50, "configuration after presetn");
  endtask

  // Checks of the register run
  task automatic register_check(input int check, input int argument);
    logic [11:0] unmapped [7] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h80C, 12'hFFC};
    int invalid_counts [6] = '{0, 129, 255, 256, 'h140, 'h180};
    int value;
    int refused;
    int forwards;
    int distance;
    int want_refused;
    int want_forwards;
    logic [31:0] status;
    case (check)
      CHECK_REGISTERS: begin
        apb_read_expect(ADDRESS_CONTROL, 32'h1, 1'b0);
        apb_read_expect(ADDRESS_TOKEN_COUNT, 32'h80, 1'b0);
        apb_read_expect(ADDRESS_STATUS, 32'h1, 1'b0);
        for (logic [11:0] address = ADDRESS_BEATS_IN; address <= ADDRESS_FORWARDS; address += 4) begin
          read_counter(address, value);
          if (value != 0) fail($sformatf("counter 0x%03h is %0d after reset", address, value));
        end

        // Byte address bits 1 and 0 are ignored
        apb_read_expect(12'h005, 32'h80, 1'b0);
        apb_read_expect(12'h007, 32'h80, 1'b0);
        apb_read_expect(12'h00B, 32'h1, 1'b0);

        // Offsets with no register
        foreach (unmapped[i]) apb_read_expect(unmapped[i], 32'h0, 1'b1);
        apb_write_expect(12'h00C, 32'hFFFF_FFFF, 1'b1);
        apb_write_expect(12'h100, 32'h1, 1'b1);

        // Writes to read-only registers change nothing
        apb_write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b1);
        for (logic [11:0] address = ADDRESS_BEATS_IN; address <= ADDRESS_FORWARDS; address += 4) begin
          apb_write_expect(address, 32'h0000_1234, 1'b1);
          read_counter(address, value);
          if (value != 0) fail($sformatf("write changed counter 0x%03h to %0d", address, value));
        end
        apb_read_expect(ADDRESS_STATUS, 32'h1, 1'b0);

        // Token counts outside 1 to 128 are refused
        foreach (invalid_counts[i]) begin
          apb_write_expect(ADDRESS_TOKEN_COUNT, invalid_counts[i], 1'b1);
          apb_read_expect(ADDRESS_TOKEN_COUNT, 32'h80, 1'b0);
          apb_read_expect(ADDRESS_STATUS, 32'h1, 1'b0);
        end
        write_token_count(1);
        apb_read_expect(ADDRESS_TOKEN_COUNT, 32'h1, 1'b0);
        write_token_count(128);
        apb_read_expect(ADDRESS_TOKEN_COUNT, 32'h80, 1'b0);

        // Unused CONTROL bits read as zero
        apb_write_expect(ADDRESS_CONTROL, 32'hFFFF_FFFF, 1'b0);
        apb_read_expect(ADDRESS_CONTROL, 32'h1, 1'b0);
        wait_status(STATUS_CONFIG_PENDING, 1'b0, 50, "CONTROL write");
        refused_seen = 0;
        forwards_seen = 0;
      end

      CHECK_PAIR_SAME_WORD, CHECK_PAIR_SAME_BANK: begin
        read_counter(ADDRESS_REFUSED_CYCLES, refused);
        read_counter(ADDRESS_FORWARDS, forwards);
        distance = 1 + argument;
        if (distance < BEAT_CYCLES) distance = BEAT_CYCLES;
        refused -= refused_seen;
        forwards -= forwards_seen;
        $display("%s: pair on one %s %0d cycles apart: %0d refused cycles, %0d forwards", test,
                 check == CHECK_PAIR_SAME_WORD ? "word" : "bank", distance, refused, forwards);

        // Refused one edge apart for the word, then forwarded; refused W - 2 apart for the bank
        want_refused = distance == SAME_BANK_DISTANCE || (check == CHECK_PAIR_SAME_WORD && distance == 1);
        want_forwards = check == CHECK_PAIR_SAME_WORD && distance < SAME_BANK_DISTANCE;
        if (refused != want_refused || forwards != want_forwards) begin
          fail($sformatf("pair on one %s %0d cycles apart: %0d refused cycles, %0d forwards, expected %0d and %0d",
                         check == CHECK_PAIR_SAME_WORD ? "word" : "bank", distance, refused, forwards,
                         want_refused, want_forwards));
        end
        refused_seen += refused;
        forwards_seen += forwards;
      end

      CHECK_ENABLE: begin
        refusal_window = 1'b0;
        apb_write_expect(ADDRESS_CONTROL, 32'h0, 1'b0);
        wait_status(STATUS_CONFIG_PENDING, 1'b0, 50, "ENABLE low");
        repeat (8) @(negedge clk);
        if (in_ready !== 1'b0) fail("in_ready is high with ENABLE low");
        fork hold_disabled(); join_none
      end

      CHECK_DRAIN_BUSY: begin
        out_mode = OUT_HOLD;
        fork watch_drain_busy(); join_none
      end

      CHECK_COUNTERS: begin
        read_status(status);
        if (status[4:0] != {2'b00, ends_accepted[0], 2'b01}) begin
          fail($sformatf("STATUS reads 0x%02h when idle after %0d tiles", status, ends_accepted));
        end
        read_counter(ADDRESS_FORWARDS, forwards);
        if (forwards != forwards_seen) fail($sformatf("FORWARDS %0d, expected %0d", forwards, forwards_seen));
      end
      default: fail($sformatf("unknown register check %0d", check));
    endcase
  endtask

  task automatic hold_disabled();
    int accepted_before = accepted;
    repeat (300) begin
      @(negedge clk);
      if (in_ready !== 1'b0) fail("in_ready is high with ENABLE low");
    end
    if (accepted != accepted_before) fail("beats accepted with ENABLE low");
    apb_write_expect(ADDRESS_CONTROL, 32'h1, 1'b0);
  endtask

  task automatic watch_drain_busy();
    int ends_before = ends_accepted;
    longint start = cycle;
    while (ends_accepted == ends_before) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail("tile end not accepted");
        break;
      end
    end
    wait_status(STATUS_DRAIN_BUSY, 1'b1, 20, "tile waiting for its drain");
    wait_status(STATUS_FILL_TILE, ends_accepted[0], 20, "fill tile after a tile end");
    repeat (50) @(negedge clk);
    out_mode = OUT_ALWAYS;
  endtask

  // Long output stall across a tile change, then random ready
  task automatic stall_output();
    int low_cycles = 0;
    longint start;
    while (out_valid !== 1'b1) @(negedge clk);
    out_mode = OUT_HOLD;
    start = cycle;
    $display("%s: output held from cycle %0d", test, cycle);
    while (ends_accepted < 2 || low_cycles < 64) begin
      @(negedge clk);
      low_cycles = in_ready === 1'b0 ? low_cycles + 1 : 0;
      if (cycle - start > 8000) begin
        fail("in_ready stays high while the output is held across a tile change");
        break;
      end
    end
    $display("%s: output released at cycle %0d after %0d cycles", test, cycle, cycle - start);
    out_mode = OUT_RANDOM;
  endtask

  // Counters against what the bench counted
  task automatic check_counters();
    int value;
    read_counter(ADDRESS_BEATS_IN, value);
    if (value != accepted) fail($sformatf("BEATS_IN %0d, bench accepted %0d", value, accepted));
    read_counter(ADDRESS_BEATS_OUT, value);
    if (value != taken) fail($sformatf("BEATS_OUT %0d, bench took %0d", value, taken));
    read_counter(ADDRESS_TILES_IN, value);
    if (value != ends_accepted) fail($sformatf("TILES_IN %0d, bench sent %0d", value, ends_accepted));
    read_counter(ADDRESS_TILES_OUT, value);
    if (value != ends_taken) fail($sformatf("TILES_OUT %0d, bench took %0d", value, ends_taken));
    read_counter(ADDRESS_FORWARDS, value);
    if (test != "hazards" && test != "special" && test != "apb" && test != "model_cases" && value != 0) begin
      fail($sformatf("FORWARDS %0d with no close repeats", value));
    end
    read_counter(ADDRESS_REFUSED_CYCLES, value);
    $display("%s: REFUSED_CYCLES %0d, the bench counted %0d since rst_n", test, value, refused_since_reset);
    if (value != refused_since_reset) fail($sformatf("REFUSED_CYCLES %0d, bench counted %0d", value, refused_since_reset));
    if ((test == "workload" || test == "one_expert") && value != 0) begin
      fail($sformatf("REFUSED_CYCLES %0d with well-formed rows and out_ready high", value));
    end
  endtask

  // Configuration after a reset of the clk domain
  // Each check of this run reports at most one failure, so that every sequence runs within the bench's
  // limit of five.

  // Count the beats of the run at the edges
  always @(posedge clk) begin
    if (directed_counting && in_valid === 1'b1 && in_ready === 1'b1) count_accept(in_end === 1'b1);
  end

  // Take every word of the run at the edges, out_ready being high throughout
  always @(posedge clk) begin
    if (directed_counting && out_valid === 1'b1 && out_ready === 1'b1) begin
      if ($isunknown({out_end, out_chunk, out_token, out_data})) tile_unknown = 1'b1;
      if (tile_order_error == "" &&
          (out_token !== tile_words / TOKEN_WORDS || out_chunk !== tile_words % TOKEN_WORDS)) begin
        tile_order_error = $sformatf("word %0d is token %0d chunk %0d", tile_words + 1, out_token, out_chunk);
      end
      tile_words++;
      taken++;
      if (out_end === 1'b1) begin
        ends_taken++;
        if (tile_end_word == 0) begin
          tile_end_word = tile_words;
          tile_end_token = out_token;
          tile_end_chunk = out_chunk;
        end
      end
    end
  end

  // Offer well-formed rows on every cycle while rows_on is set
  task automatic offer_rows();
    int beat = 0;
    rows_idle = 1'b0;
    @(negedge clk);
    while (rows_on) begin
      in_valid = 1'b1;
      in_end = 1'b0;
      in_gate = 16'h3F80;
      in_token = beat / TOKEN_WORDS % 128;
      in_chunk = beat % TOKEN_WORDS;
      in_data = {8{16'h4000, 16'h3F80}};
      @(posedge clk);
      if (in_ready === 1'b1) beat++;
      @(negedge clk);
    end
    idle();
    rows_idle = 1'b1;
  endtask

  task automatic pulse_main_reset(output longint released);
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    main_in_reset = 1'b1;
    repeat (5) @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    main_in_reset = 1'b0;
    released = cycle;
    $display("%s: rst_n low for 5 cycles, released at cycle %0d", test, released);
  endtask

  // Check that writes meant for the clear sweep ended inside it
  task automatic check_in_sweep(input string what, input longint released);
    $display("%s: %s done %0d cycles after rst_n", test, what, cycle - released);
    if (cycle - released >= CLEAR_CYCLES) begin
      fail($sformatf("%s done %0d cycles after rst_n, not inside the clear sweep", what, cycle - released));
    end
  endtask

  // Sample in_ready at the edges up to CLOSED_CYCLES after rst_n, -1 if it stays low
  task automatic watch_closed(input longint released, output longint opened, output int open_cycles);
    opened = -1;
    open_cycles = 0;
    while (cycle - released < CLOSED_CYCLES) begin
      @(posedge clk);
      if (in_ready !== 1'b0) begin
        if (opened < 0) opened = cycle - released;
        open_cycles++;
      end
      @(negedge clk);
    end
  endtask

  task automatic expect_closed(input string what, input longint released);
    longint opened;
    int open_cycles;
    int accepted_before = accepted_total;
    watch_closed(released, opened, open_cycles);
    if (opened >= 0) begin
      fail($sformatf("%s: in_ready rises %0d cycles after rst_n on a stale configuration, %s", what, opened,
                     $sformatf("high in %0d of the %0d cycles, %0d beats accepted", open_cycles, CLOSED_CYCLES,
                               accepted_total - accepted_before)));
    end else begin
      $display("%s: %s, in_ready low for %0d cycles after rst_n", test, what, CLOSED_CYCLES);
    end
  endtask

  // Write CONTROL and wait until the clk domain holds it
  task automatic settle_control(input logic [31:0] value);
    apb_write_expect(ADDRESS_CONTROL, value, 1'b0);
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 50, "CONTROL write");
    repeat (16) @(negedge clk);
  endtask

  task automatic expect_open(input string what);
    longint start = cycle;
    while (in_ready !== 1'b1 && cycle - start < 200) @(negedge clk);
    if (in_ready !== 1'b1) fail($sformatf("%s: in_ready not high 200 cycles after ENABLE 1 was written", what));
    else $display("%s: %s, in_ready high %0d cycles after ENABLE 1 was written", test, what, cycle - start);
  endtask

  // ENABLE written 1, then 0, during the clear sweep
  task automatic stale_enable();
    longint released;
    $display("%s: sequence 1, CONTROL 1 then 0 written during the clear sweep", test);
    pulse_main_reset(released);
    repeat (8) @(negedge pclk);
    apb_write_expect(ADDRESS_CONTROL, 32'h1, 1'b0);
    check_in_sweep("CONTROL 1 write", released);
    repeat (4) @(negedge pclk);
    apb_write_expect(ADDRESS_CONTROL, 32'h0, 1'b0);
    check_in_sweep("CONTROL 0 write", released);

    rows_on = 1'b1;
    fork offer_rows(); join_none
    expect_closed("ENABLE 0 written during the sweep", released);

    // Reopen the input, then stop the rows
    apb_write_expect(ADDRESS_CONTROL, 32'h1, 1'b0);
    expect_open("sequence 1");
    repeat (64) @(negedge clk);
    rows_on = 1'b0;
    wait (rows_idle);
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 50, "CONTROL 1 after sequence 1");
  endtask

  // Token count written 100, then 5, during the clear sweep
  task automatic stale_token_count();
    longint released;
    longint start;
    int want_words = 5 * TOKEN_WORDS;
    string message;
    $display("%s: sequence 2, TOKEN_COUNT 100 then 5 written during the clear sweep", test);
    tile_words = 0;
    tile_end_word = 0;
    tile_unknown = 1'b0;
    tile_order_error = "";
    pulse_main_reset(released);
    repeat (8) @(negedge pclk);
    apb_write_expect(ADDRESS_TOKEN_COUNT, 100, 1'b0);
    check_in_sweep("TOKEN_COUNT 100 write", released);
    repeat (4) @(negedge pclk);
    apb_write_expect(ADDRESS_TOKEN_COUNT, 5, 1'b0);
    check_in_sweep("TOKEN_COUNT 5 write", released);
    token_register = 5;

    // Offer a one-beat tile until it is taken
    in_valid = 1'b1;
    in_end = 1'b1;
    in_gate = 16'h3F80;
    in_token = '0;
    in_chunk = '0;
    in_data = {8{16'h4000, 16'h3F80}};
    do @(posedge clk); while (in_ready !== 1'b1 && cycle - released < 5000);
    if (in_ready !== 1'b1) begin
      @(negedge clk);
      idle();
      fail("sequence 2: in_ready not high 5000 cycles after rst_n");
      return;
    end
    $display("%s: one-beat tile accepted %0d cycles after rst_n", test, cycle - released);
    @(negedge clk);
    idle();

    // Wait for out_end, then for any word after it
    start = cycle;
    while (tile_end_word == 0 && cycle - start < 3000) @(negedge clk);
    repeat (200) @(negedge clk);
    if (tile_words != want_words || tile_end_word != want_words || tile_unknown || tile_order_error != "") begin
      message = $sformatf("sequence 2: tile sent as %0d words, out_end on word %0d (token %0d chunk %0d)", tile_words,
                          tile_end_word, tile_end_token, tile_end_chunk);
      if (tile_order_error != "") message = {message, ", ", tile_order_error};
      if (tile_unknown) message = {message, ", unknown bits"};
      fail($sformatf("%s; expected %0d words, out_end on token 4 chunk 7", message, want_words));
    end else begin
      $display("%s: tile sent as %0d words, out_end on token %0d chunk %0d", test, tile_words, tile_end_token,
               tile_end_chunk);
    end
    wait_status(STATUS_DRAIN_BUSY, 1'b0, 400, "drain of sequence 2");
    write_token_count(128);
  endtask

  task automatic pulse_apb_reset(output realtime released);
    @(negedge pclk);
    #2.1;
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    #1.7;
    presetn = 1'b1;
    released = $realtime;
    token_register = 128;
  endtask

  // Write CONTROL just before rst_n, after presetn when delay is not negative, and check in_ready stays low
  task automatic try_before_reset(input int delay, input int gap, input bit back_to_back, inout string stale);
    longint released;
    longint opened;
    int open_cycles;
    realtime presetn_released = $realtime;
    realtime first;
    string what;
    settle_control(delay < 0 ? 32'h0 : 32'h1);
    if (delay >= 0) begin
      pulse_apb_reset(presetn_released);
      repeat (delay) @(negedge pclk);
    end
    if (back_to_back) begin
      apb_write_expect(ADDRESS_CONTROL, 32'h1, 1'b0);
      first = $realtime - presetn_released;
      repeat (gap) @(negedge pclk);
    end
    apb_write_expect(ADDRESS_CONTROL, 32'h0, 1'b0);
    if (!back_to_back) what = $sformatf("CONTROL 0 written %0.1f ns after presetn", $realtime - presetn_released);
    else if (delay < 0) what = $sformatf("CONTROL 1 then 0 written %0d pclk cycles apart", gap + 2);
    else what = $sformatf("CONTROL 1 then 0 written %0.1f and %0.1f ns after presetn", first,
                          $realtime - presetn_released);
    pulse_main_reset(released);

    watch_closed(released, opened, open_cycles);
    if (opened >= 0) begin
      what = $sformatf("%s, in_ready rises %0d cycles after rst_n, high %0d cycles", what, opened, open_cycles);
      stale = {stale, stale == "" ? "" : "; ", what};
    end else begin
      what = $sformatf("%s, in_ready low for %0d cycles after rst_n", what, CLOSED_CYCLES);
    end
    $display("%s: %s", test, what);
  endtask

  // CONTROL 0 written while the defaults travel after presetn, then rst_n at once
  // The write is tried at every pclk edge from about 80 to 140 ns after presetn, because the window in which
  // the defaults are on their way is only a few pclk cycles wide.
  task automatic stale_after_presetn();
    string stale = "";
    $display("%s: sequence 3, CONTROL 0 written while the defaults travel after presetn, then rst_n", test);
    for (int delay = 6; delay <= 12; delay++) try_before_reset(delay, 0, 1'b0, stale);
    if (stale != "") fail({"sequence 3: ", stale});
  endtask

  // CONTROL 1 then 0 written while the first is on its way, then rst_n at once
  task automatic stale_back_to_back();
    string stale = "";
    $display("%s: sequence 3, CONTROL 1 then 0 written back to back, then rst_n", test);
    for (int gap = 0; gap <= 2; gap++) try_before_reset(-1, gap, 1'b1, stale);
    for (int delay = 6; delay <= 12; delay++) try_before_reset(delay, 0, 1'b1, stale);
    if (stale != "") fail({"sequence 3: ", stale});
  endtask

  task automatic stale_config();
    directed_counting = 1'b1;
    out_ready = 1'b1;
    idle();
    stale_enable();
    stale_token_count();
    stale_after_presetn();
    stale_back_to_back();

    // Reopen the input
    apb_write_expect(ADDRESS_CONTROL, 32'h1, 1'b0);
    expect_open("sequence 3");
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 50, "end of the run");
    repeat (16) @(negedge clk);
  endtask

  // Watchdog
  initial begin : watchdog
    longint limit;
    wait (stimulus_beats > 0);
    limit = 40000 + 4 * stimulus_beats + 3 * expected_words;
    forever begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("watchdog: run limit of %0d cycles, %0d beats accepted, %0d words taken",
                       limit, accepted, taken));
        $fatal(1, "watchdog");
      end
      if (cycle - last_progress_cycle > 12000) begin
        fail($sformatf("watchdog: no beat or word for 12000 cycles, %0d beats accepted, %0d words taken",
                       accepted, taken));
        $fatal(1, "watchdog");
      end
    end
  end

  // Run
  initial begin : run
    logic [31:0] value;
    bit error;
    int waits;
    longint released;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no test");
    end
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 1;
    if (test != "stale_config") load_cases();

    // Reset both domains
    repeat (12) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    #0.3;
    rst_n = 1'b1;
    released = cycle;
    last_progress_cycle = cycle;
    repeat (4) @(negedge clk);
    if ($isunknown({in_ready, out_valid})) fail("in_ready or out_valid unknown after reset");

    if (test == "stale_config") begin
      stale_config();
    end else begin
      checking = 1'b1;
      expected_index = 0;
      skip_syncs();

      if (test == "apb") begin
        apb_read(ADDRESS_BEATS_IN, value, error, waits);
        if (!error || value != 0) fail("counter read during the clear sweep does not fail");
        wait_status(STATUS_CLEARING, 1'b1, 20, "clear sweep");
        wait_status(STATUS_READY, 1'b1, 100, "end of the clear sweep");
      end
      if (test == "out_stall" || test == "model_cases") begin
        out_mode = OUT_RANDOM;
        fork stall_output(); join_none
      end
      fork watch_clear(released); join_none

      drive_stream();
      while (expected[expected_index][275:272] != KIND_END) begin
        @(negedge clk);
      end
      repeat (200) @(negedge clk);
      wait_status(STATUS_DRAIN_BUSY, 1'b0, 400, "last drain");
      check_counters();

      $display("%s: refused %0d cycles, word %0d, bank %0d, token %0d; one beat refused at most %0d cycles", test,
               refused_total, refused_word, refused_bank, refused_other, longest_refusal);
    end

    // Give bound monitors a cycle to report before the verdict
    -> run_end;
    @(negedge clk);

    if (test == "workload") begin
      $display("FIGURE beats_per_cycle %0.4f",
               real'(accepted) / real'(last_accept_cycle - first_accept_cycle + 1));
    end
    if (test == "one_expert") begin
      $display("FIGURE one_expert_beats_per_cycle %0.4f",
               real'(accepted) / real'(last_accept_cycle - first_accept_cycle + 1));
    end
    $display("%s: %0d beats accepted, %0d words taken, %0d cycles", test, accepted_total, taken, cycle);
    if (errors != 0) $fatal(1, "errors");
    $display("BENCH PASS");
    $finish;
  end

endmodule
