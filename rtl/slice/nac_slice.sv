module nac_slice
  import nac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [95:0] desc_data,
  output logic        res_valid,
  output logic [39:0] res_data,
  output logic        evt_valid,
  output logic [75:0] evt_data,
  input  logic        evt_credit,
  input  logic [14:0] tick,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [11:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic [1:0]  rsp_status,
  output logic [31:0] rsp_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                   reset_n;
  logic                   port_reset_n;
  logic                   slot;
  logic                   ready;
  logic                   maintenance_cycle;
  logic                   clearing;

  logic [3:0]             session_enable;
  logic [3:0]             session_write;
  logic [3:0][7:0]        session_address;
  logic [3:0]             timer_enable;
  logic [3:0]             timer_write;
  logic [3:0][7:0]        timer_address;

  logic                   lookup_enable;
  logic [3:0][7:0]        lookup_index;
  logic                   compare_load;
  logic [3:0]             compare_port;
  logic [47:0]            compare_mac;
  logic [3:0]             compare_forward;
  logic                   host_hit;
  logic [3:0]             way_hit;
  logic [3:0][1:0]        way_state;
  logic [3:0][7:0]        way_profile;
  logic                   policy_valid;
  logic                   policy_hit;
  logic [1:0]             policy_state;
  logic [7:0]             policy_profile;
  logic [15:0]            policy_tag;
  logic                   policy_eapol;
  logic [11:0]            policy_vid;
  logic [3:0]             policy_port;
  logic [47:0]            policy_mac;
  logic                   new_host;

  logic                   write_grant;
  logic [1:0]             write_way;
  logic [7:0]             write_index;
  logic                   held_valid;
  logic                   held_from_host;
  logic [1:0]             held_way;
  logic [7:0]             held_index;
  logic [3:0]             held_select;
  logic                   held_authorized;
  logic [7:0]             held_profile;
  logic [3:0]             held_port;
  logic [47:0]            held_mac;

  logic                   host_edge;
  logic                   host_read_all;
  logic                   host_read_one;
  logic                   host_read_timer;
  logic                   host_write;
  logic [1:0]             host_way;
  logic [3:0][7:0]        host_index;
  logic                   install_load;
  logic [3:0]             install_match;
  logic [3:0]             install_free;
  logic [3:0]             read_select;
  logic [1:0]             read_word;
  session_t               staged_session;
  logic [31:0]            staged_timer;
  logic                   register_write;
  logic [5:0]             register_address;
  logic [31:0]            register_write_data;
  logic [31:0]            register_read_data;

  logic                   sweep_write_request;
  logic                   sweep_read_request;
  logic [1:0]             sweep_way;
  logic [7:0]             sweep_address;
  logic                   sweep_write_grant;
  logic                   sweep_read_grant;
  logic                   sweep_event;
  logic [1:0]             sweep_event_kind;
  logic [14:0]            tick_count;
  logic                   credit_available;
  logic                   sweep_load;
  logic [3:0]             sweep_done;
  logic [3:0]             sweep_pending;
  logic [3:0]             sweep_session_due;
  logic [3:0][1:0]        sweep_way_event_kind;

  logic [3:0][52:0]       way_word;
  logic [1:0][52:0]       pair_word;
  logic [52:0]            slice_word;

  logic [PORTS-1:0][6:0]  port_control;
  logic [PORTS-1:0][31:0] port_profiles;
  logic [PORTS-1:0]       owner_authorized;
  logic [PORTS-1:0][7:0]  owner_profile;
  logic                   critical;

  logic                   scan_unused;

  // chains are stitched after placement
  assign scan_out = '0;
  assign scan_unused = scan_en ^ (^scan_in);

  nac_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(reset_n)
  );

  // the descriptor port's own synchronizer, placed with the ready register by the south pins
  nac_reset_sync u_port_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(port_reset_n)
  );

  // slot bit, descriptors on even cycles only
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= 1'b0;
      ready <= 1'b0;
    end else begin
      slot <= !slot;
      ready <= slot && !clearing;
    end
  end

  // the port synchronizer asserts at once, so no descriptor is taken in the cycle a reset begins
  assign desc_ready = ready && port_reset_n;

  assign maintenance_cycle = !slot;

  // session ways and timer banks with all the work on their read data
  for (genvar way = 0; way < 4; way++) begin : g_way
    nac_slice_way u_way (
      .clk              (clk),
      .reset_n          (reset_n),
      .test_mode        (test_mode),
      .session_enable   (session_enable[way]),
      .session_write    (session_write[way]),
      .session_address  (session_address[way]),
      .timer_enable     (timer_enable[way]),
      .timer_write      (timer_write[way]),
      .timer_address    (timer_address[way]),
      .host_write       (host_write),
      .sweep_write      (sweep_write_request),
      .staged_session   (staged_session),
      .staged_timer     (staged_timer),
      .lookup_load      (compare_load),
      .lookup_port      (compare_port),
      .lookup_mac       (compare_mac),
      .forward          (compare_forward[way]),
      .forward_from_host(held_from_host),
      .host_hit         (host_hit),
      .hit              (way_hit[way]),
      .state            (way_state[way]),
      .profile          (way_profile[way]),
      .install_load     (install_load),
      .install_match    (install_match[way]),
      .install_free     (install_free[way]),
      .tick             (tick_count),
      .sweep_load       (sweep_load),
      .sweep_done       (sweep_done[way]),
      .credit_available (credit_available),
      .sweep_pending    (sweep_pending[way]),
      .sweep_session_due(sweep_session_due[way]),
      .sweep_event_kind (sweep_way_event_kind[way]),
      .read_select      (read_select[way]),
      .read_word        (read_word),
      .held_select      (held_select[way]),
      .word             (way_word[way])
    );
  end

  // At most one way shows a word, so XOR combines the words as OR would. Synthesis cannot see that the registered
  // selects are one-hot, so XOR keeps it from merging the ways' word selects into cells shared by both banks.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_word[pair] = way_word[2 * pair] ^ way_word[2 * pair + 1];
  end

  assign slice_word = pair_word[0] ^ pair_word[1];

  nac_slice_lookup u_lookup (
    .clk              (clk),
    .reset_n          (reset_n),
    .descriptor_ready (desc_ready),
    .descriptor_valid (desc_valid),
    .descriptor_data  (desc_data),
    .lookup_enable    (lookup_enable),
    .lookup_index     (lookup_index),
    .write_valid      (write_grant),
    .write_way        (write_way),
    .write_index      (write_index),
    .staged_valid     (staged_session.valid),
    .staged_port      (staged_session.port),
    .staged_mac       (staged_session.mac),
    .compare_load     (compare_load),
    .compare_port     (compare_port),
    .compare_mac      (compare_mac),
    .compare_forward  (compare_forward),
    .host_hit         (host_hit),
    .way_hit          (way_hit),
    .way_state        (way_state),
    .way_profile      (way_profile),
    .policy_valid     (policy_valid),
    .policy_hit       (policy_hit),
    .policy_state     (policy_state),
    .policy_profile   (policy_profile),
    .policy_tag       (policy_tag),
    .policy_eapol     (policy_eapol),
    .policy_vid       (policy_vid),
    .policy_port      (policy_port),
    .policy_mac       (policy_mac)
  );

  nac_slice_policy u_policy (
    .clk             (clk),
    .reset_n         (reset_n),
    .policy_valid    (policy_valid),
    .policy_hit      (policy_hit),
    .policy_state    (policy_state),
    .policy_profile  (policy_profile),
    .policy_tag      (policy_tag),
    .policy_eapol    (policy_eapol),
    .policy_vid      (policy_vid),
    .policy_port     (policy_port),
    .port_control    (port_control),
    .port_profiles   (port_profiles),
    .owner_authorized(owner_authorized),
    .owner_profile   (owner_profile),
    .critical        (critical),
    .new_host        (new_host),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

  nac_slice_scheduler u_scheduler (
    .clk                (clk),
    .reset_n            (reset_n),
    .maintenance_cycle  (maintenance_cycle),
    .lookup_enable      (lookup_enable),
    .lookup_index       (lookup_index),
    .host_edge          (host_edge),
    .host_read_all      (host_read_all),
    .host_read_one      (host_read_one),
    .host_read_timer    (host_read_timer),
    .host_write         (host_write),
    .host_way           (host_way),
    .host_index         (host_index),
    .staged_valid       (staged_session.valid),
    .staged_state       (staged_session.state),
    .staged_port        (staged_session.port),
    .staged_profile     (staged_session.profile),
    .sweep_write_request(sweep_write_request),
    .sweep_read_request (sweep_read_request),
    .sweep_way          (sweep_way),
    .sweep_address      (sweep_address),
    .sweep_write_grant  (sweep_write_grant),
    .sweep_read_grant   (sweep_read_grant),
    .clearing           (clearing),
    .session_enable     (session_enable),
    .session_write      (session_write),
    .session_address    (session_address),
    .timer_enable       (timer_enable),
    .timer_write        (timer_write),
    .timer_address      (timer_address),
    .write_grant        (write_grant),
    .write_way          (write_way),
    .write_index        (write_index),
    .held_valid         (held_valid),
    .held_from_host     (held_from_host),
    .held_way           (held_way),
    .held_index         (held_index),
    .held_select        (held_select),
    .held_word          (slice_word),
    .held_authorized    (held_authorized),
    .held_port          (held_port),
    .held_profile       (held_profile),
    .held_mac           (held_mac)
  );

  nac_slice_sweep u_sweep (
    .clk              (clk),
    .reset_n          (reset_n),
    .maintenance_cycle(maintenance_cycle),
    .clearing         (clearing),
    .tick             (tick),
    .evt_credit       (evt_credit),
    .tick_count       (tick_count),
    .credit_available (credit_available),
    .load             (sweep_load),
    .way_done         (sweep_done),
    .way_pending      (sweep_pending),
    .way_session_due  (sweep_session_due),
    .way_event_kind   (sweep_way_event_kind),
    .host_write       (host_write),
    .host_way         (host_way),
    .host_index       (host_index),
    .write_request    (sweep_write_request),
    .read_request     (sweep_read_request),
    .write_way        (sweep_way),
    .address          (sweep_address),
    .write_grant      (sweep_write_grant),
    .read_grant       (sweep_read_grant),
    .event_valid      (sweep_event),
    .event_kind       (sweep_event_kind)
  );

  nac_slice_command u_command (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_mode          (test_mode),
    .maintenance_cycle  (maintenance_cycle),
    .clearing           (clearing),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_addr           (cmd_addr),
    .cmd_wdata          (cmd_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_status         (rsp_status),
    .rsp_rdata          (rsp_rdata),
    .install_load       (install_load),
    .install_match      (install_match),
    .install_free       (install_free),
    .read_select        (read_select),
    .read_word          (read_word),
    .read_data          (slice_word[31:0]),
    .host_edge          (host_edge),
    .host_read_all      (host_read_all),
    .host_read_one      (host_read_one),
    .host_read_timer    (host_read_timer),
    .host_write         (host_write),
    .host_way           (host_way),
    .host_index         (host_index),
    .staged_session     (staged_session),
    .staged_timer       (staged_timer),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data)
  );

  nac_slice_ports u_ports (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .write_valid     (register_write),
    .write_address   (register_address),
    .write_data      (register_write_data),
    .read_address    (register_address),
    .read_data       (register_read_data),
    .update_valid    (held_valid),
    .update_from_host(held_from_host),
    .update_way      (held_way),
    .update_index    (held_index),
    .update_authorized(held_authorized),
    .update_port     (held_port),
    .update_profile  (held_profile),
    .port_control    (port_control),
    .port_profiles   (port_profiles),
    .owner_authorized(owner_authorized),
    .owner_profile   (owner_profile),
    .critical        (critical)
  );

  nac_slice_event u_event (
    .clk             (clk),
    .reset_n         (reset_n),
    .new_host        (new_host),
    .new_host_port   (policy_port),
    .new_host_mac    (policy_mac),
    .new_host_vid    (policy_vid),
    .sweep_event     (sweep_event),
    .sweep_event_kind(sweep_event_kind),
    .held_way        (held_way),
    .held_index      (held_index),
    .held_port       (held_port),
    .held_mac        (held_mac),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data)
  );

endmodule
