`timescale 1ns/1ps
module nac_event_tb;

  typedef struct packed {
    bit [1:0]  slice;
    bit [3:0]  port;
    bit [47:0] mac;
    bit [11:0] vid;
  } host_event_t;

  typedef struct packed {
    longint    handshake;
    bit [95:0] data;
  } planned_t;

  // spine registers
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_PRESCALE = 16'h000C;
  localparam bit [15:0] ADDRESS_TICK = 16'h0010;
  localparam bit [15:0] ADDRESS_NEWHOST_DROPS = 16'h0020;
  localparam bit [15:0] ADDRESS_DUPLICATES = 16'h0024;
  localparam bit [15:0] ADDRESS_QUEUE_FULL_DROPS = 16'h0028;
  localparam bit [15:0] ADDRESS_HEAD = 16'h0030;
  localparam bit [15:0] ADDRESS_POP = 16'h0040;

  localparam bit [31:0] IDENTITY = 32'h4E41_4331;

  // a miss on a port in auto control and multi-auth mode, with no profile enabled, is dropped and raises a
  // new-host event
  localparam bit [31:0] AUTO_MULTI_AUTH = 32'h0000_0008;
  localparam int SLICE_FLAGS = 63;

  localparam bit [1:0] EVENT_NEW_HOST = 2'd0;
  localparam bit [1:0] ACTION_DROP = 2'd1;
  localparam bit [1:0] CLASS_ASSIGNED = 2'd0;
  localparam bit [15:0] ETHERTYPE_IPV4 = 16'h0800;

  localparam longint FIRST_READY = 514;
  // the event path takes well under this from a handshake to the queue's head
  localparam int SETTLE_CYCLES = 64;
  localparam int AHB_LIMIT = 2000;
  localparam longint WATCHDOG_CYCLES = 150_000;

  // clocks and resets

  real core_period;
  realtime core_high;
  realtime core_low;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n = 0;
  logic rst_fabric_n = 0;

  logic [3:0]  desc_valid = 0;
  logic [95:0] desc_data [4] = '{default: 0};
  wire  [3:0]  desc_ready;
  wire  [3:0]  verdict_valid;
  wire  [31:0] verdict_data [4];

  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;

  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [19:0] scan_in = 0;
  wire  [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  nac_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_data    (desc_data[0]),
    .desc0_ready   (desc_ready[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_data    (desc_data[1]),
    .desc1_ready   (desc_ready[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_data    (desc_data[2]),
    .desc2_ready   (desc_ready[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_data    (desc_data[3]),
    .desc3_ready   (desc_ready[3]),
    .verdict0_valid(verdict_valid[0]),
    .verdict0_data (verdict_data[0]),
    .verdict1_valid(verdict_valid[1]),
    .verdict1_data (verdict_data[1]),
    .verdict2_valid(verdict_valid[2]),
    .verdict2_data (verdict_data[2]),
    .verdict3_valid(verdict_valid[3]),
    .verdict3_data (verdict_data[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the high and low phases are whole picoseconds, so that the period is exact
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    core_high = $floor(core_period * 500.0 + 0.001) / 1000.0;
    core_low = core_period - core_high;
    clk_core = 0;
    clk_fabric = 0;
    fork
      forever begin
        #(core_low) clk_core = 1;
        #(core_high) clk_core = 0;
      end
      // 2.506 ns is no multiple of the core period, so the phase between the clocks drifts
      begin
        #0.377;
        forever #1.253 clk_fabric = ~clk_fabric;
      end
    join_none
  end

  // bench state

  string test_name;
  int failures = 0;
  bit [63:0] random_state;
  longint cycle = 0;
  longint release_cycle = 0;
  bit released = 0;
  bit fabric_armed = 0;
  longint first_ready [4] = '{default: -1};
  planned_t plan [4][$];
  planned_t offered [4];
  bit offering [4] = '{default: 0};
  planned_t awaiting_verdict [4][$];
  bit [15:0] next_tag [4] = '{16'h0000, 16'h1000, 16'h2000, 16'h3000};
  longint verdicts = 0;
  int duplicates_expected = 0;
  int cases = 0;

  // reporting

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d of %s: %s", cycle - release_cycle, test_name, message);
    $error("%s", message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many mismatches in %s", test_name);
      $finish;
    end
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    bit [63:0] value;
    value = random64();
    return int'({1'b0, value[62:32]}) % limit;
  endfunction

  function automatic bit [47:0] fresh_mac();
    bit [63:0] value;
    do value = random64(); while (value[55:8] == 0);
    return value[55:8];
  endfunction

  function automatic string describe(host_event_t expected);
    return $sformatf("slice %0d port %0d mac %h vid %h", expected.slice, expected.port, expected.mac, expected.vid);
  endfunction

  // core cycles

  always @(posedge clk_core) cycle <= cycle + 1;

  // ready pattern
  always @(posedge clk_core) begin
    if (released) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (first_ready[slice] < 0) begin
          if (desc_ready[slice] === 1'b1) begin
            first_ready[slice] = cycle;
            if (cycle - release_cycle != FIRST_READY)
              fail($sformatf("slice %0d desc_ready first high in cycle %0d", slice, cycle - release_cycle));
          end else if (desc_ready[slice] !== 1'b0) begin
            fail($sformatf("slice %0d desc_ready %b in the clearing pass", slice, desc_ready[slice]));
          end
        end else if (desc_ready[slice] !== ((cycle - first_ready[slice]) % 2 == 0)) begin
          fail($sformatf("slice %0d desc_ready %b in cycle %0d", slice, desc_ready[slice], cycle - release_cycle));
        end
      end
    end
  end

  // descriptors at their planned handshakes

  always @(posedge clk_core) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (offering[slice] && desc_ready[slice] === 1'b1) begin
        if (cycle != offered[slice].handshake)
          fail($sformatf("slice %0d took a descriptor in cycle %0d, planned for %0d", slice, cycle - release_cycle,
                         offered[slice].handshake - release_cycle));
        awaiting_verdict[slice].push_back('{cycle, offered[slice].data});
        offering[slice] = 0;
      end
      if (!offering[slice] && plan[slice].size() > 0 && plan[slice][0].handshake <= cycle + 1) begin
        offered[slice] = plan[slice].pop_front();
        offering[slice] = 1;
        if (offered[slice].handshake < cycle + 1)
          fail($sformatf("slice %0d descriptor planned for cycle %0d offered late", slice,
                         offered[slice].handshake - release_cycle));
      end
      desc_valid[slice] <= offering[slice];
      if (offering[slice]) desc_data[slice] <= offered[slice].data;
    end
  end

  // verdicts, all misses dropped by policy row 10

  always @(posedge clk_core) begin
    if (released) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (verdict_valid[slice] === 1'b1) begin
          verdicts++;
          if (awaiting_verdict[slice].size() == 0) begin
            fail($sformatf("slice %0d verdict %h without a descriptor", slice, verdict_data[slice]));
          end else begin
            planned_t taken;
            bit [31:0] expected;
            longint latency;
            taken = awaiting_verdict[slice].pop_front();
            latency = cycle - taken.handshake;
            expected = {taken.data[95:80], ACTION_DROP, CLASS_ASSIGNED, taken.data[63:52]};
            if (latency != ((slice == 1 || slice == 2) ? 9 : 10))
              fail($sformatf("slice %0d verdict %0d cycles after its handshake", slice, latency));
            if (verdict_data[slice] !== expected)
              fail($sformatf("slice %0d verdict %h, expected %h", slice, verdict_data[slice], expected));
          end
        end else if (verdict_valid[slice] !== 1'b0) begin
          fail($sformatf("slice %0d verdict_valid %b", slice, verdict_valid[slice]));
        end
      end
    end
  end

  // unknown fabric outputs

  always @(posedge clk_fabric) begin
    if (fabric_armed && $isunknown({ahb_hreadyout, ahb_hresp, irq}))
      fail($sformatf("hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
  end

  // ahb master

  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
    int waits;
    bit error_first;
    @(posedge clk_fabric);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_LIMIT);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    error_first = 0;
    waits = 0;
    forever begin
      @(posedge clk_fabric);
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hresp === 1'b1) error_first = 1;
      waits++;
      if (waits >= AHB_LIMIT) begin
        fail($sformatf("AHB transfer to %h still waiting after %0d fabric cycles", address, waits));
        finish_run();
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (error && !error_first) fail($sformatf("ERROR response to %h in one cycle", address));
    if (!write && !error && $isunknown(ahb_hrdata)) fail($sformatf("read of %h gave %h", address, ahb_hrdata));
  endtask

  task automatic write_word(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit error;
    ahb_transfer(1, address, data, ignored, error);
    if (error) fail($sformatf("write of %h to %h ended with ERROR", data, address));
  endtask

  task automatic read_word(bit [15:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(0, address, 0, data, error);
    if (error) fail($sformatf("read of %h ended with ERROR", address));
  endtask

  task automatic expect_word(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    read_word(address, data);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  function automatic bit [15:0] slice_register_address(int slice, int address);
    return 16'h0800 + 16'(slice * 256 + 4 * address);
  endfunction

  // time

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // the first cycle with desc_ready high, at least margin cycles from now
  function automatic longint next_slot(longint margin);
    longint slot;
    slot = cycle + margin;
    if ((slot - first_ready[0]) % 2 != 0) slot++;
    return slot;
  endfunction

  // reset and clearing pass

  task automatic start_up();
    bit [31:0] data;
    bit error;
    released = 0;
    fabric_armed = 0;
    rst_core_n = 0;
    rst_fabric_n = 0;
    duplicates_expected = 0;
    for (int slice = 0; slice < 4; slice++) first_ready[slice] = -1;
    #40.3;
    rst_fabric_n = 1;
    wait_fabric(4);
    fabric_armed = 1;
    @(posedge clk_core);
    #(core_period / 2.0);
    rst_core_n = 1;
    release_cycle = cycle;
    released = 1;

    wait_cycles(40);
    read_word(ADDRESS_STATUS, data);
    if (!data[0]) fail($sformatf("STATUS %h shows no clearing pass in cycle %0d", data, cycle - release_cycle));
    ahb_transfer(0, slice_register_address(0, SLICE_FLAGS), 0, data, error);
    if (!error) fail("slice register read during the clearing pass ended OKAY");

    while (first_ready[0] < 0 || first_ready[1] < 0 || first_ready[2] < 0 || first_ready[3] < 0)
      @(posedge clk_core);
    for (int polls = 0; polls < 100; polls++) begin
      read_word(ADDRESS_STATUS, data);
      if (!data[0]) break;
    end
    if (data[0]) fail("STATUS shows the clearing pass long after desc_ready");
    expect_word(ADDRESS_ID, IDENTITY);
    expect_word(ADDRESS_PRESCALE, 4095);
    expect_word(ADDRESS_STATUS, 0, 32'h0001_FF03);
    expect_word(ADDRESS_NEWHOST_DROPS, 0);
    expect_word(ADDRESS_DUPLICATES, 0);
    expect_word(ADDRESS_QUEUE_FULL_DROPS, 0);

    for (int slice = 0; slice < 4; slice++)
      for (int port = 0; port < 13; port++) begin
        write_word(slice_register_address(slice, 4 * port), AUTO_MULTI_AUTH);
        expect_word(slice_register_address(slice, 4 * port), AUTO_MULTI_AUTH);
      end
    write_word(ADDRESS_CONTROL, 1);
    expect_word(ADDRESS_CONTROL, 1);
  endtask

  // stimulus

  function automatic host_event_t fresh_event(int slice);
    host_event_t host;
    host.slice = 2'(slice);
    host.port = 4'(random_below(13));
    host.mac = fresh_mac();
    host.vid = 12'(random_below(4096));
    return host;
  endfunction

  function automatic void send(host_event_t host, longint handshake);
    planned_t frame;
    frame.handshake = handshake;
    frame.data = {next_tag[host.slice], ETHERTYPE_IPV4, host.vid, host.port, host.mac};
    next_tag[host.slice]++;
    plan[host.slice].push_back(frame);
  endfunction

  // queue checks

  task automatic read_entry(output bit [127:0] entry);
    for (int word = 0; word < 4; word++) begin
      bit [31:0] data;
      read_word(ADDRESS_HEAD + 16'(4 * word), data);
      entry[32 * word +: 32] = data;
    end
  endtask

  function automatic bit entry_matches(bit [127:0] entry, host_event_t expected);
    return entry[1:0] == EVENT_NEW_HOST && entry[5:2] == expected.port && entry[15:6] == 0
           && entry[63:16] == expected.mac && entry[75:64] == expected.vid && entry[77:76] == expected.slice;
  endfunction

  // entries of one slice must keep their order, and with in_order set all must come in the order given
  task automatic check_queue(string label, host_event_t expected [$], int new_duplicates, bit in_order,
                             bit [14:0] tick_before);
    bit [31:0] status;
    bit [31:0] tick_after;
    host_event_t remaining [$];
    int count;
    while (plan[0].size() + plan[1].size() + plan[2].size() + plan[3].size() != 0
           || offering[0] || offering[1] || offering[2] || offering[3])
      @(posedge clk_core);
    wait_cycles(SETTLE_CYCLES);
    if (awaiting_verdict[0].size() + awaiting_verdict[1].size() + awaiting_verdict[2].size()
        + awaiting_verdict[3].size() != 0)
      fail($sformatf("%s: verdicts missing", label));
    duplicates_expected += new_duplicates;
    read_word(ADDRESS_TICK, tick_after);
    read_word(ADDRESS_STATUS, status);
    count = int'(status[16:8]);
    if (count != expected.size() || status[1] != (expected.size() > 0))
      fail($sformatf("%s: STATUS %h, expected %0d entries", label, status, expected.size()));
    if (irq !== (status[1] === 1'b1)) fail($sformatf("%s: irq %b with STATUS %h", label, irq, status));

    remaining = expected;
    for (int n = 0; n < count && n < 64; n++) begin
      bit [127:0] entry;
      int match;
      read_entry(entry);
      write_word(ADDRESS_POP, 0);
      match = -1;
      if (in_order) begin
        if (remaining.size() > 0 && entry_matches(entry, remaining[0])) match = 0;
      end else begin
        // only the oldest remaining event of the entry's slice may match
        foreach (remaining[k])
          if (match == -1 && remaining[k].slice == entry[77:76]) match = entry_matches(entry, remaining[k]) ? k : -2;
      end
      if (match < 0) fail($sformatf("%s: entry %0d %h, expected %s", label, n, entry,
                                    remaining.size() > 0 ? describe(remaining[0]) : "no more"));
      else remaining.delete(match);
      if (entry[127:93] != 0) fail($sformatf("%s: entry %0d %h has bits above 92 set", label, n, entry));
      if (entry[92:78] < tick_before || entry[92:78] > tick_after[14:0])
        fail($sformatf("%s: entry %0d tick %0d outside %0d to %0d", label, n, entry[92:78], tick_before,
                       tick_after[14:0]));
    end
    foreach (remaining[k]) fail($sformatf("%s: %s never queued", label, describe(remaining[k])));

    expect_word(ADDRESS_STATUS, 0, 32'h0001_FF02);
    for (int word = 0; word < 4; word++) expect_word(ADDRESS_HEAD + 16'(4 * word), 0);
    expect_word(ADDRESS_NEWHOST_DROPS, 0);
    expect_word(ADDRESS_DUPLICATES, duplicates_expected);
    expect_word(ADDRESS_QUEUE_FULL_DROPS, 0);
    wait_fabric(8);
    if (irq !== 1'b0) fail($sformatf("%s: irq %b with the queue empty", label, irq));
    cases++;
  endtask

  task automatic read_tick(output bit [14:0] tick);
    bit [31:0] data;
    read_word(ADDRESS_TICK, data);
    tick = data[14:0];
  endtask

  // runs

  // each slice's first event is the first the arbiter sees after a core reset
  task automatic test_lone();
    for (int slice = 0; slice < 4; slice++) begin
      host_event_t first;
      host_event_t again;
      host_event_t other;
      bit [14:0] tick;
      longint slot;

      start_up();
      read_tick(tick);
      first = fresh_event(slice);
      send(first, next_slot(4));
      check_queue($sformatf("lone event of slice %0d", slice), '{first}, 0, 1, tick);

      // once popped, the key has left the window
      read_tick(tick);
      again = first;
      again.vid = 12'(random_below(4096));
      send(again, next_slot(4));
      check_queue($sformatf("slice %0d key again after its pop", slice), '{again}, 0, 1, tick);

      read_tick(tick);
      other = again;
      other.port = 4'((int'(again.port) + 1) % 13);
      slot = next_slot(4);
      send(again, slot);
      send(other, slot + 2);
      check_queue($sformatf("slice %0d one mac on two ports", slice), '{again, other}, 0, 1, tick);

      for (int gap = 1; gap <= 4; gap++) begin
        host_event_t second;

        read_tick(tick);
        first = fresh_event(slice);
        second = fresh_event(slice);
        slot = next_slot(4);
        send(first, slot);
        send(second, slot + 2 * gap);
        check_queue($sformatf("slice %0d two events %0d cycles apart", slice, 2 * gap), '{first, second}, 0, 1, tick);

        read_tick(tick);
        first = fresh_event(slice);
        second = first;
        second.vid = 12'(random_below(4096));
        slot = next_slot(4);
        send(first, slot);
        send(second, slot + 2 * gap);
        check_queue($sformatf("slice %0d one key twice, %0d cycles apart", slice, 2 * gap), '{first}, 1, 1, tick);
      end
      $display("slice %0d: lone, repeated and spaced events checked", slice);
    end
  endtask

  // every slice is ready in the same cycles, so two handshakes are always an even number of cycles apart, and
  // the station on an outer slice's bus adds the odd cycle between an inner and an outer slice
  task automatic test_pair();
    start_up();
    for (int first_slice = 0; first_slice < 4; first_slice++)
      for (int second_slice = first_slice + 1; second_slice < 4; second_slice++) begin
        for (longint offset = -4; offset <= 4; offset += 2) begin
          host_event_t first;
          host_event_t second;
          longint slot;
          bit [14:0] tick;
          read_tick(tick);
          first = fresh_event(first_slice);
          second = fresh_event(second_slice);
          slot = next_slot(8);
          send(first, slot);
          send(second, slot + offset);
          check_queue($sformatf("slices %0d and %0d, handshakes %0d cycles apart", first_slice, second_slice,
                                offset), '{first, second}, 0, 0, tick);
        end
        $display("slices %0d and %0d: events in the same and nearby cycles checked", first_slice, second_slice);
      end
  endtask

  // run

  task automatic finish_run();
    $display("cases %0d, verdicts %0d, cycles %0d of %0.3f ns", cases, verdicts, cycle, core_period);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in %s", failures, test_name);
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lone";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 23) ^ 64'(seed);
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "lone": test_lone();
      "pair": test_pair();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
