`timescale 1ns/1ps
module nac_port_tb;

  typedef struct packed {
    longint    handshake;
    bit [95:0] data;
    bit [31:0] verdict;
  } frame_t;

  typedef struct packed {
    bit [1:0]  slice;
    bit [3:0]  port;
    bit [47:0] mac;
    bit [11:0] vid;
  } host_event_t;

  // spine registers
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_NEWHOST_DROPS = 16'h0020;
  localparam bit [15:0] ADDRESS_DUPLICATES = 16'h0024;
  localparam bit [15:0] ADDRESS_QUEUE_FULL_DROPS = 16'h0028;
  localparam bit [15:0] ADDRESS_HEAD = 16'h0030;
  localparam bit [15:0] ADDRESS_POP = 16'h0040;

  localparam bit [31:0] IDENTITY = 32'h4E41_4331;

  localparam int COMMAND_OFFSET = 'h0C;
  localparam int RESULT_OFFSET = 'h10;
  localparam int OPERATION_INSTALL = 1;
  localparam int OPERATION_SLOT_WRITE = 2;
  localparam int STATUS_OK = 0;

  localparam bit [1:0] UNAUTHORIZED = 2'd0;
  localparam bit [1:0] AUTHORIZED = 2'd1;
  localparam bit [1:0] HELD = 2'd2;
  localparam bit [1:0] AUTH_FAIL = 2'd3;

  localparam bit [1:0] FORWARD = 2'd0;
  localparam bit [1:0] DROP = 2'd1;
  localparam bit [1:0] CLASS_ASSIGNED = 2'd0;
  localparam bit [1:0] CLASS_GUEST = 2'd1;

  localparam bit [1:0] SINGLE_HOST = 2'd0;
  localparam bit [1:0] MULTI_HOST = 2'd1;

  localparam bit [1:0] EVENT_NEW_HOST = 2'd0;
  localparam bit [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam bit [31:0] OWNER_FIELDS = 32'h8003_FFFF;
  localparam bit [31:0] OWNER_AUTHORIZED = 32'h8000_0000;

  localparam longint FIRST_READY = 514;
  localparam real RESET_LENGTH = 20.0;
  localparam real READY_FALL = 0.010;
  // the event path takes well under this from a handshake to the queue's head
  localparam int SETTLE_CYCLES = 64;
  // a frame every eight cycles on each slice keeps the event FIFOs nearly empty
  localparam int FRAME_SPACING = 8;
  localparam int PROFILE_POOL = 32;
  localparam int AHB_LIMIT = 2000;
  localparam longint WATCHDOG_CYCLES = 250_000;

  localparam int IN_RESET = 0;
  localparam int CLEARING = 1;
  localparam int RUNNING = 2;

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
  int core_phase = IN_RESET;
  bit armed = 0;
  bit flush_pending = 0;
  realtime asserted_at = 0;
  longint first_ready [4] = '{default: -1};

  bit streaming = 0;
  frame_t plan [4][$];
  frame_t offered [4];
  bit offering [4] = '{default: 0};
  int spacing [4] = '{default: 0};
  frame_t awaiting [4][$];
  bit [15:0] next_tag [4] = '{16'h0000, 16'h4000, 16'h8000, 16'hC000};
  longint handshakes = 0;
  longint verdicts = 0;
  int resets_at_level [2] = '{0, 0};
  int resets_in_pass = 0;

  bit [63:0] session_table [4][4][256];
  bit [1:0] host_mode [4][13];
  bit guest_on [4][13];
  bit [7:0] guest_profile [4][13];
  bit [31:0] owner_register [4][13];
  bit [31:0] owner_mask [4][13];
  bit [47:0] owner_mac [4][13];
  bit [11:0] profile_vlan [256];
  bit [31:0] staged [4][3];
  bit staged_known [4][3];
  int owners_made [2];
  int other_writes [2];
  int removals [2];
  int events_checked = 0;

  // reporting

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d of %s: %s", cycle, test_name, message);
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

  function automatic int latency(int slice);
    return (slice == 1 || slice == 2) ? 9 : 10;
  endfunction

  // core cycles

  always @(posedge clk_core) cycle <= cycle + 1;

  // ready, handshakes and verdicts, all sampled at the core edge

  always @(posedge clk_core) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (armed && $isunknown({desc_ready[slice], verdict_valid[slice]}))
        fail($sformatf("slice %0d desc_ready %b verdict_valid %b", slice, desc_ready[slice], verdict_valid[slice]));

      // ready pattern
      case (core_phase)
        IN_RESET:
          if (armed && desc_ready[slice] !== 1'b0)
            fail($sformatf("slice %0d desc_ready %b at an edge inside the core reset", slice, desc_ready[slice]));
        CLEARING:
          if (first_ready[slice] < 0) begin
            if (desc_ready[slice] === 1'b1) begin
              first_ready[slice] = cycle;
              if (cycle - release_cycle != FIRST_READY)
                fail($sformatf("slice %0d desc_ready first high in cycle %0d after the release", slice,
                               cycle - release_cycle));
            end else if (cycle - release_cycle == FIRST_READY) begin
              fail($sformatf("slice %0d desc_ready still low in cycle %0d after the release", slice, FIRST_READY));
            end
          end
        default:
          if (desc_ready[slice] !== ((cycle - first_ready[slice]) % 2 == 0))
            fail($sformatf("slice %0d desc_ready %b in cycle %0d after the release", slice, desc_ready[slice],
                           cycle - release_cycle));
      endcase

      // verdicts
      if (verdict_valid[slice] === 1'b1) begin
        verdicts++;
        if (awaiting[slice].size() == 0) begin
          fail($sformatf("slice %0d verdict %h without a descriptor", slice, verdict_data[slice]));
        end else begin
          frame_t taken;
          taken = awaiting[slice].pop_front();
          if (cycle - taken.handshake != latency(slice))
            fail($sformatf("slice %0d verdict %0d cycles after its handshake", slice, cycle - taken.handshake));
          if (verdict_data[slice] !== taken.verdict)
            fail($sformatf("slice %0d port %0d mac %h: verdict %h, expected %h", slice, taken.data[51:48],
                           taken.data[47:0], verdict_data[slice], taken.verdict));
        end
      end
      if (awaiting[slice].size() > 0 && cycle - awaiting[slice][0].handshake > latency(slice)) begin
        fail($sformatf("slice %0d no verdict for tag %h", slice, awaiting[slice][0].data[95:80]));
        void'(awaiting[slice].pop_front());
      end

      // the reset's first edge ends every lookup in flight
      if (flush_pending) awaiting[slice].delete();

      // handshakes
      if (offering[slice] && desc_ready[slice] === 1'b1) begin
        if (core_phase == IN_RESET || first_ready[slice] < 0)
          fail($sformatf("slice %0d took tag %h at an edge after the core reset was asserted", slice,
                         offered[slice].data[95:80]));
        offered[slice].handshake = cycle;
        awaiting[slice].push_back(offered[slice]);
        offering[slice] = 0;
        spacing[slice] = FRAME_SPACING;
        handshakes++;
      end
      if (spacing[slice] > 0) spacing[slice]--;
      if (!offering[slice]) begin
        if (streaming) begin
          offered[slice] = stream_frame(slice);
          offering[slice] = 1;
        end else if (plan[slice].size() > 0 && spacing[slice] == 0) begin
          offered[slice] = plan[slice].pop_front();
          offering[slice] = 1;
        end
      end
      desc_valid[slice] <= offering[slice];
      if (offering[slice]) desc_data[slice] <= offered[slice].data;
    end
    flush_pending = 0;
    if (core_phase == CLEARING && first_ready[0] >= 0 && first_ready[1] >= 0 && first_ready[2] >= 0
        && first_ready[3] >= 0) begin
      if (first_ready[0] != first_ready[1] || first_ready[0] != first_ready[2] || first_ready[0] != first_ready[3])
        fail($sformatf("slices first ready in cycles %0d %0d %0d %0d", first_ready[0], first_ready[1],
                       first_ready[2], first_ready[3]));
      core_phase = RUNNING;
    end
  end

  // desc_ready must not rise while the core reset is held
  always @(desc_ready) begin
    if (armed && core_phase == IN_RESET && desc_ready !== 4'b0 && $realtime >= asserted_at + READY_FALL)
      fail($sformatf("desc_ready %b inside the core reset", desc_ready));
  end

  // every frame is dropped while the registers and the table are as reset
  function automatic frame_t stream_frame(int slice);
    frame_t frame;
    bit [3:0] port;
    bit [11:0] vid;
    port = 4'(random_below(16));
    vid = 12'(random_below(4096));
    frame.handshake = -1;
    frame.data = {next_tag[slice], ETHERTYPE_IPV4, vid, port, fresh_mac()};
    frame.verdict = {next_tag[slice], DROP, CLASS_ASSIGNED, vid};
    next_tag[slice]++;
    return frame;
  endfunction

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

  function automatic bit [15:0] slice_address(int slice, int offset);
    return 16'h0400 + 16'(slice * 64 + offset);
  endfunction

  function automatic bit [15:0] slice_register_address(int slice, int address);
    return 16'h0800 + 16'(slice * 256 + 4 * address);
  endfunction

  function automatic bit [15:0] profile_address(int profile);
    return 16'h1000 + 16'(4 * profile);
  endfunction

  // time

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  task automatic wait_running();
    while (core_phase != RUNNING && cycle - release_cycle < FIRST_READY + 100) @(posedge clk_core);
    if (core_phase != RUNNING) begin
      fail("desc_ready never rose after the clearing pass");
      finish_run();
    end
  endtask

  // resets

  function automatic void clear_bench_state();
    for (int slice = 0; slice < 4; slice++) begin
      first_ready[slice] = -1;
      for (int n = 0; n < 3; n++) staged_known[slice][n] = 0;
      for (int way = 0; way < 4; way++)
        for (int index = 0; index < 256; index++) session_table[slice][way][index] = 0;
      for (int port = 0; port < 13; port++) begin
        owner_register[slice][port] = 0;
        owner_mask[slice][port] = OWNER_FIELDS;
        host_mode[slice][port] = SINGLE_HOST;
        guest_on[slice][port] = 0;
        guest_profile[slice][port] = 0;
      end
    end
    for (int profile = 0; profile < 256; profile++) profile_vlan[profile] = 0;
  endfunction

  // the release lands half a period after an edge, so the edge that begins cycle 1 is known
  task automatic start_up();
    bit [31:0] data;
    bit error;
    core_phase = IN_RESET;
    rst_core_n = 0;
    rst_fabric_n = 0;
    clear_bench_state();
    #40.3;
    rst_fabric_n = 1;
    wait_fabric(4);
    @(posedge clk_core);
    #(core_period / 2.0);
    rst_core_n = 1;
    release_cycle = cycle;
    core_phase = CLEARING;
    armed = 1;

    wait_cycles(40);
    read_word(ADDRESS_STATUS, data);
    if (!data[0]) fail($sformatf("STATUS %h shows no clearing pass", data));
    ahb_transfer(0, slice_register_address(0, 63), 0, data, error);
    if (!error) fail("slice register read during the clearing pass ended OKAY");
    wait_running();
    for (int polls = 0; polls < 100; polls++) begin
      read_word(ADDRESS_STATUS, data);
      if (!data[0]) break;
    end
    if (data[0]) fail("STATUS shows the clearing pass long after desc_ready");
    expect_word(ADDRESS_ID, IDENTITY);
  endtask

  // one core reset of the minimum length, asserted offset after an edge. With wanted_ready at 0 or 1 the cycle must
  // have desc_ready at that level, and with -1 any cycle will do
  task automatic core_reset_pulse(realtime offset, int wanted_ready);
    forever begin
      @(posedge clk_core);
      #(offset);
      if (wanted_ready < 0 || desc_ready === {4{wanted_ready[0]}}) break;
    end
    if (core_phase == RUNNING) resets_at_level[desc_ready[0] === 1'b1]++;
    else resets_in_pass++;
    rst_core_n = 0;
    asserted_at = $realtime;
    core_phase = IN_RESET;
    flush_pending = 1;
    #(READY_FALL);
    if (desc_ready !== 4'b0)
      fail($sformatf("desc_ready %b %0.0f ps after the core reset was asserted", desc_ready, READY_FALL * 1000.0));
    #(RESET_LENGTH - READY_FALL);
    for (int slice = 0; slice < 4; slice++) first_ready[slice] = -1;
    rst_core_n = 1;
    release_cycle = cycle;
    core_phase = CLEARING;
  endtask

  // an offset in whole picoseconds that keeps the assertion and the release a twentieth of a period from any edge
  function automatic realtime pulse_offset();
    int period_ps;
    int offset_ps;
    real release_phase;
    period_ps = int'(core_period * 1000.0 + 0.5);
    do begin
      offset_ps = period_ps / 20 + random_below(period_ps - period_ps / 10);
      release_phase = (offset_ps / 1000.0 + RESET_LENGTH) / core_period;
      release_phase = release_phase - $floor(release_phase);
    end while (release_phase < 0.05 || release_phase > 0.95);
    return offset_ps / 1000.0;
  endfunction

  // reset_ready

  task automatic test_reset_ready();
    longint earlier;
    start_up();
    streaming = 1;
    for (int trial = 0; trial < 16; trial++) begin
      int wanted;
      wanted = trial % 4 == 3 ? 0 : 1;
      if (trial % 8 == 7) wanted = -1;
      wait_cycles(20 + random_below(60));
      earlier = handshakes;
      core_reset_pulse(pulse_offset(), wanted);

      // a reset inside the clearing pass that follows
      if (wanted < 0) begin
        wait_cycles(50 + random_below(400));
        core_reset_pulse(pulse_offset(), -1);
      end
      wait_running();
      wait_cycles(40);
      if (handshakes - earlier < 10) fail($sformatf("only %0d handshakes around reset %0d", handshakes - earlier, trial));
    end
    streaming = 0;
    wait_cycles(20);
    for (int slice = 0; slice < 4; slice++)
      if (awaiting[slice].size() != 0 || offering[slice]) fail($sformatf("slice %0d lookups still open", slice));
    $display("core resets with desc_ready high %0d, low %0d, in the clearing pass %0d", resets_at_level[1],
             resets_at_level[0], resets_in_pass);
  endtask

  // the table and the port registers as the host wrote them

  function automatic bit [7:0] slot_index(int way, bit [3:0] port, bit [47:0] mac);
    bit [51:0] rotated;
    bit [55:0] padded;
    bit [7:0] index;
    rotated = {port, mac};
    for (int step = 0; step < 13 * way; step++) rotated = {rotated[50:0], rotated[51]};
    padded = {4'b0, rotated};
    index = 0;
    for (int part = 0; part < 7; part++) index ^= padded[8 * part +: 8];
    return index;
  endfunction

  function automatic bit [63:0] session(bit [3:0] port, bit [47:0] mac, bit [1:0] state, bit [7:0] profile,
                                        bit valid = 1);
    return {1'b0, valid, profile, state, port, mac};
  endfunction

  function automatic bit owner_slot(int slice, int way, int index);
    for (int port = 0; port < 13; port++)
      if (owner_register[slice][port][31] && owner_register[slice][port][17:16] == way
          && owner_register[slice][port][15:8] == index)
        return 1;
    return 0;
  endfunction

  // the port owner rule, applied to every host write that lands
  function automatic void record_write(int slice, int way, int index, bit [63:0] word);
    session_table[slice][way][index] = word;
    for (int port = 0; port < 13; port++) begin
      if (word[62] && word[53:52] == AUTHORIZED && word[51:48] == port) begin
        owner_register[slice][port] = {1'b1, 13'b0, 2'(way), 8'(index), word[61:54]};
        owner_mask[slice][port] = OWNER_FIELDS;
      end else if (owner_register[slice][port][31] && owner_register[slice][port][17:16] == way
                   && owner_register[slice][port][15:8] == index) begin
        owner_register[slice][port][31] = 0;
        owner_mask[slice][port] = OWNER_AUTHORIZED;
      end
    end
  endfunction

  function automatic void judge(int slice, bit [95:0] data, output bit [31:0] verdict, output bit new_host);
    bit [3:0] port;
    bit hit;
    bit [63:0] hit_word;
    bit owner_on;
    bit [1:0] action;
    bit [1:0] class_code;
    bit [7:0] profile;
    port = data[51:48];
    hit = 0;
    hit_word = 0;
    for (int way = 0; way < 4; way++) begin
      bit [63:0] word;
      word = session_table[slice][way][slot_index(way, data[51:48], data[47:0])];
      if (!hit && word[62] && word[51:0] == data[51:0]) begin
        hit = 1;
        hit_word = word;
      end
    end
    owner_on = owner_register[slice][port][31];
    new_host = 0;
    action = DROP;
    class_code = CLASS_ASSIGNED;
    profile = 0;
    if (hit && hit_word[53:52] == AUTHORIZED) begin
      action = FORWARD;
      profile = hit_word[61:54];
    end else if (host_mode[slice][port] == MULTI_HOST && owner_on) begin
      action = FORWARD;
      profile = owner_register[slice][port][7:0];
    end else begin
      new_host = !hit && !(host_mode[slice][port] == SINGLE_HOST && owner_on);
      if (guest_on[slice][port]) begin
        action = FORWARD;
        class_code = CLASS_GUEST;
        profile = guest_profile[slice][port];
      end
    end
    verdict = {data[95:80], action, class_code, action == FORWARD ? profile_vlan[profile] : data[63:52]};
  endfunction

  // slice commands over the bus

  task automatic stage(int slice, bit [63:0] word, bit [31:0] timer);
    bit [31:0] words [3];
    words[0] = word[31:0];
    words[1] = word[63:32];
    words[2] = timer;
    for (int n = 0; n < 3; n++) begin
      if (!(staged_known[slice][n] && staged[slice][n] == words[n])) write_word(slice_address(slice, 4 * n), words[n]);
      staged[slice][n] = words[n];
      staged_known[slice][n] = 1;
    end
  endtask

  task automatic command(int slice, int operation, int way, int index);
    bit [31:0] value;
    value = 0;
    value[18:16] = 3'(operation);
    value[9:8] = 2'(way);
    value[7:0] = 8'(index);
    write_word(slice_address(slice, COMMAND_OFFSET), value);
  endtask

  task automatic slot_write(int slice, int way, int index, bit [63:0] word);
    stage(slice, word, 0);
    command(slice, OPERATION_SLOT_WRITE, way, index);
    record_write(slice, way, index, word);
  endtask

  task automatic install(int slice, bit [63:0] word, int expected_way);
    bit [31:0] result;
    bit [7:0] expected_index;
    expected_index = slot_index(expected_way, word[51:48], word[47:0]);
    stage(slice, word, 0);
    command(slice, OPERATION_INSTALL, 0, 0);
    read_word(slice_address(slice, RESULT_OFFSET), result);
    if (result[1:0] != STATUS_OK || result[17:16] != expected_way || result[15:8] != expected_index)
      fail($sformatf("slice %0d install of port %0d mac %h: SLICE_RESULT %h, expected way %0d index %0d", slice,
                     word[51:48], word[47:0], result, expected_way, expected_index));
    record_write(slice, expected_way, expected_index, word);
  endtask

  task automatic check_owners(string label);
    for (int slice = 0; slice < 4; slice++)
      for (int port = 0; port < 13; port++) begin
        bit [31:0] data;
        read_word(slice_register_address(slice, 4 * port + 2), data);
        if (((data ^ owner_register[slice][port]) & owner_mask[slice][port]) != 0)
          fail($sformatf("%s: slice %0d port %0d PORT_OWNER %h, expected %h under mask %h", label, slice, port, data,
                         owner_register[slice][port], owner_mask[slice][port]));
      end
  endtask

  // a word that is no valid authorized session of any port 0 to 12, mostly with the port and MAC given
  function automatic bit [63:0] other_word(int port, bit [47:0] mac);
    bit [1:0] states [3] = '{UNAUTHORIZED, HELD, AUTH_FAIL};
    bit [7:0] profile;
    profile = 8'(random_below(256));
    case (random_below(4))
      0: return 0;
      1: return session(4'(port), mac, states[random_below(3)], profile);
      2: return session(4'(port), mac, AUTHORIZED, profile, 0);
      default: return session(4'((port + 1 + random_below(12)) % 13), fresh_mac(), states[random_below(3)], profile);
    endcase
  endfunction

  task automatic make_owner(int slice, int port);
    int way;
    bit [47:0] mac;
    bit [7:0] index;
    bit [7:0] profile;
    bit by_install;
    way = random_below(4);
    profile = 8'(1 + random_below(PROFILE_POOL - 1));
    by_install = random_below(2) == 1;
    forever begin
      bit usable;
      mac = fresh_mac();
      index = slot_index(way, 4'(port), mac);
      usable = !owner_slot(slice, way, index);
      if (by_install) usable = !session_table[slice][way][index][62];
      if (usable) break;
    end
    owner_mac[slice][port] = mac;
    if (by_install) begin
      // slots of the lower ways are filled first, so that the install takes the way chosen
      for (int lower = 0; lower < way; lower++) begin
        bit [7:0] lower_index;
        lower_index = slot_index(lower, 4'(port), mac);
        if (!session_table[slice][lower][lower_index][62])
          slot_write(slice, lower, lower_index, session(4'(port), fresh_mac(), UNAUTHORIZED, 8'(random_below(256))));
      end
      install(slice, session(4'(port), mac, AUTHORIZED, profile), way);
    end else begin
      slot_write(slice, way, index, session(4'(port), mac, AUTHORIZED, profile));
    end
    if (!owner_register[slice][port][31] || owner_register[slice][port][17:16] != way)
      fail($sformatf("bench: slice %0d port %0d has no owner in way %0d", slice, port, way));
    owners_made[by_install]++;
  endtask

  // another way at the owner's index and another index of the owner's way, in either order
  task automatic write_beside_owner(int slice, int port);
    int way;
    int index;
    bit other_way_first;
    way = owner_register[slice][port][17:16];
    index = owner_register[slice][port][15:8];
    other_way_first = random_below(2) == 1;
    for (int step = 0; step < 2; step++) begin
      int target_way;
      int target_index;
      int tries;
      tries = 0;
      do begin
        if ((step == 0) == other_way_first) begin
          target_way = (way + 1 + random_below(3)) % 4;
          target_index = index;
        end else begin
          target_way = way;
          target_index = (index + 1 + random_below(255)) % 256;
        end
        tries++;
      end while (owner_slot(slice, target_way, target_index) && tries < 64);
      if (owner_slot(slice, target_way, target_index)) continue;
      slot_write(slice, target_way, target_index, other_word(port, fresh_mac()));
      other_writes[target_way != way]++;
    end
    if (!owner_register[slice][port][31]) fail($sformatf("bench: slice %0d port %0d lost its owner", slice, port));
  endtask

  task automatic remove_owner(int slice, int port);
    int way;
    int index;
    bit [63:0] word;
    way = owner_register[slice][port][17:16];
    index = owner_register[slice][port][15:8];
    word = other_word(port, owner_mac[slice][port]);
    // an install of the owner's key lands on the owner's slot
    if (word[62] && word[51:0] == {4'(port), owner_mac[slice][port]} && random_below(2) == 1) begin
      install(slice, word, way);
      removals[1]++;
    end else begin
      slot_write(slice, way, index, word);
      removals[0]++;
    end
    if (owner_register[slice][port][31]) fail($sformatf("bench: slice %0d port %0d still has an owner", slice, port));
  endtask

  // frames of each port's owner and of a second host, then the new-host events they raise
  task automatic owner_frames(string label);
    host_event_t expected [4][$];
    int total;
    bit [31:0] status;
    int count;
    total = 0;
    for (int slice = 0; slice < 4; slice++) begin
      int order [13];
      for (int port = 0; port < 13; port++) order[port] = port;
      for (int n = 12; n > 0; n--) begin
        int other;
        int held;
        other = random_below(n + 1);
        held = order[n];
        order[n] = order[other];
        order[other] = held;
      end
      for (int n = 0; n < 26; n++) begin
        frame_t frame;
        bit new_host;
        bit [3:0] port;
        bit [47:0] mac;
        bit [11:0] vid;
        port = 4'(order[n % 13]);
        mac = n < 13 ? owner_mac[slice][port] : fresh_mac();
        vid = 12'(random_below(4096));
        frame.handshake = -1;
        frame.data = {next_tag[slice], ETHERTYPE_IPV4, vid, port, mac};
        next_tag[slice]++;
        judge(slice, frame.data, frame.verdict, new_host);
        plan[slice].push_back(frame);
        if (new_host) begin
          expected[slice].push_back('{2'(slice), port, mac, vid});
          total++;
        end
      end
    end

    while (plan[0].size() + plan[1].size() + plan[2].size() + plan[3].size() != 0
           || offering[0] || offering[1] || offering[2] || offering[3])
      @(posedge clk_core);
    wait_cycles(SETTLE_CYCLES);
    for (int slice = 0; slice < 4; slice++)
      if (awaiting[slice].size() != 0) fail($sformatf("%s: slice %0d verdicts missing", label, slice));

    read_word(ADDRESS_STATUS, status);
    count = int'(status[16:8]);
    if (count != total) fail($sformatf("%s: STATUS %h, expected %0d entries", label, status, total));
    for (int n = 0; n < count && n < 256; n++) begin
      bit [127:0] entry;
      int slice;
      for (int word = 0; word < 4; word++) begin
        bit [31:0] data;
        read_word(ADDRESS_HEAD + 16'(4 * word), data);
        entry[32 * word +: 32] = data;
      end
      write_word(ADDRESS_POP, 0);
      slice = entry[77:76];
      if (expected[slice].size() == 0) begin
        fail($sformatf("%s: entry %h from slice %0d, which owes no event", label, entry, slice));
      end else begin
        host_event_t host;
        host = expected[slice].pop_front();
        if (entry[1:0] != EVENT_NEW_HOST || entry[5:2] != host.port || entry[15:6] != 0 || entry[63:16] != host.mac
            || entry[75:64] != host.vid || entry[127:93] != 0)
          fail($sformatf("%s: entry %h, expected a new-host event of slice %0d port %0d mac %h vid %h", label, entry,
                         slice, host.port, host.mac, host.vid));
        events_checked++;
      end
    end
    for (int slice = 0; slice < 4; slice++)
      if (expected[slice].size() != 0)
        fail($sformatf("%s: slice %0d port %0d mac %h never queued", label, slice, expected[slice][0].port,
                       expected[slice][0].mac));
    expect_word(ADDRESS_STATUS, 0, 32'h0001_FF03);
    expect_word(ADDRESS_NEWHOST_DROPS, 0);
    expect_word(ADDRESS_DUPLICATES, 0);
    expect_word(ADDRESS_QUEUE_FULL_DROPS, 0);
  endtask

  task automatic test_owner();
    bit [1:0] first_mode [4][13];
    start_up();
    for (int profile = 1; profile < PROFILE_POOL; profile++) begin
      bit [11:0] vlan;
      vlan = 12'(random_below(4096));
      write_word(profile_address(profile), {20'(random64()), vlan});
      profile_vlan[profile] = vlan;
    end
    for (int slice = 0; slice < 4; slice++)
      for (int port = 0; port < 13; port++) first_mode[slice][port] = 2'(random_below(2));

    // every port once in single-host and once in multi-host mode
    for (int round = 0; round < 2; round++) begin
      int order [52];
      for (int slice = 0; slice < 4; slice++)
        for (int port = 0; port < 13; port++) begin
          host_mode[slice][port] = first_mode[slice][port] ^ 2'(round);
          guest_on[slice][port] = random_below(2) == 1;
          guest_profile[slice][port] = 8'(1 + random_below(PROFILE_POOL - 1));
          write_word(slice_register_address(slice, 4 * port), {27'b0, guest_on[slice][port], host_mode[slice][port], 2'b0});
          write_word(slice_register_address(slice, 4 * port + 1), {16'b0, guest_profile[slice][port], 8'b0});
        end
      for (int n = 0; n < 52; n++) order[n] = n;
      for (int n = 51; n > 0; n--) begin
        int other;
        int held;
        other = random_below(n + 1);
        held = order[n];
        order[n] = order[other];
        order[other] = held;
      end

      foreach (order[n]) make_owner(order[n] / 13, order[n] % 13);
      check_owners("owners placed");
      owner_frames("owners placed");

      foreach (order[n]) write_beside_owner(order[n] / 13, order[n] % 13);
      check_owners("slots beside the owners written");
      owner_frames("slots beside the owners written");

      foreach (order[n]) remove_owner(order[n] / 13, order[n] % 13);
      check_owners("owners removed");
      owner_frames("owners removed");
      $display("round %0d: every port's owner placed, kept beside other writes and removed", round);
    end
    $display("owners by slot write %0d, by install %0d; writes at another index %0d, in another way %0d",
             owners_made[0], owners_made[1], other_writes[0], other_writes[1]);
    $display("removals by slot write %0d, by install %0d; new-host events checked %0d", removals[0], removals[1],
             events_checked);
  endtask

  // run

  task automatic finish_run();
    $display("handshakes %0d, verdicts %0d, cycles %0d of %0.3f ns", handshakes, verdicts, cycle, core_period);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in %s", failures, test_name);
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_ready";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 29) ^ 64'(seed);
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "reset_ready": test_reset_ready();
      "owner": test_owner();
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
