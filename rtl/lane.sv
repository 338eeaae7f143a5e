module lane #(
  parameter int SESSION_WAYS = paddlefish_pkg::SESSION_WAYS
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic [255:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [255:0] out_data,
  output logic [63:0] out_result,
  input  logic out_ready,
  output logic rreq_valid,
  output logic [5:0] rreq_vrf,
  output logic [31:0] rreq_addr,
  output logic [5:0] rreq_slot,
  input  logic rreq_credit,
  input  logic rrsp_valid,
  input  logic [5:0] rrsp_slot,
  input  logic rrsp_hit,
  input  logic [17:0] rrsp_nexthop,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [13:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_error,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  logic rst_n;

  logic table_hold;
  logic buffer_room;
  logic credit_room;
  logic [1:0] held_beats;
  logic lookup_start;
  logic [31:0] lookup_teid;
  logic lookup_kill;
  logic [31:0] fill_teid;
  logic header_done;
  logic header_truncated;
  logic [1023:0] arrival_window;
  logic [1023:0] parse_window;

  logic parse_valid;
  logic [3:0] parse_exception;
  logic [4:0] inner_word;
  logic [2:0] extensions;
  logic qfi_valid;
  logic [5:0] qfi;
  logic [7:0] inner_proto;
  logic [31:0] inner_src;
  logic [31:0] inner_dst;
  logic realign_beat0;
  logic [paddlefish_pkg::LAST_INNER_OFFSET/4:9] realign_word;
  logic [255:0] realign_data;

  logic clear_active;
  logic [7:0] clear_set;
  logic session_request;
  logic session_write;
  logic [2:0] session_way_select;
  logic [7:0] session_set_select;
  logic [63:0] session_wdata;
  logic session_grant;
  logic session_read_valid;
  logic [63:0] session_rdata;
  logic rule_request;
  logic rule_write;
  logic [7:0] rule_index;
  logic [127:0] rule_wdata;
  logic rule_grant;
  logic rule_read_valid;
  logic [127:0] rule_rdata;

  logic found_valid;
  logic found_hit;
  logic [5:0] found_list;
  logic list_hit;
  logic [5:0] list_index;
  logic [1:0] list_count;
  logic session_hit;
  logic [2:0] session_way;
  logic [7:0] session_set;
  logic [1:0] session_count;

  logic decision_valid;
  logic [3:0] decision_exception;
  logic decision_chosen;
  logic [1:0] decision_rule;
  logic decision_drop;
  logic [5:0] decision_vrf;
  logic [5:0] packet_slot;

  logic head_valid;
  logic [5:0] head_slot;
  logic [255:0] head_data;
  logic [3:0] head_exception;
  logic head_drop;
  logic [1:0] head_rule;
  logic [5:0] head_vrf;
  logic head_qfi_valid;
  logic [5:0] head_qfi;
  logic [4:0] head_inner_word;
  logic [2:0] head_extensions;
  logic head_session_hit;
  logic [2:0] head_way;
  logic [7:0] head_set;
  logic [1:0] head_count;
  logic head_take;

  // reset register
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // scan chains are stitched in the layout flow
  assign scan_out = 2'b00;

  lane_ingress u_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .hold(table_hold),
    .buffer_room(buffer_room),
    .credit_room(credit_room),
    .held_beats(held_beats),
    .lookup_start(lookup_start),
    .lookup_teid(lookup_teid),
    .lookup_kill(lookup_kill),
    .fill_teid(fill_teid),
    .header_done(header_done),
    .header_truncated(header_truncated),
    .arrival_window(arrival_window),
    .parse_window(parse_window)
  );

  lane_parser u_parser (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .header_done(header_done),
    .header_truncated(header_truncated),
    .arrival_window(arrival_window),
    .parse_window(parse_window),
    .parse_valid(parse_valid),
    .parse_exception(parse_exception),
    .inner_word(inner_word),
    .extensions(extensions),
    .qfi_valid(qfi_valid),
    .qfi(qfi),
    .inner_proto(inner_proto),
    .inner_src(inner_src),
    .inner_dst(inner_dst),
    .realign_beat0(realign_beat0),
    .realign_word(realign_word)
  );

  lane_session #(
    .WAYS(SESSION_WAYS)
  ) u_session (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .lookup_start(lookup_start),
    .lookup_teid(lookup_teid),
    .lookup_kill(lookup_kill),
    .compare_teid(fill_teid),
    .clear_active(clear_active),
    .clear_set(clear_set),
    .access_request(session_request),
    .access_write(session_write),
    .access_way(session_way_select),
    .access_set(session_set_select),
    .access_wdata(session_wdata),
    .access_grant(session_grant),
    .access_read_valid(session_read_valid),
    .access_rdata(session_rdata),
    .found_valid(found_valid),
    .found_hit(found_hit),
    .found_list(found_list),
    .list_hit(list_hit),
    .list_index(list_index),
    .list_count(list_count),
    .session_hit(session_hit),
    .session_way(session_way),
    .session_set(session_set),
    .session_count(session_count)
  );

  lane_rules u_rules (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .found_valid(found_valid),
    .found_hit(found_hit),
    .found_list(found_list),
    .list_hit(list_hit),
    .list_index(list_index),
    .list_count(list_count),
    .access_request(rule_request),
    .access_write(rule_write),
    .access_index(rule_index),
    .access_wdata(rule_wdata),
    .access_grant(rule_grant),
    .access_read_valid(rule_read_valid),
    .access_rdata(rule_rdata),
    .parse_valid(parse_valid),
    .parse_exception(parse_exception),
    .qfi_valid(qfi_valid),
    .qfi(qfi),
    .inner_proto(inner_proto),
    .inner_src(inner_src),
    .inner_dst(inner_dst),
    .session_hit(session_hit),
    .decision_valid(decision_valid),
    .decision_exception(decision_exception),
    .decision_chosen(decision_chosen),
    .decision_rule(decision_rule),
    .decision_drop(decision_drop),
    .decision_vrf(decision_vrf)
  );

  lane_realign u_realign (
    .clk(core_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .parse_valid(parse_valid),
    .realign_beat0(realign_beat0),
    .realign_word(realign_word),
    .parse_window(parse_window),
    .realign_data(realign_data)
  );

  lane_buffer u_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_ready(in_ready),
    .held_beats(held_beats),
    .header_done(header_done),
    .buffer_room(buffer_room),
    .parse_valid(parse_valid),
    .realign_data(realign_data),
    .packet_slot(packet_slot),
    .decision_valid(decision_valid),
    .decision_exception(decision_exception),
    .decision_rule(decision_rule),
    .decision_drop(decision_drop),
    .decision_vrf(decision_vrf),
    .qfi_valid(qfi_valid),
    .qfi(qfi),
    .inner_word(inner_word),
    .extensions(extensions),
    .session_hit(session_hit),
    .session_way(session_way),
    .session_set(session_set),
    .session_count(session_count),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_data(head_data),
    .head_exception(head_exception),
    .head_drop(head_drop),
    .head_rule(head_rule),
    .head_vrf(head_vrf),
    .head_qfi_valid(head_qfi_valid),
    .head_qfi(head_qfi),
    .head_inner_word(head_inner_word),
    .head_extensions(head_extensions),
    .head_session_hit(head_session_hit),
    .head_way(head_way),
    .head_set(head_set),
    .head_count(head_count),
    .head_take(head_take)
  );

  lane_request u_request (
    .clk(core_clk),
    .rst_n(rst_n),
    .in_ready(in_ready),
    .held_beats(held_beats),
    .header_done(header_done),
    .credit_room(credit_room),
    .decision_valid(decision_valid),
    .decision_chosen(decision_chosen),
    .decision_vrf(decision_vrf),
    .inner_dst(inner_dst),
    .packet_slot(packet_slot),
    .rreq_credit(rreq_credit),
    .rreq_valid(rreq_valid),
    .rreq_vrf(rreq_vrf),
    .rreq_addr(rreq_addr),
    .rreq_slot(rreq_slot)
  );

  lane_egress u_egress (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rrsp_valid(rrsp_valid),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_data(head_data),
    .head_exception(head_exception),
    .head_drop(head_drop),
    .head_rule(head_rule),
    .head_vrf(head_vrf),
    .head_qfi_valid(head_qfi_valid),
    .head_qfi(head_qfi),
    .head_inner_word(head_inner_word),
    .head_extensions(head_extensions),
    .head_session_hit(head_session_hit),
    .head_way(head_way),
    .head_set(head_set),
    .head_count(head_count),
    .head_take(head_take),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_result(out_result),
    .out_ready(out_ready)
  );

  lane_config #(
    .WAYS(SESSION_WAYS)
  ) u_config (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .clear_active(clear_active),
    .clear_set(clear_set),
    .table_hold(table_hold),
    .session_request(session_request),
    .session_write(session_write),
    .session_way(session_way_select),
    .session_set(session_set_select),
    .session_wdata(session_wdata),
    .session_grant(session_grant),
    .session_read_valid(session_read_valid),
    .session_rdata(session_rdata),
    .rule_request(rule_request),
    .rule_write(rule_write),
    .rule_index(rule_index),
    .rule_wdata(rule_wdata),
    .rule_grant(rule_grant),
    .rule_read_valid(rule_read_valid),
    .rule_rdata(rule_rdata)
  );

endmodule
