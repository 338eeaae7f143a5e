bind paddlefish access_rule_check #(
  .INVERT(1'b0)
) u_access_rule_check (
  .core_clk(core_clk),
  .lane_rst_n(lane_rst_n),
  .route_rst_n(route_rst_n),
  .cfg_valid(cfg_valid),
  .cfg_ack(cfg_ack),
  .req_valid(req_valid)
);
