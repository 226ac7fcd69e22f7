module vrt_rr_pipe
  import vrt_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            port_en_next,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [RR_W-1:0] in_data,
  output logic            out_valid,
  output logic [RR_W-1:0] out_data
);

  logic            stage1_load;
  logic            stage2_load;
  logic            stage1_clk;
  logic            stage2_clk;
  logic            stage1_valid;
  logic [RR_W-1:0] stage1_data;
  logic            stage2_valid;
  logic [RR_W-1:0] stage2_data;

  // The output stage stops loading at the edge where the ports close, so that
  // out_data never takes a word that out_valid does not show. The valid flops
  // are held clear through the reset, which drops every word in flight.
  assign stage1_load = in_valid;
  assign stage2_load = stage1_valid & port_en_next;

  vrt_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (stage1_load),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  vrt_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage2_load),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= stage1_load;
      stage2_valid <= stage2_load;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data = stage2_data;

endmodule
