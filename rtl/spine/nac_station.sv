module nac_station (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        slice_result_valid,
  input  logic [39:0] slice_result_data,
  input  logic        slice_event_valid,
  input  logic [75:0] slice_event_data,
  input  logic        slice_response_valid,
  input  logic [1:0]  slice_response_status,
  input  logic [31:0] slice_response_data,
  output logic        slice_credit,
  output logic        slice_command_valid,
  output logic [2:0]  slice_command_op,
  output logic [11:0] slice_command_address,
  output logic [31:0] slice_command_data,
  output logic [14:0] slice_tick,

  output logic        spine_result_valid,
  output logic [39:0] spine_result_data,
  output logic        spine_event_valid,
  output logic [75:0] spine_event_data,
  output logic        spine_response_valid,
  output logic [1:0]  spine_response_status,
  output logic [31:0] spine_response_data,
  input  logic        spine_credit,
  input  logic        spine_command_valid,
  input  logic [2:0]  spine_command_op,
  input  logic [11:0] spine_command_address,
  input  logic [31:0] spine_command_data,
  input  logic [14:0] spine_tick
);

  // towards the spine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_result_valid <= 1'b0;
      spine_result_data <= '0;
      spine_event_valid <= 1'b0;
      spine_event_data <= '0;
      spine_response_valid <= 1'b0;
      spine_response_status <= '0;
      spine_response_data <= '0;
    end else begin
      spine_result_valid <= slice_result_valid;
      spine_result_data <= slice_result_data;
      spine_event_valid <= slice_event_valid;
      spine_event_data <= slice_event_data;
      spine_response_valid <= slice_response_valid;
      spine_response_status <= slice_response_status;
      spine_response_data <= slice_response_data;
    end
  end

  // towards the slice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_credit <= 1'b0;
      slice_command_valid <= 1'b0;
      slice_command_op <= '0;
      slice_command_address <= '0;
      slice_command_data <= '0;
      slice_tick <= '0;
    end else begin
      slice_credit <= spine_credit;
      slice_command_valid <= spine_command_valid;
      slice_command_op <= spine_command_op;
      slice_command_address <= spine_command_address;
      slice_command_data <= spine_command_data;
      slice_tick <= spine_tick;
    end
  end

endmodule
