module vrt_median #(
  parameter int WIDTH = 10
) (
  input  logic                   clk,
  input  logic [7:0][WIDTH-1:0]  value,
  input  logic [7:0]             valid,
  output logic [WIDTH-1:0]       median
);

  logic [7:0][WIDTH-1:0]  biased;
  logic [7:0][7:0]        ahead;
  logic [7:0][2:0]        rank;
  logic [3:0]             count;

  logic [7:0][WIDTH-1:0]  s1_value;
  logic [7:0]             s1_valid;
  logic [7:0][2:0]        s1_rank;
  logic [2:0]             s1_target;

  logic [7:0]             pick;
  logic [WIDTH-1:0]       chosen;

  // pairwise order, ties broken by position
  // the sign bit is inverted so that an unsigned compare orders two's complement values
  always_comb begin
    ahead = '0;
    for (int i = 0; i < 8; i++) begin
      biased[i] = {~value[i][WIDTH-1], value[i][WIDTH-2:0]};
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        ahead[i][j] = biased[j] < biased[i];
      end
    end
  end

  // rank of each value among the valid ones
  always_comb begin
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'b000, valid[i]};
    end
    for (int i = 0; i < 8; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          rank[i] = rank[i] + {2'b00, valid[j] & ~ahead[j][i]};
        end else if (j > i) begin
          rank[i] = rank[i] + {2'b00, valid[j] & ahead[i][j]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_value <= value;
    s1_valid <= valid;
    s1_rank <= rank;
    s1_target <= 3'((count - 4'd1) >> 1);
  end

  // lower median: the valid value of rank (count - 1) / 2
  always_comb begin
    chosen = '0;
    for (int i = 0; i < 8; i++) begin
      pick[i] = s1_valid[i] & (s1_rank[i] == s1_target);
      chosen = chosen | ({WIDTH{pick[i]}} & s1_value[i]);
    end
  end

  always_ff @(posedge clk) begin
    median <= chosen;
  end

endmodule
