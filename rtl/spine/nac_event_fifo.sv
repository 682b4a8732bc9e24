module nac_event_fifo
  import nac_pkg::*;
(
  input  logic   clk,
  input  logic   reset_n,
  input  logic   test_mode,

  input  logic   event_valid,
  input  event_t event_data,
  output logic   drop,

  input  logic   pop,
  output logic   head_valid,
  output logic   head_more,
  output event_t head_event
);

  localparam int unsigned DEPTH = 16;
  localparam logic [4:0] NEW_HOST_LIMIT = 5'd8;

  logic       input_valid;
  event_t     input_event;
  logic       credited;
  logic       push;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  event_t     entries [DEPTH];

  // spine input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_event <= '0;
    end else begin
      input_valid <= event_valid;
      input_event <= event_data;
    end
  end

  // admission
  assign credited = (input_event.kind == EVENT_REAUTH) || (input_event.kind == EVENT_EXPIRY);
  assign push = input_valid && (credited || count < NEW_HOST_LIMIT);
  assign drop = input_valid && !push;

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_enable;
    logic   entry_clk;
    event_t entry;

    assign entry_enable = !reset_n || (push && write_pointer == 4'(i));

    nac_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        entry <= '0;
      end else begin
        entry <= input_event;
      end
    end

    assign entries[i] = entry;
  end

  assign head_valid = count != 5'd0;
  assign head_more = count > 5'd1;
  assign head_event = entries[read_pointer];

  // credits reserve room for every credited event
  no_overflow: assert property (@(posedge clk) disable iff (!reset_n) !push || count < 5'd16 || pop);
  no_underflow: assert property (@(posedge clk) disable iff (!reset_n) !pop || head_valid);

endmodule
