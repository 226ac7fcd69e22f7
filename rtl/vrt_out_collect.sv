module vrt_out_collect
  import vrt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      port_en,
  input  logic                      scan_en,

  input  logic [STRIPES-1:0]        rd_valid,
  input  logic [STRIPES-1:0]        rd_last,
  input  logic [BEAT_W*STRIPES-1:0] rd_data,
  output logic [STRIPES-1:0]        rd_credit,

  output logic                      out_valid,
  output logic                      out_last,
  output logic [BEAT_W-1:0]         out_data,
  input  logic                      out_ready
);

  localparam int DEPTH = COLLECT_FIFO_DEPTH;
  localparam int LAST_STRIPE = STRIPES - 1;

  logic [STRIPES-1:0]             head_valid;
  logic [STRIPES-1:0][BEAT_W-1:0] head_data;
  logic [DEPTH-1:0]               last_entry;
  logic                           last_head;
  logic [STRIPES-1:0]             pop;
  logic [STRIPE_W-1:0]            turn;
  logic                           out_free;
  logic                           take;

  // One buffer per stripe on its credit link. Every stripe flags its own last
  // beat of a field, and only the last stripe's flag ends the field.
  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
    logic [2:0]        wr_ptr;
    logic [2:0]        rd_ptr;
    logic [BEAT_W-1:0] entry [DEPTH];
    logic              credit_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
      end else begin
        wr_ptr <= wr_ptr + {2'b0, rd_valid[s]};
        rd_ptr <= rd_ptr + {2'b0, pop[s]};
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic              entry_clk;
      logic [BEAT_W-1:0] entry_data;

      vrt_clock_gate u_gate (
        .clk     (clk),
        .en      (rd_valid[s] & (wr_ptr[1:0] == 2'(i))),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= rd_data[BEAT_W*s +: BEAT_W];
      end

      assign entry[i] = entry_data;

      if (s == LAST_STRIPE) begin : g_last
        logic last_data;

        always_ff @(posedge entry_clk) begin
          last_data <= rd_last[s];
        end

        assign last_entry[i] = last_data;
      end
    end

    assign head_valid[s] = (wr_ptr != rd_ptr);
    assign head_data[s] = entry[rd_ptr[1:0]];

    if (s == LAST_STRIPE) begin : g_last_head
      assign last_head = last_entry[rd_ptr[1:0]];
    end

    assign pop[s] = take & (turn == STRIPE_W'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= pop[s];
      end
    end

    assign rd_credit[s] = credit_q;
  end

  // strict rotation over the stripes
  assign out_free = ~out_valid | (out_ready & port_en);
  assign take = head_valid[turn] & out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      out_valid <= 1'b0;
    end else begin
      if (take) begin
        turn <= turn + 2'd1;
      end
      if (take) begin
        out_valid <= 1'b1;
      end else if (out_free) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_last <= last_head & (turn == STRIPE_W'(LAST_STRIPE));
      out_data <= head_data[turn];
    end
  end

endmodule
