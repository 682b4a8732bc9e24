module nac_slice_way_compare (
  input  logic        clk,
  input  logic        load,
  input  logic [62:0] read_data,
  input  logic        forward,
  input  logic        held_hit,
  input  logic [1:0]  held_state,
  input  logic [7:0]  held_profile,
  input  logic [3:0]  port,
  input  logic [47:0] mac,
  output logic        hit,
  output logic [1:0]  state,
  output logic [7:0]  profile
);

  // session word without its notify bit
  typedef struct packed {
    logic        valid;
    logic [7:0]  profile;
    logic [1:0]  state;
    logic [3:0]  port;
    logic [47:0] mac;
  } entry_t;

  entry_t stored;
  logic   stored_hit;

  // read-data register
  always_ff @(posedge clk) begin
    if (load) begin
      stored <= entry_t'(read_data);
    end
  end

  // key compare
  assign stored_hit = stored.valid && stored.port == port && stored.mac == mac;

  // forwarding merge, after the compare to keep the select off the key path
  assign hit = forward ? held_hit : stored_hit;
  assign state = forward ? held_state : stored.state;
  assign profile = forward ? held_profile : stored.profile;

endmodule
