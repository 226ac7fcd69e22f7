// Revision C over revision B's routed stripe: the parity of the valid
// neighbours at the median's first stage, the support count beside the
// median's output register, and the count selected into the conf bits of a
// filled record. The ports are the start's signals that change.txt names.
module revision_c_change (
  input  logic       clk,
  input  logic [7:0] mask,
  input  logic [2:0] target,
  input  logic       center_flag,
  input  logic [3:0] center_conf,
  output logic [3:0] conf
);

  logic       parity;
  logic [3:0] support;

  always_ff @(posedge clk) begin
    parity <= ^mask;
    support <= {target, ~parity} + 4'd1;
  end

  assign conf = center_flag ? center_conf : support;

endmodule
