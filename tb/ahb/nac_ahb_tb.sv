`timescale 1ns/1ps
module nac_ahb_tb;

  typedef struct packed {
    bit [1:0]  trans;
    bit        write;
    bit [15:0] address;
    longint    taken;
    longint    ended;
    bit        abandoned;
    int        waits;
    bit        error;
    bit [31:0] read_data;
  } transfer_t;

  // spine registers
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_PRESCALE = 16'h000C;
  localparam bit [15:0] ADDRESS_TICK = 16'h0010;
  localparam bit [31:0] IDENTITY = 32'h4E41_4331;
  localparam int SLICE_FLAGS = 63;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;

  localparam real CORE_RESET_LENGTH = 40.0;
  localparam longint FIRST_READY = 514;
  // eight fabric periods of 2.506 ns, so every fabric reset is low for at least 20 ns
  localparam int RESET_EDGES = 8;
  localparam int FABRIC_PERIOD_PS = 2506;
  localparam int TRANSFER_LIMIT = 200;
  localparam int TRIALS = 4;
  localparam int IDLE_COUNT = 6;
  localparam int SETTLE_EDGES = 20;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime WATCHDOG_NS = 50_000.0;

  // core reset runs
  localparam int HELD_DELAY_PS [5] = '{0, 2000, 4500, 7000, 7500};
  localparam int HELD_EDGES = 3;
  localparam int RELEASE_OFFSETS = 5;
  localparam int RELEASE_EDGES = 4;

  // clocks and resets

  real core_period;
  realtime core_high;
  realtime core_low;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n = 0;
  logic rst_fabric_n = 1;

  logic [3:0]  desc_valid = 0;
  logic [95:0] desc_data [4] = '{default: 0};
  wire  [3:0]  desc_ready;
  wire  [3:0]  verdict_valid;
  wire  [31:0] verdict_data [4];

  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = IDLE;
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

  // shared bus
  // the interconnect routes this slave's ready only while a data phase addressed to it is under way, and it shares
  // the master's reset
  logic slave_data_phase = 0;

  always @(posedge clk_fabric or negedge rst_fabric_n)
    if (!rst_fabric_n) slave_data_phase <= 0;
    else if (ahb_hready) slave_data_phase <= ahb_hsel;

  assign ahb_hready = slave_data_phase ? ahb_hreadyout : 1'b1;

  // bench state

  string test_name;
  int seed;
  int failures = 0;
  bit [63:0] random_state;
  longint fabric_edges = 0;
  longint release_mark = 0;
  int fabric_resets = 0;
  int reset_edges = 0;
  int served = 0;
  int idles = 0;

  event sampled;
  bit ready_at_edge;
  bit response_at_edge;
  bit [31:0] read_data_at_edge;
  bit core_reset_at_edge;

  bit phase_open = 0;
  bit error_pending = 0;
  transfer_t current;
  transfer_t finished [$];

  // reporting

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns of %s: %s", $realtime, test_name, message);
    $error("%s", message);
    if (failures >= 20) begin
      $display("BENCH FAIL %s seed %0d: too many mismatches", test_name, seed);
      $fatal(1, "%s stopped after %0d mismatches", test_name, failures);
    end
  endfunction

  function automatic string edge_name(longint edge_number);
    if (release_mark > 0 && edge_number > release_mark) return $sformatf("e%0d", edge_number - release_mark);
    return $sformatf("fabric edge %0d", edge_number);
  endfunction

  function automatic string trans_name(bit [1:0] trans);
    case (trans)
      IDLE: return "IDLE";
      BUSY: return "BUSY";
      NONSEQ: return "NONSEQ";
      default: return "SEQ";
    endcase
  endfunction

  function automatic string direction(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string response_name(bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic string describe(transfer_t transfer);
    return $sformatf("%s %s of %h taken at %s", trans_name(transfer.trans), direction(transfer.write),
                     transfer.address, edge_name(transfer.taken));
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

  function automatic bit [31:0] random_word();
    bit [63:0] value;
    value = random64();
    return value[47:16];
  endfunction

  // addresses

  function automatic bit [15:0] slice_register_address(int slice, int address);
    return 16'h0800 + 16'(slice * 256 + 4 * address);
  endfunction

  function automatic bit [15:0] profile_address(int profile);
    return 16'h1000 + 16'(4 * profile);
  endfunction

  // a listed register of the block, for transfers that carry no data
  function automatic bit [15:0] block_address();
    int slice;
    int port;
    case (random_below(6))
      0: return ADDRESS_ID;
      1: return ADDRESS_STATUS;
      2: return ADDRESS_PRESCALE;
      3: return ADDRESS_TICK;
      4: begin
        slice = random_below(4);
        port = random_below(13);
        return slice_register_address(slice, 4 * port + 1);
      end
      default: return profile_address(random_below(256));
    endcase
  endfunction

  // bus monitor, sampled at every fabric edge

  always @(posedge clk_fabric) begin
    fabric_edges++;
    ready_at_edge = ahb_hready === 1'b1;
    response_at_edge = ahb_hresp === 1'b1;
    read_data_at_edge = ahb_hrdata;
    core_reset_at_edge = rst_core_n !== 1'b1;
    if (rst_fabric_n !== 1'b1) begin
      reset_edges++;
      if (ahb_hreadyout !== 1'b0)
        fail($sformatf("ahb_hreadyout %b at %s with rst_fabric_n low", ahb_hreadyout, edge_name(fabric_edges)));
    end else begin
      if (phase_open) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b at %s", describe(current), ahb_hreadyout, ahb_hresp,
                         edge_name(fabric_edges)));
        if (!current.trans[1] && current.waits == 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b at %s, expected a zero-wait OKAY", describe(current),
                         ahb_hreadyout, ahb_hresp, edge_name(fabric_edges)));

        if (ahb_hreadyout === 1'b1) begin
          current.ended = fabric_edges;
          current.error = ahb_hresp === 1'b1;
          current.read_data = ahb_hrdata;
          if (current.error && !error_pending)
            fail($sformatf("%s: ERROR response at %s without its first cycle", describe(current),
                           edge_name(fabric_edges)));
          if (current.trans[1] && current.waits == 0)
            fail($sformatf("%s ended at %s with no wait state, so it cannot have reached the core domain",
                           describe(current), edge_name(fabric_edges)));
          if (current.trans[1] && !current.write && !current.error && $isunknown(ahb_hrdata))
            fail($sformatf("%s ended OKAY at %s with ahb_hrdata %h", describe(current), edge_name(fabric_edges),
                           ahb_hrdata));
          if (!current.trans[1] && current.waits > 0)
            $display("note: %s ended only at %s", describe(current), edge_name(fabric_edges));
          finished.push_back(current);
          phase_open = 0;
        end else begin
          if (error_pending)
            fail($sformatf("%s: ERROR response longer than two cycles at %s", describe(current),
                           edge_name(fabric_edges)));
          error_pending = ahb_hresp === 1'b1;
          current.waits++;
          if (current.waits >= TRANSFER_LIMIT) begin
            fail($sformatf("%s still waiting at %s after %0d fabric cycles", describe(current),
                           edge_name(fabric_edges), current.waits));
            finish_run();
          end
        end
      end

      if (ahb_hready === 1'b1 && ahb_hsel === 1'b1) begin
        current = '0;
        current.trans = ahb_htrans;
        current.write = ahb_hwrite;
        current.address = ahb_haddr;
        current.taken = fabric_edges;
        phase_open = 1;
        error_pending = 0;
        if (ahb_htrans[1]) served++;
        else idles++;
      end
    end
    -> sampled;
  end

  // a data phase under way when the reset starts is abandoned with the master
  always @(negedge rst_fabric_n) begin
    if (phase_open) begin
      current.abandoned = 1;
      finished.push_back(current);
      phase_open = 0;
    end
  end

  function automatic bit find_served(output transfer_t found);
    foreach (finished[n])
      if (finished[n].taken > release_mark && finished[n].trans[1]) begin
        found = finished[n];
        return 1;
      end
    found = '0;
    return 0;
  endfunction

  function automatic bit find_taken(int release_edge, output transfer_t found);
    foreach (finished[n])
      if (finished[n].taken == release_mark + longint'(release_edge)) begin
        found = finished[n];
        return 1;
      end
    found = '0;
    return 0;
  endfunction

  // ahb master
  // the master drives 100 ps after each edge and reads the bus only through the monitor's samples, because a
  // nonblocking drive made at an edge is seen at that same edge in the timing mode of Verilator

  task automatic next_edge();
    @(sampled);
    #(DRIVE_DELAY);
  endtask

  task automatic drive_address(bit select, bit [1:0] trans, bit write, bit [15:0] address);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
  endtask

  task automatic wait_ready();
    int edges;
    edges = 0;
    do begin
      next_edge();
      edges++;
    end while (!ready_at_edge && edges < TRANSFER_LIMIT + 10);
    if (!ready_at_edge) begin
      fail($sformatf("ahb_hready still low after %0d fabric cycles", edges));
      finish_run();
    end
  endtask

  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
    next_edge();
    drive_address(1, NONSEQ, write, address);
    wait_ready();
    drive_address(0, IDLE, 0, address);
    ahb_hwdata = data;
    wait_ready();
    read_data = read_data_at_edge;
    error = response_at_edge;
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

  task automatic expect_word(bit [15:0] address, bit [31:0] expected, string label);
    bit [31:0] data;
    read_word(address, data);
    if (data !== expected) fail($sformatf("%s: read of %h gave %h, expected %h", label, address, data, expected));
  endtask

  // time

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) next_edge();
  endtask

  // resets

  // the release lands a few hundred picoseconds after an edge, as from a reset generator on the fabric clock
  task automatic fabric_release();
    int release_ps;
    release_ps = 50 + random_below(551);
    @(sampled);
    #(release_ps / 1000.0);
    rst_fabric_n = 1;
    release_mark = fabric_edges;
  endtask

  // the master drives an IDLE from the assertion on, selecting the block or not
  task automatic fabric_reset(bit select, bit [15:0] address);
    int assert_ps;
    int release_ps;
    assert_ps = 50 + random_below(201);
    release_ps = assert_ps + random_below(401);
    @(sampled);
    #(assert_ps / 1000.0);
    rst_fabric_n = 0;
    drive_address(select, IDLE, 0, address);
    ahb_hwdata = 0;
    repeat (RESET_EDGES) @(sampled);
    #(release_ps / 1000.0);
    rst_fabric_n = 1;
    release_mark = fabric_edges;
    fabric_resets++;
  endtask

  // the fabric reset goes low shortly after time zero, so that its synchronizer sees the assertion
  task automatic start_up();
    bit [31:0] data;
    bit error;
    #0.1;
    rst_fabric_n = 0;
    #(CORE_RESET_LENGTH);
    fabric_release();
    wait_fabric(4);
    @(posedge clk_core);
    #(core_period / 2.0);
    rst_core_n = 1;

    wait_cycles(40);
    read_word(ADDRESS_STATUS, data);
    if (!data[0]) fail($sformatf("STATUS %h shows no clearing pass", data));
    ahb_transfer(0, slice_register_address(0, SLICE_FLAGS), 0, data, error);
    if (!error) fail("slice register read during the clearing pass ended OKAY");
    for (longint cycles = 0; desc_ready !== 4'hF; cycles++) begin
      if (cycles > FIRST_READY + 100) begin
        fail($sformatf("desc_ready %b long after the clearing pass", desc_ready));
        finish_run();
      end
      @(posedge clk_core);
    end
    for (int polls = 0; polls < 100; polls++) begin
      read_word(ADDRESS_STATUS, data);
      if (!data[0]) break;
    end
    if (data[0]) fail("STATUS shows the clearing pass long after desc_ready");
    expect_word(ADDRESS_ID, IDENTITY, "start-up");
  endtask

  // core resets

  // a write for e1 is driven 100 ps after the release rather than after an edge
  task automatic control_write(int release_edge, output transfer_t write, output bit found, output bit core_low);
    if (release_edge == 1) #(DRIVE_DELAY);
    else wait_fabric(release_edge - 1);
    drive_address(1, NONSEQ, 1, ADDRESS_CONTROL);
    wait_ready();
    core_low = core_reset_at_edge;
    drive_address(0, IDLE, 0, 0);
    ahb_hwdata = 32'd1;
    wait_ready();

    found = find_taken(release_edge, write) && write.trans == NONSEQ && write.address == ADDRESS_CONTROL;
    if (!found) fail($sformatf("CONTROL write driven for e%0d was not taken there", release_edge));
  endtask

  // a fresh core reset starts a clearing pass, which the first STATUS read after the reset must show
  task automatic wait_clearing_pass();
    bit [31:0] data;
    while (rst_core_n !== 1'b1) next_edge();
    wait_fabric(4);
    read_word(ADDRESS_STATUS, data);
    if (!data[0]) fail($sformatf("STATUS %h shows no clearing pass after the core reset", data));
    for (int polls = 0; polls < 100 && data[0]; polls++) read_word(ADDRESS_STATUS, data);
    if (data[0]) fail("STATUS still shows the clearing pass 100 reads after the core reset");
  endtask

  // tests

  task automatic test_write_after_release();
    for (int trial = 0; trial < TRIALS; trial++) begin
      int index;
      bit [31:0] held_word;
      bit [31:0] new_word;
      bit [31:0] data;
      transfer_t write;
      index = random_below(256);
      held_word = random_word();
      do new_word = random_word(); while (new_word == held_word);
      write_word(profile_address(index), held_word);
      expect_word(profile_address(index), held_word, "before the reset");
      wait_fabric(random_below(8));

      fabric_reset(0, 16'(random_word()));
      next_edge();
      drive_address(1, NONSEQ, 1, profile_address(index));
      wait_ready();
      drive_address(0, IDLE, 0, 0);
      ahb_hwdata = new_word;
      wait_ready();
      wait_fabric(2);

      if (!find_served(write)) begin
        fail($sformatf("PROFILE[%0d] write driven after e1 was never taken", index));
      end else begin
        if (write.taken != release_mark + 2) fail($sformatf("%s, expected at e2", describe(write)));
        if (write.error) fail($sformatf("%s ended with ERROR at %s", describe(write), edge_name(write.ended)));
      end
      wait_fabric(SETTLE_EDGES);
      read_word(profile_address(index), data);
      if (data !== new_word)
        fail($sformatf("PROFILE[%0d] reads %h well after the %s, which wrote %h and ended %s at %s (it held %h)",
                       index, data, describe(write), new_word, response_name(write.error),
                       edge_name(write.ended), held_word));
      wait_fabric(10 + random_below(30));
    end
  endtask

  task automatic test_read_after_release();
    for (int trial = 0; trial < TRIALS; trial++) begin
      int index;
      int other;
      bit [31:0] word;
      bit [31:0] other_word;
      transfer_t read;
      index = random_below(256);
      other = (index + 1 + random_below(255)) % 256;
      word = random_word();
      do other_word = random_word(); while (other_word == word);
      write_word(profile_address(index), word);
      write_word(profile_address(other), other_word);
      // the last read before the reset leaves another word behind
      expect_word(profile_address(other), other_word, "before the reset");
      wait_fabric(random_below(8));

      fabric_reset(0, 16'(random_word()));
      next_edge();
      drive_address(1, NONSEQ, 0, profile_address(index));
      wait_ready();
      drive_address(0, IDLE, 0, 0);
      wait_ready();
      wait_fabric(2);

      if (!find_served(read)) begin
        fail($sformatf("PROFILE[%0d] read driven after e1 was never taken", index));
      end else begin
        if (read.taken != release_mark + 2) fail($sformatf("%s, expected at e2", describe(read)));
        if (read.error)
          fail($sformatf("%s ended with ERROR at %s", describe(read), edge_name(read.ended)));
        else if (read.read_data !== word)
          fail($sformatf("%s ended OKAY at %s with %h, expected %h (the read before the reset gave %h)",
                         describe(read), edge_name(read.ended), read.read_data, word, other_word));
      end
      wait_fabric(SETTLE_EDGES);
      expect_word(profile_address(index), word, "well after the reset");
      wait_fabric(10 + random_below(30));
    end
  endtask

  // an IDLE taken at e1 (selected through the reset) or at e2 (driven after e1)
  task automatic test_idle(int release_edge);
    for (int trial = 0; trial < TRIALS; trial++) begin
      int index;
      bit [31:0] word;
      transfer_t idle;
      index = random_below(256);
      word = random_word();
      write_word(profile_address(index), word);
      wait_fabric(random_below(8));

      if (release_edge == 1) begin
        fabric_reset(1, block_address());
        next_edge();
        drive_address(0, IDLE, 0, 0);
      end else begin
        fabric_reset(0, 16'(random_word()));
        next_edge();
        drive_address(1, IDLE, 0, block_address());
        wait_ready();
        drive_address(0, IDLE, 0, 0);
      end
      wait_ready();
      wait_fabric(2);

      if (!find_taken(release_edge, idle) || idle.trans != IDLE)
        fail($sformatf("no IDLE was taken at e%0d", release_edge));
      wait_fabric(SETTLE_EDGES);
      expect_word(profile_address(index), word, "after the IDLE");
      wait_fabric(10 + random_below(30));
    end
  endtask

  // a slice register read whose data phase the reset cuts off, then IDLEs from e1 on
  task automatic test_idle_after_abandon();
    for (int trial = 0; trial < TRIALS; trial++) begin
      int slice;
      int port;
      int index;
      int count;
      int edges;
      bit [15:0] register;
      bit [31:0] value;
      bit [31:0] word;
      bit cut;
      slice = trial % 2 == 0 ? 0 : 3;
      port = random_below(13);
      register = slice_register_address(slice, 4 * port + 1);
      value = random_word();
      index = random_below(256);
      word = random_word();
      write_word(register, value);
      expect_word(register, value, "before the reset");
      write_word(profile_address(index), word);
      wait_fabric(random_below(8));

      next_edge();
      drive_address(1, NONSEQ, 0, register);
      wait_ready();
      drive_address(0, IDLE, 0, 0);
      fabric_reset(1, block_address());

      cut = 0;
      foreach (finished[n])
        if (finished[n].address == register && finished[n].abandoned && finished[n].taken > release_mark - 12)
          cut = 1;
      if (!cut) fail($sformatf("bench: the read of slice %0d register %0d was not under way at the reset", slice,
                               4 * port + 1));

      count = 0;
      edges = 0;
      while (count < IDLE_COUNT && edges < TRANSFER_LIMIT) begin
        next_edge();
        edges++;
        if (ready_at_edge) begin
          count++;
          if (count < IDLE_COUNT) drive_address(1, IDLE, 0, block_address());
          else drive_address(0, IDLE, 0, 0);
        end
      end
      wait_ready();
      wait_fabric(2);

      for (int release_edge = 1; release_edge <= IDLE_COUNT; release_edge++) begin
        transfer_t idle;
        if (!find_taken(release_edge, idle) || idle.trans != IDLE) begin
          fail($sformatf("slice %0d: IDLE %0d after the release was not taken at e%0d", slice, release_edge,
                         release_edge));
          break;
        end
      end
      expect_word(register, value, "after the IDLEs");
      expect_word(profile_address(index), word, "after the IDLEs");
      wait_fabric(10 + random_below(30));
    end
  endtask

  // both resets, with rst_core_n released 0 to 7.5 ns after rst_fabric_n and a CONTROL write taken at e1, e2 or e3
  task automatic test_core_held();
    int judged;
    int noted;
    judged = 0;
    noted = 0;
    for (int release_edge = 1; release_edge <= HELD_EDGES; release_edge++) begin
      for (int trial = 0; trial < TRIALS; trial++) begin
        int delay_ps;
        bit found;
        bit core_low;
        bit [31:0] data;
        transfer_t write;
        delay_ps = HELD_DELAY_PS[trial] + random_below(HELD_DELAY_PS[trial + 1] - HELD_DELAY_PS[trial] + 1);
        wait_fabric(random_below(8));

        next_edge();
        rst_core_n = 0;
        fabric_reset(0, 16'(random_word()));
        fork
          begin
            #(delay_ps / 1000.0);
            rst_core_n = 1;
          end
        join_none
        control_write(release_edge, write, found, core_low);
        wait_clearing_pass();
        read_word(ADDRESS_CONTROL, data);

        if (!found) continue;
        if (core_low) begin
          judged++;
          if (!write.error)
            fail($sformatf("%s with rst_core_n low (released %0.3f ns after rst_fabric_n) ended OKAY at %s",
                           describe(write), delay_ps / 1000.0, edge_name(write.ended)));
          if (data !== 32'd0)
            fail($sformatf("CONTROL reads %h after the clearing pass, after the %s with rst_core_n low ended %s",
                           data, describe(write), response_name(write.error)));
        end else begin
          noted++;
          $display("note: %s, rst_core_n released %0.3f ns after rst_fabric_n: %s at %s, CONTROL reads %h",
                   describe(write), delay_ps / 1000.0, response_name(write.error), edge_name(write.ended), data);
        end
      end
    end
    $display("%s: %0d writes taken with rst_core_n low judged, %0d after its release noted", test_name, judged,
             noted);
  endtask

  // a core reset alone, released at five offsets in the fabric cycle, and a CONTROL write taken at e1 to e4
  task automatic test_core_release();
    int judged;
    int noted;
    judged = 0;
    noted = 0;
    for (int step = 0; step < RELEASE_OFFSETS; step++) begin
      for (int release_edge = 1; release_edge <= RELEASE_EDGES; release_edge++) begin
        int offset_ps;
        bit late;
        bit found;
        bit core_low;
        bit [31:0] data;
        transfer_t write;
        offset_ps = 50 + 500 * step + random_below(101);
        // the core domain's synchronizer lets go more than a core period after the pin, so it is sure to miss e1
        // only where e1 comes sooner than that
        late = real'(FABRIC_PERIOD_PS - offset_ps) < core_period * 1000.0;
        wait_fabric(random_below(8));

        @(sampled);
        #(offset_ps / 1000.0);
        rst_core_n = 0;
        repeat (RESET_EDGES) @(sampled);
        #(offset_ps / 1000.0);
        rst_core_n = 1;
        release_mark = fabric_edges;
        control_write(release_edge, write, found, core_low);
        wait_clearing_pass();
        read_word(ADDRESS_CONTROL, data);

        if (!found) continue;
        if (release_edge <= 2 || (release_edge == 3 && late)) begin
          judged++;
          if (!write.error)
            fail($sformatf("%s, rst_core_n released %0d ps after a fabric edge, ended OKAY at %s", describe(write),
                           offset_ps, edge_name(write.ended)));
          if (data !== 32'd0)
            fail($sformatf("CONTROL reads %h after the clearing pass, after the %s ended %s", data,
                           describe(write), response_name(write.error)));
        end else if (release_edge >= 4) begin
          judged++;
          if (write.error)
            fail($sformatf("%s, rst_core_n released %0d ps after a fabric edge, ended with ERROR at %s",
                           describe(write), offset_ps, edge_name(write.ended)));
          if (data !== 32'd1)
            fail($sformatf("CONTROL reads %h after the clearing pass, after the %s ended %s", data,
                           describe(write), response_name(write.error)));
        end else begin
          noted++;
          $display("note: %s, rst_core_n released %0d ps after a fabric edge: %s at %s, CONTROL reads %h",
                   describe(write), offset_ps, response_name(write.error), edge_name(write.ended), data);
        end
      end
    end
    $display("%s: %0d writes judged, %0d at e3 with an early release noted", test_name, judged, noted);
  endtask

  // run

  task automatic finish_run();
    string counts;
    counts = $sformatf("%0d fabric resets, %0d edges inside them, %0d served transfers, %0d IDLEs", fabric_resets,
                       reset_edges, served, idles);
    $display("%s seed %0d: %s", test_name, seed, counts);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s seed %0d: %0d mismatches, %s", test_name, seed, failures, counts);
      $fatal(1, "%s failed", test_name);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "write_after_release";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 29) ^ 64'(seed);
    $display("test %s seed %0d", test_name, seed);
    start_up();
    case (test_name)
      "write_after_release": test_write_after_release();
      "read_after_release": test_read_after_release();
      "idle_first_edge": test_idle(1);
      "idle_second_edge": test_idle(2);
      "idle_after_abandon": test_idle_after_abandon();
      "core_held": test_core_held();
      "core_release": test_core_release();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

endmodule
