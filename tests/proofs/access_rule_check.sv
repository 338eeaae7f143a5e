// The partitions' proofs assume that the control decode keeps one configuration access open per partition and
// raises the route's cfg_valid only in an empty request slot. This checker holds every bench run to both, and
// with INVERT set it demands the opposite, which has to fail.
module access_rule_check
  import paddlefish_pkg::*;
#(
  parameter bit INVERT = 1'b0
) (
  input  logic core_clk,
  input  logic [LANES-1:0] lane_rst_n,
  input  logic route_rst_n,
  input  logic [LANES:0] cfg_valid,
  input  logic [LANES:0] cfg_ack,
  input  logic req_valid
);

  logic [LANES:0] partition_rst_n;
  logic [LANES:0] open = '0;
  int accesses [LANES+1];

  assign partition_rst_n = {route_rst_n, lane_rst_n};

  always @(posedge core_clk) begin
    for (int k = 0; k <= LANES; k++) begin
      if (partition_rst_n[k] !== 1'b1 || cfg_ack[k] === 1'b1) begin
        open[k] <= 1'b0;
      end else if (cfg_valid[k] === 1'b1) begin
        open[k] <= 1'b1;
      end
      if (cfg_valid[k] === 1'b1) begin
        accesses[k]++;
        if ((open[k] === 1'b1) != INVERT) begin
          $error("partition %0d: cfg_valid while its last access is unanswered", k);
        end
      end
    end
    if (cfg_valid[LANES] === 1'b1 && ((req_valid === 1'b1) != INVERT)) begin
      $error("route: cfg_valid beside req_valid");
    end
  end

  final begin
    $display("RULE accesses lane 0 to 3, route: %0d %0d %0d %0d %0d", accesses[0], accesses[1], accesses[2], accesses[3],
             accesses[4]);
  end

endmodule
