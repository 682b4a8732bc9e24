module nac_slice_scheduler
  import nac_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             maintenance_cycle,
  input  logic             lookup_enable,
  input  logic [3:0][7:0]  lookup_index,
  input  logic             host_edge,
  input  logic             host_read_all,
  input  logic             host_read_one,
  input  logic             host_read_timer,
  input  logic             host_write,
  input  logic [1:0]       host_way,
  input  logic [3:0][7:0]  host_index,
  input  logic             staged_valid,
  input  logic [1:0]       staged_state,
  input  logic [3:0]       staged_port,
  input  logic [7:0]       staged_profile,
  input  logic             sweep_write_request,
  input  logic             sweep_read_request,
  input  logic [1:0]       sweep_way,
  input  logic [7:0]       sweep_address,
  output logic             sweep_write_grant,
  output logic             sweep_read_grant,
  output logic             clearing,
  output logic [3:0]       session_enable,
  output logic [3:0]       session_write,
  output logic [3:0][7:0]  session_address,
  output logic [3:0]       timer_enable,
  output logic [3:0]       timer_write,
  output logic [3:0][7:0]  timer_address,
  output logic             write_grant,
  output logic [1:0]       write_way,
  output logic [7:0]       write_index,
  output logic             held_valid,
  output logic             held_from_host,
  output logic [1:0]       held_way,
  output logic [7:0]       held_index,
  output logic [3:0]       held_select,
  input  logic [52:0]      held_word,
  output logic             held_authorized,
  output logic [3:0]       held_port,
  output logic [7:0]       held_profile,
  output logic [47:0]      held_mac
);

  logic       clear_grant;
  logic [7:0] clear_index;

  // edge priority: host, sweep write-back, sweep read, clearing pass
  assign sweep_write_grant = sweep_write_request && !host_edge;
  assign sweep_read_grant = sweep_read_request && !host_edge && !sweep_write_request;
  assign clear_grant = clearing && maintenance_cycle && !host_edge && !sweep_write_request && !sweep_read_request;

  // clearing pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clear_grant) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // memory ports, lookups on odd edges and maintenance on even ones
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic       host_here;
    logic       sweep_here;
    logic       write_here;
    logic [7:0] maintenance_address;

    assign host_here = host_way == 2'(way);
    assign sweep_here = sweep_way == 2'(way);
    assign write_here = (host_write && host_here) || (sweep_write_grant && sweep_here) || clear_grant;

    always_comb begin
      if (host_edge) begin
        maintenance_address = host_index[way];
      end else if (sweep_write_request || sweep_read_request) begin
        maintenance_address = sweep_address;
      end else begin
        maintenance_address = clear_index;
      end
    end

    assign session_enable[way] = lookup_enable || host_read_all || (host_read_one && host_here && !host_read_timer)
                                 || write_here || sweep_read_grant;
    assign session_write[way] = write_here;
    assign session_address[way] = lookup_enable ? lookup_index[way] : maintenance_address;

    assign timer_enable[way] = (host_read_one && host_here && host_read_timer) || write_here || sweep_read_grant;
    assign timer_write[way] = write_here;
    assign timer_address[way] = maintenance_address;
  end

  // held write for the compare stage, the port owners and sweep events
  assign write_grant = host_write || sweep_write_grant;
  assign write_way = host_write ? host_way : sweep_way;
  assign write_index = host_write ? host_index[host_way] : sweep_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      held_from_host <= 1'b0;
    end else begin
      held_valid <= write_grant;
      held_from_host <= host_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      held_way <= write_way;
      held_index <= write_index;
    end
  end

  // The written word is not held here. In the cycle after a write the staging words still hold a host write, because
  // a stage write needs a new command, and the written way still holds the session of its write-back, because no
  // sweep read can take that edge. Each way shows its own written-back session only when selected.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_select <= '0;
    end else begin
      held_select <= '0;
      if (sweep_write_grant) begin
        held_select[sweep_way] <= 1'b1;
      end
    end
  end

  assign held_authorized = held_from_host ? staged_valid && staged_state == STATE_AUTHORIZED : held_word[52];
  assign held_port = held_from_host ? staged_port : held_word[51:48];
  assign held_profile = staged_profile;
  assign held_mac = held_word[47:0];

endmodule
