package nac_pkg;

  // descriptor from the ingress parser
  typedef struct packed {
    logic [15:0] tag;
    logic [15:0] ethertype;
    logic [11:0] vid;
    logic [3:0]  port;
    logic [47:0] smac;
  } desc_t;

  // verdict to the forwarding lookup
  typedef struct packed {
    logic [15:0] tag;
    logic [1:0]  action;
    logic [1:0]  class_code;
    logic [11:0] vlan;
  } verdict_t;

  // slice result to the spine
  typedef struct packed {
    logic [15:0] tag;
    logic [1:0]  action;
    logic [1:0]  class_code;
    logic [7:0]  profile;
    logic [11:0] vid;
  } result_t;

  // slice event to the spine
  typedef struct packed {
    logic [11:0] vid;
    logic [47:0] mac;
    logic [1:0]  way;
    logic [7:0]  index;
    logic [3:0]  port;
    logic [1:0]  kind;
  } event_t;

  typedef struct packed {
    logic        notify;
    logic        valid;
    logic [7:0]  profile;
    logic [1:0]  state;
    logic [3:0]  port;
    logic [47:0] mac;
  } session_t;

  typedef struct packed {
    logic        session_enable;
    logic [14:0] session_deadline;
    logic        reauth_enable;
    logic [14:0] reauth_deadline;
  } timer_t;

  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam logic [1:0] ACTION_PUNT = 2'd2;

  localparam logic [1:0] CLASS_ASSIGNED = 2'd0;
  localparam logic [1:0] CLASS_GUEST = 2'd1;
  localparam logic [1:0] CLASS_CRITICAL = 2'd2;
  localparam logic [1:0] CLASS_AUTH_FAIL = 2'd3;

  localparam logic [1:0] STATE_UNAUTHORIZED = 2'd0;
  localparam logic [1:0] STATE_AUTHORIZED = 2'd1;
  localparam logic [1:0] STATE_HELD = 2'd2;
  localparam logic [1:0] STATE_AUTH_FAIL = 2'd3;

  localparam logic [1:0] EVENT_NEW_HOST = 2'd0;
  localparam logic [1:0] EVENT_REAUTH = 2'd1;
  localparam logic [1:0] EVENT_EXPIRY = 2'd2;

  localparam logic [1:0] CONTROL_AUTO = 2'd0;
  localparam logic [1:0] CONTROL_FORCE_AUTHORIZED = 2'd1;

  localparam logic [1:0] HOST_SINGLE = 2'd0;
  localparam logic [1:0] HOST_MULTI_HOST = 2'd1;

  localparam logic [2:0] CMD_STAGE_WRITE = 3'd0;
  localparam logic [2:0] CMD_INSTALL = 3'd1;
  localparam logic [2:0] CMD_SLOT_WRITE = 3'd2;
  localparam logic [2:0] CMD_SLOT_READ = 3'd3;
  localparam logic [2:0] CMD_REG_WRITE = 3'd4;
  localparam logic [2:0] CMD_REG_READ = 3'd5;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOFREE = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [15:0] ETHERTYPE_EAPOL = 16'h888E;
  // LLDP (IEEE 802.1AB), punted beside EAPOL from release 1.3
  localparam logic [15:0] ETHERTYPE_LLDP = 16'h88CC;
  localparam int unsigned PORTS = 13;
  localparam int unsigned SLICE_CREDITS = 8;

endpackage
