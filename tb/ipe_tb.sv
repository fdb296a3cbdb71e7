`timescale 1ns/1ps
`include "ipe_lanes.vh"

module ipe_tb;
  import ipe_model_pkg::*;

  localparam int LANES = `IPE_LANES;

  localparam int INTERVAL_LIMIT = (72 + LANES - 1) / LANES + 4;
  localparam real LATENCY_LIMIT = 15.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 4;

  // shortest resets allowed, in periods of their own clocks
  localparam int CORE_RESET_CYCLES = 8;
  localparam int OE_RESET_CYCLES = 8;
  localparam int RESEND_ROUNDS = 12;

  // oe_clk is nominal unless a test of the chain names an offset. At 200 ppm
  // its edges move by 0.31 ps a period against clk, so a test of a few
  // microseconds meets every 1 ps step of phase.
  localparam real OE_PERIOD_NS = 1.5515;
  localparam int PHASE_SLOTS = 2048;
  localparam int PHASE_GAP_LIMIT_PS = 10;

  localparam int MAX_ERRORS = 4;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [95:0] in_data;
  logic        oe_clk;
  logic        oe_rst_n;
  logic        out_valid;
  logic        out_ready;
  logic [95:0] out_data;
  logic        test_mode;
  logic        scan_en;

  ipe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .oe_clk    (oe_clk),
    .oe_rst_n  (oe_rst_n),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  ()
  );

  typedef struct {
    logic [95:0] word;
    bit          is_ack;
    bit          lead;
    int          update;
    bit          droppable;
    bit          floating;
    int          epoch;
    int          issue_cycle;
  } entry_t;

  ipe_model model;
  entry_t   expected [$];

  string    test_name;
  string    test_list [$];
  int       seed;
  int unsigned random_state;
  real      clk_period;
  real      clk_start;
  real      last_clk_rise;
  real      oe_period;
  real      oe_phase;
  real      oe_period_next;
  real      oe_pause;
  bit       oe_switch;
  bit       oe_variant;
  string    figure_suffix;
  bit       phase_seen [PHASE_SLOTS];
  int       gap_cycles;
  int       random_rounds;
  bit       verbose;
  int       error_count;

  // update records
  real      accept_time [$];
  bit       lead_first_cycle [$];
  bit       lead_timed [$];
  bit       first_seen [$];
  real      worst_latency;
  real      latency_sum;
  int       latency_count;
  bit       timing_leads;
  int       late_leads;
  int       late_updates;

  // link statistics
  int       accept_count;
  int       update_count;
  int       quote_sum;
  bit       measure_on;
  int       measure_updates;
  longint   measure_first;
  longint   measure_last;
  int       measure_first_transfers;
  int       measure_last_transfers;
  longint   measure_first_oe;
  longint   measure_last_oe;
  longint   clk_cycles;
  longint   oe_cycles;
  real      last_accept_time;
  longint   last_accept_cycle;
  int       oe_window_accepts;
  int       stall_cycles;
  int       longest_stall;
  int       stall_limit;

  // reset bookkeeping
  int       epoch;
  int       core_resets;
  int       oe_resets;
  real      core_reset_time;
  int       late_old_items;
  bit       oe_window;
  real      oe_window_end;
  bit       oe_reset_since_edge;
  bit       checks_on;
  bit       clear_counting;
  int       clear_cycles_seen;
  int       clear_checks;
  int       first_cycle_words;
  int       oe_release_edges;
  int       first_cycle_reads;
  real      core_reset_delay;
  real      core_reset_length;
  real      oe_reset_delay;
  real      oe_reset_length;
  event     core_reset_go;
  event     oe_reset_go;

  // per test of a chain
  int       test_updates;
  longint   test_first_update;
  longint   test_last_update;
  longint   test_first_cycle;
  int       test_first_quotes;

  // acknowledgement repeat
  real      oe_reset_time;
  real      ack_first_edge;
  bit       ack_edge_pending;
  logic [95:0] last_ack_word;
  real      last_ack_time;
  bit       last_ack_valid;
  logic [95:0] repeat_ack_word;
  bit       repeat_ack_allowed;
  int       ack_repeats;
  int       ack_count;

  // egress side
  int       ready_mode;
  int       ready_percent;
  real      release_time;
  bit       hold_pending;
  logic [95:0] hold_word;
  int       transfer_count;
  int       quote_transfers;
  int       overtakes;
  int       dropped;

  // stimulus counters
  int       tag_counter;
  int       config_tag;

  // failures

  function automatic void fail(string message);
    error_count++;
    $display("%0.3f ns: error: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      stop_failed();
    end
  endfunction

  function automatic void stop_failed();
    summary();
    $display("BENCH FAIL %s, %0d errors", test_name, error_count);
    $error("bench failed");
    $finish;
  endfunction

  function automatic void summary();
    $display("%s: %0d words taken, %0d updates, %0d quotes expected, %0d transfers, %0d overtaking, %0d dropped, %0d acknowledgements repeated, %0d core and %0d oe resets, %0.0f ns",
             test_name, accept_count, update_count, quote_sum, transfer_count, overtakes, dropped, ack_repeats,
             core_resets, oe_resets, $realtime);
  endfunction

  // random numbers, independent of the simulator's own generator

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // clocks

  // edges are placed on absolute times, so the mean period is exact at 1 ps resolution
  initial begin
    real start;
    longint half_periods;
    clk = 1'b0;
    clk_period = 1.2412;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    #0.001;
    start = $realtime;
    clk_start = start;
    half_periods = 0;
    forever begin
      half_periods++;
      #(start + half_periods * clk_period * 0.5 - $realtime);
      clk = ~clk;
    end
  end

  // oe_clk starts at a phase that depends on the run, so runs see different
  // alignments. A new period takes effect at a falling edge, after a pause
  // that moves the phase, and its edges count from there.
  initial begin
    real start;
    longint half_periods;
    oe_clk = 1'b0;
    #0.001;
    #(oe_phase);
    start = $realtime;
    half_periods = 0;
    forever begin
      half_periods++;
      #(start + half_periods * oe_period * 0.5 - $realtime);
      oe_clk = ~oe_clk;
      if (!oe_clk && oe_switch) begin
        oe_period = oe_period_next;
        #(oe_pause);
        start = $realtime;
        half_periods = 0;
        oe_switch = 1'b0;
      end
    end
  end

  // the first clk edge after a time, from the generator's own schedule
  function automatic real next_clk_rise(real after);
    real edge_time;
    edge_time = clk_start + ($floor((after - clk_start) / clk_period - 0.5) + 1.5) * clk_period;
    if (edge_time < after + 0.0005) begin
      edge_time += clk_period;
    end
    return edge_time;
  endfunction

  // phase of each oe_clk edge after the last clk edge, in ps
  always @(posedge oe_clk) begin
    int offset;
    int period_ps;
    period_ps = int'(clk_period * 1000.0);
    offset = int'(($realtime - last_clk_rise) * 1000.0) % period_ps;
    if (offset >= 0 && offset < PHASE_SLOTS) begin
      phase_seen[offset] = 1'b1;
    end
  end

  function automatic void clear_phases();
    foreach (phase_seen[i]) begin
      phase_seen[i] = 1'b0;
    end
  endfunction

  // distinct offsets seen, and the largest gap between two of them around the clk period
  function automatic void phase_span(output int offsets, output int gap);
    int period_ps;
    int first;
    int last;
    period_ps = int'(clk_period * 1000.0);
    offsets = 0;
    gap = 0;
    first = -1;
    last = -1;
    for (int i = 0; i < period_ps && i < PHASE_SLOTS; i++) begin
      if (phase_seen[i]) begin
        if (last >= 0 && i - last > gap) begin
          gap = i - last;
        end
        if (first < 0) begin
          first = i;
        end
        last = i;
        offsets++;
      end
    end
    if (offsets > 0 && first + period_ps - last > gap) begin
      gap = first + period_ps - last;
    end
  endfunction

  // resets

  always begin
    @(core_reset_go);
    #(core_reset_delay);
    assert_core_reset();
    #(core_reset_length);
    rst_n = 1'b1;
  end

  always begin
    @(oe_reset_go);
    #(oe_reset_delay);
    assert_oe_reset();
    #(oe_reset_length);
    release_oe_reset();
  end

  // everything queued before a core reset may be lost, and the tables are cleared
  function automatic void assert_core_reset();
    rst_n = 1'b0;
    core_resets++;
    core_reset_time = $realtime;
    epoch++;
    late_old_items = 0;
    for (int i = 0; i < expected.size(); i++) begin
      expected[i].droppable = 1'b1;
    end
    model.clear();
    repeat_ack_allowed = 1'b0;
  endfunction

  // quotes still queued are dropped. A pending acknowledgement is queued
  // again after the release, possibly behind quotes of later updates, and one
  // that left within 20 cycles may come twice because its report was crossing.
  function automatic void assert_oe_reset();
    oe_rst_n = 1'b0;
    oe_resets++;
    oe_reset_time = $realtime;
    oe_window = 1'b1;
    oe_window_end = 1.0e12;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].is_ack) begin
        expected[i].floating = 1'b1;
      end else begin
        expected[i].droppable = 1'b1;
      end
    end
    if (last_ack_valid && $realtime - last_ack_time < 20 * clk_period) begin
      repeat_ack_word = last_ack_word;
      repeat_ack_allowed = 1'b1;
    end
  endfunction

  // the core sees the release about four clk edges later, so quotes of
  // updates taken until then may still be dropped
  function automatic void release_oe_reset();
    oe_rst_n = 1'b1;
    oe_window_end = $realtime + 8 * clk_period;
  endfunction

  always @(negedge rst_n) begin
    #0.001;
    if (checks_on && in_ready !== 1'b0) begin
      fail("in_ready not low at once when rst_n is asserted");
    end
  end

  always @(negedge oe_rst_n) begin
    #0.001;
    if (checks_on && out_valid !== 1'b0) begin
      fail("out_valid not low at once when oe_rst_n is asserted");
    end
  end

  always @(posedge oe_rst_n) begin
    oe_reset_since_edge = 1'b1;
    oe_release_edges = 0;
  end

  always @(negedge oe_rst_n) begin
    oe_reset_since_edge = 1'b1;
  end

  // link monitor

  always @(posedge clk) begin
    clk_cycles++;
    last_clk_rise = $realtime;
    if (ack_edge_pending && $realtime > last_ack_time) begin
      ack_edge_pending = 1'b0;
      ack_first_edge = $realtime;
    end
    if (checks_on) begin
      if (in_ready !== 1'b0 && in_ready !== 1'b1) begin
        fail("in_ready unknown");
      end
      if (rst_n === 1'b0 && in_ready !== 1'b0) begin
        fail("in_ready high while rst_n is asserted");
      end
    end

    if (oe_window && $realtime > oe_window_end) begin
      oe_window = 1'b0;
    end

    // table clear after each core reset
    if (rst_n === 1'b0) begin
      clear_counting = 1'b1;
      clear_cycles_seen = 0;
    end else if (clear_counting) begin
      if (in_ready === 1'b1) begin
        clear_counting = 1'b0;
        clear_checks++;
        if (in_valid === 1'b1) begin
          first_cycle_words++;
        end
        if (clear_cycles_seen < CLEAR_CYCLES) begin
          fail($sformatf("in_ready returned %0d cycles after rst_n, before the table clear", clear_cycles_seen));
        end
        if (clear_cycles_seen > CLEAR_CYCLES + CLEAR_SLACK) begin
          fail($sformatf("in_ready returned %0d cycles after rst_n, late", clear_cycles_seen));
        end
      end else begin
        clear_cycles_seen++;
      end
    end

    if (in_valid === 1'b1 && in_ready !== 1'b1) begin
      stall_cycles++;
      if (stall_cycles > longest_stall) begin
        longest_stall = stall_cycles;
      end
      if (stall_limit > 0 && stall_cycles > stall_limit) begin
        fail($sformatf("word offered for %0d cycles, limit %0d", stall_cycles, stall_limit));
      end
    end else begin
      stall_cycles = 0;
    end

    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      link_accept(in_data);
    end
  end

  function automatic void link_accept(logic [95:0] word);
    int update;
    if (verbose) begin
      $display("%0.3f ns: in %h", $realtime, word);
    end
    accept_count++;
    last_accept_time = $realtime;
    last_accept_cycle = clk_cycles;
    if (oe_rst_n === 1'b0) begin
      oe_window_accepts++;
    end
    model.apply(word);
    update = -1;
    if (word[95:92] == 4'h1) begin
      update = accept_time.size();
      accept_time.push_back($realtime);
      first_seen.push_back(1'b0);
      // the one-hop bound covers lead quotes of issue cycle 0
      lead_first_cycle.push_back(model.items.size() > 0 && model.items[0].issue_cycle == 0);
      lead_timed.push_back(model.items.size() > 0 && timing_leads && !oe_window);
      if (timing_leads && model.items.size() > 0 && model.items[0].issue_cycle != 0) begin
        late_leads++;
      end
      update_count++;
      quote_sum += model.quote_count;
      if (test_updates == 0) begin
        test_first_update = clk_cycles;
      end
      test_last_update = clk_cycles;
      test_updates++;
      if (measure_on) begin
        if (measure_updates == 0) begin
          measure_first = clk_cycles;
          measure_first_transfers = transfer_count;
          measure_first_oe = oe_cycles;
        end
        measure_last = clk_cycles;
        measure_last_transfers = transfer_count;
        measure_last_oe = oe_cycles;
        measure_updates++;
      end
    end
    for (int i = 0; i < model.items.size(); i++) begin
      entry_t entry;
      entry.word = model.items[i].word;
      entry.is_ack = model.items[i].is_ack;
      entry.lead = model.items[i].lead;
      entry.update = update;
      entry.droppable = oe_window && !entry.is_ack;
      entry.floating = 1'b0;
      entry.epoch = epoch;
      entry.issue_cycle = model.items[i].issue_cycle;
      expected.push_back(entry);
    end
  endfunction

  // egress monitor

  always @(posedge oe_clk) begin
    oe_cycles++;
    if (checks_on && out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid unknown");
    end
    if (checks_on && oe_rst_n === 1'b0 && out_valid !== 1'b0) begin
      fail("out_valid high while oe_rst_n is asserted");
    end

    // an offered word holds until taken, unless oe_rst_n flushes it
    if (hold_pending && !oe_reset_since_edge) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid dropped before the transfer");
      end else if (out_data !== hold_word) begin
        fail($sformatf("out_data changed before the transfer: %h then %h", hold_word, out_data));
      end
    end
    oe_reset_since_edge = 1'b0;

    // nothing is offered in the first edges after the release
    if (oe_rst_n === 1'b1 && oe_release_edges < 3) begin
      oe_release_edges++;
      if (oe_release_edges == 1 && out_ready === 1'b1) begin
        first_cycle_reads++;
      end
      if (checks_on && oe_resets > 0 && out_valid !== 1'b0) begin
        fail($sformatf("out_valid high %0d oe_clk edges after the oe_rst_n release", oe_release_edges));
      end
    end

    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      transfer_count++;
      if (out_data[95:92] == 4'h1) begin
        quote_transfers++;
      end
      observe(out_data);
    end
    hold_pending = out_valid === 1'b1 && out_ready !== 1'b1;
    hold_word = out_data;
  end

  always @(posedge oe_clk) begin
    #0.1;
    if (ready_mode == READY_LOW && $realtime > release_time) begin
      ready_mode = READY_HIGH;
    end
    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_RANDOM: out_ready = chance(ready_percent);
      default: out_ready = 1'b0;
    endcase
  end

  function automatic string describe(logic [95:0] word);
    if (word[95:92] == 4'h2) begin
      return $sformatf("ack %h (instrument %0d slot %0d tag %h)", word, word[91:84], word[83:81], word[48:33]);
    end
    return $sformatf("quote %h (target %0d bid %0d x %0d ask %0d x %0d tag %0d)", word, word[91:84],
                     int'($signed(word[83:60])), word[59:44], int'($signed(word[43:20])), word[19:4], word[3:0]);
  endfunction

  // a word leaves in queue order, but a lead quote may overtake and
  // droppable entries may be missing
  function automatic void observe(logic [95:0] word);
    int found;
    bit blocked;
    entry_t entry;

    if ($isunknown(word)) begin
      fail($sformatf("out_data unknown in a transfer: %h", word));
      return;
    end

    if (verbose) begin
      $display("%0.3f ns: out %s", $realtime, describe(word));
    end

    found = -1;
    blocked = 1'b0;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].word == word && (!blocked || expected[i].lead || expected[i].floating)) begin
        found = i;
        break;
      end
      if (!expected[i].droppable && !expected[i].floating) begin
        blocked = 1'b1;
      end
    end

    if (found < 0) begin
      if (repeat_ack_allowed && word == repeat_ack_word) begin
        repeat_ack_allowed = 1'b0;
        ack_repeats++;
        return;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected %s, nothing expected", describe(word)));
      end else begin
        fail($sformatf("unexpected %s, expected %s (update %0d%s)", describe(word), describe(expected[0].word),
                       expected[0].update, expected[0].droppable ? ", droppable" : ""));
      end
      return;
    end

    // entries skipped in order were dropped
    entry = expected[found];
    expected.delete(found);
    if (blocked) begin
      overtakes++;
    end

    // after oe_rst_n the outstanding acknowledgement is the first word
    // queued, so only a lead quote can leave ahead of it or of its repeat
    if (!entry.is_ack && !entry.lead) begin
      repeat_ack_allowed = 1'b0;
      for (int i = 0; i < found; i++) begin
        if (expected[i].is_ack && expected[i].floating && !expected[i].droppable) begin
          fail($sformatf("%s left ahead of %s, which oe_rst_n left outstanding", describe(word),
                         describe(expected[i].word)));
        end
      end
    end
    if (!entry.lead && !entry.floating) begin
      for (int i = found - 1; i >= 0; i--) begin
        if (expected[i].droppable) begin
          expected.delete(i);
          dropped++;
        end
      end
    end

    if (entry.epoch != epoch && $realtime > core_reset_time + 2.0 * oe_period + 0.01) begin
      late_old_items++;
      if (late_old_items > 1) begin
        fail($sformatf("%s left more than two oe_clk edges after rst_n, behind the output register",
                       describe(word)));
      end
    end

    if (entry.is_ack) begin
      ack_count++;
      last_ack_word = word;
      last_ack_time = $realtime;
      last_ack_valid = 1'b1;
      ack_edge_pending = 1'b1;
      if (word != repeat_ack_word) begin
        repeat_ack_allowed = 1'b0;
      end
    end else if (entry.update >= 0 && !first_seen[entry.update]) begin
      first_seen[entry.update] = 1'b1;
      if (entry.lead && lead_first_cycle[entry.update] && lead_timed[entry.update] && !entry.droppable &&
          entry.epoch == epoch) begin
        real latency;
        latency = ($realtime - accept_time[entry.update]) / clk_period;
        latency_count++;
        latency_sum += latency;
        if (verbose) begin
          $display("%0.3f ns: update %0d lead quote after %0.2f cycles, %0d quotes expected before it",
                   $realtime, entry.update, latency, found);
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          late_updates++;
          if (late_updates <= 3) begin
            $display("%0.3f ns: update %0d: lead quote %0.2f cycles after acceptance, %0d quotes expected before it",
                     $realtime, entry.update, latency, found);
          end
        end
      end
    end
  endfunction

  function automatic void clear_lead_timing();
    worst_latency = 0.0;
    latency_sum = 0.0;
    latency_count = 0;
    late_leads = 0;
    late_updates = 0;
  endfunction

  function automatic int required_count();
    int count;
    count = 0;
    for (int i = 0; i < expected.size(); i++) begin
      if (!expected[i].droppable) begin
        count++;
      end
    end
    return count;
  endfunction

  // stimulus

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic send(logic [95:0] word);
    int count_at_start;
    count_at_start = accept_count;
    in_data = word;
    in_valid = 1'b1;
    while (accept_count == count_at_start) begin
      @(posedge clk);
      #0.1;
    end
    in_valid = 1'b0;
    if (gap_cycles > 0 && word[95:92] == 4'h1) begin
      cycles(gap_cycles);
    end
  endtask

  task automatic send_book(int instrument, book_t book);
    send(book_word(instrument, book, tag_counter));
    tag_counter = (tag_counter + 1) % 16;
  endtask

  task automatic send_edge(int instrument, int slot, logic [31:0] edge_value);
    send(edge_write_word(instrument, slot, edge_value, config_tag));
    config_tag = (config_tag + 40503) % 65536;
  endtask

  task automatic send_edge_fields(int instrument, int slot, int target, int leg, bit running_negative,
                                  bit leg_negative, int running_ratio, int leg_ratio);
    send_edge(instrument, slot, edge_bits(target, leg, running_negative, leg_negative, running_ratio, leg_ratio));
  endtask

  function automatic book_t make_book(int bid_price, int bid_qty, int ask_price, int ask_qty);
    book_t book;
    book.bid_price = bid_price;
    book.bid_qty = bid_qty;
    book.ask_price = ask_price;
    book.ask_qty = ask_qty;
    return book;
  endfunction

  function automatic book_t random_book(int middle, int width, int qty_low, int qty_high, int empty_percent);
    book_t book;
    book.bid_price = middle - random_range(0, width);
    book.ask_price = middle + random_range(0, width);
    book.bid_qty = chance(empty_percent) ? 0 : random_range(qty_low, qty_high);
    book.ask_qty = chance(empty_percent) ? 0 : random_range(qty_low, qty_high);
    return book;
  endfunction

  // prices anywhere in range, often close to the limits of a ratio product
  function automatic int random_price();
    int choice;
    int divisor;
    int offset;
    choice = random_range(0, 9);
    if (choice < 4) begin
      return random_range(-2000, 2000);
    end else if (choice < 6) begin
      return random_range(PRICE_MIN, PRICE_MAX);
    end
    divisor = random_range(1, 8);
    offset = random_range(0, 3);
    return choice < 8 ? PRICE_MAX / divisor - offset : PRICE_MIN / divisor + offset;
  endfunction

  function automatic int random_qty();
    int choice;
    choice = random_range(0, 9);
    if (choice == 0) begin
      return 0;
    end else if (choice < 5) begin
      return random_range(1, 9);
    end else if (choice < 9) begin
      return random_range(1, 500);
    end
    return random_range(60000, 65535);
  endfunction

  // sides drawn one after the other, so every simulator draws the same book
  function automatic book_t box_book(int bid_low, int bid_high, int bid_qty_low, int bid_qty_high, int ask_low,
                                     int ask_high, int ask_qty_low, int ask_qty_high);
    book_t book;
    book.bid_price = random_range(bid_low, bid_high);
    book.bid_qty = random_range(bid_qty_low, bid_qty_high);
    book.ask_price = random_range(ask_low, ask_high);
    book.ask_qty = random_range(ask_qty_low, ask_qty_high);
    return book;
  endfunction

  function automatic logic [31:0] box_edge(int target_low, int target_high, int leg_low, int leg_high,
                                           int negative_percent, int ratio_high);
    logic [31:0] bits;
    bits = edge_bits(random_range(target_low, target_high), 0, 1'b0, 1'b0, 1, 1);
    bits[22:15] = 8'(random_range(leg_low, leg_high));
    bits[14] = chance(negative_percent);
    bits[13] = chance(negative_percent);
    bits[12:11] = 2'(random_range(0, ratio_high - 1));
    bits[10:9] = 2'(random_range(0, ratio_high - 1));
    return bits;
  endfunction

  function automatic logic [95:0] other_kind_word();
    logic [95:0] word;
    word[95:92] = 4'(random_range(3, 15));
    word[91:64] = 28'(next_random());
    word[63:32] = next_random();
    word[31:0] = next_random();
    return word;
  endfunction

  function automatic book_t wide_book();
    book_t book;
    book.bid_price = random_price();
    book.bid_qty = random_qty();
    book.ask_price = random_price();
    book.ask_qty = random_qty();
    return book;
  endfunction

  // an edge among the pool, sometimes pointing back at its own instrument
  function automatic logic [31:0] random_edge(int instrument, int base, int size, int self_percent,
                                              int invalid_percent);
    logic [31:0] bits;
    int target;
    int leg;
    target = base + random_range(0, size - 1);
    leg = base + random_range(0, size - 1);
    if (chance(self_percent)) begin
      if (chance(50)) begin
        target = instrument;
      end else begin
        leg = instrument;
      end
    end
    bits = edge_bits(target, leg, 1'b0, 1'b0, 1, 1);
    bits[14] = chance(50);
    bits[13] = chance(50);
    bits[12:11] = 2'(random_range(0, 3));
    bits[10:9] = 2'(random_range(0, 3));
    if (chance(invalid_percent)) begin
      bits[31] = 1'b0;
    end
    return bits;
  endfunction

  task automatic fill_pool(int base, int size, int self_percent, int invalid_percent);
    for (int instrument = base; instrument < base + size; instrument++) begin
      for (int slot = 0; slot < 8; slot++) begin
        send_edge(instrument, slot, random_edge(instrument, base, size, self_percent, invalid_percent));
      end
    end
  endtask

  task automatic drain(int limit_cycles);
    int waited;
    waited = 0;
    while (required_count() > 0) begin
      cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%0d outputs missing after %0d cycles, next %s (update %0d)", required_count(),
                       limit_cycles, describe(expected[0].word), expected[0].update));
        stop_failed();
      end
    end
  endtask

  // the ingress and the engine can still hold two updates when the egress
  // is empty, so timing starts only after they have gone
  task automatic settle();
    cycles(3 * INTERVAL_LIMIT + 10);
  endtask

  // an update holds the tables for one interval after it is taken, so this
  // holds when no edge write is in progress
  task automatic wait_tables_free();
    while (clk_cycles - last_accept_cycle < INTERVAL_LIMIT) begin
      cycles(1);
    end
  endtask

  task automatic wait_in_ready(int limit_cycles);
    int waited;
    waited = 0;
    while (in_ready !== 1'b1) begin
      cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        fail("in_ready never returned after reset");
        stop_failed();
      end
    end
  endtask

  // keeps the expected list short enough that the lead quote is not held up
  task automatic wait_backlog(int limit, int limit_cycles);
    int waited;
    waited = 0;
    while (required_count() > limit) begin
      cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        fail("egress backlog does not drain");
        stop_failed();
      end
    end
  endtask

  task automatic wait_core_reset(int count);
    while (core_resets < count) begin
      cycles(1);
    end
  endtask

  task automatic wait_oe_reset(int count);
    while (oe_resets < count) begin
      cycles(1);
    end
  endtask

  task automatic start_core_reset(real delay, real length);
    core_reset_delay = delay;
    core_reset_length = length;
    -> core_reset_go;
  endtask

  task automatic start_oe_reset(real delay, real length);
    oe_reset_delay = delay;
    oe_reset_length = length;
    -> oe_reset_go;
  endtask

  // calendar strip of outrights F0 to F7 (10 to 17) and spreads Si = Fi - Fi+1
  // (30 to 36), where an outright implies both its spreads and the next month
  // and a spread implies both its legs
  localparam int STRIP_MONTHS = 8;

  function automatic int outright(int month);
    return 10 + month;
  endfunction

  function automatic int spread(int month);
    return 30 + month;
  endfunction

  task automatic configure_strip();
    for (int month = 0; month < STRIP_MONTHS; month++) begin
      int slot;
      slot = 0;
      if (month < STRIP_MONTHS - 1) begin
        send_edge_fields(outright(month), slot, spread(month), outright(month + 1), 1'b0, 1'b1, 1, 1);
        slot++;
      end
      if (month > 0) begin
        send_edge_fields(outright(month), slot, spread(month - 1), outright(month - 1), 1'b1, 1'b0, 1, 1);
        slot++;
      end
      if (month < STRIP_MONTHS - 1) begin
        send_edge_fields(outright(month), slot, outright(month + 1), spread(month), 1'b0, 1'b1, 1, 1);
        slot++;
      end
    end
    for (int month = 0; month < STRIP_MONTHS - 1; month++) begin
      send_edge_fields(spread(month), 0, outright(month), outright(month + 1), 1'b0, 1'b0, 1, 1);
      send_edge_fields(spread(month), 1, outright(month + 1), outright(month), 1'b1, 1'b0, 1, 1);
    end
  endtask

  function automatic book_t strip_book(int index);
    if (index < STRIP_MONTHS) begin
      return random_book(40000 - 25 * index, 4, 1, 250, 0);
    end
    return random_book(25, 3, 1, 250, 0);
  endfunction

  function automatic int strip_instrument(int index);
    return index < STRIP_MONTHS ? outright(index) : spread(index - STRIP_MONTHS);
  endfunction

  task automatic strip_books(int count);
    for (int i = 0; i < count; i++) begin
      int index;
      index = count == 2 * STRIP_MONTHS - 1 ? i : random_range(0, 2 * STRIP_MONTHS - 2);
      send_book(strip_instrument(index), strip_book(index));
    end
  endtask

  // tests

  task automatic test_workload();
    configure_strip();
    strip_books(2 * STRIP_MONTHS - 1);
    drain(2000);
    settle();
    timing_leads = 1'b1;
    for (int i = 0; i < 220; i++) begin
      if (i == 20) begin
        measure_on = 1'b1;
      end
      strip_books(1);
    end
    measure_on = 1'b0;
    drain(2000);
    report_interval(1'b1);
    report_latency();
  endtask

  // every instrument of the ring has eight edges to two targets that no
  // rule prunes. Hop-two bids leave the range and hop-two asks all tie, so
  // the quote load stays below what the egress moves.
  localparam int DENSE_BASE = 100;
  localparam int DENSE_SIZE = 17;

  function automatic book_t dense_book();
    book_t book;
    book.bid_price = 2900000 + random_range(-20, 20);
    book.bid_qty = random_range(1, 400);
    book.ask_price = 2000000;
    book.ask_qty = random_range(1, 400);
    return book;
  endfunction

  task automatic test_dense();
    for (int index = 0; index < DENSE_SIZE; index++) begin
      for (int slot = 0; slot < 8; slot++) begin
        send_edge_fields(DENSE_BASE + index, slot, DENSE_BASE + (index + 1 + slot % 2) % DENSE_SIZE,
                         DENSE_BASE + (index + 3 + slot) % DENSE_SIZE, 1'b0, 1'b0, 1, 1);
      end
    end
    for (int index = 0; index < DENSE_SIZE; index++) begin
      send_book(DENSE_BASE + index, dense_book());
    end
    drain(4000);
    settle();
    timing_leads = 1'b1;
    for (int i = 0; i < 160; i++) begin
      int index;
      if (i == 20) begin
        measure_on = 1'b1;
      end
      index = random_range(0, DENSE_SIZE - 1);
      send_book(DENSE_BASE + index, dense_book());
      if (model.live_count != 72) begin
        fail($sformatf("dense update with %0d live paths", model.live_count));
      end
    end
    measure_on = 1'b0;
    drain(4000);
    report_interval(1'b1);
    report_latency();
  endtask

  task automatic test_config();
    int cluster;
    int series_start;
    int acks;
    bit series_done;
    int slot;
    int instrument;
    logic [31:0] bits;
    cluster = 60;

    // a cluster whose neighbour 7 group is ranked last
    for (slot = 0; slot < 8; slot++) begin
      send_edge_fields(cluster, slot, cluster + 1 + slot, cluster + 10 + slot, slot[0], slot[1], 1, 1);
      send_edge_fields(cluster + 8, slot, cluster + 20 + slot, cluster + 10 + (slot + 1) % 8, slot[1], slot[0],
                       1, 1);
    end
    for (int index = 1; index < 30; index++) begin
      send_book(cluster + index, random_book(5000, 50, 1, 100, 5));
    end

    // edge write straight after an update that reads the edited word
    ready_mode = READY_HIGH;
    for (int round = 0; round < 12; round++) begin
      send_book(cluster, random_book(5000, 50, 1, 100, 0));
      slot = random_range(0, 7);
      bits = box_edge(cluster + 20, cluster + 29, cluster + 10, cluster + 19, 50, 2);
      bits[10:9] = 2'b00;
      send_edge(cluster + 8, slot, bits);
      send_book(cluster, random_book(5000, 50, 1, 100, 0));
    end
    drain(2000);

    // two edge writes back to back, then an update that uses both
    send_edge_fields(cluster, 6, cluster + 25, cluster + 11, 1'b0, 1'b0, 1, 1);
    send_edge_fields(cluster, 7, cluster + 26, cluster + 12, 1'b1, 1'b1, 2, 2);
    send_book(cluster, random_book(5000, 50, 1, 100, 0));

    // one edge write outstanding, so with its acknowledgement held the next
    // edge write waits in the ingress and the link stalls behind it
    release_time = $realtime + 80 * clk_period;
    ready_mode = READY_LOW;
    send_edge_fields(cluster, 5, cluster + 27, cluster + 13, 1'b0, 1'b1, 1, 3);
    send_edge_fields(cluster, 4, cluster + 28, cluster + 14, 1'b1, 1'b0, 4, 1);
    send_book(cluster, random_book(5000, 50, 1, 100, 0));
    send_book(cluster + 8, random_book(5000, 50, 1, 100, 0));
    if (last_accept_time < release_time) begin
      fail("word behind a held edge write taken while the acknowledgement was not transferred");
    end
    drain(2000);

    // edge writes back to back against a stopped east link: one is written,
    // the next waits in the ingress, and the rest wait on the link until
    // order entry takes each acknowledgement in turn
    ready_mode = READY_LOW;
    release_time = 1.0e12;
    series_start = accept_count;
    acks = ack_count;
    series_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          send_edge_fields(cluster + 8, i % 8, cluster + 20 + i, cluster + 10 + i % 8, i[0], i[1], 1 + i % 4, 1);
        end
        series_done = 1'b1;
      end
    join_none
    cycles(300);
    if (accept_count - series_start != 2) begin
      fail($sformatf("%0d edge writes taken while the first acknowledgement was held", accept_count - series_start));
    end
    if (out_valid !== 1'b1) begin
      fail("acknowledgement not offered while out_ready was low");
    end
    ready_mode = READY_HIGH;
    while (!series_done) begin
      cycles(1);
    end
    drain(2000);
    if (ack_count - acks != 12) begin
      fail($sformatf("%0d acknowledgements for 12 edge writes", ack_count - acks));
    end

    // other kinds are dropped, and an edge can be removed
    send({4'h0, 92'h123456789abcdef});
    send({4'h3, 92'hfedcba987654321});
    send({4'hf, 92'h0});
    send_edge(cluster, 2, 32'h0);
    send_book(cluster, random_book(5000, 50, 1, 100, 0));
    drain(2000);

    // mixed traffic with out_ready toggling
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int round = 0; round < 40; round++) begin
      case (random_range(0, 3))
        0: begin
          instrument = chance(50) ? cluster : cluster + random_range(0, 8);
          slot = random_range(0, 7);
          send_edge(instrument, slot, random_edge(cluster, cluster, 30, 10, 10));
        end
        1: send(other_kind_word());
        default: begin
          instrument = chance(50) ? cluster : cluster + 8;
          send_book(instrument, random_book(5000, 50, 1, 100, 5));
        end
      endcase
    end
    ready_mode = READY_HIGH;
    drain(4000);
  endtask

  task automatic test_algebra();
    book_t a;
    book_t b;
    int s;
    int instrument;
    int slot;
    s = 40;

    // the worked example of the interface description, word for word
    send(96'h1010000c8003200000000001);
    send(96'h202103019000000200000000);
    if (model.items.size() != 1 || model.items[0].word != 96'h202103019000000200000000) begin
      fail("model does not acknowledge the example edge write");
    end
    send(96'h1020000000000000030000a2);
    if (model.items.size() != 1 || model.items[0].word != 96'h103000068000500000000002) begin
      fail("model does not give the example quote");
    end

    // spread S = A - 2B updated through B, checked in the model first
    send_edge_fields(42, 0, s, 41, 1'b1, 1'b0, 2, 1);
    a = make_book(200, 50, 202, 40);
    b = make_book(46, 8, 48, 10);
    send_book(41, a);
    send_book(42, b);
    if (model.items.size() != 1 || model.items[0].word !=
        book_word(s, make_book(104, 5, 110, 4), (tag_counter + 15) % 16)) begin
      fail("model does not give the spread example");
    end

    // the same spread one hop further: T = S + C at S, with ratios 3 and 4
    send_edge_fields(s, 0, 44, 43, 1'b0, 1'b0, 3, 4);
    send_book(43, make_book(-1000, 17, -990, 7));
    send_book(42, b);
    send_book(42, make_book(46, 9, 49, 11));

    // range limits on both sides
    send_edge_fields(50, 0, 52, 51, 1'b0, 1'b0, 1, 1);
    send_edge_fields(50, 1, 53, 51, 1'b1, 1'b1, 1, 1);
    send_edge_fields(50, 2, 54, 51, 1'b0, 1'b1, 4, 4);
    send_edge_fields(50, 3, 55, 51, 1'b1, 1'b0, 2, 3);
    for (int delta = -2; delta <= 2; delta++) begin
      send_book(51, make_book(PRICE_MAX / 2, 100, PRICE_MIN / 2, 100));
      send_book(50, make_book(PRICE_MAX - PRICE_MAX / 2 + delta, 100, PRICE_MIN - PRICE_MIN / 2 + delta, 100));
      send_book(51, make_book(PRICE_MAX / 8 + delta, 100, PRICE_MIN / 8 - delta, 100));
      send_book(50, make_book(PRICE_MIN / 8 + delta, 100, PRICE_MAX / 8 + delta, 100));
      send_book(51, make_book(PRICE_MAX, 65535, PRICE_MIN, 65535));
      send_book(50, make_book(PRICE_MIN, 65535, PRICE_MAX, 65535));
    end

    // empty sides and quantities rounded down
    for (int qty = 0; qty < 10; qty++) begin
      send_book(51, make_book(100, qty, 101, 9 - qty));
      send_book(50, make_book(200, 9 - qty, 203, qty));
    end
    drain(2000);

    // every sign and ratio, hop one and hop two, against wide prices
    for (instrument = 60; instrument < 68; instrument++) begin
      for (slot = 0; slot < 8; slot++) begin
        send_edge(instrument, slot, random_edge(instrument, 60, 8, 5, 5));
      end
    end
    for (int round = 0; round < 150; round++) begin
      instrument = random_range(60, 67);
      send_book(instrument, wide_book());
      if (round % 30 == 29) begin
        instrument = random_range(60, 67);
        slot = random_range(0, 7);
        send_edge(instrument, slot, random_edge(60, 60, 8, 5, 5));
      end
    end
    drain(4000);
  endtask

  task automatic test_prune();
    int u;
    int instrument;
    longint offered;
    u = 70;

    // all eight hop-one edges equal, so slots 1 to 7 are killed with their
    // groups, and neighbour 0 repeats one edge eight times. Killed paths take
    // credits at issue, so back-to-back updates keep the shortest interval
    // only if ranking returns those credits.
    for (int slot = 0; slot < 8; slot++) begin
      send_edge_fields(240, slot, 241, 242, 1'b0, 1'b1, 1, 1);
      send_edge_fields(241, slot, 243, 244, 1'b1, 1'b0, 1, 2);
    end
    send_book(242, random_book(3000, 20, 1, 100, 0));
    send_book(244, random_book(9000, 20, 1, 100, 0));
    drain(2000);
    wait_tables_free();
    stall_limit = INTERVAL_LIMIT;
    for (int round = 0; round < 24; round++) begin
      offered = last_accept_cycle;
      send_book(240, random_book(3000, 20, 1, 100, 0));
      if (model.live_count != 16) begin
        fail($sformatf("kill run with %0d live paths", model.live_count));
      end
      if (round > 0 && last_accept_cycle - offered > INTERVAL_LIMIT) begin
        fail($sformatf("update after a kill run taken %0d cycles after the one before",
                       last_accept_cycle - offered));
      end
    end
    stall_limit = 0;
    drain(2000);

    // hop-one edges with target U, leg U, a duplicate pair and an invalid
    // edge whose fields point at a live cluster
    send_edge_fields(u, 0, u, 71, 1'b0, 1'b0, 1, 1);
    send_edge_fields(u, 1, 72, u, 1'b0, 1'b0, 1, 1);
    send_edge_fields(u, 2, 73, 74, 1'b0, 1'b1, 1, 1);
    send_edge_fields(u, 3, 73, 74, 1'b0, 1'b1, 1, 1);
    send_edge(u, 4, edge_bits(75, 76, 1'b0, 1'b0, 1, 1) & 32'h7fffffff);
    send_edge_fields(u, 5, 77, 71, 1'b1, 1'b0, 1, 2);
    send_edge_fields(u, 6, 73, 74, 1'b0, 1'b1, 1, 2);
    send_edge_fields(u, 7, 77, 71, 1'b1, 1'b0, 1, 2);

    // neighbour edges with the intermediate as target, target U, leg U and duplicates
    for (int neighbour = 71; neighbour < 80; neighbour++) begin
      send_edge_fields(neighbour, 0, neighbour, 78, 1'b0, 1'b0, 1, 1);
      send_edge_fields(neighbour, 1, u, 78, 1'b0, 1'b0, 1, 1);
      send_edge_fields(neighbour, 2, 79, u, 1'b0, 1'b0, 1, 1);
      send_edge_fields(neighbour, 3, 81, 78, 1'b0, 1'b0, 1, 1);
      send_edge_fields(neighbour, 4, 81, 78, 1'b0, 1'b0, 1, 1);
      send_edge_fields(neighbour, 5, 82 + neighbour % 3, 79, 1'b1, 1'b0, 1, 1);
      send_edge_fields(neighbour, 6, 81, 78, 1'b0, 1'b0, 1, 1);
      send_edge_fields(neighbour, 7, 85, 71, 1'b0, 1'b1, 2, 1);
    end
    for (instrument = 71; instrument < 80; instrument++) begin
      send_book(instrument, random_book(3000, 20, 1, 100, 0));
    end
    for (int round = 0; round < 20; round++) begin
      send_book(u, random_book(3000, 20, 1, 100, 0));
      instrument = random_range(71, 79);
      send_book(instrument, random_book(3000, 20, 1, 100, 0));
    end
    drain(2000);

    // random pool with many self references and duplicates
    for (instrument = 90; instrument < 96; instrument++) begin
      for (int slot = 0; slot < 8; slot += 2) begin
        logic [31:0] bits;
        bits = random_edge(instrument, 90, 6, 30, 15);
        send_edge(instrument, slot, bits);
        if (chance(40)) begin
          bits = random_edge(instrument, 90, 6, 30, 15);
        end
        send_edge(instrument, slot + 1, bits);
      end
    end
    for (int round = 0; round < 120; round++) begin
      instrument = random_range(90, 95);
      send_book(instrument, random_book(1000, 30, 0, 60, 5));
    end
    drain(4000);
  endtask

  // hop-two slot 8 + h is issued in row r = (8 + h) / LANES. With pairing 0
  // rows 2m and 2m + 1 share their targets, with pairing 1 rows 2m + 1 and
  // 2m + 2, so every ranking slot outside the last row meets a path of
  // another leg and running ratio in the next issue cycle. That path sits
  // rotation lanes lower, because ranking keeps a merged candidate in the
  // lowest lane of its group.
  task automatic slot_pairs(int u, int first_target, int pairing, int rotation);
    for (int k = 0; k < 8; k++) begin
      send_edge_fields(u, k, u + 1 + k, 250, k[0], 1'b0, 1, 1);
    end
    for (int h = 0; h < 64; h++) begin
      int row;
      int second;
      int target;
      row = (8 + h) / LANES;
      second = (row + pairing) % 2;
      target = first_target + LANES * ((row + pairing) / 2) + ((8 + h) % LANES + rotation * second) % LANES;
      send_edge_fields(u + 1 + h / 8, h % 8, target, 251 + second, h[1], h[4], 1 + second, 1);
    end
    for (int round = 0; round < 12; round++) begin
      for (int leg = 250; leg < 253; leg++) begin
        send_book(leg, box_book(-2000, 2000, 0, 300, -2000, 2000, 0, 300));
      end
      send_book(u, random_book(random_range(-3000, 3000), 400, 0, 300, 0));
      if (model.live_count != 72) begin
        fail($sformatf("slot pairing update with %0d live paths", model.live_count));
      end
    end
    drain(4000);
  endtask

  task automatic test_ranking();
    int u;
    u = 110;

    // neighbour 7 reaches the first hop-one target late, once worse and once
    // better on the ask, and the next update takes that ranking slot first
    for (int slot = 0; slot < 8; slot++) begin
      send_edge_fields(u, slot, 111 + slot, 120 + slot, 1'b0, 1'b0, 1, 1);
    end
    send_edge_fields(118, 0, 111, 121, 1'b0, 1'b0, 1, 1);
    send_edge_fields(118, 1, 111, 122, 1'b0, 1'b1, 1, 1);
    send_edge_fields(118, 2, 112, 123, 1'b0, 1'b0, 1, 1);
    for (int slot = 0; slot < 8; slot++) begin
      send_edge_fields(u + 1, slot, 130 + slot, 120 + slot, 1'b0, 1'b0, 1, 1);
    end
    for (int instrument = 120; instrument < 128; instrument++) begin
      send_book(instrument, make_book(100 + instrument, 10, 110 + instrument, 10));
    end
    for (int round = 0; round < 16; round++) begin
      send_book(u, random_book(1000, 10, 1, 50, 0));
      send_book(u + 1, random_book(1000, 10, 1, 50, 0));
      send_book(u, random_book(1000, 10, 1, 50, 0));
    end
    drain(2000);

    // equal prices, and ties among four edges of one issue cycle to one target
    send_edge_fields(140, 0, 150, 141, 1'b0, 1'b0, 1, 1);
    send_edge_fields(140, 1, 150, 142, 1'b0, 1'b0, 1, 1);
    send_edge_fields(140, 2, 150, 143, 1'b0, 1'b0, 1, 1);
    send_edge_fields(140, 3, 151, 141, 1'b0, 1'b0, 1, 1);
    send_edge_fields(140, 4, 150, 144, 1'b0, 1'b0, 1, 1);
    send_edge_fields(140, 5, 151, 142, 1'b0, 1'b0, 1, 1);
    send_edge_fields(140, 6, 150, 141, 1'b1, 1'b1, 1, 1);
    send_edge_fields(140, 7, 151, 143, 1'b0, 1'b0, 1, 1);
    for (int round = 0; round < 24; round++) begin
      int price;
      price = random_range(90, 92);
      send_book(141, box_book(price, price, 1, 5, price + 2, price + 2, 1, 5));
      send_book(142, box_book(90, 92, 1, 5, 92, 94, 0, 5));
      send_book(143, box_book(price, price, 1, 5, price + 1, price + 2, 1, 5));
      send_book(144, box_book(90, 92, 0, 5, 92, 94, 1, 5));
      send_book(140, box_book(10, 10, 1, 9, 12, 12, 1, 9));
    end
    drain(2000);

    // few targets, many paths each, back to back
    for (int instrument = 160; instrument < 168; instrument++) begin
      for (int slot = 0; slot < 8; slot++) begin
        send_edge(instrument, slot, box_edge(160, 164, 164, 167, 30, 2));
      end
    end
    for (int instrument = 160; instrument < 168; instrument++) begin
      send_book(instrument, random_book(500, 6, 1, 40, 5));
    end
    for (int round = 0; round < 150; round++) begin
      int instrument;
      instrument = random_range(160, 167);
      send_book(instrument, random_book(500, 6, 1, 40, 5));
    end
    drain(4000);

    // every ranking slot of a hop-two path is met again one issue cycle later
    for (int rotation = 0; rotation < LANES; rotation++) begin
      slot_pairs(20, 212, 1, rotation);
      slot_pairs(170, 180, 0, rotation);
    end
  endtask

  // Ranking slots 21, 62 and 66 are first reached by hop-two paths of
  // neighbours 1, 6 and 7, in lanes 1, 2 and 2. After a high update, three
  // updates of the source make their candidates there worse than the last
  // update kept, its own or that of the other source, whose paths take the
  // same slots to other targets. They are quoted only if each update starts
  // afresh.
  localparam int FRESH_SOURCE = 60;
  localparam int FRESH_OTHER = 50;
  localparam int FRESH_LEG = 70;
  localparam int FRESH_TARGET = 90;

  task automatic fresh_paths(int source, int target, bit later_candidates);
    for (int k = 0; k < 8; k++) begin
      send_edge_fields(source, k, source + 1 + k, FRESH_LEG, 1'b0, 1'b0, 1, 1);
    end
    send_edge_fields(source + 2, 5, target, FRESH_LEG + 1, 1'b0, 1'b0, 1, 1);
    send_edge_fields(source + 7, 6, target + 1, FRESH_LEG + 1, 1'b0, 1'b0, 1, 1);
    send_edge_fields(source + 8, 2, target + 2, FRESH_LEG + 1, 1'b0, 1'b0, 1, 1);
    if (later_candidates) begin
      send_edge_fields(source + 3, 5, target, FRESH_LEG + 2, 1'b0, 1'b0, 1, 1);
      send_edge_fields(source + 8, 6, target + 1, FRESH_LEG + 2, 1'b0, 1'b0, 1, 1);
      send_edge_fields(source + 8, 7, target + 2, FRESH_LEG + 2, 1'b0, 1'b0, 1, 1);
    end
  endtask

  // the first candidate of each target must make a quote in the issue cycle of its slot
  task automatic send_fresh(int bid_price, int ask_price);
    int slots [3] = '{21, 62, 66};
    bit quoted;
    send_book(FRESH_SOURCE, make_book(bid_price, random_range(1, 50), ask_price, random_range(1, 50)));
    foreach (slots[k]) begin
      quoted = 1'b0;
      foreach (model.items[i]) begin
        if (!model.items[i].is_ack && model.items[i].word[91:84] == FRESH_TARGET + k &&
            model.items[i].issue_cycle == slots[k] / LANES + 2) begin
          quoted = 1'b1;
        end
      end
      if (!quoted) begin
        fail($sformatf("fresh start update makes no quote for target %0d from ranking slot %0d", FRESH_TARGET + k,
                       slots[k]));
      end
    end
  endtask

  task automatic test_fresh_start();
    fresh_paths(FRESH_SOURCE, FRESH_TARGET, 1'b1);
    fresh_paths(FRESH_OTHER, FRESH_TARGET + 3, 1'b0);
    for (int round = 0; round < 8; round++) begin
      int base;
      base = random_range(-2000, 2000);
      for (int leg = FRESH_LEG; leg < FRESH_LEG + 3; leg++) begin
        send_book(leg, box_book(90, 110, 5, 60, 120, 140, 5, 60));
      end

      // worse on both sides than the update before
      send_book(FRESH_SOURCE, make_book(base + 300, 40, base + 310, 40));
      send_fresh(base + random_range(0, 200), base + 510 + random_range(0, 200));

      // worse than what the other source left in the same slots
      send_book(FRESH_OTHER, make_book(base + 5000, 40, base - 5000, 40));
      send_fresh(base + 100, base + 400);

      // the first candidates have an empty side, where the later ones are
      // worse than the update before kept
      send_book(FRESH_LEG + 1, round % 2 == 0 ? box_book(90, 110, 0, 0, 120, 140, 5, 60)
                                              : box_book(90, 110, 5, 60, 120, 140, 0, 0));
      send_fresh(base, base + 610);
    end
    drain(2000);
  endtask

  // eight improving hop-one paths and their neighbours against an empty table
  task automatic configure_fan(int u);
    for (int slot = 0; slot < 8; slot++) begin
      send_edge_fields(u, slot, u + 1 + slot, u + 20 + slot, 1'b0, 1'b0, 1, 1);
    end
    for (int neighbour = 0; neighbour < 8; neighbour++) begin
      for (int slot = 0; slot < 8; slot++) begin
        send_edge_fields(u + 1 + neighbour, slot, u + 30 + (neighbour * 3 + slot) % 24, u + 20 + (slot + 2) % 8,
                         slot[0], 1'b0, 1, 1);
      end
    end
    for (int leg = 0; leg < 8; leg++) begin
      send_book(u + 20 + leg, random_book(2000, 10, 1, 300, 0));
    end
  endtask

  task automatic test_egress();
    int u;
    u = 170;
    release_time = 0.0;
    configure_fan(u);
    drain(2000);

    // out_ready toggling
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int round = 0; round < 12; round++) begin
      send_book(u, random_book(1000, 10, 1, 300, 0));
    end

    // out_ready held low until queue and FIFO fill, issue pauses and the link stalls
    ready_mode = READY_LOW;
    longest_stall = 0;
    release_time = $realtime + 700 * oe_period;
    for (int round = 0; round < 12; round++) begin
      send_book(u, random_book(1000, 10, 1, 300, 0));
    end
    while ($realtime < release_time) begin
      cycles(1);
    end
    if (longest_stall < 100) begin
      fail($sformatf("link never stalled with out_ready low (longest stall %0d cycles)", longest_stall));
    end
    if (transfer_count == 0) begin
      fail("no transfer at all");
    end

    // released, then toggling again
    ready_mode = READY_HIGH;
    drain(6000);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int round = 0; round < 10; round++) begin
      send_book(u, random_book(1000, 10, 1, 300, 0));
    end
    ready_mode = READY_HIGH;
    drain(4000);

    // one quote an update against a stopped egress, so lead quotes fill the
    // FIFO, the next waits in the lead register and later ones queue
    send_edge_fields(240, 0, 241, 242, 1'b0, 1'b0, 1, 1);
    send_book(242, random_book(1000, 10, 1, 300, 0));
    drain(1000);
    release_time = 1.0e12;
    ready_mode = READY_LOW;
    for (int round = 0; round < 16; round++) begin
      send_book(240, random_book(1000, 10, 1, 300, 0));
    end
    cycles(4 * INTERVAL_LIMIT);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int round = 0; round < 6; round++) begin
      send_book(240, random_book(1000, 10, 1, 300, 0));
      send_book(u, random_book(1000, 10, 1, 300, 0));
    end
    ready_mode = READY_HIGH;
    drain(4000);
  endtask

  task automatic test_heavy();
    int u;
    u = 170;
    configure_fan(u);
    drain(2000);
    settle();
    timing_leads = 1'b1;
    for (int round = 0; round < 40; round++) begin
      send_book(u, random_book(1000, 10, 1, 300, 0));
      if (model.quote_count < 24) begin
        fail($sformatf("heavy update makes only %0d quotes", model.quote_count));
      end
      cycles(20);
      wait_backlog(16, 2000);
    end
    drain(4000);
    report_latency();
    if (overtakes == 0) begin
      fail("no lead quote overtook the queued quotes of an earlier update");
    end
  endtask

  // the source reaches 72 targets of its own, so every path of every update
  // improves its target and makes a quote, far more than the egress moves.
  // The model queues all quotes of an update at acceptance, so the backlog
  // then holds that update, the words behind the credits (8 x LANES), the
  // last issue cycle of the update before, the FIFO and the output register.
  localparam int LOAD_SOURCE = 1;
  localparam int LOAD_LEG = 10;
  localparam int LOAD_TARGET = 16;
  localparam int LOAD_QUOTES = 72;
  localparam int LOAD_UPDATES = 60;
  localparam int LOAD_WARMUP = 10;
  localparam int LOAD_BACKLOG = LOAD_QUOTES + 9 * LANES + 9;

  task automatic test_egress_load();
    int quotes_before;
    int transfers_before;
    int overtakes_before;
    int backlog;
    int worst_backlog;
    int window_quotes;
    real interval;

    for (int slot = 0; slot < 8; slot++) begin
      send_edge_fields(LOAD_SOURCE, slot, LOAD_SOURCE + 1 + slot, LOAD_LEG, 1'b0, 1'b0, 1, 1);
      for (int next = 0; next < 8; next++) begin
        send_edge_fields(LOAD_SOURCE + 1 + slot, next, LOAD_TARGET + 8 * slot + next, LOAD_LEG + 1, next[0],
                         next[1], 1 + next % 2, 1);
      end
    end
    send_book(LOAD_LEG, random_book(300, 5, 100, 300, 0));
    send_book(LOAD_LEG + 1, random_book(200, 5, 100, 300, 0));
    drain(4000);
    settle();

    // updates back to back with out_ready high
    ready_mode = READY_HIGH;
    clear_lead_timing();
    timing_leads = 1'b1;
    longest_stall = 0;
    measure_updates = 0;
    worst_backlog = 0;
    quotes_before = quote_sum;
    transfers_before = transfer_count;
    overtakes_before = overtakes;
    for (int i = 0; i < LOAD_UPDATES; i++) begin
      if (i == LOAD_WARMUP) begin
        measure_on = 1'b1;
      end
      send_book(LOAD_SOURCE, random_book(1000, 10, 2, 300, 0));
      if (model.quote_count != LOAD_QUOTES) begin
        fail($sformatf("loaded update makes %0d quotes, not %0d", model.quote_count, LOAD_QUOTES));
      end
      backlog = required_count();
      if (backlog > worst_backlog) begin
        worst_backlog = backlog;
      end
    end
    measure_on = 1'b0;
    drain(20000);
    cycles(100);

    // figures of the window after the warm-up
    if (measure_updates < 2 || latency_count == 0) begin
      fail("too few loaded updates measured");
      return;
    end
    interval = real'(measure_last - measure_first) / (measure_updates - 1);
    window_quotes = measure_last_transfers - measure_first_transfers;
    $display("FIGURE egress_load_update_interval_cycles%s %0.2f", figure_suffix, interval);
    $display("FIGURE egress_load_quotes_per_cycle%s %0.3f", figure_suffix,
             real'(window_quotes) / (measure_last - measure_first));
    $display("FIGURE egress_load_quotes_per_oe_cycle%s %0.3f", figure_suffix,
             real'(window_quotes) / (measure_last_oe - measure_first_oe));
    $display("FIGURE egress_load_lead_latency_cycles%s %0.2f", figure_suffix, worst_latency);
    $display("%0d quotes left in %0d cycles (%0d oe_clk cycles) of %0d update intervals, %0d made in them",
             window_quotes, measure_last - measure_first, measure_last_oe - measure_first_oe, measure_updates - 1,
             LOAD_QUOTES * (measure_updates - 1));
    $display("lead quote after %0.2f cycles on average and at most %0.2f, over %0d updates",
             latency_sum / latency_count, worst_latency, latency_count);
    $display("%0d lead quotes overtook, longest in_ready low %0d cycles, worst backlog %0d quotes (bound %0d)",
             overtakes - overtakes_before, longest_stall, worst_backlog, LOAD_BACKLOG);

    // the egress sets the pace, nothing is lost or sent twice, and leads overtake
    if (interval <= INTERVAL_LIMIT) begin
      fail($sformatf("update interval %0.2f cycles under load, so the egress was never the limit", interval));
    end
    if (transfer_count - transfers_before != quote_sum - quotes_before) begin
      fail($sformatf("%0d quotes transferred for %0d made", transfer_count - transfers_before,
                     quote_sum - quotes_before));
    end
    if (worst_backlog > LOAD_BACKLOG) begin
      fail($sformatf("%0d quotes held in the block, bound %0d", worst_backlog, LOAD_BACKLOG));
    end
    if (overtakes - overtakes_before < LOAD_UPDATES / 2) begin
      fail($sformatf("only %0d lead quotes overtook the quotes of earlier updates", overtakes - overtakes_before));
    end
  endtask

  // a few edges and legs that make quotes at hop one and hop two
  task automatic configure_small(int u);
    configure_small_edges(u);
    configure_small_legs(u);
  endtask

  task automatic configure_small_edges(int u);
    send_edge_fields(u, 0, u + 1, u + 5, 1'b0, 1'b0, 1, 1);
    send_edge_fields(u, 1, u + 2, u + 6, 1'b0, 1'b1, 1, 1);
    send_edge_fields(u, 2, u + 3, u + 5, 1'b1, 1'b0, 1, 1);
    send_edge_fields(u + 1, 0, u + 4, u + 6, 1'b0, 1'b0, 1, 1);
  endtask

  task automatic configure_small_legs(int u);
    send_book(u + 5, random_book(300, 5, 1, 50, 0));
    send_book(u + 6, random_book(200, 5, 1, 50, 0));
  endtask

  task automatic test_reset_core();
    int u;
    int clears_before;
    int words_before;
    u = 200;
    clears_before = clear_checks;
    words_before = first_cycle_words;
    ready_mode = READY_HIGH;
    for (int round = 0; round < 48; round++) begin
      real offset;
      int resets;

      // cleared legs make no quote, though edges are written again
      configure_small_edges(u);
      send_book(u, random_book(1000, 10, 1, 50, 0));
      configure_small_legs(u);
      drain(500);
      settle();
      if (round % 4 == 3) begin
        ready_mode = READY_RANDOM;
        ready_percent = 30;
      end

      // the sweep steps across every clk and oe_clk phase of one transfer
      send_book(u, random_book(1000, 10, 1, 50, 0));
      offset = 0.3 + round * 0.413;
      resets = core_resets;
      start_core_reset(offset - ($realtime - last_accept_time), CORE_RESET_CYCLES * clk_period);
      for (int i = 0; i < round % 3; i++) begin
        send_book(u, random_book(1000, 10, 1, 50, 0));
      end

      // the first word offered is taken in the first cycle of in_ready
      wait_core_reset(resets + 1);
      send_edge_fields(u + 1, 1, u + 7, u + 5, 1'b0, 1'b0, 1, 1);
      if (clear_counting) begin
        fail("word taken before the table clear ended");
      end
      ready_mode = READY_HIGH;
      drain(500);
    end
    if (clear_checks - clears_before < 48) begin
      fail($sformatf("only %0d table clears seen", clear_checks - clears_before));
    end
    if (first_cycle_words - words_before != clear_checks - clears_before) begin
      fail($sformatf("a word offered at only %0d of %0d returns of in_ready", first_cycle_words - words_before,
                     clear_checks - clears_before));
    end
  endtask

  task automatic test_reset_oe();
    int u;
    longint offered;
    int early_rounds;
    int early_repeats;
    int late_rounds;
    int late_repeats;
    int resets_before;
    int accepts_before;
    int reads_before;
    u = 210;
    resets_before = oe_resets;
    accepts_before = oe_window_accepts;
    reads_before = first_cycle_reads;
    configure_small(u);
    drain(500);
    for (int round = 0; round < 24; round++) begin
      real offset;
      int resets;

      // an acknowledgement pending at the reset, or just transferred
      if (round % 3 == 0) begin
        ready_mode = READY_LOW;
        send_edge_fields(u + 1, 1, u + 7 + round % 2, u + 5, 1'b0, 1'b0, 1, 1);
        cycles(random_range(4, 20));
      end else if (round % 3 == 1) begin
        int acks;
        acks = ack_count;
        send_edge_fields(u + 1, 1, u + 7 + round % 2, u + 5, 1'b0, 1'b0, 1, 1);
        while (ack_count == acks) begin
          cycles(1);
        end
        cycles(random_range(0, 3));
      end

      // in mid-traffic, swept across the phases of a transfer
      cycles(INTERVAL_LIMIT);
      send_book(u, random_book(1000, 10, 1, 50, 0));
      offset = 0.2 + round * 0.587;
      resets = oe_resets;
      start_oe_reset(offset - ($realtime - last_accept_time), OE_RESET_CYCLES * oe_period);
      send_book(u, random_book(1000, 10, 1, 50, 0));
      wait_oe_reset(resets + 1);
      ready_mode = READY_HIGH;

      // book updates are still taken; an edge write waits at the ingress
      send_book(u, random_book(1000, 10, 1, 50, 0));
      send_edge_fields(u + 1, 2, u + 8, u + 6, 1'b1, 1'b0, 1, 1);
      send_book(u, random_book(1000, 10, 1, 50, 0));
      drain(800);
    end

    // oe_rst_n just after an acknowledgement left, while its transfer report
    // is still crossing back. Falling before the next clk edge, the reset
    // reaches the core no later than the report, so the acknowledgement is
    // sent again. The update and the held edge write behind it check that
    // the repeat still leaves first.
    early_rounds = 0;
    early_repeats = 0;
    late_rounds = 0;
    late_repeats = 0;
    ready_mode = READY_HIGH;
    for (int round = 0; round < RESEND_ROUNDS; round++) begin
      int acks;
      int resets;
      int repeats;
      int gap_ps;
      int delay_ps;
      bit early;
      real transfer;
      acks = ack_count;
      resets = oe_resets;
      repeats = ack_repeats;
      send_edge_fields(u + 1, 1, u + 7 + round % 2, u + 5, 1'b0, 1'b0, 1, 1);
      wait (ack_count != acks);
      transfer = $realtime;
      gap_ps = int'((next_clk_rise(transfer) - transfer) * 1000.0);
      if (round < 8) begin
        delay_ps = gap_ps * (round % 4 + 1) / 5;
      end else begin
        delay_ps = gap_ps + int'(clk_period * 1000.0) * (2 * (round - 8) + 1) / 4;
      end
      if (delay_ps < 1) begin
        delay_ps = 1;
      end
      start_oe_reset(delay_ps / 1000.0, OE_RESET_CYCLES * oe_period);
      wait_oe_reset(resets + 1);
      early = oe_reset_time < ack_first_edge;
      send_book(u, random_book(1000, 10, 1, 50, 0));
      send_edge_fields(u + 1, 2, u + 8, u + 6, 1'b1, 1'b0, 1, 1);
      send_book(u, random_book(1000, 10, 1, 50, 0));
      drain(800);
      if (early) begin
        early_rounds++;
        early_repeats += ack_repeats - repeats;
      end else begin
        late_rounds++;
        late_repeats += ack_repeats - repeats;
      end
    end
    $display("acknowledgement sent again in %0d of %0d rounds with oe_rst_n before the next clk edge, %0d of %0d later",
             early_repeats, early_rounds, late_repeats, late_rounds);
    if (early_repeats == 0) begin
      fail($sformatf("no acknowledgement sent again in %0d rounds with oe_rst_n ahead of its report", early_rounds));
    end

    // the core leaves the order-entry reset at the fourth clk edge after
    // oe_rst_n rises, and a quote of issue cycle c is made at the fifth edge
    // after its update was taken plus c. With oe_rst_n rising just after
    // the d-th edge from the acceptance, exactly the quotes of issue cycles
    // below d are dropped.
    ready_mode = READY_HIGH;
    for (int delay = 0; delay < 6; delay++) begin
      int update;
      drain(800);
      wait_tables_free();
      assert_oe_reset();
      cycles(OE_RESET_CYCLES * 2);
      send_book(u, random_book(1000, 10, 1, 50, 0));
      update = accept_time.size() - 1;
      repeat (delay) @(posedge clk);
      #0.2;
      release_oe_reset();
      for (int i = expected.size() - 1; i >= 0; i--) begin
        if (expected[i].update == update) begin
          if (expected[i].issue_cycle < delay) begin
            expected.delete(i);
          end else begin
            expected[i].droppable = 1'b0;
          end
        end
      end
      drain(800);
    end

    // admission ignores oe_rst_n: with the tables free an update is taken
    // in the first cycle it is offered, else one interval after the last
    wait_tables_free();
    start_oe_reset(0.1, OE_RESET_CYCLES * oe_period);
    wait (oe_rst_n === 1'b0);
    cycles(1);
    offered = clk_cycles;
    send_book(u, random_book(1000, 10, 1, 50, 0));
    if (oe_rst_n !== 1'b0 || last_accept_cycle != offered + 1) begin
      fail($sformatf("book update with idle tables taken %0d cycles after the offer during oe_rst_n",
                     last_accept_cycle - offered));
    end
    drain(800);

    // three updates in one long oe_rst_n
    wait_tables_free();
    start_oe_reset(0.1, 40 * oe_period);
    wait (oe_rst_n === 1'b0);
    cycles(1);
    stall_limit = INTERVAL_LIMIT;
    for (int i = 0; i < 3; i++) begin
      offered = last_accept_cycle;
      send_book(u, random_book(1000, 10, 1, 50, 0));
      if (i > 0 && last_accept_cycle - offered > INTERVAL_LIMIT) begin
        fail($sformatf("book update taken %0d cycles after the one before during oe_rst_n",
                       last_accept_cycle - offered));
      end
    end
    stall_limit = 0;
    if (oe_rst_n !== 1'b0) begin
      fail("book updates not taken during oe_rst_n");
    end
    drain(800);
    if (oe_window_accepts - accepts_before < 4) begin
      fail($sformatf("only %0d words taken during oe_rst_n", oe_window_accepts - accepts_before));
    end
    if (first_cycle_reads - reads_before < (oe_resets - resets_before) / 2) begin
      fail($sformatf("out_ready high at only %0d of %0d oe_rst_n releases", first_cycle_reads - reads_before,
                     oe_resets - resets_before));
    end
  endtask

  task automatic test_reset_both();
    int u;
    int clears_before;
    int words_before;
    int resets_before;
    int reads_before;
    u = 220;
    clears_before = clear_checks;
    words_before = first_cycle_words;
    resets_before = oe_resets;
    reads_before = first_cycle_reads;
    for (int round = 0; round < 16; round++) begin
      real lead;
      int resets;
      int count;
      int instrument;
      configure_small(u);
      fill_pool(u + 10, 2, 10, 10);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      count = random_range(1, 4);
      for (int i = 0; i < count; i++) begin
        instrument = chance(50) ? u : u + 10 + random_range(0, 1);
        send_book(instrument, random_book(1000, 10, 1, 50, 5));
      end

      // together, or overlapping in either order
      resets = core_resets;
      lead = random_range(0, 1000) / 100.0;
      case (round % 4)
        0: begin
          start_core_reset(0.1, CORE_RESET_CYCLES * clk_period);
          start_oe_reset(0.1, OE_RESET_CYCLES * oe_period);
        end
        1: begin
          start_core_reset(0.1, CORE_RESET_CYCLES * clk_period);
          start_oe_reset(0.1 + lead * 0.7, OE_RESET_CYCLES * oe_period);
        end
        2: begin
          start_oe_reset(0.1, OE_RESET_CYCLES * oe_period);
          start_core_reset(0.1 + lead, CORE_RESET_CYCLES * clk_period);
        end
        default: begin
          start_core_reset(lead, CORE_RESET_CYCLES * clk_period);
          start_oe_reset(lead, OE_RESET_CYCLES * oe_period);
        end
      endcase
      send_book(u, random_book(1000, 10, 1, 50, 0));
      wait_core_reset(resets + 1);
      ready_mode = READY_HIGH;

      // the first word after the clear is a book update or an edge write
      if (round % 2 == 1) begin
        send_book(u + 5, random_book(300, 5, 1, 50, 0));
      end
      send_edge_fields(u + 1, 1, u + 7, u + 5, 1'b0, 1'b0, 1, 1);
      drain(800);
    end
    configure_small(u);
    for (int i = 0; i < 20; i++) begin
      send_book(u, random_book(1000, 10, 1, 50, 0));
    end
    drain(1000);
    if (first_cycle_words - words_before != clear_checks - clears_before) begin
      fail($sformatf("a word offered at only %0d of %0d returns of in_ready", first_cycle_words - words_before,
                     clear_checks - clears_before));
    end
    if (first_cycle_reads - reads_before < (oe_resets - resets_before) / 2) begin
      fail($sformatf("out_ready high at only %0d of %0d oe_rst_n releases", first_cycle_reads - reads_before,
                     oe_resets - resets_before));
    end
  endtask

  task automatic test_random();
    int base;
    int instrument;
    int slot;
    base = 230;
    fill_pool(base, 10, 10, 10);
    for (instrument = base; instrument < base + 10; instrument++) begin
      send_book(instrument, random_book(random_range(-500, 500), 30, 0, 80, 5));
    end
    for (int round = 0; round < random_rounds; round++) begin
      if (round % 50 == 0) begin
        ready_mode = random_range(0, 1);
        ready_percent = random_range(20, 90);
      end
      instrument = base + random_range(0, 9);
      case (random_range(0, 19))
        0, 1: begin
          slot = random_range(0, 7);
          send_edge(instrument, slot, random_edge(base, base, 10, 10, 10));
        end
        2: send(other_kind_word());
        3: send_book(instrument, wide_book());
        default: send_book(instrument, random_book(random_range(-500, 500), 30, 0, 80, 5));
      endcase
      if (chance(10)) begin
        cycles(random_range(1, 30));
      end
    end
    ready_mode = READY_HIGH;
    drain(6000);
  endtask

  // figures

  task automatic report_interval(bit check);
    real interval;
    if (measure_updates < 2) begin
      fail("too few updates measured");
      return;
    end
    interval = real'(measure_last - measure_first) / (measure_updates - 1);
    $display("FIGURE update_interval_cycles %0.2f", interval);
    if (check && interval > INTERVAL_LIMIT) begin
      fail($sformatf("update interval %0.2f cycles, limit %0d", interval, INTERVAL_LIMIT));
    end
  endtask

  task automatic report_latency();
    if (latency_count == 0) begin
      fail("no hop-one lead quote timed");
      return;
    end
    $display("FIGURE one_hop_latency_cycles %0.2f", worst_latency);
    $display("%0d updates timed, %0d with a lead quote after issue cycle 0", latency_count, late_leads);
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("one-hop latency %0.2f cycles in %0d of %0d updates, limit %0.0f", worst_latency,
                     late_updates, latency_count, LATENCY_LIMIT));
    end
  endtask

  // run

  // the sign-off command takes at most twelve runs, so one run can chain
  // tests as +test=first+second, each with random numbers of its own, and
  // a test named as name@200 runs with oe_clk's period 200 ppm long
  function automatic void split_tests(string text);
    int start;
    start = 0;
    test_list.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == "+") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic int unsigned seed_random(string name);
    int unsigned hash;
    hash = 2166136261;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ int'(name[i])) * 16777619;
    end
    random_state = hash ^ (seed * 2654435761);
    if (random_state == 0) begin
      random_state = 1;
    end
    return hash;
  endfunction

  function automatic void parse_test(string element, output string name, output int ppm, output bit variant);
    name = element;
    ppm = 0;
    variant = 1'b0;
    for (int i = 0; i < element.len(); i++) begin
      if (element.getc(i) == "@") begin
        name = element.substr(0, i - 1);
        if (element.getc(i + 1) == "-") begin
          ppm = -element.substr(i + 2, element.len() - 1).atoi();
        end else begin
          ppm = element.substr(i + 1, element.len() - 1).atoi();
        end
        variant = 1'b1;
      end
    end
  endfunction

  function automatic void name_oe_clock(int ppm, bit variant);
    oe_variant = variant;
    if (!variant) begin
      figure_suffix = "";
    end else if (ppm < 0) begin
      figure_suffix = $sformatf("_oe_minus_%0dppm", -ppm);
    end else begin
      figure_suffix = $sformatf("_oe_plus_%0dppm", ppm);
    end
  endfunction

  // a variant starts at a random oe_clk phase
  task automatic set_oe_clock(int ppm, bit variant);
    name_oe_clock(ppm, variant);
    oe_period_next = OE_PERIOD_NS * (1.0 + ppm * 1.0e-6);
    if (oe_period_next != oe_period || variant) begin
      oe_pause = random_range(0, 999) / 1000.0 * oe_period_next;
      oe_switch = 1'b1;
      wait (!oe_switch);
      cycles(2);
    end
  endtask

  task automatic begin_test();
    test_updates = 0;
    test_first_update = 0;
    test_last_update = 0;
    test_first_cycle = clk_cycles;
    test_first_quotes = quote_transfers;
    clear_phases();
  endtask

  // the update interval and quote rate of a variant are figures, and its
  // oe_clk edges must have met clk at every phase
  task automatic end_test(string name);
    real interval;
    real rate;
    int offsets;
    int gap;
    interval = test_updates > 1 ? real'(test_last_update - test_first_update) / (test_updates - 1) : 0.0;
    rate = real'(quote_transfers - test_first_quotes) / (clk_cycles - test_first_cycle);
    phase_span(offsets, gap);
    $display("%s, oe_clk %0.7f ns: update interval %0.2f cycles, %0.3f quotes a cycle", name, oe_period, interval,
             rate);
    $display("%s: oe_clk edges at %0d offsets from clk, largest gap %0d ps", name, offsets, gap);
    if (oe_variant) begin
      if (name != "egress_load") begin
        $display("FIGURE %s_update_interval_cycles%s %0.2f", name, figure_suffix, interval);
        $display("FIGURE %s_quotes_per_cycle%s %0.3f", name, figure_suffix, rate);
      end
      if (gap > PHASE_GAP_LIMIT_PS) begin
        fail($sformatf("%s: oe_clk phase not swept, largest gap %0d ps between %0d offsets, limit %0d ps", name, gap,
                       offsets, PHASE_GAP_LIMIT_PS));
      end
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "dense": test_dense();
      "config": test_config();
      "algebra": test_algebra();
      "prune": test_prune();
      "ranking": test_ranking();
      "fresh_start": test_fresh_start();
      "egress": test_egress();
      "heavy": test_heavy();
      "egress_load": test_egress_load();
      "reset_core": test_reset_core();
      "reset_oe": test_reset_oe();
      "reset_both": test_reset_both();
      "random": test_random();
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
  endtask

  initial begin
    int unsigned hash;
    real limit_ns;
    string name;
    int ppm;
    bit variant;

    rst_n = 1'b0;
    oe_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    error_count = 0;
    expected.delete();
    clear_lead_timing();
    timing_leads = 1'b0;
    accept_count = 0;
    update_count = 0;
    quote_sum = 0;
    measure_on = 1'b0;
    measure_updates = 0;
    measure_first = 0;
    measure_last = 0;
    measure_first_transfers = 0;
    measure_last_transfers = 0;
    measure_first_oe = 0;
    measure_last_oe = 0;
    clk_cycles = 0;
    oe_cycles = 0;
    last_accept_time = 0.0;
    last_accept_cycle = 0;
    oe_window_accepts = 0;
    stall_cycles = 0;
    longest_stall = 0;
    stall_limit = 0;
    epoch = 0;
    core_resets = 0;
    oe_resets = 0;
    core_reset_time = 0.0;
    late_old_items = 0;
    oe_window = 1'b0;
    oe_window_end = 0.0;
    oe_reset_since_edge = 1'b0;
    checks_on = 1'b0;
    clear_counting = 1'b0;
    clear_cycles_seen = 0;
    clear_checks = 0;
    first_cycle_words = 0;
    oe_release_edges = 0;
    first_cycle_reads = 0;
    oe_reset_time = 0.0;
    ack_first_edge = 0.0;
    ack_edge_pending = 1'b0;
    oe_switch = 1'b0;
    oe_pause = 0.0;
    last_clk_rise = 0.0;
    last_ack_word = '0;
    last_ack_time = 0.0;
    last_ack_valid = 1'b0;
    repeat_ack_word = '0;
    repeat_ack_allowed = 1'b0;
    ack_repeats = 0;
    ack_count = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    release_time = 1.0e12;
    hold_pending = 1'b0;
    hold_word = '0;
    transfer_count = 0;
    quote_transfers = 0;
    overtakes = 0;
    dropped = 0;
    tag_counter = 0;
    config_tag = 4660;
    gap_cycles = 0;

    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("gap=%d", gap_cycles)) begin
    end
    random_rounds = 400;
    if ($value$plusargs("rounds=%d", random_rounds)) begin
    end
    verbose = $test$plusargs("verbose");
    split_tests(test_name);
    hash = seed_random(test_list[0]);
    parse_test(test_list[0], name, ppm, variant);
    oe_period = OE_PERIOD_NS * (1.0 + ppm * 1.0e-6);
    oe_phase = ((hash + seed * 7919) % 997) / 997.0 * oe_period;
    model = new(LANES);

    // power-up with both resets together
    checks_on = 1'b0;
    #1.0;
    checks_on = 1'b1;
    #(12 * 1.2412);
    rst_n = 1'b1;
    #(3.3);
    oe_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    wait_in_ready(400);

    limit_ns = 200000.0 + random_rounds * 100.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
        stop_failed();
      end
    join_none

    foreach (test_list[i]) begin
      parse_test(test_list[i], name, ppm, variant);
      if (i > 0) begin
        hash = seed_random(test_list[i]);
        set_oe_clock(ppm, variant);
      end else begin
        name_oe_clock(ppm, variant);
      end
      begin_test();
      run_test(name);
      end_test(name);
    end

    // quiet tail, where nothing more may leave
    ready_mode = READY_HIGH;
    drain(4000);
    cycles(100);
    if (required_count() != 0) begin
      fail("outputs missing at the end");
    end
    if (error_count != 0) begin
      stop_failed();
    end
    summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
