module nac_slice_sweep
  import nac_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             maintenance_cycle,
  input  logic             clearing,
  input  logic [14:0]      tick,
  input  logic             evt_credit,
  output logic [14:0]      tick_count,
  output logic             credit_available,
  output logic             load,
  output logic [3:0]       way_done,
  input  logic [3:0]       way_pending,
  input  logic [3:0]       way_session_due,
  input  logic [3:0][1:0]  way_event_kind,
  input  logic             host_write,
  input  logic [1:0]       host_way,
  input  logic [3:0][7:0]  host_index,
  output logic             write_request,
  output logic             read_request,
  output logic [1:0]       write_way,
  output logic [7:0]       address,
  input  logic             write_grant,
  input  logic             read_grant,
  output logic             event_valid,
  output logic [1:0]       event_kind
);

  logic             credit_return;
  logic [3:0]       credit_count;
  logic             credit_used;

  logic [7:0]       index;
  logic             read_returning;
  logic             hold_valid;
  logic             index_done;
  logic             host_cancel;
  logic [3:0]       candidate;

  // spine inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= '0;
      credit_return <= 1'b0;
    end else begin
      tick_count <= tick;
      credit_return <= evt_credit;
    end
  end

  // event credits
  assign credit_available = credit_count != 4'd0;
  assign credit_used = write_grant && credit_available;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= 4'(SLICE_CREDITS);
    end else begin
      credit_count <= credit_count + 4'(credit_return) - 4'(credit_used);
    end
  end

  // a host write to a way read but not yet written back cancels that write-back
  assign host_cancel = host_write && hold_valid && host_index[host_way] == index;

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign way_done[way] = (write_grant && write_way == 2'(way)) || (host_cancel && host_way == 2'(way));
  end

  // the ways load their held words and due flags in the cycle after the read
  assign load = read_returning;

  // a due reauthentication or owed notify needs a credit on its own edge
  assign candidate = hold_valid ? way_pending & (way_session_due | {4{credit_available}}) : 4'b0;
  assign index_done = hold_valid && candidate == 4'b0;

  always_comb begin
    write_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (candidate[way]) begin
        write_way = 2'(way);
      end
    end
  end

  assign write_request = maintenance_cycle && candidate != 4'b0;
  assign read_request = maintenance_cycle && !clearing && (!hold_valid || index_done);
  assign address = hold_valid && index_done ? index + 8'd1 : index;

  // walk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= '0;
      read_returning <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_returning <= read_grant;
      if (read_grant) begin
        index <= address;
        hold_valid <= 1'b0;
      end else if (read_returning) begin
        hold_valid <= 1'b1;
      end
    end
  end

  // sweep event, sent on from the held write in the next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      event_kind <= EVENT_NEW_HOST;
    end else begin
      event_valid <= credit_used;
      if (credit_used) begin
        event_kind <= way_event_kind[write_way];
      end
    end
  end

endmodule
