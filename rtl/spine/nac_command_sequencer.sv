module nac_command_sequencer
  import nac_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,

  input  logic             probe_enable,
  output logic             slices_ready,

  input  logic             start,
  input  logic [1:0]       start_slice,
  input  logic [2:0]       start_op,
  input  logic [11:0]      start_address,
  input  logic [31:0]      start_data,
  output logic             done,
  output logic [1:0]       done_status,
  output logic [31:0]      done_data,

  output logic [3:0][1:0]  result_status,
  output logic [3:0][9:0]  result_install,
  output logic [3:0][31:0] result_read,

  output logic [3:0]       command_valid,
  output logic [2:0]       command_op,
  output logic [11:0]      command_address,
  output logic [31:0]      command_data,
  input  logic [3:0]       response_valid,
  input  logic [3:0][1:0]  response_status,
  input  logic [3:0][31:0] response_data
);

  localparam logic [11:0] FLAGS_ADDRESS = 12'd63;

  logic [3:0]       input_valid;
  logic [3:0][1:0]  input_status;
  logic [3:0][31:0] input_data;
  logic             probing;
  logic [1:0]       probe_slice;
  logic             waiting;
  logic             active_probe;
  logic [1:0]       active_slice;
  logic [2:0]       active_op;
  logic             issue_probe;
  logic             issue;
  logic [1:0]       issue_slice;
  logic             answered;
  logic             word_enable;
  logic             word_clk;

  // spine input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= '0;
      input_status <= '0;
      input_data <= '0;
    end else begin
      input_valid <= response_valid;
      input_status <= response_status;
      input_data <= response_data;
    end
  end

  // a slice ends its clearing pass out of the spine's sight, so after the profile copies are
  // cleared each slice is sent a flags read until it answers OK
  assign issue_probe = probing && probe_enable && !waiting;
  assign issue = start || issue_probe;
  assign issue_slice = probing ? probe_slice : start_slice;
  assign answered = waiting && input_valid[active_slice];
  assign slices_ready = !probing;

  assign done = answered && !active_probe;
  assign done_status = input_status[active_slice];
  assign done_data = input_data[active_slice];

  // one command at a time
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 4'b0000;
      probing <= 1'b1;
      probe_slice <= 2'd0;
      waiting <= 1'b0;
      active_probe <= 1'b0;
      active_slice <= 2'd0;
      active_op <= CMD_STAGE_WRITE;
    end else begin
      command_valid <= issue ? 4'b0001 << issue_slice : 4'b0000;
      if (issue) begin
        waiting <= 1'b1;
        active_probe <= probing;
        active_slice <= issue_slice;
        active_op <= start_op;
      end else if (answered) begin
        waiting <= 1'b0;
      end
      if (answered && active_probe && done_status == STATUS_OK) begin
        probe_slice <= probe_slice + 2'd1;
        if (probe_slice == 2'd3) begin
          probing <= 1'b0;
        end
      end
    end
  end

  // command word
  assign word_enable = !reset_n || issue;

  nac_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (word_enable),
    .test_enable(test_mode),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!reset_n) begin
      command_op <= CMD_STAGE_WRITE;
      command_address <= 12'd0;
      command_data <= 32'd0;
    end else if (probing) begin
      command_op <= CMD_REG_READ;
      command_address <= FLAGS_ADDRESS;
      command_data <= 32'd0;
    end else begin
      command_op <= start_op;
      command_address <= start_address;
      command_data <= start_data;
    end
  end

  // last results per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_result
    logic        answer_here;
    logic        read_enable;
    logic        read_clk;
    logic [31:0] read_word;

    assign answer_here = done && active_slice == 2'(slice);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        result_status[slice] <= STATUS_OK;
        result_install[slice] <= 10'd0;
      end else if (answer_here) begin
        result_status[slice] <= done_status;
        if (active_op == CMD_INSTALL && done_status == STATUS_OK) begin
          result_install[slice] <= done_data[9:0];
        end
      end
    end

    assign read_enable = !reset_n || (answer_here && active_op == CMD_SLOT_READ && done_status == STATUS_OK);

    nac_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_enable),
      .test_enable(test_mode),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (!reset_n) begin
        read_word <= 32'd0;
      end else begin
        read_word <= done_data;
      end
    end

    assign result_read[slice] = read_word;
  end

  one_command_at_a_time: assert property (@(posedge clk) disable iff (!reset_n) !start || (!waiting && !probing));
  response_only_when_asked: assert property (@(posedge clk) disable iff (!reset_n) (input_valid & ~(waiting ? 4'b0001 << active_slice : 4'b0000)) == 4'b0000);

endmodule
