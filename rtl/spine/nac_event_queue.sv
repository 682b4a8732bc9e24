module nac_event_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  input  logic         offer,
  input  logic         insert,
  input  logic [127:0] insert_entry,
  input  logic         pop,
  output logic         stall,
  output logic [7:0]   write_address,
  output logic [7:0]   head_address_next,
  output logic         insert_is_head,

  output logic [8:0]   count,
  output logic         head_valid,
  output logic [127:0] head_entry
);

  logic         insert_pending;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic         occupied;
  logic         pop_effective;
  logic         refill;
  logic         refill_return;
  logic         bypass;
  logic [127:0] read_entry;
  logic         head_enable;
  logic         head_clk;

  // an insert is decided late in its cycle, so it only sets insert_pending and is added to
  // the pointers in the next cycle.
  assign write_address = write_pointer + 8'(insert_pending);
  assign count = stored + 9'(insert_pending);

  assign occupied = stored != 9'd0 || insert_pending;
  assign pop_effective = pop && occupied;
  assign head_address_next = read_pointer + 8'(pop_effective);

  // the head is read again after a pop; that read takes the port, so inserts wait
  assign refill = !head_valid && occupied && !refill_return;
  assign stall = refill;

  // an insert into a queue that is empty after this cycle's pop goes straight to the head
  assign insert_is_head = !occupied || (pop_effective && stored == 9'(!insert_pending));
  assign bypass = insert && insert_is_head;

  // every offered entry is written at the first free address, inserted or not, so the check's result does not
  // reach the memory's enable; an entry written without an insert is overwritten before it is ever read
  nac_sram_256x128 u_queue (
    .clk       (clk),
    .enable    (offer | refill),
    .write     (!refill),
    .address   (refill ? read_pointer : write_address),
    .write_data(insert_entry),
    .read_data (read_entry)
  );

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      insert_pending <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      refill_return <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      insert_pending <= insert;
      write_pointer <= write_address;
      read_pointer <= head_address_next;
      stored <= count - 9'(pop_effective);
      refill_return <= refill;
      if (refill_return || bypass) begin
        head_valid <= 1'b1;
      end else if (pop_effective) begin
        head_valid <= 1'b0;
      end
    end
  end

  // head register, loaded with every offer into an empty queue; without an insert it stays invalid
  assign head_enable = !reset_n || refill_return || (offer && insert_is_head);

  nac_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_enable),
    .test_enable(test_mode),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!reset_n) begin
      head_entry <= '0;
    end else if (refill_return) begin
      head_entry <= read_entry;
    end else begin
      head_entry <= insert_entry;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!reset_n) !insert || count != 9'd256 || pop_effective);
  no_insert_during_refill: assert property (@(posedge clk) disable iff (!reset_n) !(insert && refill));
  no_offer_during_refill: assert property (@(posedge clk) disable iff (!reset_n) !(offer && refill));
  insert_is_offered: assert property (@(posedge clk) disable iff (!reset_n) !insert || offer);
  pop_only_at_valid_head: assert property (@(posedge clk) disable iff (!reset_n) !pop || head_valid || count == 9'd0);

endmodule
