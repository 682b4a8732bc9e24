module nac_slice_event
  import nac_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        new_host,
  input  logic [3:0]  new_host_port,
  input  logic [47:0] new_host_mac,
  input  logic [11:0] new_host_vid,
  input  logic        sweep_event,
  input  logic [1:0]  sweep_event_kind,
  input  logic [1:0]  held_way,
  input  logic [7:0]  held_index,
  input  logic [3:0]  held_port,
  input  logic [47:0] held_mac,
  output logic        evt_valid,
  output logic [75:0] evt_data
);

  event_t next_event;

  // new-host events load at the end of even cycles and sweep events at the end of odd ones, so they never meet
  always_comb begin
    if (sweep_event) begin
      next_event.vid = '0;
      next_event.mac = held_mac;
      next_event.way = held_way;
      next_event.index = held_index;
      next_event.port = held_port;
      next_event.kind = sweep_event_kind;
    end else begin
      next_event.vid = new_host_vid;
      next_event.mac = new_host_mac;
      next_event.way = '0;
      next_event.index = '0;
      next_event.port = new_host_port;
      next_event.kind = EVENT_NEW_HOST;
    end
  end

  // event register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_valid <= 1'b0;
      evt_data <= '0;
    end else begin
      evt_valid <= new_host || sweep_event;
      if (new_host || sweep_event) begin
        evt_data <= next_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(new_host && sweep_event));
    end
  end

endmodule
