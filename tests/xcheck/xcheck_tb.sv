`timescale 1ns/1ps
module xcheck_tb;

  // both resets are held for 30 ns; the checks start at 20 ns, the minimum low time
  localparam realtime RESET_LOW = 30ns;
  localparam realtime CHECK_FROM = 20ns;
  localparam int TRANSFER_LIMIT = 4000;
  localparam int CLEARING_LIMIT = 200;
  localparam int VERDICT_LIMIT = 40;
  localparam int REPORT_LIMIT = 20;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_PRESCALE = 16'h000C;
  localparam logic [15:0] ADDRESS_HEAD = 16'h0030;
  localparam logic [15:0] ADDRESS_POP = 16'h0040;
  localparam logic [15:0] ADDRESS_SLICE_REGISTERS = 16'h0800;
  localparam logic [15:0] ADDRESS_PROFILES = 16'h1000;
  localparam logic [31:0] IDENTITY = 32'h4E41_4331;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
`ifdef XCHECK_WITHHOLD_RESET
  // starts high, since a gate-level synchronizer takes a low initial value for a reset
  localparam logic RESET_START = 1'b1;
`else
  localparam logic RESET_START = 1'b0;
`endif
  logic rst_core_n = RESET_START;
  logic rst_fabric_n = RESET_START;

  logic [3:0]  desc_valid = '0;
  logic [95:0] desc_data [4] = '{default: '0};
  wire  [3:0]  desc_ready;
  wire  [3:0]  verdict_valid;
  wire  [31:0] verdict_data [4];

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire  [19:0] scan_out;

  always #0.5 clk_core = !clk_core;
  always #1.25 clk_fabric = !clk_fabric;

  nac_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data[3]),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // unknown control outputs, sampled mid-cycle in their own domain
  bit checking = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknowns = 0;

  function automatic void unknown(string what, logic [31:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("xcheck: unknown %s = %b at %0t", what, value, $realtime);
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(desc_ready)) unknown("desc_ready[3:0]", 32'(desc_ready));
      if ($isunknown(verdict_valid)) unknown("verdict_valid[3:0]", 32'(verdict_valid));
      for (int slice = 0; slice < 4; slice++) begin
        if (verdict_valid[slice] === 1'b1 && $isunknown(verdict_data[slice])) begin
          unknown($sformatf("verdict%0d_data", slice), verdict_data[slice]);
        end
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", 32'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", 32'(ahb_hresp));
      if ($isunknown(irq)) unknown("irq", 32'(irq));
    end
  end

  // one AHB-Lite transfer, from just after a fabric edge
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waited = 0;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_LIMIT);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? data : '0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_LIMIT);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= TRANSFER_LIMIT) begin
      $error("xcheck: transfer to %h did not end", address);
      finish();
    end
    if (!write && !error && $isunknown(read_data)) unknown($sformatf("ahb_hrdata from %h", address), read_data);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] ignored;
    logic error;
    transfer(1'b1, address, data, ignored, error);
    if (error !== expect_error) $error("xcheck: write to %h ended with hresp %b", address, error);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
    logic error;
    transfer(1'b0, address, '0, data, error);
    if (error !== expect_error) $error("xcheck: read of %h ended with hresp %b", address, error);
  endtask

  // one descriptor into a slice and its verdict
  task automatic descriptor(input int slice, input logic [95:0] data);
    int waited = 0;
    @(posedge clk_core);
    desc_valid[slice] <= 1'b1;
    desc_data[slice] <= data;
    do begin
      @(posedge clk_core);
      waited++;
    end while (desc_ready[slice] !== 1'b1 && waited < VERDICT_LIMIT);
    desc_valid[slice] <= 1'b0;
    if (waited >= VERDICT_LIMIT) begin
      $error("xcheck: slice %0d took no descriptor", slice);
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (verdict_valid[slice] !== 1'b1 && waited < VERDICT_LIMIT);
    if (waited >= VERDICT_LIMIT) begin
      $error("xcheck: no verdict from slice %0d", slice);
    end else begin
      $display("xcheck: verdict %h from slice %0d at %0t", verdict_data[slice], slice, $realtime);
    end
  endtask

  function automatic void finish();
    $display("xcheck: %0d core and %0d fabric samples, %0d unknown", core_samples, fabric_samples, unknowns);
    if (unknowns > 0) begin
      $error("xcheck: control outputs were unknown after reset");
    end else begin
      $display("xcheck: done");
    end
    $finish;
  endfunction

  // power-up, reset, clearing pass, first accesses
  logic [31:0] word;
  int polls;

  initial begin
    $timeformat(-9, 1, " ns", 0);
`ifdef XCHECK_WITHHOLD_RESET
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
`endif
    #(CHECK_FROM);
    checking = 1'b1;
    #(RESET_LOW - CHECK_FROM);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    @(posedge clk_fabric);

    // the first access after both releases still sees the core reset through the fabric side's synchronizer
    read_word(ADDRESS_ID, word, 1'b1);
    read_word(ADDRESS_ID, word);
    if (word !== IDENTITY) $error("xcheck: ID reads %h", word);

    // a profile access during the clearing pass ends with ERROR
    read_word(ADDRESS_STATUS, word);
    if (word[0] === 1'b1) begin
      read_word(ADDRESS_PROFILES, word, 1'b1);
      $display("xcheck: profile access during the clearing pass ended with ERROR as it must");
    end
    polls = 0;
    do begin
      read_word(ADDRESS_STATUS, word);
      polls++;
    end while (word[0] !== 1'b0 && polls < CLEARING_LIMIT);
    if (word[0] !== 1'b0) $error("xcheck: the clearing pass did not end");
    $display("xcheck: clearing pass over at %0t after %0d status reads", $realtime, polls);

    write_word(ADDRESS_CONTROL, 32'h1);
    write_word(ADDRESS_PRESCALE, 32'd4095);
    write_word(ADDRESS_PROFILES + 16'd4, 32'h0000_0123);
    read_word(ADDRESS_PROFILES + 16'd4, word);
    if (word !== 32'h0000_0123) $error("xcheck: profile 1 reads %h", word);
    for (int slice = 0; slice < 4; slice++) begin
      write_word(ADDRESS_SLICE_REGISTERS + 16'(slice * 'h100) + 16'h4, 32'h0000_0001);
      read_word(ADDRESS_SLICE_REGISTERS + 16'(slice * 'h100) + 16'h4, word);
    end

    // an unknown host on each slice: a verdict and a new-host event
    fork
      descriptor(0, {16'h0001, 16'h0800, 12'd10, 4'd0, 48'h0200_0000_0001});
      descriptor(1, {16'h0002, 16'h0800, 12'd11, 4'd1, 48'h0200_0000_0002});
      descriptor(2, {16'h0003, 16'h888E, 12'd12, 4'd2, 48'h0200_0000_0003});
      descriptor(3, {16'h0004, 16'h0800, 12'd13, 4'd12, 48'h0200_0000_0004});
    join

    repeat (40) @(posedge clk_fabric);
    $display("xcheck: irq %b after the new-host events", irq);
    read_word(ADDRESS_HEAD, word);
    write_word(ADDRESS_POP, 32'h0);
    read_word(ADDRESS_STATUS, word);
    repeat (20) @(posedge clk_fabric);
    finish();
  end

endmodule
