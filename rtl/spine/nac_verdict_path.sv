module nac_verdict_path
  import nac_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        result_valid,
  input  result_t     result_data,

  input  logic        host_write,
  input  logic        host_read,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_data,
  output logic        lookup,
  output logic [31:0] read_data,

  output logic        verdict_valid,
  output verdict_t    verdict_data
);

  logic        input_valid;
  result_t     input_result;
  logic        copy_enable;
  logic [7:0]  copy_address;
  logic        address_valid;
  verdict_t    address_stage;
  logic        word_valid;
  verdict_t    word_stage;
  logic [11:0] word_vlan;
  verdict_t    formed;

  // spine input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_result <= '0;
    end else begin
      input_valid <= result_valid;
      input_result <= result_data;
    end
  end

  assign lookup = input_valid;

  // profile copy, lookups first
  assign copy_enable = input_valid | host_write | host_read;
  assign copy_address = input_valid ? input_result.profile : host_address;

  nac_sram_256x32 u_profile (
    .clk       (clk),
    .enable    (copy_enable),
    .write     (host_write),
    .address   (copy_address),
    .write_data(host_data),
    .read_data (read_data)
  );

  // read stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      address_stage <= '0;
      word_valid <= 1'b0;
      word_stage <= '0;
      word_vlan <= '0;
    end else begin
      address_valid <= input_valid;
      address_stage <= {input_result.tag, input_result.action, input_result.class_code, input_result.vid};
      word_valid <= address_valid;
      word_stage <= address_stage;
      // the copy's output is undefined unless it was read on the last edge
      word_vlan <= address_valid ? read_data[11:0] : 12'd0;
    end
  end

  // verdict register
  always_comb begin
    formed = word_stage;
    if (word_stage.action == ACTION_FORWARD) begin
      formed.vlan = word_vlan;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid <= 1'b0;
      verdict_data <= '0;
    end else begin
      verdict_valid <= word_valid;
      verdict_data <= formed;
    end
  end

  no_write_during_lookup: assert property (@(posedge clk) disable iff (!reset_n) !(input_valid && host_write));

endmodule
