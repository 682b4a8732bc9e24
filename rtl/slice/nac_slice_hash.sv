module nac_slice_hash #(
  parameter int unsigned WAY = 0
) (
  input  logic [51:0] key,
  output logic [7:0]  index
);

  localparam int unsigned SHIFT = (13 * WAY) % 52;

  logic [51:0] rotated;
  logic [55:0] padded;

  // rotate left within 52 bits
  if (SHIFT == 0) begin : g_plain
    assign rotated = key;
  end else begin : g_rotate
    assign rotated = {key[51-SHIFT:0], key[51:52-SHIFT]};
  end

  assign padded = {4'b0, rotated};

  // fold seven bytes
  always_comb begin
    index = '0;
    for (int position = 0; position < 7; position++) begin
      index = index ^ padded[8*position+:8];
    end
  end

endmodule
