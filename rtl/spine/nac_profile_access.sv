module nac_profile_access (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,

  input  logic        write_start,
  input  logic        read_start,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [31:0] read_data,
  output logic        clearing,

  input  logic [3:0]  lookup,
  input  logic [31:0] copy_read_data,
  output logic [3:0]  host_write,
  output logic        host_read,
  output logic [7:0]  host_address,
  output logic [31:0] host_data
);

  logic [3:0] pending;
  logic       clear_active;
  logic [7:0] clear_address;
  logic       issue_ready;
  logic       clear_issue;
  logic       issue;
  logic       write_active;
  logic       read_pending;
  logic       read_return;
  logic       held_enable;
  logic       held_clk;

  // each copy takes the held word on its next edge without a lookup
  assign host_write = pending & ~lookup;
  assign host_read = read_pending & !lookup[0] & !pending[0];
  assign issue_ready = &(~pending | host_write);
  assign clear_issue = clear_active & issue_ready;
  assign issue = clear_issue | write_start;

  // clearing pass and host writes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 4'b0000;
      clear_active <= 1'b1;
      clear_address <= 8'd0;
      clearing <= 1'b1;
      write_active <= 1'b0;
    end else begin
      if (issue) begin
        pending <= 4'b1111;
      end else begin
        pending <= pending & ~host_write;
      end
      if (clear_issue) begin
        clear_address <= clear_address + 8'd1;
      end
      if (clear_issue && clear_address == 8'd255) begin
        clear_active <= 1'b0;
      end
      if (!clear_active && pending == 4'b0000) begin
        clearing <= 1'b0;
      end
      if (write_start) begin
        write_active <= 1'b1;
      end else if (pending == 4'b0000) begin
        write_active <= 1'b0;
      end
    end
  end

  // host read from copy 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_return <= 1'b0;
    end else begin
      if (read_start) begin
        read_pending <= 1'b1;
      end else if (host_read) begin
        read_pending <= 1'b0;
      end
      read_return <= host_read;
    end
  end

  assign done = (write_active && pending == 4'b0000) || read_return;
  assign read_data = copy_read_data;

  // held word
  assign held_enable = !reset_n | issue | read_start;

  nac_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (held_enable),
    .test_enable(test_mode),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!reset_n) begin
      host_address <= 8'd0;
      host_data <= 32'd0;
    end else if (clear_active) begin
      host_address <= clear_address;
      host_data <= 32'd0;
    end else begin
      host_address <= address;
      host_data <= write_data;
    end
  end

  start_only_when_free: assert property (@(posedge clk) disable iff (!reset_n) !(write_start || read_start) || (!clear_active && pending == 4'b0000 && !read_pending));

endmodule
