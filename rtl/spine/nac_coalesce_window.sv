module nac_coalesce_window #(
  parameter int unsigned ENTRIES = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,

  input  logic        check_valid,
  input  logic [55:0] check_key,
  output logic        duplicate,

  input  logic        insert,
  input  logic [7:0]  insert_address,
  input  logic        insert_is_head,
  input  logic        pop,
  input  logic [7:0]  head_address_next
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] insert_select;
  logic [ENTRIES-1:0] popped;
  logic [ENTRIES-1:0] match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [55:0] key;
    logic [7:0]  address;
    logic        at_head;

    // a key whose queue entry is popped in this cycle no longer counts. Which entry holds the
    // head is worked out a cycle ahead, to keep the address compare off the check.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        at_head <= 1'b0;
      end else if (insert && insert_select[i]) begin
        at_head <= insert_is_head;
      end else begin
        at_head <= address == head_address_next;
      end
    end

    assign popped[i] = pop && at_head;
    assign match[i] = valid[i] && key == check_key && !popped[i];

    // key and queue address
    assign entry_enable = !reset_n || (insert && insert_select[i]);

    nac_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        key <= '0;
        address <= '0;
      end else begin
        key <= check_key;
        address <= insert_address;
      end
    end
  end

  assign duplicate = check_valid && match != '0;

  // valid flags and insertion pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      insert_select <= ENTRIES'(1);
    end else begin
      valid <= (valid & ~popped) | (insert ? insert_select : '0);
      if (insert) begin
        insert_select <= {insert_select[ENTRIES-2:0], insert_select[ENTRIES-1]};
      end
    end
  end

  entries_in_range: assert property (@(posedge clk) ENTRIES >= 8 && ENTRIES <= 16);
  no_insert_of_duplicate: assert property (@(posedge clk) disable iff (!reset_n) !(insert && duplicate));

endmodule
