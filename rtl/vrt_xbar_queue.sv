module vrt_xbar_queue #(
  parameter int WIDTH = 47
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 4;

  logic [2:0]       wr_ptr;
  logic [2:0]       rd_ptr;
  logic [WIDTH-1:0] entry [DEPTH];

  // pointers carry a wrap bit, so equal pointers mean empty
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      wr_ptr <= wr_ptr + {2'b0, push};
      rd_ptr <= rd_ptr + {2'b0, pop};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    vrt_clock_gate u_gate (
      .clk     (clk),
      .en      (push & (wr_ptr[1:0] == 2'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[i] = entry_data;
  end

  assign head_valid = (wr_ptr != rd_ptr);
  assign head_data = entry[rd_ptr[1:0]];

endmodule
