// Testbench reference model

`timescale 1ns/1ps

package fbc_tb_pkg;

  typedef bit [22:0] word_t;
  typedef bit [63:0] value_t;
  typedef value_t value_list_t[$];

  localparam value_t ALL_ONES = '1;

  // Error and progress reports
  int errors = 0;
  int error_limit = 60;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR [%0.1f ns] %s", $realtime, message);
    end
    if (errors == error_limit) begin
      $display("ERROR [%0.1f ns] further errors are counted but not printed", $realtime);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Register reset values and node address as the register map gives them
  localparam int DEFAULT_SLICE_PIPE = 512;
  localparam int DEFAULT_SLICE_HOST = 128;
  localparam int DEFAULT_SLICE_DISP = 256;
  localparam int DEFAULT_T_RCD = 2;
  localparam int DEFAULT_T_RP = 2;
  localparam int DEFAULT_T_RAS = 5;
  localparam int DEFAULT_T_WR = 2;
  localparam int DEFAULT_T_RFC = 7;
  localparam int DEFAULT_T_RRD = 2;
  localparam int DEFAULT_T_RC = 7;
  localparam int DEFAULT_T_MRD = 2;
  localparam int DEFAULT_CAS_LATENCY = 3;
  localparam int DEFAULT_REFRESH_INTERVAL = 750;
  localparam int DEFAULT_REFRESH_POSTPONE = 8;
  localparam int DEFAULT_ROW_OPEN_LIMIT = 10000;
  localparam int DEFAULT_WCB_IDLE = 1024;
  localparam int DEFAULT_DISP_PITCH = 640;
  localparam int DEFAULT_DISP_WIDTH = 640;
  localparam int DEFAULT_DISP_HEIGHT = 480;
  localparam bit [5:0] NODE_ID = 6'h2A;

  // SDRAM retention, 32 ms at 100 MHz
  localparam longint RETENTION_CYCLES = 3_200_000;

  // Outcome of a ring frame as forwarded
  localparam int FRAME_DONE = 0;
  localparam int FRAME_REFUSED = 1;
  localparam int FRAME_DROPPED = 2;
  localparam int FRAME_LOST = 3;

  // Stimulus generator, seeded by +seed so that every simulator draws the same sequence
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    longint unsigned x;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return x[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic value_t random64();
    return {random32(), random32()};
  endfunction

  // Contents of a word never written
  function automatic value_t pattern(word_t word);
    value_t mixed;
    mixed = {41'h0, word} * 64'h9E37_79B9_7F4A_7C15;
    return mixed ^ (mixed >> 29) ^ 64'h5A5A_0000_0000_A5A5;
  endfunction

  // Byte enables and bit mask applied to one word
  function automatic value_t merge(value_t old, value_t data, bit [7:0] byte_enable, value_t mask);
    value_t select;
    for (int i = 0; i < 8; i++) begin
      select[8*i +: 8] = byte_enable[i] ? mask[8*i +: 8] : 8'h00;
    end
    return (old & ~select) | (data & select);
  endfunction

  function automatic void add_value(ref value_list_t list, input value_t value);
    foreach (list[i]) begin
      if (list[i] == value) return;
    end
    list.push_back(value);
  endfunction

  function automatic bit contains(value_list_t list, value_t value);
    foreach (list[i]) begin
      if (list[i] == value) return 1;
    end
    return 0;
  endfunction

  function automatic string describe(value_list_t list);
    string text;
    text = "";
    foreach (list[i]) begin
      text = {text, $sformatf(" %h", list[i])};
      if (i == 3 && list.size() > 4) begin
        text = {text, $sformatf(" (+%0d)", list.size() - 4)};
        break;
      end
    end
    return text;
  endfunction

  // Contents of the SDRAM device
  value_t device[word_t];

  function automatic value_t device_peek(word_t word);
    if (device.exists(word)) return device[word];
    return pattern(word);
  endfunction

  function automatic bit in_rectangle(word_t word, word_t base, int width, int pitch, int height);
    longint offset;
    if (word < base || width == 0 || height == 0) return 0;
    offset = longint'(word) - longint'(base);
    if (pitch == 0) return offset < width;
    return (offset / pitch) < height && (offset % pitch) < width;
  endfunction

  // Reference memory image, kept in a class so that its queues live only inside its methods
  class reference;

    // Memory image: one value per word, or a list where the order is free
    static value_t image[word_t];
    static value_list_t choices[word_t];

    // Values since the last resolve, kept while resets may drop writes
    static bit tracking = 0;
    static value_list_t history[word_t];

    // Older values that a prefetching reader may still deliver
    static bit stale_watch = 0;
    static value_list_t stale[word_t];

    // Masks that a pipeline write accepted now may be merged with
    static value_list_t pipe_masks = '{ALL_ONES};

    // Clear between its register write and its completion
    static bit clear_pending = 0;
    static word_t clear_base = '0;
    static int clear_width = 0;
    static int clear_pitch = 0;
    static int clear_height = 0;
    static value_t clear_color = '0;
    static value_list_t clear_before[word_t];
    static value_list_t clear_after[word_t];

    static function bit in_clear(word_t word);
      return clear_pending && in_rectangle(word, clear_base, clear_width, clear_pitch, clear_height);
    endfunction

    static function value_list_t settled(word_t word);
      value_list_t list;
      if (choices.exists(word)) return choices[word];
      if (image.exists(word)) begin
        list.push_back(image[word]);
      end else begin
        list.push_back(pattern(word));
      end
      return list;
    endfunction

    static function void settle(word_t word, value_list_t list);
      if (list.size() == 1) begin
        image[word] = list[0];
        if (choices.exists(word)) choices.delete(word);
      end else begin
        choices[word] = list;
      end
    endfunction

    // Values a reader may see now
    static function value_list_t allowed(word_t word);
      value_list_t list;
      value_list_t more;
      if (!in_clear(word)) return settled(word);
      if (clear_before.exists(word)) begin
        list = clear_before[word];
        more = clear_after[word];
        foreach (more[i]) add_value(list, more[i]);
      end else begin
        list = settled(word);
        add_value(list, clear_color);
      end
      return list;
    endfunction

    static function value_list_t apply(value_list_t earlier, value_t data, bit [7:0] byte_enable,
                                          value_list_t masks);
      value_list_t after;
      foreach (earlier[i]) begin
        foreach (masks[m]) add_value(after, merge(earlier[i], data, byte_enable, masks[m]));
      end
      return after;
    endfunction

    static function void remember(word_t word, value_list_t earlier, value_list_t after);
      value_list_t list;
      if (tracking) begin
        list = history.exists(word) ? history[word] : earlier;
        foreach (after[i]) add_value(list, after[i]);
        history[word] = list;
      end
      if (stale_watch) begin
        list = stale.exists(word) ? stale[word] : earlier;
        foreach (earlier[i]) add_value(list, earlier[i]);
        stale[word] = list;
      end
    endfunction

    // Apply a write in its place in the order
    static function void write(word_t word, value_t data, bit [7:0] byte_enable, value_list_t masks);
      value_list_t earlier;
      value_list_t after;
      earlier = allowed(word);
      if (in_clear(word)) begin
        if (!clear_before.exists(word)) begin
          clear_before[word] = settled(word);
          clear_after[word] = '{clear_color};
        end
        clear_before[word] = apply(clear_before[word], data, byte_enable, masks);
        after = apply(clear_after[word], data, byte_enable, masks);
        add_value(after, clear_color);
        clear_after[word] = after;
        after = allowed(word);
      end else begin
        after = apply(earlier, data, byte_enable, masks);
        settle(word, after);
      end
      remember(word, earlier, after);
    endfunction

    static function void pipe_write(word_t word, value_t data, bit [7:0] byte_enable);
      write(word, data, byte_enable, pipe_masks);
    endfunction

    static function void plain_write(word_t word, value_t data, bit [7:0] byte_enable);
      write(word, data, byte_enable, '{ALL_ONES});
    endfunction

    // Turn every write since the last resolve into a possible loss
    static function int drop_pending();
      word_t words[$];
      foreach (history[word]) words.push_back(word);
      foreach (words[i]) begin
        settle(words[i], history[words[i]]);
        history.delete(words[i]);
      end
      return words.size();
    endfunction

    // Take the memory's value of an ambiguous word as settled
    static function bit resolve(word_t word, value_t actual);
      value_list_t list;
      list = settled(word);
      if (history.exists(word)) history.delete(word);
      if (!contains(list, actual)) begin
        fail($sformatf("word %h holds %h, expected one of%s", word, actual, describe(list)));
        image[word] = actual;
        if (choices.exists(word)) choices.delete(word);
        return 0;
      end
      image[word] = actual;
      if (choices.exists(word)) choices.delete(word);
      return 1;
    endfunction

    static function int resolve_range(word_t base, int words);
      word_t found[$];
      foreach (choices[word]) begin
        if (word >= base && longint'(word) < longint'(base) + words) found.push_back(word);
      end
      foreach (found[i]) void'(resolve(found[i], device_peek(found[i])));
      return found.size();
    endfunction

    static function bit check_word(word_t word, string where);
      value_list_t list;
      value_t actual;
      list = allowed(word);
      actual = device_peek(word);
      if (contains(list, actual)) return 1;
      fail($sformatf("%s: word %h holds %h, expected one of%s", where, word, actual, describe(list)));
      return 0;
    endfunction

    // Compare every word that either the model or the device holds
    // Count from the sizes, because the sign-off simulator folds a counter kept inside these loops to zero
    static function int check_image(string where);
      word_t unmodelled[$];
      foreach (image[word]) void'(check_word(word, where));
      foreach (choices[word]) void'(check_word(word, where));
      foreach (device[word]) begin
        if (!image.exists(word) && !choices.exists(word)) unmodelled.push_back(word);
      end
      foreach (unmodelled[i]) void'(check_word(unmodelled[i], where));
      return image.size() + choices.size() + unmodelled.size();
    endfunction

    // Clear from the register write to its completion
    static function void clear_begin(word_t base, int width, int pitch, int height, value_t color);
      clear_pending = 1;
      clear_base = base;
      clear_width = width;
      clear_pitch = pitch;
      clear_height = height;
      clear_color = color;
      clear_before.delete();
      clear_after.delete();
    endfunction

    static function void clear_end();
      word_t word;
      value_list_t earlier;
      value_list_t after;
      for (int y = 0; y < clear_height; y++) begin
        for (int x = 0; x < clear_width; x++) begin
          word = clear_base + word_t'(y * clear_pitch + x);
          if (stale_watch) earlier = allowed(word);
          if (clear_after.exists(word)) begin
            after = clear_after[word];
          end else begin
            after = '{clear_color};
          end
          if (stale_watch) remember(word, earlier, after);
          settle(word, after);
        end
      end
      clear_pending = 0;
      clear_before.delete();
      clear_after.delete();
    endfunction

    // Values a prefetching reader may deliver
    static function value_list_t allowed_stale(word_t word);
      value_list_t list;
      value_list_t more;
      list = allowed(word);
      if (stale.exists(word)) begin
        more = stale[word];
        foreach (more[i]) add_value(list, more[i]);
      end
      return list;
    endfunction

    static function void forget_stale();
      stale.delete();
    endfunction

    // Snapshots of what each pipeline read may return, taken when it is accepted
    static value_list_t snapshots[int];
    static word_t snapshot_words[int];

    static function void snapshot(int id, word_t word);
      snapshots[id] = allowed(word);
      snapshot_words[id] = word;
    endfunction

    static function bit snapshot_holds(int id, value_t value);
      return contains(snapshots[id], value);
    endfunction

    static function string snapshot_text(int id);
      return $sformatf("pipeline read of word %h expected one of%s", snapshot_words[id], describe(snapshots[id]));
    endfunction

    static function void forget_snapshot(int id);
      snapshots.delete(id);
      snapshot_words.delete(id);
    endfunction

    // Reads by prefetching ports, which may also deliver older values
    static function bit may_read(word_t word, value_t value);
      return contains(allowed_stale(word), value);
    endfunction

    static function bit may_read_half(word_t word, bit upper, bit [31:0] value);
      value_list_t list;
      list = allowed_stale(word);
      foreach (list[i]) begin
        if (list[i][32 * upper +: 32] == value) return 1;
      end
      return 0;
    endfunction

    static function string stale_text(word_t word);
      return describe(allowed_stale(word));
    endfunction

  endclass

  // Word address of an SDRAM location
  function automatic word_t sdram_word(bit [11:0] row, bit [1:0] bank, bit [8:0] column);
    return {row, bank, column};
  endfunction

endpackage
