module nac_top
  import nac_pkg::*;
#(
  parameter int unsigned COALESCE_ENTRIES = 16
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic        desc0_valid,
  output logic        desc0_ready,
  input  logic [95:0] desc0_data,

  input  logic        desc1_valid,
  output logic        desc1_ready,
  input  logic [95:0] desc1_data,

  input  logic        desc2_valid,
  output logic        desc2_ready,
  input  logic [95:0] desc2_data,

  input  logic        desc3_valid,
  output logic        desc3_ready,
  input  logic [95:0] desc3_data,

  output logic        verdict0_valid,
  output logic [31:0] verdict0_data,

  output logic        verdict1_valid,
  output logic [31:0] verdict1_data,

  output logic        verdict2_valid,
  output logic [31:0] verdict2_data,

  output logic        verdict3_valid,
  output logic [31:0] verdict3_data,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic             core_reset_n;
  logic             fabric_reset_n;

  // slice side of each bus
  logic [3:0]       slice_result_valid;
  logic [3:0][39:0] slice_result_data;
  logic [3:0]       slice_event_valid;
  logic [3:0][75:0] slice_event_data;
  logic [3:0]       slice_response_valid;
  logic [3:0][1:0]  slice_response_status;
  logic [3:0][31:0] slice_response_data;
  logic [3:0]       slice_credit;
  logic [3:0]       slice_command_valid;
  logic [3:0][2:0]  slice_command_op;
  logic [3:0][11:0] slice_command_address;
  logic [3:0][31:0] slice_command_data;
  logic [3:0][14:0] slice_tick;

  // spine side of each bus
  logic [3:0]       result_valid;
  result_t [3:0]    result_data;
  logic [3:0]       event_valid;
  event_t [3:0]     event_data;
  logic [3:0]       response_valid;
  logic [3:0][1:0]  response_status;
  logic [3:0][31:0] response_data;
  logic [3:0]       credit;
  logic [3:0]       command_valid;
  logic [2:0]       command_op;
  logic [11:0]      command_address;
  logic [31:0]      command_data;
  logic [14:0]      tick;
  logic [3:0]       verdict_valid;
  verdict_t [3:0]   verdict_data;

  // reset synchronizers
  nac_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .reset_out_n(core_reset_n)
  );

  nac_reset_sync u_fabric_reset_sync (
    .clk        (clk_fabric),
    .reset_in_n (rst_fabric_n),
    .reset_out_n(fabric_reset_n)
  );

  // slices, west to east; each synchronizes the core reset itself

  nac_slice u_slice0 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .desc_valid (desc0_valid),
    .desc_ready (desc0_ready),
    .desc_data  (desc0_data),
    .res_valid  (slice_result_valid[0]),
    .res_data   (slice_result_data[0]),
    .evt_valid  (slice_event_valid[0]),
    .evt_data   (slice_event_data[0]),
    .evt_credit (slice_credit[0]),
    .tick       (slice_tick[0]),
    .cmd_valid  (slice_command_valid[0]),
    .cmd_op     (slice_command_op[0]),
    .cmd_addr   (slice_command_address[0]),
    .cmd_wdata  (slice_command_data[0]),
    .rsp_valid  (slice_response_valid[0]),
    .rsp_status (slice_response_status[0]),
    .rsp_rdata  (slice_response_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  nac_slice u_slice1 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .desc_valid (desc1_valid),
    .desc_ready (desc1_ready),
    .desc_data  (desc1_data),
    .res_valid  (slice_result_valid[1]),
    .res_data   (slice_result_data[1]),
    .evt_valid  (slice_event_valid[1]),
    .evt_data   (slice_event_data[1]),
    .evt_credit (slice_credit[1]),
    .tick       (slice_tick[1]),
    .cmd_valid  (slice_command_valid[1]),
    .cmd_op     (slice_command_op[1]),
    .cmd_addr   (slice_command_address[1]),
    .cmd_wdata  (slice_command_data[1]),
    .rsp_valid  (slice_response_valid[1]),
    .rsp_status (slice_response_status[1]),
    .rsp_rdata  (slice_response_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  nac_slice u_slice2 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .desc_valid (desc2_valid),
    .desc_ready (desc2_ready),
    .desc_data  (desc2_data),
    .res_valid  (slice_result_valid[2]),
    .res_data   (slice_result_data[2]),
    .evt_valid  (slice_event_valid[2]),
    .evt_data   (slice_event_data[2]),
    .evt_credit (slice_credit[2]),
    .tick       (slice_tick[2]),
    .cmd_valid  (slice_command_valid[2]),
    .cmd_op     (slice_command_op[2]),
    .cmd_addr   (slice_command_address[2]),
    .cmd_wdata  (slice_command_data[2]),
    .rsp_valid  (slice_response_valid[2]),
    .rsp_status (slice_response_status[2]),
    .rsp_rdata  (slice_response_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  nac_slice u_slice3 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .desc_valid (desc3_valid),
    .desc_ready (desc3_ready),
    .desc_data  (desc3_data),
    .res_valid  (slice_result_valid[3]),
    .res_data   (slice_result_data[3]),
    .evt_valid  (slice_event_valid[3]),
    .evt_data   (slice_event_data[3]),
    .evt_credit (slice_credit[3]),
    .tick       (slice_tick[3]),
    .cmd_valid  (slice_command_valid[3]),
    .cmd_op     (slice_command_op[3]),
    .cmd_addr   (slice_command_address[3]),
    .cmd_wdata  (slice_command_data[3]),
    .rsp_valid  (slice_response_valid[3]),
    .rsp_status (slice_response_status[3]),
    .rsp_rdata  (slice_response_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // one station on every bus of the outer slices

  nac_station u_station0 (
    .clk                  (clk_core),
    .reset_n              (core_reset_n),
    .slice_result_valid   (slice_result_valid[0]),
    .slice_result_data    (slice_result_data[0]),
    .slice_event_valid    (slice_event_valid[0]),
    .slice_event_data     (slice_event_data[0]),
    .slice_response_valid (slice_response_valid[0]),
    .slice_response_status(slice_response_status[0]),
    .slice_response_data  (slice_response_data[0]),
    .slice_credit         (slice_credit[0]),
    .slice_command_valid  (slice_command_valid[0]),
    .slice_command_op     (slice_command_op[0]),
    .slice_command_address(slice_command_address[0]),
    .slice_command_data   (slice_command_data[0]),
    .slice_tick           (slice_tick[0]),
    .spine_result_valid   (result_valid[0]),
    .spine_result_data    (result_data[0]),
    .spine_event_valid    (event_valid[0]),
    .spine_event_data     (event_data[0]),
    .spine_response_valid (response_valid[0]),
    .spine_response_status(response_status[0]),
    .spine_response_data  (response_data[0]),
    .spine_credit         (credit[0]),
    .spine_command_valid  (command_valid[0]),
    .spine_command_op     (command_op),
    .spine_command_address(command_address),
    .spine_command_data   (command_data),
    .spine_tick           (tick)
  );

  nac_station u_station3 (
    .clk                  (clk_core),
    .reset_n              (core_reset_n),
    .slice_result_valid   (slice_result_valid[3]),
    .slice_result_data    (slice_result_data[3]),
    .slice_event_valid    (slice_event_valid[3]),
    .slice_event_data     (slice_event_data[3]),
    .slice_response_valid (slice_response_valid[3]),
    .slice_response_status(slice_response_status[3]),
    .slice_response_data  (slice_response_data[3]),
    .slice_credit         (slice_credit[3]),
    .slice_command_valid  (slice_command_valid[3]),
    .slice_command_op     (slice_command_op[3]),
    .slice_command_address(slice_command_address[3]),
    .slice_command_data   (slice_command_data[3]),
    .slice_tick           (slice_tick[3]),
    .spine_result_valid   (result_valid[3]),
    .spine_result_data    (result_data[3]),
    .spine_event_valid    (event_valid[3]),
    .spine_event_data     (event_data[3]),
    .spine_response_valid (response_valid[3]),
    .spine_response_status(response_status[3]),
    .spine_response_data  (response_data[3]),
    .spine_credit         (credit[3]),
    .spine_command_valid  (command_valid[3]),
    .spine_command_op     (command_op),
    .spine_command_address(command_address),
    .spine_command_data   (command_data),
    .spine_tick           (tick)
  );

  // inner slices meet the spine directly
  assign result_valid[1] = slice_result_valid[1];
  assign result_data[1] = slice_result_data[1];
  assign event_valid[1] = slice_event_valid[1];
  assign event_data[1] = slice_event_data[1];
  assign response_valid[1] = slice_response_valid[1];
  assign response_status[1] = slice_response_status[1];
  assign response_data[1] = slice_response_data[1];
  assign slice_credit[1] = credit[1];
  assign slice_command_valid[1] = command_valid[1];
  assign slice_command_op[1] = command_op;
  assign slice_command_address[1] = command_address;
  assign slice_command_data[1] = command_data;
  assign slice_tick[1] = tick;

  assign result_valid[2] = slice_result_valid[2];
  assign result_data[2] = slice_result_data[2];
  assign event_valid[2] = slice_event_valid[2];
  assign event_data[2] = slice_event_data[2];
  assign response_valid[2] = slice_response_valid[2];
  assign response_status[2] = slice_response_status[2];
  assign response_data[2] = slice_response_data[2];
  assign slice_credit[2] = credit[2];
  assign slice_command_valid[2] = command_valid[2];
  assign slice_command_op[2] = command_op;
  assign slice_command_address[2] = command_address;
  assign slice_command_data[2] = command_data;
  assign slice_tick[2] = tick;

  nac_spine #(
    .COALESCE_ENTRIES(COALESCE_ENTRIES)
  ) u_spine (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .core_reset_n   (core_reset_n),
    .fabric_reset_n (fabric_reset_n),
    .fabric_reset_pin_n(rst_fabric_n),
    .test_mode      (test_mode),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .credit         (credit),
    .tick           (tick),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_address(command_address),
    .command_data   (command_data),
    .response_valid (response_valid),
    .response_status(response_status),
    .response_data  (response_data),
    .verdict_valid  (verdict_valid),
    .verdict_data   (verdict_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq)
  );

  // verdict ports
  assign verdict0_valid = verdict_valid[0];
  assign verdict0_data = verdict_data[0];
  assign verdict1_valid = verdict_valid[1];
  assign verdict1_data = verdict_data[1];
  assign verdict2_valid = verdict_valid[2];
  assign verdict2_data = verdict_data[2];
  assign verdict3_valid = verdict_valid[3];
  assign verdict3_data = verdict_data[3];

  // the top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'b0000;

endmodule
