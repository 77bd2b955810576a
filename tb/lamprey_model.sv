package lamprey_model;

  import quadrant_model::*;

  // register map
  localparam int REG_ID = 'h00;
  localparam int REG_TICK_PERIOD = 'h01;
  localparam int REG_HALF_LIFE = 'h02;
  localparam int REG_FILTER_WINDOW = 'h03;
  localparam int REG_DECAY_SHIFT = 'h04;
  localparam int REG_SAL_THRESHOLD = 'h05;
  localparam int REG_GAIN = 'h06;
  localparam int REG_DROP_COUNT = 'h08;
  localparam int REG_FRAME_COUNT = 'h0C;
  localparam int REG_BIST_STATUS = 'h0D;
  localparam int REG_WIN_POS = 'h10;

  localparam bit [31:0] ID_VALUE = 32'h4C53_0001;
  localparam int LANE_FIFO_DEPTH = 16;
  localparam int LANE_WORDS_HELD = LANE_FIFO_DEPTH + 1;
  localparam int WINDOW_BEATS = 64;
  localparam int CLEAR_CYCLES = 256;

  // rising edges after a reset pin rises, as the specification's section Resets gives them
  localparam int BIST_DONE_EDGE = 3081;
  localparam int REG_ACK_EDGE = 6;

  function automatic bit register_writable(int address);
    return address >= REG_TICK_PERIOD && address <= REG_GAIN;
  endfunction

  function automatic bit register_mapped(int address);
    return address <= REG_GAIN || (address >= REG_DROP_COUNT && address <= REG_BIST_STATUS)
      || (address >= REG_WIN_POS && address < REG_WIN_POS + 4);
  endfunction

  function automatic bit [31:0] register_mask(int address);
    case (address)
      REG_TICK_PERIOD: return 32'h000F_FFFF;
      REG_HALF_LIFE: return 32'h0000_FFFF;
      REG_FILTER_WINDOW: return 32'h0000_003F;
      REG_DECAY_SHIFT: return 32'h0000_0007;
      REG_SAL_THRESHOLD: return 32'h0000_FFFF;
      REG_GAIN: return 32'h0000_001F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(int address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_TICK_PERIOD: return 32'd99999;
      REG_HALF_LIFE: return 32'd99;
      REG_FILTER_WINDOW: return 32'd8;
      REG_DECAY_SHIFT: return 32'd3;
      REG_SAL_THRESHOLD: return 32'd16;
      REG_GAIN: return 32'd8;
      REG_WIN_POS + 1: return 32'h0000_E000;
      REG_WIN_POS + 2: return 32'h0000_00E0;
      REG_WIN_POS + 3: return 32'h0000_E0E0;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int tick_cycles(int tick_period);
    return (tick_period < 255 ? 255 : tick_period) + 1;
  endfunction

  // group event word
  function automatic bit [31:0] event_word(int row, int group, bit [15:0] pairs);
    bit [31:0] word;
    word = '0;
    word[28:21] = row[7:0];
    word[20:16] = group[4:0];
    word[15:0] = pairs;
    return word;
  endfunction

  function automatic int quadrant_of(bit [31:0] word);
    return {word[28], word[20]};
  endfunction

  // polarity pairs of one group: on and off select pixels 0 to 7
  function automatic bit [15:0] pairs_of(bit [7:0] on, bit [7:0] off);
    bit [15:0] pairs;
    for (int i = 0; i < 8; i++) begin
      pairs[2 * i +: 2] = on[i] ? 2'b01 : (off[i] ? 2'b10 : 2'b00);
    end
    return pairs;
  endfunction

  // patch pixel of one stored pixel at the tick now; -1 for a tick before the pixel's event
  function automatic int patch_at(pixel_t pixel, int now, int decay_shift);
    int age;
    int shift;
    int magnitude;
    age = now - pixel.stamp;
    if (age < 0) begin
      return -1;
    end
    if (age >= AGED_OUT) begin
      return 0;
    end
    shift = age >> decay_shift;
    if (shift > 7) begin
      shift = 7;
    end
    magnitude = 127 >> shift;
    if (magnitude == 0) begin
      return 0;
    end
    return (int'(pixel.polarity) << 7) | magnitude;
  endfunction

  // one time-surface word as it stood from the cycle its last event was offered
  typedef struct {
    surface_word_t word;
    longint since;
  } snapshot_t;

  class lamprey_reference;

    quadrant_reference quadrant [4];

    // settings as the registers hold them
    int filter_window = 8;
    int decay_shift = 3;
    int sal_threshold = 16;
    int gain = 8;

    // window positions in cells with four fraction bits
    int position_y [4];
    int position_x [4];

    int map [32][32];
    int saliency [32][32];
    int winner_y [4];
    int winner_x [4];
    int winners;

    // tick and epoch that the time base is estimated to hold
    int epoch = 0;

    // readout spread in ticks, and the error of an event's estimated timestamp
    int readout_ticks = 1;
    int stamp_error = 1;

    // cycles from offering a lane word to its write into the time surface, at most
    longint settle_cycles = 1000;

    // states kept a word; a run that rewrites words quickly keeps more
    int history_depth = 24;

    protected snapshot_t history [256][16][$];

    function new();
      for (int q = 0; q < 4; q++) begin
        quadrant[q] = new();
      end
      reset(0);
    endfunction

    // core reset followed by the SRAM clear
    function void reset(longint cycle);
      epoch = 0;
      for (int q = 0; q < 4; q++) begin
        quadrant[q].reset();
        quadrant[q].filter_window = filter_window;
        quadrant[q].decay_shift = decay_shift;
      end
      position_y = '{0, 0, 28 << 4, 28 << 4};
      position_x = '{0, 28 << 4, 0, 28 << 4};
      winners = 0;
      for (int row = 0; row < 256; row++) begin
        for (int word = 0; word < 16; word++) begin
          snapshot_t snapshot;
          snapshot.word = quadrant[{row[7], word[3]}].get_word(row[6:0], word[2:0]);
          snapshot.since = cycle;
          history[row][word].delete();
          history[row][word].push_back(snapshot);
        end
      end
    endfunction

    function void set_filter_window(int value);
      filter_window = value & 'h3F;
      for (int q = 0; q < 4; q++) begin
        quadrant[q].filter_window = filter_window;
      end
    endfunction

    function void set_decay_shift(int value);
      decay_shift = value & 7;
      for (int q = 0; q < 4; q++) begin
        quadrant[q].decay_shift = decay_shift;
      end
    endfunction

    // dispatch of one accepted lane word in acceptance order; returns the filtered count
    function int offer(bit [31:0] word, int now, longint cycle);
      int q;
      int row;
      int group;
      int filtered;
      snapshot_t snapshot;
      q = quadrant_of(word);
      row = word[28:21];
      group = word[20:16];
      filtered = quadrant[q].apply_event(row & 127, group & 15, word[15:0], now[6:0], epoch[15:0]);
      snapshot.word = quadrant[q].get_word(row & 127, (group & 15) >> 1);
      snapshot.since = cycle;
      history[row][group >> 1].push_back(snapshot);
      if (history[row][group >> 1].size() > history_depth) begin
        void'(history[row][group >> 1].pop_front());
      end
      return filtered;
    endfunction

    // the time base moves on without events; keeps the quadrant models' unwrapped time in step
    function void advance(int now);
      for (int q = 0; q < 4; q++) begin
        quadrant[q].set_time(now[6:0]);
      end
    endfunction

    function surface_word_t current_word(int row, int word);
      return history[row][word][history[row][word].size() - 1].word;
    endfunction

    // gather, scales, saliency, picks and tracker of one frame
    function void frame();
      gather();
      compute_saliency();
      pick();
      track();
    endfunction

    function void gather();
      for (int q = 0; q < 4; q++) begin
        for (int address = 0; address < MAP_WORDS; address++) begin
          bit [31:0] data;
          int y;
          int x;
          data = quadrant[q].export_word(address, epoch[15:0]);
          y = 16 * (q >> 1) + (address >> 3);
          x = 16 * (q & 1) + 2 * (address & 7);
          map[y][x] = data[15:0];
          map[y][x + 1] = data[31:16];
        end
      end
    endfunction

    function void compute_saliency();
      int medium_scale [16][16];
      int coarse_scale [8][8];
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 16; x++) begin
          medium_scale[y][x] = (map[2 * y][2 * x] + map[2 * y][2 * x + 1] + map[2 * y + 1][2 * x]
            + map[2 * y + 1][2 * x + 1]) >> 2;
        end
      end
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          int sum;
          sum = 0;
          for (int dy = 0; dy < 4; dy++) begin
            for (int dx = 0; dx < 4; dx++) begin
              sum += map[4 * y + dy][4 * x + dx];
            end
          end
          coarse_scale[y][x] = sum >> 4;
        end
      end
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++) begin
          int center;
          int surround;
          int value;
          center = map[y][x] - coarse_scale[y / 4][x / 4];
          surround = medium_scale[y / 2][x / 2] - coarse_scale[y / 4][x / 4];
          value = (center > 0 ? center : 0) + (surround > 0 ? surround : 0);
          saliency[y][x] = value > 65535 ? 65535 : value;
        end
      end
    endfunction

    function void pick();
      bit inhibited [32][32];
      inhibited = '{default: '{default: 1'b0}};
      winners = 0;
      for (int scan = 0; scan < 4; scan++) begin
        int best;
        int best_y;
        int best_x;
        best = -1;
        for (int y = 0; y < 32; y++) begin
          for (int x = 0; x < 32; x++) begin
            if (!inhibited[y][x] && saliency[y][x] >= sal_threshold && saliency[y][x] > best) begin
              best = saliency[y][x];
              best_y = y;
              best_x = x;
            end
          end
        end
        if (best < 0) begin
          break;
        end
        winner_y[scan] = best_y;
        winner_x[scan] = best_x;
        winners++;
        for (int y = best_y - 2; y <= best_y + 2; y++) begin
          for (int x = best_x - 2; x <= best_x + 2; x++) begin
            if (y >= 0 && y < 32 && x >= 0 && x < 32) begin
              inhibited[y][x] = 1'b1;
            end
          end
        end
      end
    endfunction

    function int clamp(int value);
      return value < 0 ? 0 : (value > 28 ? 28 : value);
    endfunction

    function int step(int position, int target);
      int weight;
      weight = gain > 16 ? 16 : gain;
      // arithmetic shift rounds toward minus infinity
      return position + ((((target << 4) - position) * weight) >>> 4);
    endfunction

    function void track();
      for (int k = 0; k < winners; k++) begin
        position_y[k] = step(position_y[k], clamp(winner_y[k] - 2));
        position_x[k] = step(position_x[k], clamp(winner_x[k] - 2));
      end
    endfunction

    function int origin_row(int k);
      return 8 * (position_y[k] >> 4);
    endfunction

    function int origin_column(int k);
      return 16 * (position_x[k] >> 5);
    endfunction

    function bit [31:0] win_pos(int k);
      return {16'h0, origin_column(k)[7:0], origin_row(k)[7:0]};
    endfunction

    // expected beat from the newest state, for reports
    function bit [127:0] expected_beat(int row0, int column0, int beat, int now);
      surface_word_t word;
      bit [127:0] data;
      word = current_word(row0 + beat / 2, column0 / 16 + beat % 2);
      for (int j = 0; j < 16; j++) begin
        int value;
        value = patch_at(word[j], now, decay_shift);
        data[8 * j +: 8] = value < 0 ? 8'hEE : value[7:0];
      end
      return data;
    endfunction

    // states of a word that a readout between the two cycles may have seen
    function void candidates(int row, int word, longint read_after, longint read_before, ref snapshot_t found [$]);
      found.delete();
      for (int i = 0; i < history[row][word].size(); i++) begin
        bit superseded;
        superseded = i + 1 < history[row][word].size()
          && history[row][word][i + 1].since + settle_cycles < read_after;
        if (history[row][word][i].since <= read_before && !superseded) begin
          found.push_back(history[row][word][i]);
        end
      end
      // the oldest kept state stands for all before it
      if (found.size() == 0 && history[row][word].size() > 0) begin
        found.push_back(history[row][word][0]);
      end
    endfunction

    // every pixel of the beat matches one state at one tick of the range, each pixel's
    // timestamp taken within its estimate's error
    function bit beat_matches(input snapshot_t found [$], bit [127:0] beat, int now_low, int now_high,
                              int shift);
      foreach (found[i]) begin
        for (int now = now_low; now <= now_high; now++) begin
          bit all;
          all = 1'b1;
          for (int j = 0; j < 16 && all; j++) begin
            bit any;
            int spread;
            any = 1'b0;
            // a cleared pixel's timestamp is exact, an event's is estimated
            spread = found[i].word[j].stamp <= -AGED_OUT ? 0 : stamp_error;
            for (int error = -spread; error <= spread && !any; error++) begin
              any = patch_at(found[i].word[j], now + error, shift) == int'(beat[8 * j +: 8]);
            end
            all = any;
          end
          if (all) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // a packet read out between the two cycles, while the time base stood between the two ticks;
    // all 64 beats must come from one readout, within readout_ticks of each other
    function bit check_packet(int row0, int column0, input bit [127:0] beats [64], longint read_after,
                              longint read_before, int now_low, int now_high, int shift_low, int shift_high,
                              output string report);
      snapshot_t found [64][$];
      int best_count;
      int best_now;
      int best_shift;
      int first_bad;
      string bad_beats;
      for (int beat = 0; beat < WINDOW_BEATS; beat++) begin
        candidates(row0 + beat / 2, column0 / 16 + beat % 2, read_after, read_before, found[beat]);
      end
      best_count = -1;
      best_now = now_low;
      best_shift = shift_low;
      first_bad = 0;
      for (int shift = shift_low; shift <= shift_high; shift++) begin
        for (int now = now_low; now <= now_high; now++) begin
          int count;
          int bad;
          count = 0;
          bad = -1;
          for (int beat = 0; beat < WINDOW_BEATS; beat++) begin
            if (beat_matches(found[beat], beats[beat], now, now + readout_ticks, shift)) begin
              count++;
            end else if (bad < 0) begin
              bad = beat;
            end
          end
          if (count == WINDOW_BEATS) begin
            report = "";
            return 1'b1;
          end
          if (count > best_count) begin
            best_count = count;
            best_now = now;
            best_shift = shift;
            first_bad = bad;
            bad_beats = "";
            for (int beat = 0; beat < WINDOW_BEATS; beat++) begin
              if (!beat_matches(found[beat], beats[beat], now, now + readout_ticks, shift)) begin
                bad_beats = {bad_beats, $sformatf(" %0d", beat)};
              end
            end
          end
        end
      end
      report = $sformatf("window at row %0d column %0d: %0d of 64 beats match at best (tick %0d, decay shift %0d); ",
                         row0, column0, best_count, best_now, best_shift);
      report = {report, $sformatf("beat %0d is %032h, the newest state gives %032h; beats that differ:", first_bad,
                                  beats[first_bad], expected_beat(row0, column0, first_bad, best_now)), bad_beats};
      return 1'b0;
    endfunction

  endclass

endpackage
