// Residual timing checks, bound into desp_frame by the unit testbench only
// They watch the lanes' res_valid inputs, which in the whole design come from
// lane registers that hold random values until the reset has reached them.
module desp_frame_checks #(
  parameter int LANES = 5
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] res_valid,
  input logic [LANES-1:0] lane_write_valid,
  input logic [LANES-1:0] lane_expect_residual
);

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    residual_when_written : assert property (@(posedge clk) disable iff (!rst_n)
      lane_write_valid[k] |-> res_valid[k]);
    residual_only_in_flight : assert property (@(posedge clk) disable iff (!rst_n)
      res_valid[k] |-> lane_expect_residual[k]);
  end

endmodule

bind desp_frame desp_frame_checks #(.LANES(LANES)) u_checks (
  .clk                  (clk),
  .rst_n                (rst_n),
  .res_valid            (res_valid),
  .lane_write_valid     (lane_write_valid),
  .lane_expect_residual (lane_expect_residual)
);
