package vrt_model_pkg;

  import vrt_pkg::*;

  localparam int PREV = 0;
  localparam int NEXT = 1;

  // stream states after a core reset
  typedef enum int {
    SEEK,
    WAIT,
    RUN
  } sync_state_e;

  function automatic int project(int position, int vector, int factor);
    int numerator;
    numerator = 4096 * position + 2048 + factor * vector;
    return numerator >>> 12;
  endfunction

  function automatic int phase_factor(int stream, int phase);
    return (stream == PREV) ? phase : -(64 - phase);
  endfunction

  function automatic int record_vx(logic [31:0] record);
    return int'($signed(record[VX_LSB +: VX_W]));
  endfunction

  function automatic int record_vy(logic [31:0] record);
    return int'($signed(record[VY_LSB +: VY_W]));
  endfunction

  function automatic logic [12:0] record_key(logic [31:0] record);
    return {4'(15 - record[DEPTH_LSB +: DEPTH_W]), record[CONF_LSB +: CONF_W], ~record[SRC_BIT]};
  endfunction

  function automatic int block_row(int index);
    return index / FIELD_COLS;
  endfunction

  function automatic int block_col(int index);
    return STRIPE_COLS * (index % STRIPES) + (index % FIELD_COLS) / STRIPES;
  endfunction

  function automatic logic [63:0] field_start_word(int number, int phase);
    logic [63:0] word;
    word = '0;
    word[OPCODE_LSB +: 4] = OP_FIELD_START;
    word[FIELD_NUM_LSB +: FIELD_NUM_W] = FIELD_NUM_W'(number);
    word[PHASE_LSB +: PHASE_W] = PHASE_W'(phase);
    return word;
  endfunction

  function automatic int lower_median(int values[8], int count);
    int sorted[8];
    int temp;
    int position;
    for (int i = 0; i < count; i++) begin
      sorted[i] = values[i];
    end
    for (int i = 1; i < count; i++) begin
      temp = sorted[i];
      position = i;
      while (position > 0 && sorted[position - 1] > temp) begin
        sorted[position] = sorted[position - 1];
        position--;
      end
      sorted[position] = temp;
    end
    return sorted[(count - 1) / 2];
  endfunction

  // content of one field, built from the words of both streams
  class vrt_field;

    int phase[2];
    int blocks[2];
    bit opened[2];
    bit closed[2];
    logic [31:0] entry[2][FIELD_ROWS][FIELD_COLS];
    bit hit[2][FIELD_ROWS][FIELD_COLS];

    function new();
      for (int layer = 0; layer < 2; layer++) begin
        for (int row = 0; row < FIELD_ROWS; row++) begin
          for (int col = 0; col < FIELD_COLS; col++) begin
            hit[layer][row][col] = 1'b0;
            entry[layer][row][col] = '0;
          end
        end
      end
      for (int stream = 0; stream < 2; stream++) begin
        phase[stream] = 0;
        blocks[stream] = 0;
        opened[stream] = 1'b0;
        closed[stream] = 1'b0;
      end
    endfunction

    function void open(int stream, int start_phase);
      opened[stream] = 1'b1;
      phase[stream] = start_phase;
    endfunction

    function void close(int stream);
      closed[stream] = 1'b1;
    endfunction

    function void offer(int layer, int row, int col, logic [31:0] record);
      if (!hit[layer][row][col]) begin
        hit[layer][row][col] = 1'b1;
        entry[layer][row][col] = record;
      end else if (record_key(record) > record_key(entry[layer][row][col])) begin
        entry[layer][row][col] = record;
      end
    endfunction

    // returns 1 when the block closes the field
    function bit add_block(int stream, logic [63:0] data);
      int row;
      int col;
      int factor;
      int target_row;
      int target_col;
      logic [31:0] record;
      row = block_row(blocks[stream]);
      col = block_col(blocks[stream]);
      factor = phase_factor(stream, phase[stream]);
      for (int layer = 0; layer < 2; layer++) begin
        record = data[32 * layer +: 32];
        record[SRC_BIT] = (stream == NEXT);
        target_col = project(col, record_vx(record), factor);
        target_row = project(row, record_vy(record), factor);
        if (target_col >= 0 && target_col < FIELD_COLS && target_row >= 0 && target_row < FIELD_ROWS) begin
          offer(layer, target_row, target_col, record);
        end
      end
      blocks[stream]++;
      if (blocks[stream] == FIELD_BLOCKS) begin
        closed[stream] = 1'b1;
      end
      return closed[stream];
    endfunction

    // a row may be read out once every block that can reach the rows beside it is in
    function bit row_final(int row);
      for (int stream = 0; stream < 2; stream++) begin
        if (!closed[stream]) begin
          if (!opened[stream] || row == FIELD_ROWS - 1 || blocks[stream] / FIELD_COLS < row + 6) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function bit complete();
      return closed[PREV] && closed[NEXT];
    endfunction

    function logic [31:0] output_record(int layer, int row, int col);
      int vx_list[8];
      int vy_list[8];
      int count;
      int vx;
      int vy;
      logic [31:0] record;
      if (hit[layer][row][col]) begin
        return entry[layer][row][col];
      end
      count = 0;
      for (int dr = -1; dr <= 1; dr++) begin
        for (int dc = -1; dc <= 1; dc++) begin
          if (row + dr >= 0 && row + dr < FIELD_ROWS && col + dc >= 0 && col + dc < FIELD_COLS) begin
            if (hit[layer][row + dr][col + dc]) begin
              vx_list[count] = record_vx(entry[layer][row + dr][col + dc]);
              vy_list[count] = record_vy(entry[layer][row + dr][col + dc]);
              count++;
            end
          end
        end
      end
      vx = (count == 0) ? 0 : lower_median(vx_list, count);
      vy = (count == 0) ? 0 : lower_median(vy_list, count);
      record = '0;
      record[VX_LSB +: VX_W] = VX_W'(vx);
      record[VY_LSB +: VY_W] = VY_W'(vy);
      record[DEPTH_LSB +: DEPTH_W] = 4'd15;
      return record;
    endfunction

    function logic [63:0] output_block(int row, int col);
      return {output_record(1, row, col), output_record(0, row, col)};
    endfunction

    function logic [127:0] beat(int index);
      int row;
      int pair;
      int stripe;
      int col;
      row = index / (FIELD_COLS / 2);
      pair = (index % (FIELD_COLS / 2)) / STRIPES;
      stripe = index % STRIPES;
      col = STRIPE_COLS * stripe + 2 * pair;
      return {output_block(row, col + 1), output_block(row, col)};
    endfunction

  endclass

  // stream resynchronization and field boundaries, fed with every word taken
  class vrt_model;

    sync_state_e state[2];
    int number[2];
    int seeks[2];
    int start_phase[2];
    int current[2];
    int first_field;
    vrt_field fields[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int stream = 0; stream < 2; stream++) begin
        state[stream] = SEEK;
        number[stream] = 0;
        seeks[stream] = 0;
        start_phase[stream] = 0;
        current[stream] = -1;
      end
      first_field = 0;
      fields.delete();
    endfunction

    // a stream that waits for the other's field start holds its ready low
    function bit may_take(int stream);
      return state[stream] != WAIT;
    endfunction

    function bit running();
      return state[PREV] == RUN && state[NEXT] == RUN;
    endfunction

    function vrt_field field(int index);
      if (index < first_field || index - first_field >= fields.size()) begin
        return null;
      end
      return fields[index - first_field];
    endfunction

    // field count closed on both streams
    function int fields_complete();
      int count;
      count = first_field;
      foreach (fields[i]) begin
        if (!fields[i].complete()) begin
          break;
        end
        count++;
      end
      return count;
    endfunction

    function void retire(int index);
      while (first_field <= index && fields.size() > 0) begin
        void'(fields.pop_front());
        first_field++;
      end
    endfunction

    function void open_field(int stream, int phase);
      vrt_field target;
      if (current[stream] >= 0) begin
        target = field(current[stream]);
        if (target != null) begin
          target.close(stream);
        end
      end
      current[stream]++;
      while (first_field + fields.size() <= current[stream]) begin
        target = new();
        fields.push_back(target);
      end
      field(current[stream]).open(stream, phase);
    endfunction

    function void start_both();
      state[PREV] = RUN;
      state[NEXT] = RUN;
      open_field(PREV, start_phase[PREV]);
      open_field(NEXT, start_phase[NEXT]);
    endfunction

    // The stream with the older number seeks again and stops at its next field
    // start of any number, because its source may already have passed the
    // other stream's number. At a difference of 8 the previous stream yields.
    function void compare_numbers();
      int ahead;
      ahead = (number[NEXT] - number[PREV]) & 15;
      if (ahead == 0) begin
        start_both();
      end else if (ahead <= 8) begin
        state[PREV] = SEEK;
        seeks[PREV]++;
      end else begin
        state[NEXT] = SEEK;
        seeks[NEXT]++;
      end
    endfunction

    function void take(int stream, bit cfg, logic [63:0] data);
      bit field_start;
      vrt_field target;
      field_start = cfg && data[OPCODE_LSB +: 4] == OP_FIELD_START;
      case (state[stream])
        SEEK: begin
          if (field_start) begin
            state[stream] = WAIT;
            number[stream] = int'(data[FIELD_NUM_LSB +: FIELD_NUM_W]);
            start_phase[stream] = int'(data[PHASE_LSB +: PHASE_W]);
            if (state[1 - stream] == WAIT) begin
              compare_numbers();
            end
          end
        end
        RUN: begin
          if (field_start) begin
            open_field(stream, int'(data[PHASE_LSB +: PHASE_W]));
          end else if (!cfg) begin
            target = field(current[stream]);
            if (target != null && !target.closed[stream]) begin
              void'(target.add_block(stream, data));
            end
          end
        end
        default: begin
        end
      endcase
    endfunction

  endclass

endpackage
