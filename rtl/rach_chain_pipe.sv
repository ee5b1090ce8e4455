// Delay stages of both energy chains and the register of their 33-bit sums.
module rach_chain_pipe
  import rach_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [LAG_ENGINES*NRG_WIDTH-1:0] south_data,
  input  logic                             south_valid,
  input  logic [LAG_ENGINES*NRG_WIDTH-1:0] north_data,
  input  logic                             north_valid,
  output logic [LAG_ENGINES*SUM_WIDTH-1:0] sum_data,
  output logic                             sum_valid
);

  // Four delay stages, the split stage and the sum register make six edges from the tails' output registers
  localparam int DELAY_STAGES = 4;
  localparam int CHAIN_WIDTH = LAG_ENGINES * NRG_WIDTH;
  localparam int LOW_WIDTH = NRG_WIDTH / 2;
  localparam int HIGH_WIDTH = NRG_WIDTH - LOW_WIDTH;

  logic [DELAY_STAGES-1:0][CHAIN_WIDTH-1:0]   south_stage;
  logic [DELAY_STAGES-1:0][CHAIN_WIDTH-1:0]   north_stage;
  logic [DELAY_STAGES:0]                      south_stage_valid;
  logic [DELAY_STAGES:0]                      north_stage_valid;
  logic [LAG_ENGINES-1:0][LOW_WIDTH:0]        low_sum;
  logic [LAG_ENGINES-1:0][HIGH_WIDTH-1:0]     south_high;
  logic [LAG_ENGINES-1:0][HIGH_WIDTH-1:0]     north_high;

  // DELAY STAGES
  always_ff @(posedge clk) begin
    south_stage <= {south_stage[DELAY_STAGES-2:0], south_data};
    north_stage <= {north_stage[DELAY_STAGES-2:0], north_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_stage_valid <= '0;
      north_stage_valid <= '0;
    end else begin
      south_stage_valid <= {south_stage_valid[DELAY_STAGES-1:0], south_valid};
      north_stage_valid <= {north_stage_valid[DELAY_STAGES-1:0], north_valid};
    end
  end

  // SPLIT STAGE
  // The last stage before the sum register already adds the low halves, so that a 33-bit add does not have
  // to fit between one register and the next at 625 ps. The high halves wait beside the low sum and its carry.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LAG_ENGINES; lane++) begin
      low_sum[lane] <= {1'b0, south_stage[DELAY_STAGES-1][lane*NRG_WIDTH +: LOW_WIDTH]} +
                       {1'b0, north_stage[DELAY_STAGES-1][lane*NRG_WIDTH +: LOW_WIDTH]};
      south_high[lane] <= south_stage[DELAY_STAGES-1][lane*NRG_WIDTH+LOW_WIDTH +: HIGH_WIDTH];
      north_high[lane] <= north_stage[DELAY_STAGES-1][lane*NRG_WIDTH+LOW_WIDTH +: HIGH_WIDTH];
    end
  end

  // LANE SUMS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LAG_ENGINES; lane++) begin
      sum_data[lane*SUM_WIDTH +: SUM_WIDTH] <=
        {({1'b0, south_high[lane]} + {1'b0, north_high[lane]} + (HIGH_WIDTH+1)'(low_sum[lane][LOW_WIDTH])),
         low_sum[lane][LOW_WIDTH-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= south_stage_valid[DELAY_STAGES] & north_stage_valid[DELAY_STAGES];
    end
  end

endmodule
