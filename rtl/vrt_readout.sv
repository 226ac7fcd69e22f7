module vrt_readout
  import vrt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic [1:0][ROW_W-1:0]    final_prev,
  input  logic [1:0][ROW_W-1:0]    final_next,

  output logic [1:0][1:0]          bank_req,
  output logic [1:0][1:0][7:0]     bank_addr,
  input  logic [1:0][1:0]          bank_gnt,
  input  logic [1:0][1:0][63:0]    bank_rdata,

  output logic [1:0]               flag_req,
  output logic [1:0][3:0]          flag_row,
  input  logic [1:0]               flag_gnt,
  input  logic [1:0][63:0]         flag_rdata,

  output logic [1:0]               clear_req,
  output logic [3:0]               clear_row,
  input  logic [1:0]               clear_gnt,

  output logic                     rd_valid,
  output logic                     rd_last,
  output logic [BEAT_W-1:0]        rd_data,
  input  logic                     rd_credit,

  output logic                     edge_w_out_valid,
  output logic [EDGE_W-1:0]        edge_w_out_data,
  input  logic                     edge_w_in_valid,
  input  logic [EDGE_W-1:0]        edge_w_in_data,
  output logic                     edge_e_out_valid,
  output logic [EDGE_W-1:0]        edge_e_out_data,
  input  logic                     edge_e_in_valid,
  input  logic [EDGE_W-1:0]        edge_e_in_data,
  input  logic                     has_west,
  input  logic                     has_east,

  output logic [ROW_W-1:0]         rel_row
);

  localparam int VEC_W = VX_W + VY_W;
  localparam int PAIRS = STRIPE_COLS / 2;
  localparam int BANK_PAIRS = PAIRS / 2;
  localparam int EAST_WORD = BANK_PAIRS - 1;

  localparam logic [2:0] PH_INIT = 3'd0;
  localparam logic [2:0] PH_WAIT = 3'd1;
  localparam logic [2:0] PH_FLAGS = 3'd2;
  localparam logic [2:0] PH_EDGES = 3'd3;
  localparam logic [2:0] PH_PRELOAD = 3'd4;
  localparam logic [2:0] PH_BEATS = 3'd5;
  localparam logic [2:0] PH_CLEAR = 3'd6;

  logic [2:0]                  phase;
  logic [ROW_W-1:0]            row;
  logic [ROW_W-1:0]            row_in_field;
  logic                        last_row;
  logic [3:0]                  row_valid;
  logic [3:0][3:0]             band;
  logic [3:0][7:0]             base;

  logic [ROW_W-1:0]            need;
  logic [1:0][ROW_W-1:0]       prev_ahead;
  logic [1:0][ROW_W-1:0]       next_ahead;
  logic [1:0]                  prev_final;
  logic [1:0]                  next_final;
  logic                        row_final;

  logic [2:0]                  credits;
  logic                        credit_in;
  logic                        start_row;

  logic [3:0]                  init_row;
  logic [1:0]                  clear_done;
  logic                        clear_finish;

  // flag words of rows a-1, a, a+1
  logic [1:0][2:0][STRIPE_COLS-1:0] flags;
  logic [1:0][1:0]             flag_k;
  logic [1:0]                  flag_active;
  logic [1:0]                  flag_step;
  logic [1:0]                  flag_pend;
  logic [1:0][1:0]             flag_pend_k;
  logic                        flags_done;

  // edge sends, side 0 west (column 0), side 1 east (column 59)
  logic [1:0][1:0]             edge_k;
  logic [1:0]                  edge_active;
  logic [1:0]                  edge_need;
  logic [1:0]                  edge_step;
  logic [1:0]                  edge_pend;
  logic [1:0][1:0]             edge_pend_k;
  logic                        edges_done;
  logic [1:0][EDGE_W-1:0]      edge_send;

  // pair fetch, one engine per layer and bank
  logic [1:0][1:0][3:0]        fetch_j;
  logic [1:0][1:0][1:0]        fetch_k;
  logic [1:0][1:0]             fetch_active;
  logic [1:0][1:0]             fetch_need;
  logic [1:0][1:0]             fetch_step;
  logic [1:0][1:0]             fetch_pend;
  logic [1:0][1:0][1:0]        fetch_pend_k;
  logic [1:0][1:0]             fetch_full;
  logic [1:0][1:0]             take;
  logic [1:0][1:0][2*VEC_W-1:0] slot_lo;
  logic [1:0][1:0][63:0]       slot_mid;
  logic [1:0][1:0][2*VEC_W-1:0] slot_hi;

  // window: west column, current pair, next pair
  logic [1:0][2:0][VEC_W-1:0]  west_vec;
  logic [1:0][2:0]             west_flag;
  logic [1:0][2*VEC_W-1:0]     cur_lo;
  logic [1:0][63:0]            cur_mid;
  logic [1:0][2*VEC_W-1:0]     cur_hi;
  logic [1:0][2:0][1:0]        cur_flag;
  logic [1:0][2*VEC_W-1:0]     next_lo;
  logic [1:0][63:0]            next_mid;
  logic [1:0][2*VEC_W-1:0]     next_hi;
  logic [1:0][2:0][1:0]        next_flag;

  logic [4:0]                  load_pair;
  logic                        west_pair;
  logic                        east_pair;
  logic                        next_bank;
  logic                        source_ready;
  logic                        load;
  logic                        win_valid;
  logic                        win_last;
  logic [1:0]                  item;

  // received edge entries: {bg flag, bg vector, fg flag, fg vector}
  logic [2:0][EDGE_W-1:0]      west_slot;
  logic [2:0][EDGE_W-1:0]      east_slot;
  logic [1:0]                  west_count;
  logic [1:0]                  east_count;
  logic                        west_ready;
  logic                        east_ready;
  logic                        consume_west;
  logic                        consume_east;

  // median datapath
  logic [1:0][3:0][2:0][VEC_W-1:0] col_vec;
  logic [1:0][3:0][2:0]        col_flag;
  logic                        item_layer;
  logic                        item_half;
  logic [7:0][VX_W-1:0]        pick_vx;
  logic [7:0][VY_W-1:0]        pick_vy;
  logic [7:0]                  pick_mask;

  logic                        m0_valid;
  logic [1:0]                  m0_item;
  logic                        m0_last;
  logic [REC_W-1:0]            m0_center;
  logic                        m0_center_flag;
  logic [7:0][VX_W-1:0]        m0_vx;
  logic [7:0][VY_W-1:0]        m0_vy;
  logic [7:0]                  m0_mask;

  logic                        m1_valid;
  logic [1:0]                  m1_item;
  logic                        m1_last;
  logic [REC_W-1:0]            m1_center;
  logic                        m1_center_flag;

  logic                        m2_valid;
  logic [1:0]                  m2_item;
  logic                        m2_last;
  logic [REC_W-1:0]            m2_center;
  logic                        m2_center_flag;

  logic [VX_W-1:0]             median_vx;
  logic [VY_W-1:0]             median_vy;
  logic [REC_W-1:0]            fill_rec;
  logic [REC_W-1:0]            out_rec;

  // row geometry
  assign last_row = row_in_field == ROW_W'(FIELD_ROWS - 1);
  assign row_valid = {1'b0, ~last_row, 1'b1, row_in_field != '0};

  // index 3 marks a finished counter and is never read out
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      band[k] = row[3:0] + 4'(k) - 4'd1;
    end
    band[3] = '0;
  end

  // word bases follow the row one cycle late, which is before the first bank read of a row
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      base[k] <= {band[k], 4'b0000} - {4'b0000, band[k]};
    end
    base[3] <= '0;
  end

  // row a waits for row a+1 to be final, or for row a itself at the end of a field.
  // A final row is never more than two rows behind the one needed, but an early field end
  // moves it up to 135 rows ahead, so only a difference of -1 or -2 counts as not final.
  assign need = last_row ? row : ROW_W'(row + 1);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      prev_ahead[l] = final_prev[l] - need;
      next_ahead[l] = final_next[l] - need;
      prev_final[l] = ~&prev_ahead[l][ROW_W-1:1];
      next_final[l] = ~&next_ahead[l][ROW_W-1:1];
    end
  end

  assign row_final = &prev_final & &next_final;
  assign start_row = (phase == PH_WAIT) & row_final & (credits == 3'(COLLECT_FIFO_DEPTH));

  // collector credits, taken when a beat starts
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 3'(COLLECT_FIFO_DEPTH);
    end else begin
      credit_in <= rd_credit;
      credits <= credits - {2'b00, load} + {2'b00, credit_in};
    end
  end

  // flag reads
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      flag_active[l] = (phase == PH_FLAGS) & (flag_k[l] != 2'd3);
      flag_req[l] = flag_active[l] & row_valid[flag_k[l]];
      flag_row[l] = band[flag_k[l]];
      flag_step[l] = flag_active[l] & (~row_valid[flag_k[l]] | flag_gnt[l]);
    end
  end

  assign flags_done = (flag_k[0] == 2'd3) & (flag_k[1] == 2'd3) & ~|flag_pend;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_k <= '0;
      flag_pend <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (start_row) begin
          flag_k[l] <= '0;
        end else if (flag_step[l]) begin
          flag_k[l] <= flag_k[l] + 2'd1;
        end
        flag_pend[l] <= flag_step[l] & row_valid[flag_k[l]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (flag_step[l]) begin
        flag_pend_k[l] <= flag_k[l];
      end
      for (int k = 0; k < 3; k++) begin
        if (flag_pend[l] & (flag_pend_k[l] == 2'(k))) begin
          flags[l][k] <= flag_rdata[l][STRIPE_COLS-1:0];
        end else if (flag_step[l] & ~row_valid[k] & (flag_k[l] == 2'(k))) begin
          flags[l][k] <= '0;
        end else if (take[l][0] | take[l][1]) begin
          flags[l][k] <= flags[l][k] >> 2;
        end
      end
    end
  end

  // edge sends, three rows to each side
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      edge_active[s] = (phase == PH_EDGES) & (edge_k[s] != 2'd3);
      edge_need[s] = edge_active[s] & row_valid[edge_k[s]];
      edge_step[s] = edge_active[s] & (~row_valid[edge_k[s]] | (bank_gnt[0][s] & bank_gnt[1][s]));
    end
  end

  assign edges_done = (edge_k[0] == 2'd3) & (edge_k[1] == 2'd3) & ~|edge_pend;

  always_comb begin
    logic [VEC_W-1:0]       vec;
    logic [STRIPE_COLS-1:0] row_flags;
    logic                   flag;
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 2; l++) begin
        case (edge_pend_k[s])
          2'd0: row_flags = flags[l][0];
          2'd1: row_flags = flags[l][1];
          default: row_flags = flags[l][2];
        endcase
        vec = s[0] ? bank_rdata[l][s][32 +: VEC_W] : bank_rdata[l][s][0 +: VEC_W];
        flag = s[0] ? row_flags[STRIPE_COLS-1] : row_flags[0];
        edge_send[s][l*(VEC_W+1) +: VEC_W+1] = {flag, vec & {VEC_W{flag}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_k <= '0;
      edge_pend <= '0;
      edge_w_out_valid <= 1'b0;
      edge_e_out_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start_row) begin
          edge_k[s] <= '0;
        end else if (edge_step[s]) begin
          edge_k[s] <= edge_k[s] + 2'd1;
        end
      end
      edge_pend <= edge_step;
      edge_w_out_valid <= edge_pend[0];
      edge_e_out_valid <= edge_pend[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (edge_step[s]) begin
        edge_pend_k[s] <= edge_k[s];
      end
    end
    if (edge_pend[0]) begin
      edge_w_out_data <= edge_send[0];
    end
    if (edge_pend[1]) begin
      edge_e_out_data <= edge_send[1];
    end
  end

  // pair fetch: bank b serves pairs b, b+2, .. so that both banks run ahead of the window
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 2; b++) begin
        fetch_active[l][b] = ((phase == PH_PRELOAD) | (phase == PH_BEATS)) & (fetch_j[l][b] != 4'(BANK_PAIRS)) & (fetch_k[l][b] != 2'd3);
        fetch_need[l][b] = fetch_active[l][b] & row_valid[fetch_k[l][b]];
        fetch_step[l][b] = fetch_active[l][b] & (~row_valid[fetch_k[l][b]] | bank_gnt[l][b]);
        fetch_full[l][b] = (fetch_k[l][b] == 2'd3) & ~fetch_pend[l][b];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 2; b++) begin
        bank_req[l][b] = edge_need[b] | fetch_need[l][b];
        if (phase == PH_EDGES) begin
          bank_addr[l][b] = base[edge_k[b]] + (b[0] ? 8'(EAST_WORD) : 8'd0);
        end else begin
          bank_addr[l][b] = base[fetch_k[l][b]] + {4'b0000, fetch_j[l][b]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_j <= '0;
      fetch_k <= '0;
      fetch_pend <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        for (int b = 0; b < 2; b++) begin
          if (start_row) begin
            fetch_j[l][b] <= '0;
            fetch_k[l][b] <= '0;
          end else if (take[l][b]) begin
            fetch_j[l][b] <= fetch_j[l][b] + 4'd1;
            fetch_k[l][b] <= '0;
          end else if (fetch_step[l][b]) begin
            fetch_k[l][b] <= fetch_k[l][b] + 2'd1;
          end
          fetch_pend[l][b] <= fetch_step[l][b] & row_valid[fetch_k[l][b]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 2; b++) begin
        if (fetch_step[l][b]) begin
          fetch_pend_k[l][b] <= fetch_k[l][b];
        end
        if (fetch_pend[l][b] & (fetch_pend_k[l][b] == 2'd0)) begin
          slot_lo[l][b] <= {bank_rdata[l][b][32 +: VEC_W], bank_rdata[l][b][0 +: VEC_W]};
        end
        if (fetch_pend[l][b] & (fetch_pend_k[l][b] == 2'd1)) begin
          slot_mid[l][b] <= bank_rdata[l][b];
        end
        if (fetch_pend[l][b] & (fetch_pend_k[l][b] == 2'd2)) begin
          slot_hi[l][b] <= {bank_rdata[l][b][32 +: VEC_W], bank_rdata[l][b][0 +: VEC_W]};
        end
      end
    end
  end

  // window loads
  assign west_pair = load_pair == 5'd0;
  assign east_pair = load_pair == 5'(PAIRS - 1);
  assign next_bank = ~load_pair[0];
  assign source_ready = east_pair ? east_ready : (fetch_full[0][next_bank] & fetch_full[1][next_bank]);
  assign load = (phase == PH_BEATS) & (load_pair != 5'(PAIRS)) & (~win_valid | (item == 2'd3)) & (credits != 3'd0) & source_ready & (~west_pair | west_ready);

  always_comb begin
    take = '0;
    for (int l = 0; l < 2; l++) begin
      take[l][0] = (phase == PH_PRELOAD) & fetch_full[0][0] & fetch_full[1][0];
      take[l][next_bank] = take[l][next_bank] | (load & ~east_pair);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (take[l][0] | take[l][1]) begin
        next_lo[l] <= take[l][1] ? slot_lo[l][1] : slot_lo[l][0];
        next_mid[l] <= take[l][1] ? slot_mid[l][1] : slot_mid[l][0];
        next_hi[l] <= take[l][1] ? slot_hi[l][1] : slot_hi[l][0];
        for (int k = 0; k < 3; k++) begin
          next_flag[l][k] <= flags[l][k][1:0];
        end
      end else if (load & east_pair) begin
        next_lo[l][VEC_W-1:0] <= east_slot[0][l*(VEC_W+1) +: VEC_W];
        next_mid[l][VEC_W-1:0] <= east_slot[1][l*(VEC_W+1) +: VEC_W];
        next_hi[l][VEC_W-1:0] <= east_slot[2][l*(VEC_W+1) +: VEC_W];
        for (int k = 0; k < 3; k++) begin
          next_flag[l][k] <= {1'b0, east_slot[k][l*(VEC_W+1) + VEC_W] & has_east & row_valid[k]};
        end
      end
      if (load) begin
        cur_lo[l] <= next_lo[l];
        cur_mid[l] <= next_mid[l];
        cur_hi[l] <= next_hi[l];
        cur_flag[l] <= next_flag[l];
        if (west_pair) begin
          for (int k = 0; k < 3; k++) begin
            west_vec[l][k] <= west_slot[k][l*(VEC_W+1) +: VEC_W];
            west_flag[l][k] <= west_slot[k][l*(VEC_W+1) + VEC_W] & has_west & row_valid[k];
          end
        end else begin
          west_vec[l][0] <= cur_lo[l][VEC_W +: VEC_W];
          west_vec[l][1] <= cur_mid[l][32 +: VEC_W];
          west_vec[l][2] <= cur_hi[l][VEC_W +: VEC_W];
          for (int k = 0; k < 3; k++) begin
            west_flag[l][k] <= cur_flag[l][k][1];
          end
        end
      end
    end
    if (load) begin
      win_last <= last_row & east_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      item <= '0;
      load_pair <= '0;
    end else begin
      if (load) begin
        win_valid <= 1'b1;
        item <= '0;
        load_pair <= load_pair + 5'd1;
      end else if (win_valid) begin
        win_valid <= item != 2'd3;
        item <= item + 2'd1;
      end
      if (phase == PH_PRELOAD) begin
        load_pair <= '0;
      end
    end
  end

  // received edge entries, one row per side
  assign consume_west = load & west_pair;
  assign consume_east = load & east_pair;
  assign west_ready = ~has_west | (west_count == 2'd3);
  assign east_ready = ~has_east | (east_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      west_count <= '0;
      east_count <= '0;
    end else begin
      west_count <= consume_west ? 2'd0 : west_count + {1'b0, edge_w_in_valid};
      east_count <= consume_east ? 2'd0 : east_count + {1'b0, edge_e_in_valid};
    end
  end

  // the next free slot takes the port every cycle, so the valid bit only counts
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (west_count == 2'(k)) begin
        west_slot[k] <= edge_w_in_data;
      end
      if (east_count == 2'(k)) begin
        east_slot[k] <= edge_e_in_data;
      end
    end
  end

  // window columns: west, current even, current odd, next even
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        col_vec[l][0][k] = west_vec[l][k];
        col_flag[l][0][k] = west_flag[l][k];
        col_flag[l][1][k] = cur_flag[l][k][0];
        col_flag[l][2][k] = cur_flag[l][k][1];
        col_flag[l][3][k] = next_flag[l][k][0];
      end
      col_vec[l][1][0] = cur_lo[l][0 +: VEC_W];
      col_vec[l][2][0] = cur_lo[l][VEC_W +: VEC_W];
      col_vec[l][3][0] = next_lo[l][0 +: VEC_W];
      col_vec[l][1][1] = cur_mid[l][0 +: VEC_W];
      col_vec[l][2][1] = cur_mid[l][32 +: VEC_W];
      col_vec[l][3][1] = next_mid[l][0 +: VEC_W];
      col_vec[l][1][2] = cur_hi[l][0 +: VEC_W];
      col_vec[l][2][2] = cur_hi[l][VEC_W +: VEC_W];
      col_vec[l][3][2] = next_hi[l][0 +: VEC_W];
    end
  end

  // item order: fg even, bg even, fg odd, bg odd, as the blocks lie in the beat
  assign item_layer = item[0];
  assign item_half = item[1];

  always_comb begin
    logic [1:0] first_col;
    first_col = {1'b0, item_half};
    pick_vx[0] = col_vec[item_layer][first_col][0][VX_W-1:0];
    pick_vx[1] = col_vec[item_layer][first_col + 2'd1][0][VX_W-1:0];
    pick_vx[2] = col_vec[item_layer][first_col + 2'd2][0][VX_W-1:0];
    pick_vx[3] = col_vec[item_layer][first_col][1][VX_W-1:0];
    pick_vx[4] = col_vec[item_layer][first_col + 2'd2][1][VX_W-1:0];
    pick_vx[5] = col_vec[item_layer][first_col][2][VX_W-1:0];
    pick_vx[6] = col_vec[item_layer][first_col + 2'd1][2][VX_W-1:0];
    pick_vx[7] = col_vec[item_layer][first_col + 2'd2][2][VX_W-1:0];
    pick_vy[0] = col_vec[item_layer][first_col][0][VX_W +: VY_W];
    pick_vy[1] = col_vec[item_layer][first_col + 2'd1][0][VX_W +: VY_W];
    pick_vy[2] = col_vec[item_layer][first_col + 2'd2][0][VX_W +: VY_W];
    pick_vy[3] = col_vec[item_layer][first_col][1][VX_W +: VY_W];
    pick_vy[4] = col_vec[item_layer][first_col + 2'd2][1][VX_W +: VY_W];
    pick_vy[5] = col_vec[item_layer][first_col][2][VX_W +: VY_W];
    pick_vy[6] = col_vec[item_layer][first_col + 2'd1][2][VX_W +: VY_W];
    pick_vy[7] = col_vec[item_layer][first_col + 2'd2][2][VX_W +: VY_W];
    pick_mask[0] = col_flag[item_layer][first_col][0];
    pick_mask[1] = col_flag[item_layer][first_col + 2'd1][0];
    pick_mask[2] = col_flag[item_layer][first_col + 2'd2][0];
    pick_mask[3] = col_flag[item_layer][first_col][1];
    pick_mask[4] = col_flag[item_layer][first_col + 2'd2][1];
    pick_mask[5] = col_flag[item_layer][first_col][2];
    pick_mask[6] = col_flag[item_layer][first_col + 2'd1][2];
    pick_mask[7] = col_flag[item_layer][first_col + 2'd2][2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m0_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      m0_valid <= win_valid;
      m1_valid <= m0_valid;
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      m0_item <= item;
      m0_last <= win_last;
      m0_center <= item_half ? cur_mid[item_layer][63:32] : cur_mid[item_layer][31:0];
      m0_center_flag <= cur_flag[item_layer][1][item_half];
      m0_vx <= pick_vx;
      m0_vy <= pick_vy;
      m0_mask <= pick_mask;
    end
    if (m0_valid) begin
      m1_item <= m0_item;
      m1_last <= m0_last;
      m1_center <= m0_center;
      m1_center_flag <= m0_center_flag;
    end
    if (m1_valid) begin
      m2_item <= m1_item;
      m2_last <= m1_last;
      m2_center <= m1_center;
      m2_center_flag <= m1_center_flag;
    end
  end

  vrt_median #(.WIDTH(VX_W)) u_median_vx (
    .clk    (clk),
    .value  (m0_vx),
    .valid  (m0_mask),
    .median (median_vx)
  );

  vrt_median #(.WIDTH(VY_W)) u_median_vy (
    .clk    (clk),
    .value  (m0_vy),
    .valid  (m0_mask),
    .median (median_vy)
  );

  // filled blocks: farthest depth, no confidence, previous field
  assign fill_rec = {1'b0, {CONF_W{1'b0}}, {DEPTH_W{1'b1}}, median_vy, median_vx};
  assign out_rec = m2_center_flag ? m2_center : fill_rec;

  always_ff @(posedge clk) begin
    for (int item = 0; item < 4; item++) begin
      if (m2_valid && (m2_item == 2'(item))) begin
        rd_data[item*REC_W +: REC_W] <= out_rec;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      rd_valid <= m2_valid & (m2_item == 2'd3);
      rd_last <= m2_valid & m2_last & (m2_item == 2'd3);
    end
  end

  // flag clears: all rows after reset, row a-1 after row a
  assign clear_finish = (phase == PH_CLEAR) & (&(clear_done | clear_gnt));

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      clear_req[l] = (phase == PH_INIT) | ((phase == PH_CLEAR) & ~clear_done[l]);
    end
  end

  assign clear_row = (phase == PH_INIT) ? init_row : band[0];

  // row sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_INIT;
      init_row <= '0;
      clear_done <= '0;
      row <= '0;
      row_in_field <= '0;
      rel_row <= '1;
    end else begin
      case (phase)
        PH_INIT: begin
          if (&clear_gnt) begin
            init_row <= init_row + 4'd1;
            if (init_row == 4'(FLAG_CLEAR_CYCLES - 1)) begin
              phase <= PH_WAIT;
            end
          end
        end
        PH_WAIT: begin
          if (start_row) begin
            phase <= PH_FLAGS;
          end
        end
        PH_FLAGS: begin
          if (flags_done) begin
            phase <= PH_EDGES;
          end
        end
        PH_EDGES: begin
          if (edges_done) begin
            phase <= PH_PRELOAD;
          end
        end
        PH_PRELOAD: begin
          if (take[0][0]) begin
            phase <= PH_BEATS;
          end
        end
        PH_BEATS: begin
          if ((load_pair == 5'(PAIRS)) & ~win_valid) begin
            phase <= PH_CLEAR;
          end
        end
        PH_CLEAR: begin
          clear_done <= clear_done | clear_gnt;
          if (clear_finish) begin
            clear_done <= '0;
            rel_row <= row;
            row <= row + 1'b1;
            row_in_field <= last_row ? '0 : ROW_W'(row_in_field + 1);
            phase <= PH_WAIT;
          end
        end
        default: begin
          phase <= PH_INIT;
        end
      endcase
    end
  end

endmodule
