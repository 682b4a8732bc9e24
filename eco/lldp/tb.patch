diff -ru a/tb/nac_model.sv b/tb/nac_model.sv
--- a/tb/nac_model.sv
+++ b/tb/nac_model.sv
@@ -39,6 +39,10 @@
   localparam bit [1:0] EVENT_REAUTH = 2'd1;
   localparam bit [1:0] EVENT_EXPIRY = 2'd2;
 
+  // ethertypes that policy row 2 punts
+  localparam bit [15:0] ETHERTYPE_EAPOL = 16'h888E;
+  localparam bit [15:0] ETHERTYPE_LLDP = 16'h88CC;
+
   typedef struct packed {
     bit        notify;
     bit        valid;
@@ -138,7 +142,7 @@
     mode = control[3:2];
     owner_authorized = owner[31];
     if (descriptor.port > 12) return decision;
-    if (descriptor.ethertype == 16'h888E) begin
+    if (descriptor.ethertype == ETHERTYPE_EAPOL || descriptor.ethertype == ETHERTYPE_LLDP) begin
       decision.action = ACTION_PUNT;
       return decision;
     end
@@ -712,7 +716,8 @@
       session_time = handshake + 2;
       register_time = handshake + 3;
       profile_time = handshake + latency - 2;
-      if (descriptor.port > 12 || descriptor.ethertype == 16'h888E) begin
+      if (descriptor.port > 12 || descriptor.ethertype == ETHERTYPE_EAPOL || descriptor.ethertype == ETHERTYPE_LLDP)
+      begin
         verdict_t only;
         only.tag = descriptor.tag;
         only.action = descriptor.port > 12 ? ACTION_DROP : ACTION_PUNT;
diff -ru a/tb/nac_tb.sv b/tb/nac_tb.sv
--- a/tb/nac_tb.sv
+++ b/tb/nac_tb.sv
@@ -423,8 +423,9 @@
               fail($sformatf("slice %0d verdict after %0d cycles, expected %0d", slice, latency, expected_latency));
             end
             if (!model.check_verdict(slice, entry.descriptor, entry.handshake, latency, verdict))
-              fail($sformatf("slice %0d port %0d mac %h tag %h handshake %0d: %s", slice, entry.descriptor.port,
-                             entry.descriptor.mac, entry.descriptor.tag, entry.handshake, model.reason));
+              fail($sformatf("slice %0d port %0d mac %h ethertype %h tag %h handshake %0d: %s", slice,
+                             entry.descriptor.port, entry.descriptor.mac, entry.descriptor.ethertype,
+                             entry.descriptor.tag, entry.handshake, model.reason));
             if (tracing) begin
               trace_t record;
               record.slice = slice;
@@ -434,7 +435,8 @@
               record.verdict = verdict;
               trace.push_back(record);
             end
-            if (hot_tracing && entry.descriptor.port == HOT_PORT && entry.descriptor.ethertype != 16'h888E) begin
+            if (hot_tracing && entry.descriptor.port == HOT_PORT && entry.descriptor.ethertype != ETHERTYPE_EAPOL
+                && entry.descriptor.ethertype != ETHERTYPE_LLDP) begin
               hot_read[slice].push_back(cycle - 2);
               hot_vlan[slice].push_back(verdict.vlan);
             end
@@ -984,13 +986,18 @@
       "storm": test_storm();
       "expiry": test_expiry();
       "forward": test_forward();
-      "policy": test_policy();
+      // the sign-off takes at most twelve runs of this bench, so policy row 2 of release 1.3 follows the policy run
+      "policy": begin
+        test_policy();
+        test_lldp();
+      end
       "window": test_window();
       "load": test_load();
       "reset_core": test_reset_core();
       "reset_fabric": test_reset_fabric();
       "reset_cross": test_reset_cross();
       "registers": test_registers();
+      "lldp": test_lldp();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff -ru a/tb/nac_tests.svh b/tb/nac_tests.svh
--- a/tb/nac_tests.svh
+++ b/tb/nac_tests.svh
@@ -1751,3 +1751,110 @@
     expect_value(ADDRESS_PRESCALE, 4095);
     settle_events();
   endtask
+
+  // policy row 2 from release 1.3
+
+  function automatic void lldp_ethertypes(ref bit [15:0] types [$]);
+    bit [15:0] candidates [$];
+    types.delete();
+    candidates = '{ETHERTYPE_LLDP, ETHERTYPE_EAPOL, 16'h0800, 16'h86DD};
+    for (int position = 0; position < 16; position++) begin
+      candidates.push_back(ETHERTYPE_LLDP ^ (16'd1 << position));
+      candidates.push_back(ETHERTYPE_EAPOL ^ (16'd1 << position));
+    end
+    // the constants differ in two bits, so 0x888C and 0x88CE neighbour both
+    foreach (candidates[n]) begin
+      bit seen;
+      seen = 0;
+      foreach (types[m]) if (types[m] == candidates[n]) seen = 1;
+      if (!seen) types.push_back(candidates[n]);
+    end
+  endfunction
+
+  task automatic lldp_ports(int round);
+    for (int slice = 0; slice < 4; slice++) begin
+      configure_port(slice, 0, port_control(0, 0, 1, 0, 0), 0, 10, 0, 0);
+      configure_port(slice, 1, port_control(0, 2, 1, 1, 1), 0, 13, 11, 12);
+      configure_port(slice, 2, port_control(0, 1, 0, 0, 0), 0, 0, 0, 0);
+      configure_port(slice, 3, port_control(0, 2, 0, 0, 0), 0, 0, 0, 0);
+      configure_port(slice, 4, port_control(1, 0, 0, 0, 0), 14, 0, 0, 0);
+      configure_port(slice, 5, port_control(2, 0, 1, 1, 1), 15, 13, 11, 12);
+      configure_port(slice, 6, port_control(3, 2, 1, 1, 1), 15, 13, 11, 12);
+      configure_port(slice, HOT_PORT, port_control((slice + round) % 4, 2, 1, 0, 1), 16, 17, 0, 18);
+      set_slice_register(slice, 63, round % 2);
+    end
+  endtask
+
+  task automatic test_lldp();
+    bit [3:0] ports [11] = '{0, 1, 2, 3, 4, 5, 6, 12, 13, 14, 15};
+    bit [15:0] types [$];
+    descriptor_t sources [4][$];
+    bit [31:0] count;
+    start_up();
+    write_profiles(0, 32);
+    lldp_ethertypes(types);
+    lldp_ports(0);
+
+    // an authorized, an unauthorized and an unknown source on each port, and an auth-fail one where it forwards
+    for (int slice = 0; slice < 4; slice++) begin
+      // the policy run goes on into this one, with its own sessions still known
+      int installed = known[slice].size();
+      foreach (ports[n]) begin
+        bit [47:0] authorized;
+        bit [47:0] unauthorized;
+        authorized = fresh_mac();
+        unauthorized = fresh_mac();
+        install_known(slice, session_word(ports[n], authorized, STATE_AUTHORIZED, 8'(20 + n)), 0);
+        install_known(slice, session_word(ports[n], unauthorized, STATE_UNAUTHORIZED, 8'(n)), 0);
+        sources[slice].push_back(key(ports[n], authorized));
+        sources[slice].push_back(key(ports[n], unauthorized));
+        sources[slice].push_back(key(ports[n], fresh_mac()));
+      end
+      begin
+        bit [47:0] failed;
+        failed = fresh_mac();
+        install_known(slice, session_word(1, failed, STATE_AUTHFAIL, 8'd3), 0);
+        sources[slice].push_back(key(1, failed));
+      end
+      if (known[slice].size() != installed + 2 * $size(ports) + 1)
+        fail($sformatf("slice %0d: an install was refused", slice));
+    end
+
+    // every source with every ethertype, while the uplink moves through the control modes and the critical flag toggles
+    for (int round = 0; round < 4; round++) begin
+      if (round > 0) lldp_ports(round);
+      for (int slice = 0; slice < 4; slice++) begin
+        cycle_keys[slice].delete();
+        foreach (types[t]) for (int n = 0; n < sources[slice].size(); n++) begin
+          descriptor_t frame;
+          frame = sources[slice][n];
+          frame.ethertype = types[t];
+          cycle_keys[slice].push_back(frame);
+        end
+      end
+      policy_round(1);
+    end
+    settle_events();
+
+    // punted frames of new sources raise no event at all
+    for (int slice = 0; slice < 4; slice++) begin
+      cycle_keys[slice].delete();
+      for (int port = 0; port < 13; port++) begin
+        bit [47:0] stranger;
+        stranger = fresh_mac();
+        cycle_keys[slice].push_back(key(4'(port), stranger, ETHERTYPE_LLDP));
+        cycle_keys[slice].push_back(key(4'(port), stranger, ETHERTYPE_EAPOL));
+        cycle_keys[slice].push_back(key(4'(port), fresh_mac(), ETHERTYPE_LLDP));
+      end
+    end
+    policy_round(2);
+    wait_cycles(100);
+    expect_empty_queue();
+    read_register(ADDRESS_DUPLICATES, count);
+    if (count != 0) fail($sformatf("punted frames of unknown sources: DUPLICATES is %0d", count));
+    read_register(ADDRESS_NEWHOST_DROPS, count);
+    if (count != 0) fail($sformatf("punted frames of unknown sources: NEWHOST_DROPS is %0d", count));
+    for (int slice = 0; slice < 4; slice++)
+      for (int port = 0; port < 13; port++) check_slice_register(slice, 4 * port + 2);
+    settle_events();
+  endtask
diff -ru a/tb/slice/nac_slice_tb.sv b/tb/slice/nac_slice_tb.sv
--- a/tb/slice/nac_slice_tb.sv
+++ b/tb/slice/nac_slice_tb.sv
@@ -65,6 +65,10 @@
   localparam bit [1:0] EVENT_NEW_HOST = 2'd0;
   localparam bit [1:0] EVENT_EXPIRY = 2'd2;
 
+  // ethertypes that policy row 2 punts
+  localparam bit [15:0] EAPOL = 16'h888E;
+  localparam bit [15:0] LLDP = 16'h88CC;
+
   // ports in multi-auth mode, so that no port owner is set: misses on 3 take the guest profile, on 7 they drop
   localparam bit [3:0] GUEST_PORT = 4'd3;
   localparam bit [3:0] DROP_PORT = 4'd7;
@@ -171,6 +175,7 @@
   bit [31:0] staged [3];
 
   key_t rotation [$];
+  bit [15:0] rotation_types [$];
   int rotation_next;
   bit streaming;
   bit [15:0] next_tag;
@@ -194,6 +199,7 @@
 
   event_t new_host_seen [$];
   event_t new_host_expected [$];
+  int new_hosts_matched;
   event_t sweep_events [$];
   longint credit_due [$];
 
@@ -387,7 +393,7 @@
     profile = 0;
     if (port > 12) begin
       action = DROP;
-    end else if (frame[79:64] == 16'h888E) begin
+    end else if (frame[79:64] == EAPOL || frame[79:64] == LLDP) begin
       action = PUNT;
     end else if (control[1]) begin
       action = DROP;
@@ -451,8 +457,8 @@
         note = " (the state after the write on the edge ending its cycle 4)";
       else if (entry.result == expected_result(entry.descriptor, seen_through + 1, policy + 1))
         note = " (the registers after the write on the edge ending its policy stage)";
-      fail($sformatf("port %0d mac %h handshake %0d: result %h, expected %h%s", entry.descriptor[51:48],
-                     entry.descriptor[47:0], entry.handshake, entry.result, expected, note));
+      fail($sformatf("port %0d mac %h ethertype %h handshake %0d: result %h, expected %h%s", entry.descriptor[51:48],
+                     entry.descriptor[47:0], entry.descriptor[79:64], entry.handshake, entry.result, expected, note));
     end
     if (expected_result(entry.descriptor, seen_through - 1, policy) != expected)
       turning_forwarded[turning_source(entry.descriptor, seen_through)]++;
@@ -481,6 +487,7 @@
         fail($sformatf("new-host event %h in cycle %0d, expected %h", seen.data, seen.seen, owed.data));
       else if (seen.seen != owed.seen)
         fail($sformatf("new-host event in cycle %0d, its result in cycle %0d", seen.seen, owed.seen));
+      else new_hosts_matched++;
     end
   endfunction
 
@@ -639,7 +646,9 @@
       desc_valid <= 0;
     end else if ((desc_valid && desc_ready === 1'b1) || !desc_valid) begin
       if (streaming && rotation.size() > 0) begin
-        desc_data <= descriptor(rotation[rotation_next % rotation.size()], next_tag, 12'(random_below(4096)));
+        desc_data <= descriptor(rotation[rotation_next % rotation.size()], next_tag, 12'(random_below(4096)),
+                                rotation_types.size() > 0 ? rotation_types[rotation_next % rotation_types.size()]
+                                                          : 16'h0800);
         desc_valid <= 1;
         next_tag <= next_tag + 1;
         rotation_next <= rotation_next + 1;
@@ -851,6 +860,16 @@
   task automatic start_lookups(key_t keys [$]);
     @(negedge clk);
     rotation = keys;
+    rotation_types.delete();
+    rotation_next = 0;
+    streaming = 1;
+  endtask
+
+  // the same with an ethertype for each key
+  task automatic start_typed_lookups(key_t keys [$], bit [15:0] types [$]);
+    @(negedge clk);
+    rotation = keys;
+    rotation_types = types;
     rotation_next = 0;
     streaming = 1;
   endtask
@@ -1354,6 +1373,106 @@
     check_slot(way, index);
   endtask
 
+  // policy row 2 from release 1.3
+
+  function automatic bit [31:0] control_value(int control, int host_mode, bit guest, bit auth_fail, bit critical_on);
+    return {25'b0, critical_on, auth_fail, guest, 2'(host_mode), 2'(control)};
+  endfunction
+
+  task automatic run_lldp();
+    bit [3:0] ports [9] = '{1, 2, 4, 5, GUEST_PORT, DROP_PORT, 12, 13, 15};
+    bit [15:0] types [$];
+    key_t sources [$];
+    key_t owner;
+    int owner_way;
+
+    // the two constants, their single-bit neighbours (0x888C and 0x88CE neighbour both) and two plain ethertypes
+    types = '{LLDP, EAPOL, 16'h0800, 16'h86DD};
+    for (int position = 0; position < 16; position++) begin
+      bit [15:0] neighbours [2];
+      neighbours = '{LLDP ^ (16'd1 << position), EAPOL ^ (16'd1 << position)};
+      foreach (neighbours[n]) begin
+        bit seen;
+        seen = 0;
+        foreach (types[m]) if (types[m] == neighbours[n]) seen = 1;
+        if (!seen) types.push_back(neighbours[n]);
+      end
+    end
+
+    // ports stay out of single-host and multi-host mode while sessions are placed, because the bench does not model
+    // the owner that an install sets there
+    write_register(4 * 1, control_value(1, 2, 1, 1, 1));
+    write_register(4 * 1 + 1, 32'h2423_2221);
+    write_register(4 * 2, control_value(2, 2, 1, 1, 1));
+    write_register(4 * 2 + 1, 32'h3433_3231);
+    write_register(4 * 4, control_value(3, 2, 1, 1, 1));
+    write_register(4 * 4 + 1, 32'h4443_4241);
+    write_register(4 * 5, control_value(0, 2, 0, 0, 0));
+    write_register(4 * 5 + 1, 32'h5453_5251);
+    write_register(4 * 12, control_value(0, 2, 1, 0, 1));
+    write_register(4 * 12 + 1, 32'hC4C3_C2C1);
+
+    // an authorized, an unauthorized and an unknown source on each port, an auth-fail one on ports 3 and 7, and
+    // an unauthorized and an unknown one on port 0, which stays at its reset value
+    foreach (ports[n]) begin
+      key_t authorized;
+      key_t unauthorized;
+      int way;
+      way = random_below(4);
+      authorized = fresh_key_at(way, ports[n]);
+      place(way, slot_index(way, authorized), session(authorized, AUTHORIZED, new_profile(0)));
+      if (ports[n] == 5) begin
+        owner = authorized;
+        owner_way = way;
+      end
+      way = random_below(4);
+      unauthorized = fresh_key_at(way, ports[n]);
+      place(way, slot_index(way, unauthorized), session(unauthorized, UNAUTHORIZED, new_profile(0)));
+      sources.push_back(authorized);
+      sources.push_back(unauthorized);
+      sources.push_back(fresh_key(ports[n]));
+    end
+    for (int n = 0; n < 2; n++) begin
+      key_t failed;
+      int way;
+      way = random_below(4);
+      failed = fresh_key_at(way, n == 0 ? GUEST_PORT : DROP_PORT);
+      place(way, slot_index(way, failed), session(failed, AUTH_FAIL, new_profile(0)));
+      sources.push_back(failed);
+    end
+    begin
+      key_t unauthorized;
+      unauthorized = fresh_key_at(0, 4'd0);
+      place(0, slot_index(0, unauthorized), session(unauthorized, UNAUTHORIZED, new_profile(0)));
+      sources.push_back(unauthorized);
+      sources.push_back(fresh_key(4'd0));
+    end
+
+    // port 5 in multi-host mode, with the owner written by the host as an install would set it
+    write_register(4 * 5 + 2, {1'b1, 13'b0, 2'(owner_way), slot_index(owner_way, owner),
+                               word_now(owner_way, slot_index(owner_way, owner))[61:54]});
+    write_register(4 * 5, control_value(0, 1, 0, 0, 0));
+
+    // the uplink in each control mode in turn, with the critical flag set in every other round
+    for (int round = 0; round < 4; round++) begin
+      key_t frames [$];
+      bit [15:0] frame_types [$];
+      write_register(4 * 12, control_value(round, 2, 1, 0, 1));
+      write_register(SLICE_FLAGS, 32'(round % 2));
+      foreach (types[t]) foreach (sources[n]) begin
+        frames.push_back(sources[n]);
+        frame_types.push_back(types[t]);
+      end
+      start_typed_lookups(frames, frame_types);
+      wait_cycles(2 * frames.size() + 12);
+      stop_lookups();
+    end
+    for (int address = 0; address < 52; address++) if (address % 4 != 3) check_register(address);
+    check_register(SLICE_FLAGS);
+    $display("new-host events matched %0d", new_hosts_matched);
+    if (new_hosts_matched == 0) fail("no new-host event beside the punted frames");
+  endtask
+
   // run
 
   initial begin
@@ -1371,6 +1490,7 @@
     rotation_next = 0;
     next_tag = 0;
     lookups_checked = 0;
+    new_hosts_matched = 0;
     command_open = 0;
     responses = 0;
     write_planned = 0;
@@ -1415,6 +1535,7 @@
       "sweep": run_sweep();
       "register_write": run_register_write();
       "first_pass": run_first_pass();
+      "lldp": run_lldp();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     wait_cycles(20);
diff -ru a/tb/test_plan.rst b/tb/test_plan.rst
--- a/tb/test_plan.rst
+++ b/tb/test_plan.rst
@@ -89,6 +89,14 @@
    * - ``registers``
      - Every spine register, write-only reads, writes to read-only registers, unlisted addresses, sizes and alignment, IDLE and BUSY transfers, all slice registers, profile words, refused operations, ``SLICE_RESULT`` and ``SLICE_RDATA`` of each slice across command outcomes including NOFREE, installs in each way of each slice (the lower ways of the key's indices held) and again by key, with the way and index in ``SLICE_RESULT``, the lookups and the slot read back, ``irq``, counter clearing and ``PRESCALE`` limits.
      - interface manual
+   * - ``lldp``
+     - Policy row 2 from release 1.3. Each slice has ports in auto control in single-host, multi-host and multi-auth mode, in force-authorized and force-unauthorized control and in control 3, and the uplink in another control mode on each slice, which moves on over four rounds while the critical flag is set in every other round. Ports 0 to 6, 12 and 13 to 15 each have an authorized, an unauthorized and an unknown source, and port 1 an auth-fail one. Every source sends LLDP (0x88CC), EAPOL (0x888E), 0x0800, 0x86DD and the 30 ethertypes one bit away from either constant (0x888C and 0x88CE are next to both). LLDP and EAPOL are punted on ports 0 to 12, with class assigned, the descriptor's VLAN and no new-host event, and dropped above 12; the other ethertypes follow rows 3 to 10. Then LLDP and EAPOL frames of new sources on every port leave the queue empty and ``DUPLICATES`` and ``NEWHOST_DROPS`` at 0, and every ``PORT_OWNER`` reads back.
+     - specification, port policy (release 1.3)
+
+The sign-off runs at most twelve runs of the design's bench, so the ``policy`` run goes on into the ``lldp`` run, and ``lldp`` also runs alone; the slice port bench lists it as a run of its own.
+The ``lldp`` run fails on release 1.2's RTL, which forwards or drops LLDP.
+The same run of both benches is repeated on 66 mutants of the changed RTL: each single-bit change of the two ethertype constants, each of the two comparisons blind to one bit (which only the neighbouring ethertypes show), the comparisons' OR turned into AND, and a punt that raises a new-host event on a miss.
+Each must fail the run in at least one bench, while the unchanged RTL passes it in both and the release 1.2 RTL fails it in both (``make -f tools/simulation.mk eco-lldp-mutants``).
 
 Bounds set by the bench
 -----------------------
@@ -163,6 +171,8 @@
      - Lookups of port 3, three misses and an authorized resident, every two cycles, under 32 register writes started 0 to 3 cycles into the stream, so that about half wait a cycle for their maintenance edge. The writes take the port to force-authorized, change its default profile, return it to auto with critical enabled and toggle ``SLICE_FLAGS``, so that each changes the verdict of a miss. Each verdict must show the registers of its policy stage, and the registers read back.
    * - ``first_pass``
      - One slot write, after the clearing pass and the register set-up, places a session whose deadline is already due at index 128 to 255. No other command takes a maintenance edge, so the sweep reads index N on the edge that ends cycle F + 2 N + 2, where ``desc_ready`` is first high in cycle F, and the expiry must come in cycle F + 2 N + 6 exactly.
+   * - ``lldp``
+     - Policy row 2 from release 1.3. Besides ports 3 and 7, port 1 is in force-authorized control, port 2 in force-unauthorized control and port 4 in control 3, all in multi-auth mode, port 5 is in multi-host mode with an owner written by the host, port 0 keeps its reset value, and the uplink takes each control mode in turn over four rounds, with the critical flag set in every other round. Ports 1 to 5, 7, 12, 13 and 15 each have an authorized, an unauthorized and an unknown source, ports 3 and 7 an auth-fail one, and port 0 an unauthorized and an unknown one. Every source sends the 34 ethertypes of the top's ``lldp`` run. Each result and each new-host event follows the policy table, at least one new-host event is seen, and the port registers read back.
 
 The interface manual gives no cycle for a sweep event against its write-back, nor for a new-host event against its result.
 The bench takes both as the RTL has them, the event two cycles after the write-back's edge and the new-host event with its result, and holds them exact so that any change is seen.
