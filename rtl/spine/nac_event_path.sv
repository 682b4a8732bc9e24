module nac_event_path
  import nac_pkg::*;
#(
  parameter int unsigned COALESCE_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  input  logic [3:0]   event_valid,
  input  event_t [3:0] event_data,
  output logic [3:0]   credit,
  input  logic [14:0]  tick,

  input  logic         pop,
  output logic [8:0]   count,
  output logic         head_valid,
  output logic [127:0] head_entry,

  output logic [3:0]   newhost_drop,
  output logic         duplicate_drop,
  output logic         full_drop
);

  localparam logic [8:0] NEW_HOST_ROOM = 9'd224;

  logic [3:0]       fifo_valid;
  logic [3:0]       fifo_more;
  event_t [3:0]     fifo_event;
  logic [3:0]       grant;
  logic             stall;
  logic             winner_valid;
  event_t           winner_event;
  logic [1:0]       winner_slice;
  logic             winner_credited;
  logic [55:0]      winner_key;
  logic             duplicate;
  logic             room;
  logic             consume;
  logic             insert;
  logic [127:0]     insert_entry;
  logic [7:0]       write_address;
  logic [7:0]       head_address_next;
  logic             insert_is_head;
  logic [1:0]       head_kind;
  logic             head_credited;

  // event FIFOs
  for (genvar slice = 0; slice < 4; slice++) begin : g_fifo
    nac_event_fifo u_fifo (
      .clk        (clk),
      .reset_n    (reset_n),
      .test_mode  (test_mode),
      .event_valid(event_valid[slice]),
      .event_data (event_data[slice]),
      .drop       (newhost_drop[slice]),
      .pop        (grant[slice]),
      .head_valid (fifo_valid[slice]),
      .head_more  (fifo_more[slice]),
      .head_event (fifo_event[slice])
    );
  end

  nac_event_arbiter u_arbiter (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .request      (fifo_valid),
    .request_more (fifo_more),
    .request_event(fifo_event),
    .take         (!stall),
    .grant        (grant),
    .winner_valid (winner_valid),
    .winner_event (winner_event),
    .winner_slice (winner_slice)
  );

  // coalescing check and queue insert, one cycle after the winner
  assign winner_credited = (winner_event.kind == EVENT_REAUTH) || (winner_event.kind == EVENT_EXPIRY);
  assign winner_key = {winner_event.kind, winner_slice, winner_event.port, winner_event.mac};
  assign room = winner_credited || count < NEW_HOST_ROOM;
  assign consume = winner_valid && !stall;
  assign insert = consume && !duplicate && room;
  assign duplicate_drop = consume && duplicate;
  assign full_drop = consume && !duplicate && !room;
  assign insert_entry = {35'd0, tick, winner_slice, winner_event};

  nac_coalesce_window #(
    .ENTRIES(COALESCE_ENTRIES)
  ) u_window (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .check_valid      (winner_valid),
    .check_key        (winner_key),
    .duplicate        (duplicate),
    .insert           (insert),
    .insert_address   (write_address),
    .insert_is_head   (insert_is_head),
    .pop              (pop),
    .head_address_next(head_address_next)
  );

  nac_event_queue u_queue (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .offer            (consume),
    .insert           (insert),
    .insert_entry     (insert_entry),
    .pop              (pop),
    .stall            (stall),
    .write_address    (write_address),
    .head_address_next(head_address_next),
    .insert_is_head   (insert_is_head),
    .count            (count),
    .head_valid       (head_valid),
    .head_entry       (head_entry)
  );

  // credit return
  assign head_kind = head_entry[1:0];
  assign head_credited = (head_kind == EVENT_REAUTH) || (head_kind == EVENT_EXPIRY);

  nac_credit_return u_credit (
    .clk        (clk),
    .reset_n    (reset_n),
    .pop_credit (pop && head_valid && head_credited),
    .pop_slice  (head_entry[77:76]),
    .drop_credit(duplicate_drop && winner_credited),
    .drop_slice (winner_slice),
    .credit     (credit)
  );

endmodule
