package quadrant_model;

  localparam int ROWS = 128;
  localparam int WORDS_PER_ROW = 8;
  localparam int CELLS = 256;
  localparam int MAP_WORDS = 128;
  localparam int AGED_OUT = 64;
  localparam int COUNT_MAX = 65535;

  // stamp is the unwrapped tick of the pixel's last event
  typedef struct packed {
    bit polarity;
    int stamp;
  } pixel_t;

  typedef pixel_t [15:0] surface_word_t;

  typedef struct packed {
    bit [15:0] epoch;
    bit [15:0] count;
  } cell_t;

  typedef cell_t [1:0] map_pair_t;

  function automatic int cell_of(int row, int group);
    return ((row >> 3) << 4) | group;
  endfunction

  function automatic int map_address_of(int row, int group);
    return cell_of(row, group) >> 1;
  endfunction

  function automatic bit [26:0] local_event(int row, int group, bit [15:0] pairs);
    return {row[6:0], group[3:0], pairs};
  endfunction

  function automatic bit [15:0] decayed_count(cell_t state, bit [15:0] epoch);
    bit [15:0] elapsed;
    elapsed = epoch - state.epoch;
    if (elapsed >= 16) begin
      return 16'd0;
    end
    return state.count >> elapsed;
  endfunction

  function automatic bit [31:0] map_data_of(map_pair_t pair, bit [15:0] epoch);
    return {decayed_count(pair[1], epoch), decayed_count(pair[0], epoch)};
  endfunction

  class quadrant_reference;

    int filter_window = 8;
    int decay_shift = 3;

    // Time is kept unwrapped, so an aged-out pixel stays aged out. That is the effect of the scrub, which
    // keeps a 7-bit timestamp from wrapping back into the live ages.
    protected int now;
    protected bit [6:0] now_stamp;
    protected surface_word_t surface [ROWS][WORDS_PER_ROW];
    protected cell_t cells [CELLS];

    function new();
      reset();
    endfunction

    // core reset: time base at 0, then the SRAM clear
    function void reset();
      now = 0;
      now_stamp = 7'd0;
      clear();
    endfunction

    function void clear();
      pixel_t empty;
      empty.polarity = 1'b0;
      empty.stamp = now - AGED_OUT;
      foreach (surface[row, word]) begin
        for (int pixel = 0; pixel < 16; pixel++) begin
          surface[row][word][pixel] = empty;
        end
      end
      foreach (cells[index]) begin
        cells[index] = '0;
      end
    endfunction

    // a timestamp that differs from the last one is taken as later, by less than a wrap
    function void set_time(bit [6:0] stamp);
      bit [6:0] advance;
      advance = stamp - now_stamp;
      now += int'(advance);
      now_stamp = stamp;
    endfunction

    function bit [6:0] current_stamp();
      return now_stamp;
    endfunction

    function int age_of(pixel_t pixel);
      return now - pixel.stamp;
    endfunction

    function bit is_live(pixel_t pixel);
      return age_of(pixel) < AGED_OUT;
    endfunction

    function surface_word_t get_word(int row, int word);
      return surface[row][word];
    endfunction

    function map_pair_t get_pair(int address);
      return {cells[2 * address + 1], cells[2 * address]};
    endfunction

    function cell_t get_cell(int index);
      return cells[index];
    endfunction

    // coincidence filter and merge of one group event; returns the filtered count
    function int filter_and_merge(int row, int group, bit [15:0] pairs);
      surface_word_t old_word;
      surface_word_t new_word;
      bit [15:0] hit;
      bit [15:0] polarity;
      int base;
      int count;
      old_word = surface[row][group >> 1];
      new_word = old_word;
      hit = '0;
      polarity = '0;
      base = (group & 1) * 8;
      for (int i = 0; i < 8; i++) begin
        if (pairs[2 * i +: 2] == 2'b01) begin
          hit[base + i] = 1'b1;
          polarity[base + i] = 1'b1;
        end else if (pairs[2 * i +: 2] == 2'b10) begin
          hit[base + i] = 1'b1;
        end
      end
      count = 0;
      for (int j = 0; j < 16; j++) begin
        bit counts;
        if (!hit[j]) begin
          continue;
        end
        counts = 1'b0;
        for (int side = -1; side <= 1; side += 2) begin
          int neighbour;
          neighbour = j + side;
          if (neighbour < 0 || neighbour > 15) begin
            continue;
          end
          if (hit[neighbour] && polarity[neighbour] == polarity[j]) begin
            counts = 1'b1;
          end
          if (old_word[neighbour].polarity == polarity[j] && is_live(old_word[neighbour])
              && age_of(old_word[neighbour]) <= filter_window) begin
            counts = 1'b1;
          end
        end
        if (counts) begin
          count++;
        end
        new_word[j].polarity = polarity[j];
        new_word[j].stamp = now;
      end
      surface[row][group >> 1] = new_word;
      return count;
    endfunction

    function void update_cell(int index, int filtered, bit [15:0] epoch);
      int total;
      total = int'(decayed_count(cells[index], epoch)) + filtered;
      if (total > COUNT_MAX) begin
        total = COUNT_MAX;
      end
      cells[index].count = total[15:0];
      cells[index].epoch = epoch;
    endfunction

    // one event in acceptance order; returns the filtered count
    function int apply_event(int row, int group, bit [15:0] pairs, bit [6:0] stamp, bit [15:0] epoch);
      int filtered;
      set_time(stamp);
      filtered = filter_and_merge(row, group, pairs);
      update_cell(cell_of(row, group), filtered, epoch);
      return filtered;
    endfunction

    // export read of one map word, with its write-back
    function bit [31:0] export_word(int address, bit [15:0] epoch);
      bit [31:0] data;
      data = map_data_of(get_pair(address), epoch);
      cells[2 * address].count = data[15:0];
      cells[2 * address].epoch = epoch;
      cells[2 * address + 1].count = data[31:16];
      cells[2 * address + 1].epoch = epoch;
      return data;
    endfunction

    function bit [7:0] patch_pixel(pixel_t pixel);
      int age;
      int shift;
      bit [6:0] magnitude;
      age = age_of(pixel);
      if (age >= AGED_OUT) begin
        return 8'd0;
      end
      shift = age >> decay_shift;
      if (shift > 7) begin
        shift = 7;
      end
      magnitude = 7'd127 >> shift;
      if (magnitude == 0) begin
        return 8'd0;
      end
      return {pixel.polarity, magnitude};
    endfunction

    function bit [127:0] patch_of(surface_word_t word);
      bit [127:0] data;
      for (int j = 0; j < 16; j++) begin
        data[8 * j +: 8] = patch_pixel(word[j]);
      end
      return data;
    endfunction

    // window readout of one word at the given timestamp
    function bit [127:0] patch_word(int row, int word, bit [6:0] stamp);
      set_time(stamp);
      return patch_of(surface[row][word]);
    endfunction

  endclass

endpackage
