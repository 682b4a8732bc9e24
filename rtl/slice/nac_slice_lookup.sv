module nac_slice_lookup
  import nac_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             descriptor_ready,
  input  logic             descriptor_valid,
  input  logic [95:0]      descriptor_data,
  output logic             lookup_enable,
  output logic [3:0][7:0]  lookup_index,
  input  logic             write_valid,
  input  logic [1:0]       write_way,
  input  logic [7:0]       write_index,
  input  logic             staged_valid,
  input  logic [3:0]       staged_port,
  input  logic [47:0]      staged_mac,
  output logic             compare_load,
  output logic [3:0]       compare_port,
  output logic [47:0]      compare_mac,
  output logic [3:0]       compare_forward,
  output logic             host_hit,
  input  logic [3:0]       way_hit,
  input  logic [3:0][1:0]  way_state,
  input  logic [3:0][7:0]  way_profile,
  output logic             policy_valid,
  output logic             policy_hit,
  output logic [1:0]       policy_state,
  output logic [7:0]       policy_profile,
  output logic [15:0]      policy_tag,
  output logic             policy_eapol,
  output logic [11:0]      policy_vid,
  output logic [3:0]       policy_port,
  output logic [47:0]      policy_mac
);

  desc_t           descriptor;
  logic            lookup_valid;

  logic            read_valid;
  logic [15:0]     read_tag;
  logic            read_eapol;
  logic [11:0]     read_vid;
  logic [3:0]      read_port;
  logic [47:0]     read_mac;
  logic [3:0][7:0] read_index;

  logic            compare_valid;
  logic [15:0]     compare_tag;
  logic            compare_eapol;
  logic [11:0]     compare_vid;

  logic [1:0]      pair_hit;
  logic [1:0][1:0] pair_state;
  logic [1:0][7:0] pair_profile;
  logic            hit;
  logic [1:0]      hit_state;
  logic [7:0]      hit_profile;

  // descriptor register, cycle 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= descriptor_valid && descriptor_ready;
    end
  end

  // loads every cycle: only cycle 1 of a lookup reads it, and no enable waits for the late valid input
  always_ff @(posedge clk) begin
    descriptor <= desc_t'(descriptor_data);
  end

  // per-way hash
  for (genvar way = 0; way < 4; way++) begin : g_hash
    nac_slice_hash #(
      .WAY(way)
    ) u_hash (
      .key  ({descriptor.port, descriptor.smac}),
      .index(lookup_index[way])
    );
  end

  assign lookup_enable = lookup_valid;

  // read stage, cycle 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      read_tag <= descriptor.tag;
      // policy row 2 punts EAPOL and LLDP; the flag keeps its name
      read_eapol <= descriptor.ethertype == ETHERTYPE_EAPOL || descriptor.ethertype == ETHERTYPE_LLDP;
      read_vid <= descriptor.vid;
      read_port <= descriptor.port;
      read_mac <= descriptor.smac;
      read_index <= lookup_index;
    end
  end

  // compare stage, cycle 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  // the write granted on the edge after the read replaces the word read
  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int way = 0; way < 4; way++) begin
        compare_forward[way] <= write_valid && write_way == 2'(way) && write_index == read_index[way];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compare_tag <= read_tag;
      compare_eapol <= read_eapol;
      compare_vid <= read_vid;
      compare_port <= read_port;
      compare_mac <= read_mac;
    end
  end

  // the ways compare in this stage; a forwarded host write is compared here once for all of them
  assign compare_load = read_valid;
  assign host_hit = staged_valid && staged_port == compare_port && staged_mac == compare_mac;

  // lowest way wins, within each pair of ways first
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_hit[pair] = way_hit[2 * pair] || way_hit[2 * pair + 1];
      pair_state[pair] = way_hit[2 * pair] ? way_state[2 * pair] : way_state[2 * pair + 1];
      pair_profile[pair] = way_hit[2 * pair] ? way_profile[2 * pair] : way_profile[2 * pair + 1];
    end
    hit = pair_hit[0] || pair_hit[1];
    hit_state = pair_hit[0] ? pair_state[0] : pair_state[1];
    hit_profile = pair_hit[0] ? pair_profile[0] : pair_profile[1];
  end

  // hit register, cycle 4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      policy_valid <= 1'b0;
    end else begin
      policy_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      policy_hit <= hit;
      policy_state <= hit_state;
      policy_profile <= hit_profile;
      policy_tag <= compare_tag;
      policy_eapol <= compare_eapol;
      policy_vid <= compare_vid;
      policy_port <= compare_port;
      policy_mac <= compare_mac;
    end
  end

endmodule
