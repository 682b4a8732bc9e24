`timescale 1ns/1ps
module scan_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, traced from the netlist under test
  `include "chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int REPORT_LIMIT = 3;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    end
    return length;
  endfunction

  localparam int CYCLES = 2 * longest() + 16;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  // mode shift, both clocks from one source; the resets stay asserted for the whole run, so the
  // synchronizers sit in their asynchronous reset and no reset edge falls inside the shift
`ifdef SCAN_DUT_nac_top
  nac_top dut (
    .clk_core      (clk),
    .clk_fabric    (clk),
    .rst_core_n    (1'b0),
    .rst_fabric_n  (1'b0),
    .desc0_valid   (1'b0),
    .desc0_ready   (),
    .desc0_data    (96'd0),
    .desc1_valid   (1'b0),
    .desc1_ready   (),
    .desc1_data    (96'd0),
    .desc2_valid   (1'b0),
    .desc2_ready   (),
    .desc2_data    (96'd0),
    .desc3_valid   (1'b0),
    .desc3_ready   (),
    .desc3_data    (96'd0),
    .verdict0_valid(),
    .verdict0_data (),
    .verdict1_valid(),
    .verdict1_data (),
    .verdict2_valid(),
    .verdict2_data (),
    .verdict3_valid(),
    .verdict3_data (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`elsif SCAN_DUT_nac_slice
  nac_slice dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .desc_valid(1'b0),
    .desc_ready(),
    .desc_data (96'd0),
    .res_valid (),
    .res_data  (),
    .cmd_valid (1'b0),
    .cmd_op    (3'd0),
    .cmd_addr  (12'd0),
    .cmd_wdata (32'd0),
    .rsp_valid (),
    .rsp_status(),
    .rsp_rdata (),
    .evt_valid (),
    .evt_data  (),
    .evt_credit(1'b0),
    .tick      (15'd0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // one random word a cycle: bit N goes into chain N at the next rising edge
  logic [CHAINS-1:0] sent [CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int failed = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("scan: %0d chains, longest %0d, %0d cycles", CHAINS, longest(), CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) sent[cycle][chain] = 1'($urandom);
      scan_in = sent[cycle];
      @(posedge clk);
      @(negedge clk);

      // after edge cycle + 1 a chain of L flops shows the word sent before edge cycle + 2 - L
      for (int chain = 0; chain < CHAINS; chain++) begin
        int filled;
        logic expected;
        filled = cycle + 1 - CHAIN_LENGTH[chain];
        if (filled < 0) continue;
        expected = sent[filled][chain] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] <= REPORT_LIMIT) $display("scan: chain %0d unknown at %t", chain, $realtime);
        end else if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= REPORT_LIMIT) begin
            $display("scan: chain %0d gives %b for %b at %t", chain, scan_out[chain], expected, $realtime);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic passed;
      passed = checked[chain] >= CHAIN_LENGTH[chain] && wrong[chain] == 0 && unknown[chain] == 0;
      if (!passed) failed++;
      $display("scan: chain %2d length %4d inverts %b: %4d cycles checked, %0d wrong, %0d unknown: %s", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], checked[chain], wrong[chain], unknown[chain],
               passed ? "pass" : "FAIL");
    end
    if (failed > 0) begin
      $error("scan: %0d of %0d chains failed the flush", failed, CHAINS);
    end else begin
      $display("scan: done, %0d chains flushed", CHAINS);
    end
    $finish;
  end

endmodule
