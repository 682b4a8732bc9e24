module nac_ahb_slave (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bus_reset_n,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_reset_n,
  input  logic        irq_request,
  output logic        irq,

  output logic        request,
  output logic [15:2] held_address,
  output logic        held_write,
  output logic [31:0] held_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_REQUEST,
    STATE_ERROR,
    STATE_ERROR_END
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        core_active;
  logic [1:0]  settle;
  logic        armed;
  logic        hreadyout_register;
  logic        core_down;
  logic        served;
  logic        unsupported;
  logic        accept;
  logic        start;
  logic        complete;
  logic        abort;
  logic [15:2] phase_address;
  logic        phase_write;
  logic        phase_clk;
  logic        held_clk;
  logic        read_enable;
  logic        read_clk;

  // crossings from the core domain
  nac_sync u_acknowledge_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  // the core reset's level runs through the fabric reset, so that a transfer taken on the first edges
  // after a fabric release is judged by the core reset as it stands
  nac_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .async_in(core_reset_n),
    .sync_out(core_active)
  );

  nac_sync u_irq_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .async_in(irq_request),
    .sync_out(irq)
  );

  // after a reset the acknowledge's synchronizer shows 0 for two cycles. A transfer starts only once the
  // acknowledge has been seen low after that, so a handshake in progress ends first.
  assign core_down = !core_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle <= 2'b00;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !acknowledge_seen) begin
        armed <= 1'b1;
      end
    end
  end

  // the bus side resets from the pin itself, so that it takes an address phase from the first edge after the
  // release, where a master that shares the reset may start a transfer; the synchronized reset still holds the
  // handshake for two more edges. The ready falls at once with the synchronized reset, and the pin opens it
  // again while that reset still holds.
  assign ahb_hreadyout = hreadyout_register && (reset_n || bus_reset_n);

  // transfer state
  assign served = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign unsupported = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00;
  assign accept = served && (state == STATE_IDLE || state == STATE_ERROR_END);
  assign start = state == STATE_DATA && !core_down && armed && !acknowledge_seen;
  assign complete = state == STATE_REQUEST && acknowledge_seen;
  assign abort = state == STATE_REQUEST && !acknowledge_seen && core_down;

  always_ff @(posedge clk) begin
    if (!bus_reset_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      hreadyout_register <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE, STATE_ERROR_END: begin
          if (accept && (unsupported || core_down)) begin
            state <= STATE_ERROR;
            hreadyout_register <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept) begin
            state <= STATE_DATA;
            hreadyout_register <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            state <= STATE_IDLE;
            hreadyout_register <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        STATE_DATA: begin
          if (core_down) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (start) begin
            state <= STATE_REQUEST;
            request <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (complete) begin
            request <= 1'b0;
            if (response_error) begin
              state <= STATE_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= STATE_IDLE;
              hreadyout_register <= 1'b1;
            end
          end else if (abort) begin
            request <= 1'b0;
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end
        end
        STATE_ERROR: begin
          state <= STATE_ERROR_END;
          hreadyout_register <= 1'b1;
        end
        default: begin
          state <= STATE_IDLE;
          hreadyout_register <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // address phase, read only after an accept
  nac_clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_mode),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_address <= ahb_haddr[15:2];
    phase_write <= ahb_hwrite;
  end

  // held words, without reset: they stay stable through a fabric reset until the core
  // side has finished with them.
  nac_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_mode),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= phase_address;
    held_write <= phase_write;
    held_data <= ahb_hwdata;
  end

  // read data
  assign read_enable = !reset_n || complete;

  nac_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(test_mode),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= response_data;
    end
  end

endmodule
