package vrt_stim_pkg;

  import vrt_pkg::*;
  import vrt_model_pkg::*;

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85ebca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2ae35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] hash(int seed, int a, int b, int c);
    logic [31:0] h;
    h = mix(32'(seed) ^ 32'h9e3779b9);
    h = mix(h ^ 32'(a));
    h = mix(h ^ (32'(b) * 32'h27d4eb2f));
    h = mix(h ^ (32'(c) * 32'h165667b1));
    return h;
  endfunction

  // one generator per process, so that runs repeat in every simulator
  class rng;

    logic [63:0] state;

    function new(int seed, int stream);
      state = {hash(seed, stream, 17, 1), hash(seed, stream, 17, 2)} | 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  typedef enum int {
    PAT_NATURAL,
    PAT_RANDOM,
    PAT_STATIC,
    PAT_CLUSTER,
    PAT_ROW_HOLES,
    PAT_COL_HOLES,
    PAT_STARVE,
    PAT_PAN,
    PAT_BURST,
    PAT_RELEASE,
    PAT_FLOOD
  } pattern_e;

  function automatic logic [31:0] make_record(int vx, int vy, int depth, int conf, bit junk);
    logic [31:0] record;
    record[VX_LSB +: VX_W] = VX_W'(vx);
    record[VY_LSB +: VY_W] = VY_W'(vy);
    record[DEPTH_LSB +: DEPTH_W] = DEPTH_W'(depth);
    record[CONF_LSB +: CONF_W] = CONF_W'(conf);
    record[SRC_BIT] = junk;
    return record;
  endfunction

  // the words of one stream's field
  class field_plan;

    pattern_e pattern;
    int seed;
    int number;
    int phase;
    int stream;
    int vx_low[17];
    int vx_high[17];
    int vy_low[9];
    int vy_high[9];

    function new(pattern_e pattern, int seed, int number, int phase, int stream);
      int factor;
      int shift;
      this.pattern = pattern;
      this.seed = seed;
      this.number = number;
      this.phase = phase;
      this.stream = stream;
      factor = phase_factor(stream, phase);
      for (int d = 0; d < 17; d++) begin
        vx_low[d] = 1024;
        vx_high[d] = -1024;
      end
      for (int d = 0; d < 9; d++) begin
        vy_low[d] = 1024;
        vy_high[d] = -1024;
      end
      for (int v = -512; v < 512; v++) begin
        shift = project(0, v, factor);
        if (shift >= -8 && shift <= 8) begin
          if (v < vx_low[shift + 8]) vx_low[shift + 8] = v;
          if (v > vx_high[shift + 8]) vx_high[shift + 8] = v;
        end
        if (v >= -256 && v < 256 && shift >= -4 && shift <= 4) begin
          if (v < vy_low[shift + 4]) vy_low[shift + 4] = v;
          if (v > vy_high[shift + 4]) vy_high[shift + 4] = v;
        end
      end
    endfunction

    function logic [63:0] start_word();
      return field_start_word(number, phase);
    endfunction

    // a vector within the range that moves a block by shift, or the nearest reachable shift
    function int pick_vx(int shift, logic [31:0] random);
      for (int step = 0; step <= 16; step++) begin
        for (int sign = 0; sign < 2; sign++) begin
          int d;
          d = shift + ((sign != 0) ? -step : step);
          if (d >= -8 && d <= 8 && vx_low[d + 8] <= vx_high[d + 8]) begin
            return vx_low[d + 8] + int'(random % 32'(vx_high[d + 8] - vx_low[d + 8] + 1));
          end
        end
      end
      return 0;
    endfunction

    function int pick_vy(int shift, logic [31:0] random);
      for (int step = 0; step <= 8; step++) begin
        for (int sign = 0; sign < 2; sign++) begin
          int d;
          d = shift + ((sign != 0) ? -step : step);
          if (d >= -4 && d <= 4 && vy_low[d + 4] <= vy_high[d + 4]) begin
            return vy_low[d + 4] + int'(random % 32'(vy_high[d + 4] - vy_low[d + 4] + 1));
          end
        end
      end
      return 0;
    endfunction

    function logic [31:0] shifted(int dx, int dy, int depth, int conf, logic [31:0] random);
      return make_record(pick_vx(dx, random), pick_vy(dy, {random[15:0], random[31:16]}), depth, conf, random[7]);
    endfunction

    function logic [63:0] block(int index);
      int row;
      int col;
      int local_col;
      logic [31:0] tile;
      logic [31:0] fg_random;
      logic [31:0] bg_random;
      logic [31:0] fg;
      logic [31:0] bg;
      int global_vx;
      int global_vy;
      int dx;
      int dy;
      bit selected;
      row = block_row(index);
      col = block_col(index);
      local_col = col % STRIPE_COLS;
      fg_random = hash(seed, stream, index, 1);
      bg_random = hash(seed, stream, index, 2);
      case (pattern)
        PAT_NATURAL: begin
          tile = hash(seed, row / 9, col / 12, 3);
          global_vx = int'(hash(seed, 0, 0, 4) % 97) - 48;
          global_vy = int'(hash(seed, 0, 0, 5) % 41) - 20;
          if (tile[0]) begin
            fg = make_record((int'(tile[10:2]) % 321) - 160 + int'(fg_random[2:0]) - 3,
                             (int'(tile[19:12]) % 161) - 80 + int'(fg_random[5:3]) - 3,
                             1 + (int'(tile[22:20]) % 6), 150 + (int'(fg_random[15:8]) % 106), fg_random[31]);
          end else begin
            fg = make_record(global_vx + int'(fg_random[2:0]) - 3, global_vy + int'(fg_random[5:3]) - 3,
                             9 + int'(fg_random[6]), 60 + (int'(fg_random[15:8]) % 60), fg_random[31]);
          end
          bg = make_record(global_vx + int'(bg_random[2:0]) - 3, global_vy + int'(bg_random[5:3]) - 3,
                           12 + (int'(bg_random[7:6]) % 3), 40 + (int'(bg_random[15:8]) % 160), bg_random[31]);
        end
        PAT_RANDOM: begin
          fg = fg_random;
          bg = bg_random;
          if (fg_random[31:29] == 3'b000) begin
            fg[VX_LSB +: VX_W] = fg_random[28] ? 10'h1ff : 10'h200;
            fg[VY_LSB +: VY_W] = fg_random[27] ? 9'h0ff : 9'h100;
          end
          if (bg_random[31:29] == 3'b000) begin
            bg[VX_LSB +: VX_W] = bg_random[28] ? 10'h1ff : 10'h200;
            bg[VY_LSB +: VY_W] = bg_random[27] ? 9'h0ff : 9'h100;
          end
        end
        PAT_STATIC: begin
          fg = make_record(0, 0, fg_random[0] ? 3 : 7, fg_random[1] ? 90 : 180, fg_random[31]);
          bg = make_record(0, 0, bg_random[0] ? 3 : 7, bg_random[1] ? 90 : 180, bg_random[31]);
        end
        PAT_CLUSTER: begin
          // four source columns onto the two halves of one word
          dx = 4 * (col / 4) + int'(fg_random[8]) - col;
          fg = shifted(dx, 0, fg_random[0] ? 3 : 5, fg_random[1] ? 100 : 200, fg_random);
          dx = 4 * (col / 4) + int'(bg_random[8]) - col;
          bg = shifted(dx, 0, bg_random[0] ? 3 : 5, bg_random[1] ? 100 : 200, bg_random);
        end
        PAT_ROW_HOLES: begin
          selected = hash(seed, col, 0, 6) % 100 < 45;
          dy = (selected && row <= 2) ? 1 : (selected && row >= FIELD_ROWS - 3) ? -1 : 0;
          fg = shifted(0, dy, int'(fg_random[3:0]), int'(fg_random[15:8]), fg_random);
          bg = shifted(0, dy, int'(bg_random[3:0]), int'(bg_random[15:8]), bg_random);
        end
        PAT_COL_HOLES: begin
          for (int layer = 0; layer < 2; layer++) begin
            dx = 0;
            if (local_col == 0 && hash(seed, row, layer, 7) % 100 < 60) dx = 1;
            if (local_col == STRIPE_COLS - 1 && hash(seed, row, layer, 8) % 100 < 60) dx = -1;
            if (layer == 0) fg = shifted(dx, 0, int'(fg_random[3:0]), int'(fg_random[15:8]), fg_random);
            else bg = shifted(dx, 0, int'(bg_random[3:0]), int'(bg_random[15:8]), bg_random);
          end
        end
        PAT_STARVE: begin
          // stripe 1 takes every record into bank 0, which slows its readout against its neighbours
          for (int layer = 0; layer < 2; layer++) begin
            dx = 0;
            if (col / STRIPE_COLS == 1) begin
              dx = 4 * (col / 4) + int'(hash(seed, index, layer, 11) % 2) - col;
            end else if (local_col == 0 && hash(seed, row, layer, 7) % 100 < 60) begin
              dx = 1;
            end else if (local_col == STRIPE_COLS - 1 && hash(seed, row, layer, 8) % 100 < 60) begin
              dx = -1;
            end
            if (layer == 0) fg = shifted(dx, 0, int'(fg_random[3:0]), int'(fg_random[15:8]), fg_random);
            else bg = shifted(dx, 0, int'(bg_random[3:0]), int'(bg_random[15:8]), bg_random);
          end
        end
        PAT_PAN: begin
          // everything moves one column east; the foreground splits apart in one band
          dx = 1;
          if (row >= 60 && row < 76 && col >= 100 && col < 140) dx = (col < 120) ? -3 : 3;
          fg = shifted(dx, 0, int'(fg_random[3:0]), int'(fg_random[15:8]), fg_random);
          bg = shifted(1, 0, int'(bg_random[3:0]), int'(bg_random[15:8]), bg_random);
          // blocks past the field's end would win on its last row, column 0 included, if they were taken
          if (row >= FIELD_ROWS) begin
            fg = shifted(0, -1, 0, 255, fg_random);
            bg = shifted(0, -1, 0, 255, bg_random);
          end
        end
        PAT_BURST: begin
          // Stripe 1's foreground lane backs up behind the last blocks of each row while its
          // background lane stays free. The previous field's records go four rows up. The
          // last four of them are the first hits of its columns 0, 4, 52 and 56 there, and no
          // record reaches the columns 4m + 3 beside them.
          dx = 0;
          dy = 0;
          if (col / STRIPE_COLS == 1 && (local_col < 12 || local_col >= STRIPE_COLS - 12)) begin
            if (stream == NEXT) begin
              dx = (local_col % 4 == 0) ? 1 : (local_col % 4 == 3) ? -1 : 0;
            end else begin
              dy = -4;
              dx = (local_col == 59) ? -3 : (local_col == 58) ? -6 : 4 * (local_col / 4) + 1 - local_col;
            end
          end else if (col / STRIPE_COLS == 0 && local_col >= STRIPE_COLS - 6 && stream == PREV) begin
            dy = -4;
            dx = (local_col == 59) ? 5 : (local_col == 58) ? 2 : STRIPE_COLS + 1 - local_col;
          end
          fg = shifted(dx, dy, int'(fg_random[3:0]), int'(fg_random[15:8]), fg_random);
          bg = shifted(0, 0, int'(bg_random[3:0]), int'(bg_random[15:8]), bg_random);
        end
        PAT_RELEASE: begin
          // the next field's records take stripe 1 into bank 0, most densely at the row ends,
          // and the first records of each previous field's row reach four rows down in stripe 1
          dx = 0;
          dy = 0;
          if (stream == NEXT) begin
            if (col / STRIPE_COLS == 1) begin
              dx = 4 * (local_col / 4) + int'(fg_random[8]) - local_col;
            end else if (col / STRIPE_COLS == 0 && local_col >= STRIPE_COLS - 7) begin
              dx = (local_col < STRIPE_COLS - 3) ? STRIPE_COLS - local_col : STRIPE_COLS + 4 - local_col;
            end else if (col / STRIPE_COLS == 2 && local_col < 5) begin
              dx = (local_col < 2) ? -4 : (local_col < 4) ? -6 : -7;
            end
          end else if (col / STRIPE_COLS == 1 && local_col < 8) begin
            dy = 4;
          end
          fg = shifted(dx, dy, int'(fg_random[3:0]), int'(fg_random[15:8]), fg_random);
          bg = shifted(dx, dy, int'(bg_random[3:0]), int'(bg_random[15:8]), bg_random);
        end
        PAT_FLOOD: begin
          // In each band of four rows one stripe takes every record of one layer into
          // bank 0, and the neighbours' edge columns that the phase lets reach it cross
          // into it, which is more than that lane writes. The front end must then wait
          // on the credits of one layer while the other layer has credits.
          int flooded;
          int stripe;
          int reach;
          int target;
          flooded = (row / 4) % STRIPES;
          stripe = col / STRIPE_COLS;
          reach = 0;
          while (reach < 8 && vx_low[reach + 9] <= vx_high[reach + 9] && vx_low[7 - reach] <= vx_high[7 - reach]) reach++;
          dx = 0;
          if (stripe == flooded && reach >= 2) begin
            dx = 4 * (local_col / 4) + local_col % 2 - local_col;
          end else if (stripe == flooded - 1 && local_col >= STRIPE_COLS - reach) begin
            dx = STRIPE_COLS + 4 * ((local_col + reach - STRIPE_COLS) / 4) + local_col % 2 - local_col;
          end else if (stripe == flooded + 1) begin
            target = 4 * ((STRIPE_COLS + local_col - reach - local_col % 2 + 3) / 4) + local_col % 2;
            if (target < STRIPE_COLS) dx = target - STRIPE_COLS - local_col;
          end
          fg = shifted((row / 16) % 2 == 0 ? dx : 0, 0, int'(fg_random[3:0]), int'(fg_random[15:8]), fg_random);
          bg = shifted((row / 16) % 2 == 1 ? dx : 0, 0, int'(bg_random[3:0]), int'(bg_random[15:8]), bg_random);
        end
        default: begin
          fg = '0;
          bg = '0;
        end
      endcase
      return {bg, fg};
    endfunction

  endclass

  typedef struct {
    bit pause;
    bit sync;
    int cycles;
    bit cfg;
    logic [63:0] data;
  } source_item_t;

  // words waiting to be offered on one stream
  class stream_source;

    source_item_t items[$];
    int pause_left;
    int gap_percent;
    bit drop_held;
    rng random;
    stream_source peer;
    int syncs_passed;
    bit at_sync;

    function new(int seed, int stream);
      random = new(seed, stream + 10);
      pause_left = 0;
      gap_percent = 0;
      drop_held = 1'b0;
      syncs_passed = 0;
      at_sync = 1'b0;
    endfunction

    function void push_word(bit cfg, logic [63:0] data);
      source_item_t item;
      item.pause = 1'b0;
      item.sync = 1'b0;
      item.cycles = 0;
      item.cfg = cfg;
      item.data = data;
      items.push_back(item);
    endfunction

    function void push_pause(int cycles);
      source_item_t item;
      item.pause = 1'b1;
      item.sync = 1'b0;
      item.cycles = cycles;
      item.cfg = 1'b0;
      item.data = '0;
      items.push_back(item);
    endfunction

    // the stream holds here until the peer stream reaches its matching sync
    function void push_sync();
      source_item_t item;
      item.pause = 1'b0;
      item.sync = 1'b1;
      item.cycles = 0;
      item.cfg = 1'b0;
      item.data = '0;
      items.push_back(item);
    endfunction

    function void push_start(field_plan plan);
      push_word(1'b1, plan.start_word());
    endfunction

    function void push_blocks(field_plan plan, int first, int last);
      for (int index = first; index <= last; index++) begin
        push_word(1'b0, plan.block(index));
      end
    endfunction

    // blocks with configuration words of other opcodes between them, which are taken and ignored
    function void push_blocks_with_settings(field_plan plan, int first, int last, int percent);
      logic [31:0] random;
      logic [63:0] word;
      for (int index = first; index <= last; index++) begin
        random = hash(plan.seed, plan.stream, index, 9);
        if (random % 100 < 32'(percent)) begin
          word = {hash(plan.seed, index, 1, 10), hash(plan.seed, index, 2, 10)};
          word[OPCODE_LSB +: 4] = (random[31:28] == OP_FIELD_START) ? 4'h0 : random[31:28];
          push_word(1'b1, word);
        end
        push_word(1'b0, plan.block(index));
      end
    endfunction

    function void push_field(field_plan plan, int count);
      push_start(plan);
      push_blocks(plan, 0, count - 1);
    endfunction

    function void flush();
      items.delete();
      pause_left = 0;
      syncs_passed = 0;
      at_sync = 1'b0;
    endfunction

    // called when no word is held; returns 1 with the next word to offer
    function bit advance(output bit cfg, output logic [63:0] data);
      source_item_t item;
      cfg = 1'b0;
      data = '0;
      if (pause_left > 0) begin
        pause_left--;
        return 1'b0;
      end
      if (items.size() == 0) begin
        return 1'b0;
      end
      if (items[0].sync) begin
        at_sync = 1'b1;
        if (peer.syncs_passed > syncs_passed || (peer.at_sync && peer.syncs_passed == syncs_passed)) begin
          void'(items.pop_front());
          at_sync = 1'b0;
          syncs_passed++;
        end
        return 1'b0;
      end
      if (gap_percent > 0 && random.chance(gap_percent)) begin
        return 1'b0;
      end
      item = items.pop_front();
      if (item.pause) begin
        pause_left = item.cycles - 1;
        return 1'b0;
      end
      cfg = item.cfg;
      data = item.data;
      return 1'b1;
    endfunction

  endclass

endpackage
