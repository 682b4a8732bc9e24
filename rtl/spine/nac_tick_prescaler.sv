module nac_tick_prescaler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] prescale,
  output logic [14:0] tick
);

  logic [15:0] cycle;

  // compared by at least, so a lowered PRESCALE takes effect at once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= 16'd0;
      tick <= 15'd0;
    end else if (cycle >= prescale) begin
      cycle <= 16'd0;
      tick <= tick + 15'd1;
    end else begin
      cycle <= cycle + 16'd1;
    end
  end

endmodule
