`timescale 1ns/1ps
module nac_slice_port_tb;

  typedef struct packed {
    longint    handshake;
    bit [95:0] data;
  } frame_t;

  localparam bit [2:0] OP_REGISTER_READ = 3'd5;
  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_ERROR = 2'd2;
  localparam int SLICE_FLAGS = 63;

  localparam bit [1:0] DROP = 2'd1;
  localparam bit [1:0] CLASS_ASSIGNED = 2'd0;
  localparam bit [1:0] EVENT_NEW_HOST = 2'd0;
  localparam bit [15:0] ETHERTYPE_IPV4 = 16'h0800;

  localparam longint FIRST_READY = 514;
  localparam int RESULT_CYCLE = 5;
  localparam int RESPONSE_BOUND = 10;
  localparam real RESET_LENGTH = 20.0;
  localparam real READY_FALL = 0.010;
  localparam longint WATCHDOG_CYCLES = 60_000;

  localparam int IN_RESET = 0;
  localparam int CLEARING = 1;
  localparam int RUNNING = 2;

  // clock and ports

  real period;
  realtime clock_high;
  realtime clock_low;
  logic clk;
  logic rst_n = 0;

  logic        desc_valid = 0;
  wire         desc_ready;
  logic [95:0] desc_data = 0;
  wire         res_valid;
  wire  [39:0] res_data;
  wire         evt_valid;
  wire  [75:0] evt_data;
  logic        evt_credit = 0;
  logic [14:0] tick = 15'h0100;
  logic        cmd_valid = 0;
  logic [2:0]  cmd_op = 0;
  logic [11:0] cmd_addr = 0;
  logic [31:0] cmd_wdata = 0;
  wire         rsp_valid;
  wire  [1:0]  rsp_status;
  wire  [31:0] rsp_rdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [3:0]  scan_in = 0;
  wire  [3:0]  scan_out;

  nac_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data (desc_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .evt_valid (evt_valid),
    .evt_data  (evt_data),
    .evt_credit(evt_credit),
    .tick      (tick),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .rsp_valid (rsp_valid),
    .rsp_status(rsp_status),
    .rsp_rdata (rsp_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // the high and low phases are whole picoseconds, so that the period is exact
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 0.909;
    clock_high = $floor(period * 500.0 + 0.001) / 1000.0;
    clock_low = period - clock_high;
    clk = 0;
    forever begin
      #(clock_low) clk = 1;
      #(clock_high) clk = 0;
    end
  end

  // bench state

  string test_name;
  int failures = 0;
  bit [63:0] random_state;
  longint cycle = 0;
  longint release_cycle = 0;
  longint first_ready = -1;
  int core_phase = IN_RESET;
  bit armed = 0;
  bit flush_pending = 0;
  realtime asserted_at = 0;

  bit streaming = 0;
  frame_t offered;
  bit offering = 0;
  frame_t awaiting [$];
  bit [15:0] next_tag = 0;
  longint handshakes = 0;
  longint results = 0;
  longint new_hosts = 0;
  int resets_at_level [2] = '{0, 0};
  int resets_in_pass = 0;

  bit command_open = 0;
  longint command_cycle = 0;
  int responses = 0;
  bit [1:0] response_status;
  bit [31:0] response_data;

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

  function automatic frame_t fresh_frame();
    frame_t frame;
    bit [63:0] value;
    do value = random64(); while (value[55:8] == 0);
    frame.handshake = -1;
    frame.data = {next_tag, ETHERTYPE_IPV4, 12'(random_below(4096)), 4'(random_below(16)), value[55:8]};
    next_tag++;
    return frame;
  endfunction

  // every edge: ready, handshakes, results, events and responses

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed && $isunknown({desc_ready, res_valid, evt_valid, rsp_valid}))
      fail($sformatf("desc_ready %b res_valid %b evt_valid %b rsp_valid %b", desc_ready, res_valid, evt_valid,
                     rsp_valid));

    // ready pattern
    case (core_phase)
      IN_RESET:
        if (armed && desc_ready !== 1'b0) fail($sformatf("desc_ready %b at an edge inside the reset", desc_ready));
      CLEARING:
        if (desc_ready === 1'b1) begin
          first_ready = cycle;
          core_phase = RUNNING;
          if (cycle - release_cycle != FIRST_READY)
            fail($sformatf("desc_ready first high in cycle %0d after the release", cycle - release_cycle));
        end else if (cycle - release_cycle == FIRST_READY) begin
          fail($sformatf("desc_ready still low in cycle %0d after the release", FIRST_READY));
        end
      default:
        if (desc_ready !== ((cycle - first_ready) % 2 == 0))
          fail($sformatf("desc_ready %b in cycle %0d after the release", desc_ready, cycle - release_cycle));
    endcase

    // results, each with the new-host event of a miss on ports 0 to 12
    if (res_valid === 1'b1) begin
      results++;
      if (awaiting.size() == 0) begin
        fail($sformatf("result %h without a descriptor", res_data));
      end else begin
        frame_t taken;
        bit [39:0] expected;
        taken = awaiting.pop_front();
        expected = {taken.data[95:80], DROP, CLASS_ASSIGNED, 8'h00, taken.data[63:52]};
        if (cycle - taken.handshake != RESULT_CYCLE)
          fail($sformatf("result %0d cycles after its handshake", cycle - taken.handshake));
        if (res_data !== expected) fail($sformatf("result %h, expected %h", res_data, expected));
        if (taken.data[51:48] <= 12) begin
          bit [75:0] event_expected;
          event_expected = {taken.data[63:52], taken.data[47:0], 2'b0, 8'b0, taken.data[51:48], EVENT_NEW_HOST};
          if (evt_valid !== 1'b1 || evt_data !== event_expected)
            fail($sformatf("event %b %h beside the result of tag %h, expected %h", evt_valid, evt_data,
                           taken.data[95:80], event_expected));
          else new_hosts++;
        end else if (evt_valid === 1'b1) begin
          fail($sformatf("event %h beside the result of tag %h on port %0d", evt_data, taken.data[95:80],
                         taken.data[51:48]));
        end
      end
    end else if (evt_valid === 1'b1) begin
      fail($sformatf("event %h without a result", evt_data));
    end
    if (awaiting.size() > 0 && cycle - awaiting[0].handshake > RESULT_CYCLE) begin
      fail($sformatf("no result for tag %h", awaiting[0].data[95:80]));
      void'(awaiting.pop_front());
    end

    // the reset's first edge ends every lookup in flight
    if (flush_pending) awaiting.delete();
    flush_pending = 0;

    // handshakes
    if (offering && desc_ready === 1'b1) begin
      if (core_phase != RUNNING)
        fail($sformatf("tag %h taken at an edge after the reset was asserted", offered.data[95:80]));
      offered.handshake = cycle;
      awaiting.push_back(offered);
      offering = 0;
      handshakes++;
    end
    if (!offering && streaming) begin
      offered = fresh_frame();
      offering = 1;
    end
    desc_valid <= offering;
    if (offering) desc_data <= offered.data;

    // responses
    if (rsp_valid === 1'b1) begin
      if (!command_open) fail("response without a command");
      else if (cycle - command_cycle > RESPONSE_BOUND)
        fail($sformatf("response %0d cycles after its command", cycle - command_cycle));
      command_open = 0;
      response_status = rsp_status;
      response_data = rsp_rdata;
      responses++;
    end
    if (cmd_valid) begin
      command_open = 1;
      command_cycle = cycle;
    end
  end

  // desc_ready must not rise while the reset is held
  always @(desc_ready) begin
    if (armed && core_phase == IN_RESET && desc_ready !== 1'b0 && $realtime >= asserted_at + READY_FALL)
      fail($sformatf("desc_ready %b inside the reset", desc_ready));
  end

  // commands change at the falling edge

  task automatic register_read(int address, output bit [1:0] status, output bit [31:0] data);
    int count;
    int waited;
    @(negedge clk);
    count = responses;
    cmd_valid = 1;
    cmd_op = OP_REGISTER_READ;
    cmd_addr = 12'(address);
    @(negedge clk);
    cmd_valid = 0;
    cmd_op = 0;
    cmd_addr = 0;
    waited = 0;
    while (responses == count && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    status = response_status;
    data = response_data;
    if (responses == count) begin
      fail($sformatf("no response to a read of register %0d", address));
      status = STATUS_ERROR;
    end
  endtask

  // time

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_running();
    while (core_phase != RUNNING && cycle - release_cycle < FIRST_READY + 100) @(posedge clk);
    if (core_phase != RUNNING) begin
      fail("desc_ready never rose after the clearing pass");
      finish_run();
    end
  endtask

  // resets

  task automatic check_commands();
    bit [1:0] status;
    bit [31:0] data;
    wait_cycles(100);
    register_read(SLICE_FLAGS, status, data);
    if (status != STATUS_ERROR) fail($sformatf("register read in the clearing pass answered %0d", status));
    wait_running();
    register_read(SLICE_FLAGS, status, data);
    if (status != STATUS_OK || data != 0)
      fail($sformatf("SLICE_FLAGS read after the clearing pass answered %0d with %h", status, data));
  endtask

  task automatic start_up();
    rst_n = 0;
    #40.3;
    @(posedge clk);
    #(period / 2.0);
    rst_n = 1;
    release_cycle = cycle;
    core_phase = CLEARING;
    armed = 1;
    check_commands();
  endtask

  // one reset of the minimum length, asserted offset after an edge. With wanted_ready at 0 or 1 the cycle must have
  // desc_ready at that level, and with -1 any cycle will do
  task automatic reset_pulse(realtime offset, int wanted_ready);
    forever begin
      @(posedge clk);
      #(offset);
      if (wanted_ready < 0 || desc_ready === wanted_ready[0]) break;
    end
    if (core_phase == RUNNING) resets_at_level[desc_ready === 1'b1]++;
    else resets_in_pass++;
    rst_n = 0;
    asserted_at = $realtime;
    core_phase = IN_RESET;
    flush_pending = 1;
    #(READY_FALL);
    if (desc_ready !== 1'b0)
      fail($sformatf("desc_ready %b %0.0f ps after the reset was asserted", desc_ready, READY_FALL * 1000.0));
    #(RESET_LENGTH - READY_FALL);
    rst_n = 1;
    release_cycle = cycle;
    core_phase = CLEARING;
  endtask

  // an offset in whole picoseconds that keeps the assertion and the release a twentieth of a period from any edge
  function automatic realtime pulse_offset();
    int period_ps;
    int offset_ps;
    real release_phase;
    period_ps = int'(period * 1000.0 + 0.5);
    do begin
      offset_ps = period_ps / 20 + random_below(period_ps - period_ps / 10);
      release_phase = (offset_ps / 1000.0 + RESET_LENGTH) / period;
      release_phase = release_phase - $floor(release_phase);
    end while (release_phase < 0.05 || release_phase > 0.95);
    return offset_ps / 1000.0;
  endfunction

  // reset_ready

  task automatic test_reset_ready();
    start_up();
    streaming = 1;
    for (int trial = 0; trial < 16; trial++) begin
      int wanted;
      longint earlier;
      wanted = trial % 4 == 3 ? 0 : 1;
      if (trial % 8 == 7) wanted = -1;
      wait_cycles(20 + random_below(60));
      earlier = handshakes;
      reset_pulse(pulse_offset(), wanted);
      if (wanted < 0) begin
        wait_cycles(50 + random_below(400));
        reset_pulse(pulse_offset(), -1);
      end
      if (trial % 4 == 0) check_commands();
      wait_running();
      wait_cycles(40);
      if (handshakes - earlier < 10) fail($sformatf("only %0d handshakes around reset %0d", handshakes - earlier, trial));
    end
    streaming = 0;
    wait_cycles(20);
    if (awaiting.size() != 0 || offering) fail("lookups still open");
    $display("resets with desc_ready high %0d, low %0d, in the clearing pass %0d", resets_at_level[1],
             resets_at_level[0], resets_in_pass);
  endtask

  // run

  task automatic finish_run();
    $display("handshakes %0d, results %0d, new-host events %0d, cycles %0d of %0.3f ns", handshakes, results,
             new_hosts, cycle, period);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in %s", failures, test_name);
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_ready";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 27) ^ 64'(seed);
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "reset_ready": test_reset_ready();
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
