module vrt_rmw_lane
  import vrt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  upd_valid,
  input  logic                  upd_mark,
  input  logic [COL_W-1:0]      upd_col,
  input  logic [ROW_W-1:0]      upd_row,
  input  logic [REC_W-1:0]      upd_rec,
  output logic                  upd_credit,

  input  logic [1:0]            ro_bank_req,
  input  logic [1:0][7:0]       ro_bank_addr,
  output logic [1:0]            ro_bank_gnt,
  input  logic                  ro_flag_req,
  input  logic [3:0]            ro_flag_row,
  output logic                  ro_flag_gnt,
  input  logic                  ro_clear_req,
  input  logic [3:0]            ro_clear_row,
  output logic                  ro_clear_gnt,
  output logic [ROW_W-1:0]      final_prev,
  output logic [ROW_W-1:0]      final_next,

  output logic [1:0]            bank_ce,
  output logic [1:0]            bank_we,
  output logic [1:0][7:0]       bank_addr,
  output logic [63:0]           bank_wdata,
  input  logic [1:0][63:0]      bank_rdata,

  output logic                  flag_ren,
  output logic [5:0]            flag_raddr,
  input  logic [63:0]           flag_rdata,
  output logic                  flag_wen,
  output logic [5:0]            flag_waddr,
  output logic [63:0]           flag_wdata,
  output logic [63:0]           flag_wmask
);

  localparam int FILL_W = 3;
  localparam int ENTRY_W = 1 + COL_W + ROW_W + REC_W;

  // input buffer, entry 0 is the head
  logic [LANE_FIFO_DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [FILL_W-1:0]    fill;
  logic [FILL_W-1:0]    free_slot;
  logic [ENTRY_W-1:0]   upd_entry;

  logic                 head_valid;
  logic                 head_mark;
  logic [COL_W-1:0]     head_col;
  logic [ROW_W-1:0]     head_row;
  logic [REC_W-1:0]     head_rec;

  // stage I
  logic                 i_bank;
  logic [7:0]           i_word;
  logic                 i_blocked;
  logic                 i_issue;
  logic                 i_read;
  logic [1:0]           i_read_bank;
  logic                 i_match_word;
  logic                 i_match_entry;

  // stage R
  logic                 r_valid;
  logic                 r_mark;
  logic [COL_W-1:0]     r_col;
  logic [ROW_W-1:0]     r_row;
  logic [REC_W-1:0]     r_rec;
  logic [7:0]           r_word;
  logic                 r_bank;
  logic [2:0]           r_word_sel;
  logic [5:0]           r_rec_sel;
  logic                 r_match_entry;
  logic [12:0]          r_new_key;

  logic [63:0]          old_word;
  logic [REC_W-1:0]     old_rec;
  logic                 old_flag;
  logic [12:0]          old_key;
  logic                 new_wins;
  logic [63:0]          merged_word;

  // stage W
  logic                 w_valid;
  logic                 w_mark;
  logic [1:0]           w_write_bank;
  logic                 w_write;
  logic [COL_W-1:0]     w_col;
  logic [ROW_W-1:0]     w_row;
  logic                 w_src;
  logic [7:0]           w_word;
  logic [63:0]          w_data;
  logic [63:0]          w_bit;

  logic                 credit_q;

  // input buffer: the port is written into the first free entry every cycle, and
  // upd_valid only counts it, which keeps the port off the enables
  assign upd_entry = {upd_mark, upd_col, upd_row, upd_rec};
  assign free_slot = i_issue ? fill - 1'b1 : fill;

  always_ff @(posedge clk) begin
    for (int e = 0; e < LANE_FIFO_DEPTH; e++) begin
      if (free_slot == FILL_W'(e)) begin
        entry[e] <= upd_entry;
      end else if (i_issue & (e < LANE_FIFO_DEPTH - 1)) begin
        entry[e] <= entry[(e + 1) % LANE_FIFO_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      credit_q <= 1'b0;
    end else begin
      fill <= fill + {2'b00, upd_valid} - {2'b00, i_issue};
      credit_q <= i_issue;
    end
  end

  assign upd_credit = credit_q;

  assign head_valid = fill != '0;
  assign {head_mark, head_col, head_row, head_rec} = entry[0];

  // stage I: bank select, stall behind a write of the same bank
  assign i_bank = head_col[1];
  assign i_word = {head_row[3:0], 4'b0000} - {4'b0000, head_row[3:0]} + {4'b0000, head_col[5:2]};
  assign i_blocked = ~head_mark & w_write_bank[i_bank];
  assign i_issue = head_valid & ~i_blocked;
  assign i_read = i_issue & ~head_mark;
  assign i_read_bank = {i_read & i_bank, i_read & ~i_bank};

  // forward matches against the request that moves from R to W
  assign i_match_word = r_valid & ~r_mark & ~head_mark & (head_row[3:0] == r_row[3:0]) & (head_col[5:1] == r_col[5:1]);
  assign i_match_entry = i_match_word & (head_col[0] == r_col[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= i_issue;
    end
  end

  // loaded on a stalled head too, because r_valid then stays low
  always_ff @(posedge clk) begin
    if (head_valid) begin
      r_mark <= head_mark;
      r_col <= head_col;
      r_row <= head_row;
      r_rec <= head_rec;
      r_word <= i_word;
      r_bank <= i_bank;
      r_word_sel <= {i_match_word, ~i_match_word & i_bank, ~i_match_word & ~i_bank};
      r_rec_sel <= {i_match_word & head_col[0], i_match_word & ~head_col[0],
                    ~i_match_word & i_bank & head_col[0], ~i_match_word & i_bank & ~head_col[0],
                    ~i_match_word & ~i_bank & head_col[0], ~i_match_word & ~i_bank & ~head_col[0]};
      r_match_entry <= i_match_entry;
      r_new_key <= {~head_rec[DEPTH_LSB +: DEPTH_W], head_rec[CONF_LSB +: CONF_W], ~head_rec[SRC_BIT]};
    end
  end

  // stage R: forward, record select, key compare, merge
  assign old_word = ({64{r_word_sel[0]}} & bank_rdata[0])
                  | ({64{r_word_sel[1]}} & bank_rdata[1])
                  | ({64{r_word_sel[2]}} & w_data);
  assign old_rec = ({REC_W{r_rec_sel[0]}} & bank_rdata[0][31:0])
                 | ({REC_W{r_rec_sel[1]}} & bank_rdata[0][63:32])
                 | ({REC_W{r_rec_sel[2]}} & bank_rdata[1][31:0])
                 | ({REC_W{r_rec_sel[3]}} & bank_rdata[1][63:32])
                 | ({REC_W{r_rec_sel[4]}} & w_data[31:0])
                 | ({REC_W{r_rec_sel[5]}} & w_data[63:32]);
  assign old_flag = flag_rdata[r_col] | r_match_entry;
  assign old_key = {~old_rec[DEPTH_LSB +: DEPTH_W], old_rec[CONF_LSB +: CONF_W], ~old_rec[SRC_BIT]};
  assign new_wins = ~old_flag | (r_new_key > old_key);
  assign merged_word[31:0] = (new_wins & ~r_col[0]) ? r_rec : old_word[31:0];
  assign merged_word[63:32] = (new_wins & r_col[0]) ? r_rec : old_word[63:32];

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_write_bank <= '0;
    end else begin
      w_valid <= r_valid;
      w_write_bank <= {r_valid & ~r_mark & r_bank, r_valid & ~r_mark & ~r_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      w_mark <= r_mark;
      w_col <= r_col;
      w_row <= r_row;
      w_src <= r_rec[SRC_BIT];
      w_word <= r_word;
      w_data <= merged_word;
    end
  end

  assign w_write = |w_write_bank;

  // stage W: markers record the final row of their source
  always_ff @(posedge clk) begin
    if (rst) begin
      final_prev <= '1;
      final_next <= '1;
    end else if (w_valid & w_mark) begin
      if (w_src) begin
        final_next <= w_row;
      end else begin
        final_prev <= w_row;
      end
    end
  end

  // bank ports: write in W, then read in I, then the readout
  assign ro_bank_gnt = ro_bank_req & ~w_write_bank & ~i_read_bank;
  assign bank_we = w_write_bank;
  assign bank_ce = w_write_bank | i_read_bank | ro_bank_gnt;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (w_write_bank[b]) begin
        bank_addr[b] = w_word;
      end else if (i_read_bank[b]) begin
        bank_addr[b] = i_word;
      end else begin
        bank_addr[b] = ro_bank_addr[b];
      end
    end
  end

  assign bank_wdata = w_data;

  // flag read port: stage I first
  assign ro_flag_gnt = ro_flag_req & ~i_read;
  assign flag_ren = i_read | ro_flag_gnt;
  assign flag_raddr = i_read ? {2'b00, head_row[3:0]} : {2'b00, ro_flag_row};

  // flag write port: stage W first, then clears
  always_comb begin
    w_bit = '0;
    w_bit[w_col] = 1'b1;
  end

  assign ro_clear_gnt = ro_clear_req & ~w_write;
  assign flag_wen = w_write | ro_clear_gnt;
  assign flag_waddr = w_write ? {2'b00, w_row[3:0]} : {2'b00, ro_clear_row};
  assign flag_wdata = w_write ? w_bit : '0;
  assign flag_wmask = w_write ? w_bit : '1;

endmodule
