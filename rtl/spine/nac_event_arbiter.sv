module nac_event_arbiter
  import nac_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  input  logic [3:0]   request,
  input  logic [3:0]   request_more,
  input  event_t [3:0] request_event,
  input  logic         take,
  output logic [3:0]   grant,

  output logic         winner_valid,
  output event_t       winner_event,
  output logic [1:0]   winner_slice
);

  logic [1:0] last;
  logic [3:0] decision;
  logic [1:0] decision_slice;
  logic [3:0] eligible;
  logic [3:0] above_last;
  logic [3:0] select;
  logic [1:0] select_slice;
  event_t     decided_event;
  logic       load;
  logic       winner_enable;
  logic       winner_clk;

  // the decision of the cycle before is popped in this one, so its FIFO requests again only with a second event
  assign eligible = request & ~(decision & ~request_more);

  // round robin: the lowest eligible request above the last decision, else the lowest
  assign above_last = eligible & (4'b1110 << last);
  assign select = above_last != 4'b0000 ? above_last & (~above_last + 4'd1) : eligible & (~eligible + 4'd1);

  always_comb begin
    select_slice = 2'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (select[slice]) begin
        select_slice = select_slice | 2'(slice);
      end
    end
  end

  // a decision waits while the winner is held
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision <= 4'b0000;
      decision_slice <= 2'd0;
      last <= 2'd3;
    end else if (take) begin
      decision <= select;
      decision_slice <= select_slice;
      if (eligible != 4'b0000) begin
        last <= select_slice;
      end
    end
  end

  // pop and winner from the registered decision
  assign grant = take ? decision : 4'b0000;
  assign load = take && decision != 4'b0000;

  always_comb begin
    decided_event = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (decision[slice]) begin
        decided_event = decided_event | request_event[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      winner_valid <= 1'b0;
    end else if (take) begin
      winner_valid <= decision != 4'b0000;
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
      winner_event <= decided_event;
      winner_slice <= decision_slice;
    end
  end

  decision_one_hot: assert property (@(posedge clk) disable iff (!reset_n) $onehot0(decision));
  decision_has_event: assert property (@(posedge clk) disable iff (!reset_n) (decision & ~request) == 4'b0000);

endmodule
