module vrt_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_en,
  output logic port_en_next,
  output logic rst_part,
  output logic rst_local
);

  logic rst_n_sync;
  logic rst_n_sel;

  vrt_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // scan capture drives the reset from the pin
  assign rst_n_sel = test_mode ? rst_n : rst_n_sync;
  assign port_en_next = rst_n_sel;

  // ports close one edge before the logic enters reset, and open one edge before it leaves
  always_ff @(posedge clk) begin
    port_en <= rst_n_sel;
    rst_part <= ~rst_n_sel;
    rst_local <= rst_part;
  end

endmodule
