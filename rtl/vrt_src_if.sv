module vrt_src_if
  import vrt_pkg::*;
#(
  parameter logic SRC = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   src_valid,
  input  logic                   src_cfg,
  input  logic [BLOCK_W-1:0]     src_data,
  output logic                   src_ready,

  output logic [1:0]             sync_state,
  output logic [FIELD_NUM_W-1:0] sync_field,
  input  logic [1:0]             peer_state,
  input  logic [FIELD_NUM_W-1:0] peer_field,

  input  logic [ROW_W-1:0]       rel_row,

  output logic                   item_valid,
  input  logic                   item_ready,
  output logic                   item_mark,
  output logic [BLOCK_W-1:0]     item_data,
  output logic [STRIPE_W-1:0]    item_stripe,
  output logic [COL_W-1:0]       item_col,
  output logic [ROW_W-1:0]       item_row,
  output logic [ROW_W-1:0]       item_abs,
  output logic [PHASE_W-1:0]     item_phase
);

  localparam logic [1:0] SEEK = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam int DEPTH = 4;

  // the base starts one field before row 0, so the first field opens at row 0
  localparam logic [ROW_W-1:0] BASE_RESET = ROW_W'(256 - FIELD_ROWS);
  localparam logic [ROW_W-1:0] FIELD_STEP = ROW_W'(FIELD_ROWS);
  localparam logic [ROW_W-1:0] LAST_ROW_OFFSET = ROW_W'(FIELD_ROWS - 1);

  logic [4:0]             hold_count;
  logic                   hold_done;

  logic                   ready_q;
  logic                   ready_next;
  logic                   cap_fresh;
  logic                   cap_valid;
  logic                   cap_cfg;
  logic [BLOCK_W-1:0]     cap_data;
  logic                   cap_word;
  logic                   cap_start;
  logic [FIELD_NUM_W-1:0] cap_field;

  logic [1:0]             state;
  logic                   start_hit;
  logic [FIELD_NUM_W-1:0] field_gap;
  logic                   own_older;
  logic                   both_wait;
  logic                   to_run;
  logic                   to_seek;

  logic                   push;
  logic                   pop;
  logic [1:0]             wr_ptr;
  logic [1:0]             rd_ptr;
  logic [2:0]             fifo_count;
  logic [2:0]             count_next;
  logic                   fifo_cfg [DEPTH];
  logic [BLOCK_W-1:0]     fifo_data [DEPTH];

  logic                   head_valid;
  logic                   head_cfg;
  logic [BLOCK_W-1:0]     head_data;
  logic                   head_start;
  logic                   head_live;

  logic                   field_open;
  logic [PHASE_W-1:0]     phase;
  logic [ROW_W-1:0]       base;
  logic [ROW_W-1:0]       abs_row;
  logic [ROW_W-1:0]       row;
  logic [COL_W-1:0]       col;
  logic [STRIPE_W-1:0]    stripe;
  logic [ROW_W-1:0]       final_row;
  logic                   mark_pend;

  logic                   item_free;
  logic                   row_start;
  logic [ROW_W-1:0]       band_gap;
  logic                   band_ok;
  logic                   row_end;
  logic                   field_end;
  logic [ROW_W-1:0]       row_final;
  logic [ROW_W-1:0]       final_gain;
  logic                   final_up;
  logic [ROW_W-1:0]       field_last;
  logic [ROW_W-1:0]       next_base;
  logic [ROW_W-1:0]       open_gap;
  logic                   open_ok;

  logic                   emit_mark;
  logic                   close_field;
  logic                   open_field;
  logic                   emit_block;
  logic                   drop_word;
  logic                   item_load;

  // ready hold while the band clears after reset
  assign hold_done = (hold_count == 5'(FLAG_CLEAR_CYCLES));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  // port capture
  always_ff @(posedge clk) begin
    if (ready_q) begin
      cap_valid <= src_valid;
      cap_cfg <= src_cfg;
      cap_data <= src_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      cap_fresh <= 1'b0;
    end else begin
      ready_q <= ready_next;
      cap_fresh <= ready_q;
    end
  end

  assign src_ready = ready_q;
  assign cap_word = cap_fresh & cap_valid;
  assign cap_start = cap_cfg & (cap_data[OPCODE_LSB +: 4] == OP_FIELD_START);
  assign cap_field = cap_data[FIELD_NUM_LSB +: FIELD_NUM_W];

  // The older stream seeks again and stops at its next field start of any
  // number, because its source may already have passed the newer one.
  assign start_hit = cap_word & cap_start;
  assign field_gap = peer_field - cap_field;
  assign own_older = (field_gap != '0) & (~field_gap[FIELD_NUM_W-1] | ((field_gap == 4'd8) & ~SRC));
  assign both_wait = (state == WAIT) & (peer_state == WAIT);
  assign to_run = both_wait & (peer_field == cap_field);
  assign to_seek = both_wait & own_older;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEEK;
    end else if ((state == SEEK) && start_hit) begin
      state <= WAIT;
    end else if (to_run) begin
      state <= RUN;
    end else if (to_seek) begin
      state <= SEEK;
    end
  end

  assign sync_state = state;
  assign sync_field = cap_field;

  // ready: alternate while seeking, so each word is decoded before the next is taken
  assign count_next = fifo_count + {2'b0, push} - {2'b0, pop};

  always_comb begin
    if (state == SEEK) begin
      ready_next = hold_done & ~ready_q & ~start_hit;
    end else if (state == RUN) begin
      ready_next = (count_next + {2'b0, ready_q}) < 3'(DEPTH);
    end else begin
      ready_next = 1'b0;
    end
  end

  // word queue
  assign push = ((state == RUN) & cap_word) | to_run;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_load;
    logic               entry_clk;
    logic               entry_cfg;
    logic [BLOCK_W-1:0] entry_data;

    assign entry_load = push & (wr_ptr == 2'(i));

    vrt_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_cfg <= cap_cfg;
      entry_data <= cap_data;
    end

    assign fifo_cfg[i] = entry_cfg;
    assign fifo_data[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fifo_count <= '0;
    end else begin
      wr_ptr <= wr_ptr + {1'b0, push};
      rd_ptr <= rd_ptr + {1'b0, pop};
      fifo_count <= count_next;
    end
  end

  assign head_valid = (fifo_count != '0);
  assign head_cfg = fifo_cfg[rd_ptr];
  assign head_data = fifo_data[rd_ptr];
  assign head_start = head_cfg & (head_data[OPCODE_LSB +: 4] == OP_FIELD_START);
  assign head_live = head_valid & ~mark_pend;

  // row and band checks
  assign item_free = ~item_valid | item_ready;
  assign row_start = (col == '0) & (stripe == '0);
  // The band gaps are unsigned. They are never negative, and after an early
  // field start the open gap reaches 140 (row 135 against 255), which a signed
  // compare passes.
  assign band_gap = abs_row + 8'd4 - rel_row;
  assign band_ok = (band_gap[ROW_W-1:4] == '0);
  assign row_end = (stripe == STRIPE_W'(STRIPES - 1)) & (col == COL_W'(STRIPE_COLS - 1));
  assign field_end = row_end & (row == LAST_ROW_OFFSET);
  assign row_final = abs_row - 8'd4;
  assign final_gain = row_final - final_row;
  assign final_up = ~final_gain[ROW_W-1] & (final_gain != '0);
  assign field_last = base + LAST_ROW_OFFSET;
  assign next_base = base + FIELD_STEP;

  // A field start waits, as a row start does, until the new field's first row
  // fits the band. Otherwise an empty field behind an early close would raise
  // F by another 135 rows while the readout is still in the closed field.
  assign open_gap = next_base + 8'd4 - rel_row;
  assign open_ok = (open_gap[ROW_W-1:4] == '0);

  // word handling
  assign emit_mark = item_free & mark_pend;
  assign close_field = item_free & head_live & head_start & field_open;
  assign open_field = head_live & head_start & ~field_open & open_ok;
  assign emit_block = item_free & head_live & ~head_cfg & field_open & (band_ok | ~row_start);
  assign drop_word = head_live & ((~head_cfg & ~field_open) | (head_cfg & ~head_start));
  assign pop = open_field | emit_block | drop_word;
  assign item_load = emit_mark | close_field | emit_block;

  // field and position state
  always_ff @(posedge clk) begin
    if (rst) begin
      field_open <= 1'b0;
      phase <= '0;
      base <= BASE_RESET;
      abs_row <= '0;
      row <= '0;
      col <= '0;
      stripe <= '0;
      final_row <= '1;
      mark_pend <= 1'b0;
    end else if (emit_mark) begin
      mark_pend <= 1'b0;
    end else if (close_field) begin
      field_open <= 1'b0;
      final_row <= field_last;
    end else if (open_field) begin
      field_open <= 1'b1;
      phase <= head_data[PHASE_LSB +: PHASE_W];
      base <= next_base;
      abs_row <= next_base;
      row <= '0;
      col <= '0;
      stripe <= '0;
    end else if (emit_block) begin
      stripe <= stripe + 2'd1;
      if (stripe == STRIPE_W'(STRIPES - 1)) begin
        col <= row_end ? '0 : col + 6'd1;
      end
      if (row_end) begin
        row <= row + 8'd1;
        abs_row <= abs_row + 8'd1;
      end
      if (field_end) begin
        field_open <= 1'b0;
        final_row <= abs_row;
        mark_pend <= 1'b1;
      end else if (row_end && final_up) begin
        final_row <= row_final;
        mark_pend <= 1'b1;
      end
    end
  end

  // item register
  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else if (item_load) begin
      item_valid <= 1'b1;
    end else if (item_ready) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (item_load) begin
      item_mark <= ~emit_block;
      item_data <= head_data;
      item_stripe <= stripe;
      item_col <= col;
      item_row <= row;
      item_phase <= phase;
      if (emit_mark) begin
        item_abs <= final_row;
      end else if (close_field) begin
        item_abs <= field_last;
      end else begin
        item_abs <= abs_row;
      end
    end
  end

endmodule
