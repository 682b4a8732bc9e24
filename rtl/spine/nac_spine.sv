module nac_spine
  import nac_pkg::*;
#(
  parameter int unsigned COALESCE_ENTRIES = 16
) (
  input  logic             clk_core,
  input  logic             clk_fabric,
  input  logic             core_reset_n,
  input  logic             fabric_reset_n,
  input  logic             fabric_reset_pin_n,
  input  logic             test_mode,

  input  logic [3:0]       result_valid,
  input  result_t [3:0]    result_data,
  input  logic [3:0]       event_valid,
  input  event_t [3:0]     event_data,
  output logic [3:0]       credit,
  output logic [14:0]      tick,
  output logic [3:0]       command_valid,
  output logic [2:0]       command_op,
  output logic [11:0]      command_address,
  output logic [31:0]      command_data,
  input  logic [3:0]       response_valid,
  input  logic [3:0][1:0]  response_status,
  input  logic [3:0][31:0] response_data,

  output logic [3:0]       verdict_valid,
  output verdict_t [3:0]   verdict_data,

  input  logic             ahb_hsel,
  input  logic [15:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             irq
);

  logic [3:0]       lookup;
  logic [3:0][31:0] copy_read_data;
  logic [3:0]       host_write;
  logic             host_read;
  logic [7:0]       host_address;
  logic [31:0]      host_data;
  logic             profile_write_start;
  logic             profile_read_start;
  logic [7:0]       profile_address;
  logic [31:0]      profile_data;
  logic             profile_done;
  logic [31:0]      profile_read_data;
  logic             profile_clearing;

  logic             queue_pop;
  logic [8:0]       queue_count;
  logic             queue_head_valid;
  logic [127:0]     queue_head;
  logic [3:0]       newhost_drop;
  logic             duplicate_drop;
  logic             full_drop;

  logic [15:0]      prescale;

  logic             slices_ready;
  logic             command_start;
  logic [1:0]       command_slice;
  logic [2:0]       command_start_op;
  logic [11:0]      command_start_address;
  logic [31:0]      command_start_data;
  logic             command_done;
  logic [1:0]       command_status;
  logic [31:0]      command_read_data;
  logic [3:0][1:0]  result_status;
  logic [3:0][9:0]  result_install;
  logic [3:0][31:0] result_read;

  logic             fabric_request;
  logic [15:2]      fabric_address;
  logic             fabric_write;
  logic [31:0]      fabric_data;
  logic             acknowledge;
  logic [31:0]      response_word;
  logic             response_error;
  logic             irq_request;

  logic             request;
  logic [15:2]      request_address;
  logic             request_write;
  logic [31:0]      request_data;
  logic             answer;
  logic [31:0]      answer_data;
  logic             answer_error;

  // verdict path
  for (genvar slice = 0; slice < 4; slice++) begin : g_verdict
    nac_verdict_path u_verdict (
      .clk          (clk_core),
      .reset_n      (core_reset_n),
      .result_valid (result_valid[slice]),
      .result_data  (result_data[slice]),
      .host_write   (host_write[slice]),
      .host_read    (slice == 0 ? host_read : 1'b0),
      .host_address (host_address),
      .host_data    (host_data),
      .lookup       (lookup[slice]),
      .read_data    (copy_read_data[slice]),
      .verdict_valid(verdict_valid[slice]),
      .verdict_data (verdict_data[slice])
    );
  end

  nac_profile_access u_profile_access (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .write_start   (profile_write_start),
    .read_start    (profile_read_start),
    .address       (profile_address),
    .write_data    (profile_data),
    .done          (profile_done),
    .read_data     (profile_read_data),
    .clearing      (profile_clearing),
    .lookup        (lookup),
    .copy_read_data(copy_read_data[0]),
    .host_write    (host_write),
    .host_read     (host_read),
    .host_address  (host_address),
    .host_data     (host_data)
  );

  // event path
  nac_event_path #(
    .COALESCE_ENTRIES(COALESCE_ENTRIES)
  ) u_event_path (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .credit        (credit),
    .tick          (tick),
    .pop           (queue_pop),
    .count         (queue_count),
    .head_valid    (queue_head_valid),
    .head_entry    (queue_head),
    .newhost_drop  (newhost_drop),
    .duplicate_drop(duplicate_drop),
    .full_drop     (full_drop)
  );

  // register block
  nac_tick_prescaler u_prescaler (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .prescale(prescale),
    .tick    (tick)
  );

  nac_command_sequencer u_sequencer (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .probe_enable   (!profile_clearing),
    .slices_ready   (slices_ready),
    .start          (command_start),
    .start_slice    (command_slice),
    .start_op       (command_start_op),
    .start_address  (command_start_address),
    .start_data     (command_start_data),
    .done           (command_done),
    .done_status    (command_status),
    .done_data      (command_read_data),
    .result_status  (result_status),
    .result_install (result_install),
    .result_read    (result_read),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_address(command_address),
    .command_data   (command_data),
    .response_valid (response_valid),
    .response_status(response_status),
    .response_data  (response_data)
  );

  nac_register_block u_registers (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .answer             (answer),
    .answer_data        (answer_data),
    .answer_error       (answer_error),
    .queue_count        (queue_count),
    .queue_head_valid   (queue_head_valid),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .newhost_drop       (newhost_drop),
    .duplicate_drop     (duplicate_drop),
    .full_drop          (full_drop),
    .irq_request        (irq_request),
    .prescale           (prescale),
    .tick               (tick),
    .profile_clearing   (profile_clearing),
    .profile_write_start(profile_write_start),
    .profile_read_start (profile_read_start),
    .profile_address    (profile_address),
    .profile_data       (profile_data),
    .profile_done       (profile_done),
    .profile_read_data  (profile_read_data),
    .slices_ready       (slices_ready),
    .command_start      (command_start),
    .command_slice      (command_slice),
    .command_op         (command_start_op),
    .command_address    (command_start_address),
    .command_data       (command_start_data),
    .command_done       (command_done),
    .command_status     (command_status),
    .command_read_data  (command_read_data),
    .result_status      (result_status),
    .result_install     (result_install),
    .result_read        (result_read)
  );

  // crossing to the fabric clock
  nac_request_port u_request_port (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .fabric_request (fabric_request),
    .fabric_address (fabric_address),
    .fabric_write   (fabric_write),
    .fabric_data    (fabric_data),
    .acknowledge    (acknowledge),
    .response_data  (response_word),
    .response_error (response_error),
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .request_data   (request_data),
    .answer         (answer),
    .answer_data    (answer_data),
    .answer_error   (answer_error)
  );

  nac_ahb_slave u_ahb_slave (
    .clk           (clk_fabric),
    .reset_n       (fabric_reset_n),
    .bus_reset_n   (fabric_reset_pin_n),
    .test_mode     (test_mode),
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
    .core_reset_n  (core_reset_n),
    .irq_request   (irq_request),
    .irq           (irq),
    .request       (fabric_request),
    .held_address  (fabric_address),
    .held_write    (fabric_write),
    .held_data     (fabric_data),
    .acknowledge   (acknowledge),
    .response_data (response_word),
    .response_error(response_error)
  );

endmodule
