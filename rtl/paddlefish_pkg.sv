package paddlefish_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int SESSION_WAYS = 4;
  localparam int MAX_SESSION_WAYS = 6;
  localparam int BEAT_BITS = 256;
  localparam int BEATS = 4;
  localparam int RESULT_BITS = 64;
  localparam int SLOT_BITS = 6;
  localparam int TAG_BITS = 8;
  localparam int VRF_BITS = 6;
  localparam int NEXTHOP_BITS = 18;
  localparam int CFG_ADDR_BITS = 14;
  localparam int REQUEST_CREDITS = 8;
  localparam int SCAN_CHAINS = 12;
  localparam int PARTITION_CHAINS = 2;

  // outer header checks
  localparam logic [15:0] GTPU_PORT = 16'd2152;
  localparam logic [7:0] GTPU_GPDU = 8'hff;
  localparam logic [7:0] PDU_SESSION_CONTAINER = 8'h85;
  localparam int MAX_EXTENSIONS = 4;
  localparam int LAST_INNER_OFFSET = 108;

  // rule actions
  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam logic [1:0] ACTION_EXCEPTION = 2'd2;

  // exception codes, highest priority first
  localparam logic [3:0] EXC_NONE = 4'd0;
  localparam logic [3:0] EXC_TRUNCATED = 4'd1;
  localparam logic [3:0] EXC_OUTER_IPV4 = 4'd2;
  localparam logic [3:0] EXC_OUTER_UDP = 4'd3;
  localparam logic [3:0] EXC_GTPU = 4'd4;
  localparam logic [3:0] EXC_EXT_LENGTH = 4'd5;
  localparam logic [3:0] EXC_EXT_CHAIN = 4'd6;
  localparam logic [3:0] EXC_INNER_BOUNDS = 4'd7;
  localparam logic [3:0] EXC_INNER_IPV4 = 4'd8;
  localparam logic [3:0] EXC_SESSION_MISS = 4'd9;
  localparam logic [3:0] EXC_NO_RULE = 4'd10;
  localparam logic [3:0] EXC_RULE_ACTION = 4'd11;

  // session entry, 64 bits
  localparam int SES_TEID_LSB = 0;
  localparam int SES_LIST_LSB = 32;
  localparam int SES_COUNT_LSB = 38;
  localparam int SES_VALID = 63;

  // rule entry, 128 bits
  localparam int RULE_SRC_LSB = 0;
  localparam int RULE_DST_LSB = 32;
  localparam int RULE_SRC_LEN_LSB = 64;
  localparam int RULE_DST_LEN_LSB = 72;
  localparam int RULE_PROTO_LSB = 80;
  localparam int RULE_PROTO_EN = 88;
  localparam int RULE_QFI_LSB = 89;
  localparam int RULE_QFI_EN = 95;
  localparam int RULE_PREC_LSB = 96;
  localparam int RULE_ACTION_LSB = 104;
  localparam int RULE_VRF_LSB = 112;
  localparam int RULE_VALID = 127;

  // vrf entry, 28 bits
  localparam int VRF_NEXTHOP_LSB = 0;
  localparam int VRF_BASE_LSB = 18;
  localparam int VRF_DEFAULT_VALID = 26;
  localparam int VRF_VALID = 27;

  // child entry, 64 bits
  localparam int CHILD_NEXTHOP_LSB = 0;
  localparam int CHILD_NEXTHOP_VALID = 18;
  localparam int CHILD_NODE_LSB = 19;
  localparam int CHILD_BASE_LSB = 25;
  localparam int CHILD_NODE_VALID = 33;

  // result sideband, 64 bits
  localparam int RES_NEXTHOP_LSB = 0;
  localparam int RES_ROUTE_HIT = 18;
  localparam int RES_VRF_LSB = 19;
  localparam int RES_QFI_LSB = 25;
  localparam int RES_QFI_VALID = 31;
  localparam int RES_ACTION_LSB = 32;
  localparam int RES_EXCEPTION_LSB = 34;
  localparam int RES_RULE_LSB = 38;
  localparam int RES_SESSION_HIT = 40;
  localparam int RES_WAY_LSB = 41;
  localparam int RES_SET_LSB = 44;
  localparam int RES_OFFSET_LSB = 52;
  localparam int RES_EXT_COUNT_LSB = 59;
  localparam int RES_RULE_COUNT_LSB = 62;

  // partition word addresses (cfg_addr, 14 bits)
  localparam logic [1:0] LANE_TABLE_SESSION = 2'd0;
  localparam logic [1:0] LANE_TABLE_RULE = 2'd1;
  localparam logic [1:0] ROUTE_TABLE_VRF = 2'd0;
  localparam logic [1:0] ROUTE_TABLE_BITMAP = 2'd1;
  localparam logic [1:0] ROUTE_TABLE_CHILD = 2'd2;

  // top registers (byte offsets in region 0)
  localparam logic [31:0] ID_VALUE = 32'h5046_0100;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PACKETS = 12'h010;
  localparam logic [11:0] REG_EXCEPTIONS = 12'h020;

  function automatic logic [7:0] teid_hash(input logic [31:0] teid);
    teid_hash = teid[31:24] ^ teid[23:16] ^ teid[15:8] ^ teid[7:0];
  endfunction

endpackage
