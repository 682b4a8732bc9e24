module nac_credit_return (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       pop_credit,
  input  logic [1:0] pop_slice,
  input  logic       drop_credit,
  input  logic [1:0] drop_slice,

  output logic [3:0] credit
);

  logic [3:0][3:0] owed;
  logic            dropped;
  logic [1:0]      dropped_slice;

  // a coalesced drop is known late in its cycle, so it is counted a cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= 1'b0;
      dropped_slice <= 2'd0;
    end else begin
      dropped <= drop_credit;
      dropped_slice <= drop_slice;
    end
  end

  // credits owed add up, one leaves per cycle
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic send;
    logic from_pop;
    logic from_drop;

    assign send = owed[slice] != 4'd0;
    assign from_pop = pop_credit && pop_slice == 2'(slice);
    assign from_drop = dropped && dropped_slice == 2'(slice);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed[slice] <= 4'd0;
        credit[slice] <= 1'b0;
      end else begin
        owed[slice] <= owed[slice] + 4'(from_pop) + 4'(from_drop) - 4'(send);
        credit[slice] <= send;
      end
    end

    owed_bounded: assert property (@(posedge clk) disable iff (!reset_n) owed[slice] <= 4'd8);
  end

endmodule
