module nac_slice_sweep_way
  import nac_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic [14:0] tick,
  input  logic        load,
  input  logic [63:0] session_read_data,
  input  logic [31:0] timer_read_data,
  input  logic        done,
  input  logic        credit_available,
  output logic        pending,
  output logic        session_due,
  output logic [1:0]  event_kind,
  output logic [63:0] write_session,
  output logic [31:0] write_timer
);

  localparam logic [14:0] HALF_RANGE = 15'h4000;

  session_t    incoming_session;
  timer_t      incoming_timer;
  logic        incoming_session_due;
  logic        incoming_reauth_due;
  logic        incoming_notify;

  logic        hold_clk;
  session_t    stored_session;
  timer_t      stored_timer;
  logic        reauth_due;
  session_t    next_session;
  timer_t      next_timer;

  assign incoming_session = session_t'(session_read_data);
  assign incoming_timer = timer_t'(timer_read_data);

  // due when the tick is less than half the range past the deadline
  assign incoming_session_due = incoming_session.valid && incoming_timer.session_enable
                                && 15'(tick - incoming_timer.session_deadline) < HALF_RANGE;
  assign incoming_reauth_due = incoming_session.valid && incoming_timer.reauth_enable
                               && 15'(tick - incoming_timer.reauth_deadline) < HALF_RANGE;
  assign incoming_notify = incoming_session.valid && incoming_session.notify;

  // held words
  nac_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_mode),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    stored_session <= incoming_session;
    stored_timer <= incoming_timer;
  end

  // due flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      session_due <= 1'b0;
      reauth_due <= 1'b0;
    end else if (load) begin
      pending <= incoming_session_due || incoming_reauth_due || incoming_notify;
      session_due <= incoming_session_due;
      reauth_due <= incoming_reauth_due;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  // write-back word, first row that applies
  always_comb begin
    next_session = stored_session;
    next_timer = stored_timer;
    if (session_due) begin
      next_session.state = STATE_UNAUTHORIZED;
      next_session.notify = !credit_available;
      next_timer.session_enable = 1'b0;
      next_timer.reauth_enable = 1'b0;
      event_kind = EVENT_EXPIRY;
    end else if (reauth_due) begin
      next_timer.reauth_enable = 1'b0;
      event_kind = EVENT_REAUTH;
    end else begin
      next_session.notify = 1'b0;
      event_kind = EVENT_EXPIRY;
    end
  end

  assign write_session = next_session;
  assign write_timer = next_timer;

endmodule
