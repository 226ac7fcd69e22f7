module vrt_src_if_checks
  import vrt_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic             pop,
  input  logic [2:0]       fifo_count,
  input  logic             field_open,
  input  logic [ROW_W-1:0] base,
  input  logic [ROW_W-1:0] rel_row
);

  logic             reset_seen = 1'b0;
  logic             checking;
  logic [ROW_W-1:0] rel_before;
  logic [ROW_W-1:0] open_gap;

  // The reset reaches this level through a flop, which a two-state simulator
  // starts at 0, so the checks wait for a reset that was actually seen.
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen & (rst === 1'b0);

  always_ff @(posedge clk) begin
    rel_before <= rel_row;
  end

  assign open_gap = base + ROW_W'(4) - rel_before;

  // queue
  a_fifo_bound: assert property (@(posedge clk) disable iff (!checking) fifo_count <= 3'(DEPTH));
  a_no_push_full: assert property (@(posedge clk) disable iff (!checking) !(push && (fifo_count == 3'(DEPTH)) && !pop));

  // a field opens only with its first row inside the band
  a_open_band: assert property (@(posedge clk) disable iff (!checking) $rose(field_open) |-> (open_gap <= ROW_W'(BAND_ROWS - 1)));

endmodule

bind vrt_src_if vrt_src_if_checks #(.DEPTH(DEPTH)) u_checks (.*);
