module nac_request_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,

  input  logic        fabric_request,
  input  logic [15:2] fabric_address,
  input  logic        fabric_write,
  input  logic [31:0] fabric_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        request,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        answer,
  input  logic [31:0] answer_data,
  input  logic        answer_error
);

  logic       request_seen;
  logic [1:0] settle;
  logic       armed;
  logic       busy;
  logic       take;
  logic       copy_enable;
  logic       copy_clk;
  logic       response_clk;

  nac_sync u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .async_in(fabric_request),
    .sync_out(request_seen)
  );

  // the synchronizer shows 0 for two cycles after a reset whatever the request is, so
  // arming waits for it to settle. A request left from before the reset is never taken.
  assign take = armed && !busy && !acknowledge && request_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle <= 2'b00;
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      request <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !request_seen) begin
        armed <= 1'b1;
      end
      request <= take;
      if (take) begin
        busy <= 1'b1;
      end else if (answer) begin
        busy <= 1'b0;
      end
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the fabric side holds its words from before the request until the acknowledge, so they
  // are stable when taken here.
  assign copy_enable = !reset_n || take;

  nac_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (copy_enable),
    .test_enable(test_mode),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!reset_n) begin
      request_address <= '0;
      request_write <= 1'b0;
      request_data <= 32'd0;
    end else begin
      request_address <= fabric_address;
      request_write <= fabric_write;
      request_data <= fabric_data;
    end
  end

  // held response, without reset: it must stay stable through a core reset until the
  // fabric side has taken it
  nac_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (answer),
    .test_enable(test_mode),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= answer_data;
    response_error <= answer_error;
  end

  answer_only_when_busy: assert property (@(posedge clk) disable iff (!reset_n) !answer || busy);

endmodule
