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

  // one slot more than entries: the slot at the insertion pointer is always free
  localparam int unsigned SLOTS = ENTRIES + 1;

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] insert_select;
  logic [SLOTS-1:0] retire_select;
  logic [SLOTS-1:0] popped;
  logic [SLOTS-1:0] match;

  // the slot after the free one holds the entry inserted ENTRIES inserts ago
  assign retire_select = {insert_select[SLOTS-2:0], insert_select[SLOTS-1]};

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [55:0] key;
    logic [7:0]  address;
    logic        at_head;

    // a key whose queue entry is popped in this cycle no longer counts. Which entry holds the
    // head is worked out a cycle ahead, to keep the address compare off the check, and the free
    // slot takes the flag of every check, as it takes its key.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        at_head <= 1'b0;
      end else if (check_valid && insert_select[i]) begin
        at_head <= insert_is_head;
      end else begin
        at_head <= address == head_address_next;
      end
    end

    assign popped[i] = pop && at_head;
    assign match[i] = valid[i] && key == check_key && !popped[i];

    // every checked key goes into the free slot, so the match reaches no clock-gate enable
    assign entry_enable = !reset_n || (check_valid && insert_select[i]);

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
      insert_select <= SLOTS'(1);
    end else begin
      valid <= (valid & ~popped & ~(insert ? retire_select : '0)) | (insert ? insert_select : '0);
      if (insert) begin
        insert_select <= retire_select;
      end
    end
  end

  entries_in_range: assert property (@(posedge clk) ENTRIES >= 8 && ENTRIES <= 16);
  no_insert_of_duplicate: assert property (@(posedge clk) disable iff (!reset_n) !(insert && duplicate));
  free_slot_invalid: assert property (@(posedge clk) disable iff (!reset_n) (valid & insert_select) == '0);
  insert_is_checked: assert property (@(posedge clk) disable iff (!reset_n) !insert || check_valid);

endmodule
