module nac_slice_way
  import nac_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        session_enable,
  input  logic        session_write,
  input  logic [7:0]  session_address,
  input  logic        timer_enable,
  input  logic        timer_write,
  input  logic [7:0]  timer_address,
  input  logic        host_write,
  input  logic        sweep_write,
  input  session_t    staged_session,
  input  logic [31:0] staged_timer,
  input  logic        lookup_load,
  input  logic [3:0]  lookup_port,
  input  logic [47:0] lookup_mac,
  input  logic        forward,
  input  logic        forward_from_host,
  input  logic        host_hit,
  output logic        hit,
  output logic [1:0]  state,
  output logic [7:0]  profile,
  input  logic        install_load,
  output logic        install_match,
  output logic        install_free,
  input  logic [14:0] tick,
  input  logic        sweep_load,
  input  logic        sweep_done,
  input  logic        credit_available,
  output logic        sweep_pending,
  output logic        sweep_session_due,
  output logic [1:0]  sweep_event_kind,
  input  logic        read_select,
  input  logic [1:0]  read_word,
  input  logic        held_select,
  output logic [52:0] word
);

  localparam logic [14:0] HALF_RANGE = 15'h4000;

  // session word without its notify bit
  typedef struct packed {
    logic        valid;
    logic [7:0]  profile;
    logic [1:0]  state;
    logic [3:0]  port;
    logic [47:0] mac;
  } entry_t;

  logic [63:0] session_read_data;
  logic [31:0] timer_read_data;
  logic [63:0] session_write_data;
  logic [31:0] timer_write_data;
  session_t    read_session;
  timer_t      read_timer;

  logic        lookup_clk;
  entry_t      stored;
  logic        stored_hit;

  logic        incoming_session_due;
  logic        incoming_reauth_due;
  logic        incoming_notify;
  logic        hold_clk;
  session_t    held_session;
  timer_t      held_timer;
  logic        reauth_due;
  session_t    next_session;
  timer_t      next_timer;
  logic        held_authorized;

  logic [31:0] slot_word;

  // memories
  nac_sram_256x64 u_session (
    .clk       (clk),
    .enable    (session_enable),
    .write     (session_write),
    .address   (session_address),
    .write_data(session_write_data),
    .read_data (session_read_data)
  );

  nac_sram_256x32 u_timer (
    .clk       (clk),
    .enable    (timer_enable),
    .write     (timer_write),
    .address   (timer_address),
    .write_data(timer_write_data),
    .read_data (timer_read_data)
  );

  assign read_session = session_t'(session_read_data);
  assign read_timer = timer_t'(timer_read_data);

  // write data, zero for the clearing pass
  always_comb begin
    if (host_write) begin
      session_write_data = staged_session;
      timer_write_data = staged_timer;
    end else if (sweep_write) begin
      session_write_data = next_session;
      timer_write_data = next_timer;
    end else begin
      session_write_data = '0;
      timer_write_data = '0;
    end
  end

  // lookup read-data register, clock-gated rather than enabled so that no mux sits between it and the read data
  nac_clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (lookup_load),
    .test_enable(test_mode),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    stored <= entry_t'(session_read_data[62:0]);
  end

  // key compare
  assign stored_hit = stored.valid && stored.port == lookup_port && stored.mac == lookup_mac;

  // A forwarded write-back rewrites the word that the lookup has just read and can change only its state, because the
  // way holds the sweep's held word from the sweep read until the write-back (a host write in between cancels the
  // write-back). A forwarded host write is compared once for all ways.
  always_comb begin
    hit = stored_hit;
    state = stored.state;
    profile = stored.profile;
    if (forward && forward_from_host) begin
      hit = host_hit;
      state = staged_session.state;
      profile = staged_session.profile;
    end else if (forward && sweep_session_due) begin
      state = STATE_UNAUTHORIZED;
    end
  end

  // install compare, on the read data of the install edge
  always_ff @(posedge clk) begin
    if (install_load) begin
      install_match <= read_session.valid && read_session.port == staged_session.port
                       && read_session.mac == staged_session.mac;
      install_free <= !read_session.valid;
    end
  end

  // due when the tick is less than half the range past the deadline
  assign incoming_session_due = read_session.valid && read_timer.session_enable
                                && 15'(tick - read_timer.session_deadline) < HALF_RANGE;
  assign incoming_reauth_due = read_session.valid && read_timer.reauth_enable
                               && 15'(tick - read_timer.reauth_deadline) < HALF_RANGE;
  assign incoming_notify = read_session.valid && read_session.notify;

  // sweep's held words
  nac_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (sweep_load),
    .test_enable(test_mode),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_session <= read_session;
    held_timer <= read_timer;
  end

  // due flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_pending <= 1'b0;
      sweep_session_due <= 1'b0;
      reauth_due <= 1'b0;
    end else if (sweep_load) begin
      sweep_pending <= incoming_session_due || incoming_reauth_due || incoming_notify;
      sweep_session_due <= incoming_session_due;
      reauth_due <= incoming_reauth_due;
    end else if (sweep_done) begin
      sweep_pending <= 1'b0;
    end
  end

  // write-back word, first row that applies
  always_comb begin
    next_session = held_session;
    next_timer = held_timer;
    if (sweep_session_due) begin
      next_session.state = STATE_UNAUTHORIZED;
      next_session.notify = !credit_available;
      next_timer.session_enable = 1'b0;
      next_timer.reauth_enable = 1'b0;
      sweep_event_kind = EVENT_EXPIRY;
    end else if (reauth_due) begin
      next_timer.reauth_enable = 1'b0;
      sweep_event_kind = EVENT_REAUTH;
    end else begin
      next_session.notify = 1'b0;
      sweep_event_kind = EVENT_EXPIRY;
    end
  end

  // slot read word
  always_comb begin
    case (read_word)
      2'd0: slot_word = session_read_data[31:0];
      2'd1: slot_word = session_read_data[63:32];
      default: slot_word = timer_read_data;
    endcase
  end

  // word out: the slot read, or the written-back session for its event and port owner
  assign held_authorized = next_session.valid && next_session.state == STATE_AUTHORIZED;

  always_comb begin
    word = '0;
    if (read_select) begin
      word[31:0] = slot_word;
    end else if (held_select) begin
      word = {held_authorized, held_session.port, held_session.mac};
    end
  end

endmodule
