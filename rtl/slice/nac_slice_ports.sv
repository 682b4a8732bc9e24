module nac_slice_ports
  import nac_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   write_valid,
  input  logic [5:0]             write_address,
  input  logic [31:0]            write_data,
  input  logic [5:0]             read_address,
  output logic [31:0]            read_data,
  input  logic                   update_valid,
  input  logic                   update_from_host,
  input  logic [1:0]             update_way,
  input  logic [7:0]             update_index,
  input  logic                   update_authorized,
  input  logic [3:0]             update_port,
  input  logic [7:0]             update_profile,
  output logic [PORTS-1:0][6:0]  port_control,
  output logic [PORTS-1:0][31:0] port_profiles,
  output logic [PORTS-1:0]       owner_authorized,
  output logic [PORTS-1:0][7:0]  owner_profile,
  output logic                   critical
);

  localparam logic [5:0] FLAGS_ADDRESS = 6'd63;

  logic [PORTS-1:0][31:0] owner_register;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic        control_write;
    logic        profiles_write;
    logic        owner_write;
    logic        own_session;
    logic        owner_set;
    logic        owner_clear;
    logic        profiles_clk;
    logic        owner_clk;

    logic [6:0]  control;
    logic [31:0] profiles;
    logic        authorized;
    logic [1:0]  way;
    logic [7:0]  index;
    logic [7:0]  profile;

    assign control_write = write_valid && write_address == 6'(4 * port);
    assign profiles_write = write_valid && write_address == 6'(4 * port + 1);
    assign owner_write = write_valid && write_address == 6'(4 * port + 2);

    // owner rule, single-host and multi-host only
    assign own_session = update_authorized && update_port == 4'(port);
    assign owner_set = update_valid && update_from_host && own_session && !control[3];
    assign owner_clear = update_valid && authorized && way == update_way && index == update_index && !own_session;

    // control
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        control <= '0;
      end else if (control_write) begin
        control <= write_data[6:0];
      end
    end

    // profiles
    nac_clock_gate u_profiles_gate (
      .clk        (clk),
      .enable     (profiles_write || !reset_n),
      .test_enable(test_mode),
      .gated_clk  (profiles_clk)
    );

    always_ff @(posedge profiles_clk) begin
      if (!reset_n) begin
        profiles <= '0;
      end else begin
        profiles <= write_data;
      end
    end

    // owner
    nac_clock_gate u_owner_gate (
      .clk        (clk),
      .enable     (owner_write || owner_set || owner_clear || !reset_n),
      .test_enable(test_mode),
      .gated_clk  (owner_clk)
    );

    always_ff @(posedge owner_clk) begin
      if (!reset_n) begin
        authorized <= 1'b0;
        way <= '0;
        index <= '0;
        profile <= '0;
      end else if (owner_write) begin
        authorized <= write_data[31];
        way <= write_data[17:16];
        index <= write_data[15:8];
        profile <= write_data[7:0];
      end else if (owner_set) begin
        authorized <= 1'b1;
        way <= update_way;
        index <= update_index;
        profile <= update_profile;
      end else begin
        authorized <= 1'b0;
      end
    end

    assign port_control[port] = control;
    assign port_profiles[port] = profiles;
    assign owner_authorized[port] = authorized;
    assign owner_profile[port] = profile;
    assign owner_register[port] = {authorized, 13'b0, way, index, profile};
  end

  // slice flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      critical <= 1'b0;
    end else if (write_valid && write_address == FLAGS_ADDRESS) begin
      critical <= write_data[0];
    end
  end

  // register read
  always_comb begin
    read_data = '0;
    for (int unsigned port = 0; port < PORTS; port++) begin
      if (read_address[5:2] == 4'(port)) begin
        case (read_address[1:0])
          2'd0: read_data = {25'b0, port_control[port]};
          2'd1: read_data = port_profiles[port];
          2'd2: read_data = owner_register[port];
          default: read_data = '0;
        endcase
      end
    end
    if (read_address == FLAGS_ADDRESS) begin
      read_data = {31'b0, critical};
    end
  end

endmodule
