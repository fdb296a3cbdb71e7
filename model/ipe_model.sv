`timescale 1ns/1ps

package ipe_model_pkg;

  localparam int PRICE_MAX = 8388607;
  localparam int PRICE_MIN = -8388608;
  localparam int PATH_SLOTS = 72;

  typedef struct {
    int bid_price;
    int bid_qty;
    int ask_price;
    int ask_qty;
  } book_t;

  typedef struct {
    logic [95:0] word;
    bit          is_ack;
    bit          lead;
    int          issue_cycle;
  } item_t;

  typedef struct {
    bit       valid;
    bit       live;
    bit       killed;
    int       target;
    int       leg;
    bit       running_negative;
    bit       leg_negative;
    int       running_ratio;
    int       leg_ratio;
    bit [21:0] fields;
    int       issue_cycle;
    int       lane;
  } path_t;

  function automatic int price_field(logic [23:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic logic [95:0] book_word(int instrument, book_t book, int tag);
    logic [95:0] word;
    word = '0;
    word[95:92] = 4'h1;
    word[91:84] = instrument[7:0];
    word[83:60] = book.bid_price[23:0];
    word[59:44] = book.bid_qty[15:0];
    word[43:20] = book.ask_price[23:0];
    word[19:4] = book.ask_qty[15:0];
    word[3:0] = tag[3:0];
    return word;
  endfunction

  function automatic logic [31:0] edge_bits(int target, int leg, bit running_negative, bit leg_negative,
                                            int running_ratio, int leg_ratio);
    logic [31:0] bits;
    bits = '0;
    bits[31] = 1'b1;
    bits[30:23] = target[7:0];
    bits[22:15] = leg[7:0];
    bits[14] = running_negative;
    bits[13] = leg_negative;
    bits[12:11] = 2'(running_ratio - 1);
    bits[10:9] = 2'(leg_ratio - 1);
    return bits;
  endfunction

  function automatic logic [95:0] edge_write_word(int instrument, int slot, logic [31:0] edge_value, int config_tag);
    logic [95:0] word;
    word = '0;
    word[95:92] = 4'h2;
    word[91:84] = instrument[7:0];
    word[83:81] = slot[2:0];
    word[80:49] = edge_value;
    word[48:33] = config_tag[15:0];
    return word;
  endfunction

  // one side of an implied price, empty when qty is 0
  function automatic void implied_side(input int running_price, input int running_qty, input int running_ratio,
                                       input int leg_price, input int leg_qty, input int leg_ratio,
                                       output int price, output int qty);
    int running_term;
    int leg_term;
    int sum;
    running_term = running_qty / running_ratio;
    leg_term = leg_qty / leg_ratio;
    sum = running_ratio * running_price + leg_ratio * leg_price;
    if (running_term == 0 || leg_term == 0 || sum > PRICE_MAX || sum < PRICE_MIN) begin
      price = 0;
      qty = 0;
    end else begin
      price = sum;
      qty = running_term < leg_term ? running_term : leg_term;
    end
  endfunction

  function automatic book_t implied_book(book_t running, book_t leg, path_t path);
    book_t result;
    int running_price;
    int running_qty;
    int leg_price;
    int leg_qty;

    running_price = path.running_negative ? -running.ask_price : running.bid_price;
    running_qty = path.running_negative ? running.ask_qty : running.bid_qty;
    leg_price = path.leg_negative ? -leg.ask_price : leg.bid_price;
    leg_qty = path.leg_negative ? leg.ask_qty : leg.bid_qty;
    implied_side(running_price, running_qty, path.running_ratio, leg_price, leg_qty, path.leg_ratio,
                 result.bid_price, result.bid_qty);

    running_price = path.running_negative ? -running.bid_price : running.ask_price;
    running_qty = path.running_negative ? running.bid_qty : running.ask_qty;
    leg_price = path.leg_negative ? -leg.bid_price : leg.ask_price;
    leg_qty = path.leg_negative ? leg.bid_qty : leg.ask_qty;
    implied_side(running_price, running_qty, path.running_ratio, leg_price, leg_qty, path.leg_ratio,
                 result.ask_price, result.ask_qty);
    return result;
  endfunction

  class ipe_model;
    int lanes;
    book_t book [256];
    logic [31:0] adjacency [256][8];
    item_t items [$];
    path_t paths [PATH_SLOTS];
    book_t results [PATH_SLOTS];
    int live_count;
    int quote_count;

    function new(int lanes_value);
      lanes = lanes_value;
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < 256; i++) begin
        book[i] = '{0, 0, 0, 0};
        for (int j = 0; j < 8; j++) begin
          adjacency[i][j] = '0;
        end
      end
      items.delete();
    endfunction

    function int issue_cycle_of(int slot);
      return slot < 8 ? slot / lanes : slot / lanes + 2;
    endfunction

    function int last_issue_cycle();
      return 71 / lanes + 2;
    endfunction

    function path_t decode_path(logic [31:0] bits, int slot);
      path_t path;
      path.valid = bits[31];
      path.target = int'(bits[30:23]);
      path.leg = int'(bits[22:15]);
      path.running_negative = bits[14];
      path.leg_negative = bits[13];
      path.running_ratio = int'(bits[12:11]) + 1;
      path.leg_ratio = int'(bits[10:9]) + 1;
      path.fields = bits[30:9];
      path.issue_cycle = issue_cycle_of(slot);
      path.lane = slot % lanes;
      path.live = 1'b0;
      path.killed = 1'b0;
      return path;
    endfunction

    // takes one link word in link order and leaves its expected outputs in items
    function void apply(logic [95:0] word);
      items.delete();
      if (word[95:92] == 4'h1) begin
        book_update(word);
      end else if (word[95:92] == 4'h2) begin
        edge_write(word);
      end
    endfunction

    function void edge_write(logic [95:0] word);
      item_t ack;
      adjacency[word[91:84]][word[83:81]] = word[80:49];
      ack.word = {word[95:33], 33'b0};
      ack.is_ack = 1'b1;
      ack.lead = 1'b0;
      ack.issue_cycle = -1;
      items.push_back(ack);
    endfunction

    function void book_update(logic [95:0] word);
      int updated;
      int tag;
      book_t update;
      int neighbour [8];
      book_t kept [256];
      bit first_quote;

      updated = int'(word[91:84]);
      tag = int'(word[3:0]);
      update.bid_price = price_field(word[83:60]);
      update.bid_qty = int'(word[59:44]);
      update.ask_price = price_field(word[43:20]);
      update.ask_qty = int'(word[19:4]);
      book[updated] = update;
      for (int i = 0; i < 256; i++) begin
        kept[i] = '{0, 0, 0, 0};
      end

      // paths, pruning and dead groups
      for (int slot = 0; slot < 8; slot++) begin
        paths[slot] = decode_path(adjacency[updated][slot], slot);
        paths[slot].live = paths[slot].valid && paths[slot].target != updated && paths[slot].leg != updated;
        neighbour[slot] = paths[slot].target;
      end
      kill_duplicates(0, 8);
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 8; j++) begin
          int slot;
          slot = 8 + 8 * k + j;
          paths[slot] = decode_path(adjacency[neighbour[k]][j], slot);
          paths[slot].live = paths[k].live && !paths[k].killed && paths[slot].valid &&
                             paths[slot].target != updated && paths[slot].leg != updated &&
                             paths[slot].target != neighbour[k];
        end
        kill_duplicates(8 + 8 * k, 8);
      end

      // lane results
      live_count = 0;
      for (int slot = 0; slot < PATH_SLOTS; slot++) begin
        results[slot] = '{0, 0, 0, 0};
        if (paths[slot].live) begin
          live_count++;
        end
        if (paths[slot].live && !paths[slot].killed) begin
          if (slot < 8) begin
            results[slot] = implied_book(update, book[paths[slot].leg], paths[slot]);
          end else begin
            results[slot] = implied_book(results[(slot - 8) / 8], book[paths[slot].leg], paths[slot]);
          end
        end
      end

      // ranking, one issue cycle at a time
      quote_count = 0;
      first_quote = 1'b1;
      for (int cycle = 0; cycle <= last_issue_cycle(); cycle++) begin
        int lane_slot [8];
        bit merged [8];
        for (int lane = 0; lane < lanes; lane++) begin
          lane_slot[lane] = -1;
          merged[lane] = 1'b0;
        end
        for (int slot = 0; slot < PATH_SLOTS; slot++) begin
          if (paths[slot].issue_cycle == cycle && paths[slot].live && !paths[slot].killed) begin
            lane_slot[paths[slot].lane] = slot;
          end
        end

        for (int lane = 0; lane < lanes; lane++) begin
          int slot;
          book_t candidate;
          bit bid_better;
          bit ask_better;
          slot = lane_slot[lane];
          if (slot < 0 || merged[lane]) begin
            continue;
          end

          // merge with higher lanes of the same target
          candidate = results[slot];
          for (int other = lane + 1; other < lanes; other++) begin
            int other_slot;
            other_slot = lane_slot[other];
            if (other_slot >= 0 && !merged[other] && paths[other_slot].target == paths[slot].target) begin
              merged[other] = 1'b1;
              if (results[other_slot].bid_qty != 0 &&
                  (candidate.bid_qty == 0 || results[other_slot].bid_price > candidate.bid_price)) begin
                candidate.bid_price = results[other_slot].bid_price;
                candidate.bid_qty = results[other_slot].bid_qty;
              end
              if (results[other_slot].ask_qty != 0 &&
                  (candidate.ask_qty == 0 || results[other_slot].ask_price < candidate.ask_price)) begin
                candidate.ask_price = results[other_slot].ask_price;
                candidate.ask_qty = results[other_slot].ask_qty;
              end
            end
          end

          // compare with the kept sides of this update
          bid_better = candidate.bid_qty != 0 &&
                       (kept[paths[slot].target].bid_qty == 0 ||
                        candidate.bid_price > kept[paths[slot].target].bid_price);
          ask_better = candidate.ask_qty != 0 &&
                       (kept[paths[slot].target].ask_qty == 0 ||
                        candidate.ask_price < kept[paths[slot].target].ask_price);
          if (bid_better || ask_better) begin
            book_t quote_book;
            item_t quote;
            quote_book = '{0, 0, 0, 0};
            if (bid_better) begin
              kept[paths[slot].target].bid_price = candidate.bid_price;
              kept[paths[slot].target].bid_qty = candidate.bid_qty;
              quote_book.bid_price = candidate.bid_price;
              quote_book.bid_qty = candidate.bid_qty;
            end
            if (ask_better) begin
              kept[paths[slot].target].ask_price = candidate.ask_price;
              kept[paths[slot].target].ask_qty = candidate.ask_qty;
              quote_book.ask_price = candidate.ask_price;
              quote_book.ask_qty = candidate.ask_qty;
            end
            quote.word = book_word(paths[slot].target, quote_book, tag);
            quote.is_ack = 1'b0;
            quote.lead = first_quote;
            quote.issue_cycle = cycle;
            items.push_back(quote);
            first_quote = 1'b0;
            quote_count++;
          end
        end
      end
    endfunction

    // the higher slot of two equal live paths of one group is killed
    function void kill_duplicates(int first, int count);
      for (int a = first; a < first + count; a++) begin
        for (int b = first; b < a; b++) begin
          if (paths[a].live && paths[b].live && paths[a].fields == paths[b].fields) begin
            paths[a].killed = 1'b1;
          end
        end
      end
    endfunction

  endclass

endpackage
