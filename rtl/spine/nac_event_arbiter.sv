module nac_event_arbiter
  import nac_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  input  logic [3:0]   request,
  input  event_t [3:0] request_event,
  input  logic         take,
  output logic [3:0]   grant,

  output logic         winner_valid,
  output event_t       winner_event,
  output logic [1:0]   winner_slice
);

  logic [1:0] last;
  logic [3:0] above_last;
  logic [3:0] select;
  logic [1:0] select_slice;
  event_t     select_event;
  logic       load;
  logic       winner_enable;
  logic       winner_clk;

  // round robin: the lowest request above the last winner, else the lowest request
  assign above_last = request & (4'b1110 << last);
  assign select = above_last != 4'b0000 ? above_last & (~above_last + 4'd1) : request & (~request + 4'd1);

  always_comb begin
    select_event = '0;
    select_slice = 2'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (select[slice]) begin
        select_event = select_event | request_event[slice];
        select_slice = select_slice | 2'(slice);
      end
    end
  end

  assign load = take && request != 4'b0000;
  assign grant = take ? select : 4'b0000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      winner_valid <= 1'b0;
      last <= 2'd3;
    end else if (take) begin
      winner_valid <= request != 4'b0000;
      if (load) begin
        last <= select_slice;
      end
    end
  end

  // winner word
  assign winner_enable = !reset_n || load;

  nac_clock_gate u_winner_gate (
    .clk        (clk),
    .enable     (winner_enable),
    .test_enable(test_mode),
    .gated_clk  (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (!reset_n) begin
      winner_event <= '0;
      winner_slice <= 2'd0;
    end else begin
      winner_event <= select_event;
      winner_slice <= select_slice;
    end
  end

endmodule
