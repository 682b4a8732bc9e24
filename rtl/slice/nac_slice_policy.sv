module nac_slice_policy
  import nac_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   policy_valid,
  input  logic                   policy_hit,
  input  logic [1:0]             policy_state,
  input  logic [7:0]             policy_profile,
  input  logic [15:0]            policy_tag,
  input  logic                   policy_eapol,
  input  logic [11:0]            policy_vid,
  input  logic [3:0]             policy_port,
  input  logic [PORTS-1:0][6:0]  port_control,
  input  logic [PORTS-1:0][31:0] port_profiles,
  input  logic [PORTS-1:0]       owner_authorized,
  input  logic [PORTS-1:0][7:0]  owner_profile,
  input  logic                   critical,
  output logic                   new_host,
  output logic                   res_valid,
  output logic [39:0]            res_data
);

  logic [6:0]  control;
  logic [31:0] profiles;
  logic        owner_active;
  logic [7:0]  owner_selected;

  logic [1:0]  control_mode;
  logic [1:0]  host_mode;
  logic        guest_enable;
  logic        auth_fail_enable;
  logic        critical_enable;

  logic [1:0]  action;
  logic [1:0]  class_code;
  logic [7:0]  profile;
  logic        raise_new_host;
  result_t     result;

  // port register select
  always_comb begin
    control = '0;
    profiles = '0;
    owner_active = 1'b0;
    owner_selected = '0;
    for (int unsigned port = 0; port < PORTS; port++) begin
      if (policy_port == 4'(port)) begin
        control = port_control[port];
        profiles = port_profiles[port];
        owner_active = owner_authorized[port];
        owner_selected = owner_profile[port];
      end
    end
  end

  assign control_mode = control[1:0];
  assign host_mode = control[3:2];
  assign guest_enable = control[4];
  assign auth_fail_enable = control[5];
  assign critical_enable = control[6];

  // decision table, first row that applies
  always_comb begin
    action = ACTION_DROP;
    class_code = CLASS_ASSIGNED;
    profile = '0;
    raise_new_host = 1'b0;
    if (policy_port >= 4'(PORTS)) begin
      action = ACTION_DROP;
    end else if (policy_eapol) begin
      action = ACTION_PUNT;
    end else if (control_mode == CONTROL_FORCE_AUTHORIZED) begin
      action = ACTION_FORWARD;
      profile = profiles[7:0];
    end else if (control_mode != CONTROL_AUTO) begin
      action = ACTION_DROP;
    end else if (policy_hit && policy_state == STATE_AUTHORIZED) begin
      action = ACTION_FORWARD;
      profile = policy_profile;
    end else if (host_mode == HOST_MULTI_HOST && owner_active) begin
      action = ACTION_FORWARD;
      profile = owner_selected;
    end else if (policy_hit && policy_state == STATE_AUTH_FAIL && auth_fail_enable) begin
      action = ACTION_FORWARD;
      class_code = CLASS_AUTH_FAIL;
      profile = profiles[23:16];
    end else begin
      if (critical && critical_enable) begin
        action = ACTION_FORWARD;
        class_code = CLASS_CRITICAL;
        profile = profiles[31:24];
      end else if (guest_enable) begin
        action = ACTION_FORWARD;
        class_code = CLASS_GUEST;
        profile = profiles[15:8];
      end
      raise_new_host = !policy_hit && !(host_mode == HOST_SINGLE && owner_active);
    end
  end

  assign new_host = policy_valid && raise_new_host;

  assign result.tag = policy_tag;
  assign result.action = action;
  assign result.class_code = class_code;
  assign result.profile = profile;
  assign result.vid = policy_vid;

  // result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= policy_valid;
      if (policy_valid) begin
        res_data <= result;
      end
    end
  end

endmodule
