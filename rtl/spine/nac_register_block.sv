module nac_register_block
  import nac_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             request,
  input  logic [15:2]      request_address,
  input  logic             request_write,
  input  logic [31:0]      request_data,
  output logic             answer,
  output logic [31:0]      answer_data,
  output logic             answer_error,

  input  logic [8:0]       queue_count,
  input  logic             queue_head_valid,
  input  logic [127:0]     queue_head,
  output logic             queue_pop,
  input  logic [3:0]       newhost_drop,
  input  logic             duplicate_drop,
  input  logic             full_drop,
  output logic             irq_request,

  output logic [15:0]      prescale,
  input  logic [14:0]      tick,

  input  logic             profile_clearing,
  output logic             profile_write_start,
  output logic             profile_read_start,
  output logic [7:0]       profile_address,
  output logic [31:0]      profile_data,
  input  logic             profile_done,
  input  logic [31:0]      profile_read_data,

  input  logic             slices_ready,
  output logic             command_start,
  output logic [1:0]       command_slice,
  output logic [2:0]       command_op,
  output logic [11:0]      command_address,
  output logic [31:0]      command_data,
  input  logic             command_done,
  input  logic [1:0]       command_status,
  input  logic [31:0]      command_read_data,
  input  logic [3:0][1:0]  result_status,
  input  logic [3:0][9:0]  result_install,
  input  logic [3:0][31:0] result_read
);

  localparam logic [31:0] ID_VALUE = 32'h4E41_4331;
  localparam logic [15:0] PRESCALE_MINIMUM = 16'd4095;

  // spine register words
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_PRESCALE = 6'h03;
  localparam logic [5:0] WORD_TICK = 6'h04;
  localparam logic [5:0] WORD_NEWHOST_DROPS = 6'h08;
  localparam logic [5:0] WORD_DUPLICATES = 6'h09;
  localparam logic [5:0] WORD_QUEUE_FULL_DROPS = 6'h0A;
  localparam logic [5:0] WORD_QUEUE_HEAD0 = 6'h0C;
  localparam logic [5:0] WORD_QUEUE_HEAD1 = 6'h0D;
  localparam logic [5:0] WORD_QUEUE_HEAD2 = 6'h0E;
  localparam logic [5:0] WORD_QUEUE_HEAD3 = 6'h0F;
  localparam logic [5:0] WORD_QUEUE_POP = 6'h10;

  // slice control words
  localparam logic [3:0] WORD_STAGE0 = 4'h0;
  localparam logic [3:0] WORD_STAGE1 = 4'h1;
  localparam logic [3:0] WORD_STAGE2 = 4'h2;
  localparam logic [3:0] WORD_COMMAND = 4'h3;
  localparam logic [3:0] WORD_RESULT = 4'h4;
  localparam logic [3:0] WORD_RDATA = 4'h5;

  logic        active;
  logic        started;
  logic        busy;
  logic        clearing;
  logic        spine_space;
  logic        slice_control_space;
  logic        slice_register_space;
  logic        profile_space;
  logic [5:0]  spine_word;
  logic [1:0]  control_slice;
  logic [3:0]  control_word;
  logic [2:0]  requested_op;
  logic        control_enable;
  logic [31:0] newhost_drops;
  logic [31:0] duplicates;
  logic [31:0] queue_full_drops;
  logic [31:0] status_word;
  logic        control_write;
  logic        prescale_write;
  logic        newhost_clear;
  logic        duplicates_clear;
  logic        queue_full_clear;
  logic        pop_now;
  logic [3:0]  newhost_seen;
  logic        duplicate_seen;
  logic        full_seen;
  logic        newhost_cleared;
  logic        duplicates_cleared;
  logic        queue_full_cleared;
  logic [2:0]  newhost_sum;
  logic [15:0] prescale_written;

  // decode
  assign busy = request || active;
  assign clearing = profile_clearing || !slices_ready;
  assign spine_space = request_address[15:8] == 8'h00;
  assign slice_control_space = request_address[15:8] == 8'h04;
  assign slice_register_space = request_address[15:10] == 6'b000010;
  assign profile_space = request_address[15:10] == 6'b000100;
  assign spine_word = request_address[7:2];
  assign control_slice = request_address[7:6];
  assign control_word = request_address[5:2];
  assign requested_op = request_data[18:16];

  assign status_word = {15'd0, queue_count, 6'd0, queue_count != 9'd0, clearing};

  assign profile_address = request_address[9:2];
  assign profile_data = request_data;
  assign command_data = request_data;

  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    answer_data = 32'd0;
    control_write = 1'b0;
    prescale_write = 1'b0;
    newhost_clear = 1'b0;
    duplicates_clear = 1'b0;
    queue_full_clear = 1'b0;
    pop_now = 1'b0;
    profile_write_start = 1'b0;
    profile_read_start = 1'b0;
    command_start = 1'b0;
    command_slice = request_address[9:8];
    command_op = request_write ? CMD_REG_WRITE : CMD_REG_READ;
    command_address = {6'd0, request_address[7:2]};

    if (!busy) begin
      answer = 1'b0;
    end else if (spine_space) begin
      answer = 1'b1;
      case (spine_word)
        WORD_ID: begin
          answer_data = request_write ? 32'd0 : ID_VALUE;
        end
        WORD_CONTROL: begin
          answer_data = request_write ? 32'd0 : {31'd0, control_enable};
          control_write = request_write;
        end
        WORD_STATUS: begin
          answer_data = request_write ? 32'd0 : status_word;
        end
        WORD_PRESCALE: begin
          answer_data = request_write ? 32'd0 : {16'd0, prescale};
          prescale_write = request_write;
        end
        WORD_TICK: begin
          answer_data = request_write ? 32'd0 : {17'd0, tick};
        end
        WORD_NEWHOST_DROPS: begin
          answer_data = request_write ? 32'd0 : newhost_drops;
          newhost_clear = request_write;
        end
        WORD_DUPLICATES: begin
          answer_data = request_write ? 32'd0 : duplicates;
          duplicates_clear = request_write;
        end
        WORD_QUEUE_FULL_DROPS: begin
          answer_data = request_write ? 32'd0 : queue_full_drops;
          queue_full_clear = request_write;
        end
        WORD_QUEUE_HEAD0, WORD_QUEUE_HEAD1, WORD_QUEUE_HEAD2, WORD_QUEUE_HEAD3: begin
          // the head is read again for a few cycles after a pop
          answer = request_write || queue_count == 9'd0 || queue_head_valid;
          if (!request_write && queue_count != 9'd0) begin
            answer_data = queue_head[32*spine_word[1:0] +: 32];
          end
        end
        WORD_QUEUE_POP: begin
          answer = !request_write || queue_count == 9'd0 || queue_head_valid;
          pop_now = request_write && queue_count != 9'd0 && queue_head_valid;
        end
        default: begin
          answer_error = 1'b1;
        end
      endcase
    end else if ((slice_control_space || slice_register_space || profile_space) && clearing) begin
      answer = 1'b1;
      answer_error = 1'b1;
    end else if (slice_control_space) begin
      command_slice = control_slice;
      command_op = CMD_STAGE_WRITE;
      command_address = {10'd0, control_word[1:0]};
      case (control_word)
        WORD_STAGE0, WORD_STAGE1, WORD_STAGE2: begin
          command_start = request_write && !started;
          answer = !request_write || command_done;
          answer_error = request_write && command_status == STATUS_ERROR;
        end
        WORD_COMMAND: begin
          command_op = requested_op;
          command_address = {request_data[13:12], request_data[9:8], request_data[7:0]};
          if (request_write && requested_op != CMD_INSTALL && requested_op != CMD_SLOT_WRITE && requested_op != CMD_SLOT_READ) begin
            answer = 1'b1;
            answer_error = 1'b1;
          end else begin
            command_start = request_write && !started;
            answer = !request_write || command_done;
            answer_error = request_write && command_status == STATUS_ERROR;
          end
        end
        WORD_RESULT: begin
          answer = 1'b1;
          if (!request_write) begin
            answer_data = {14'd0, result_install[control_slice], 6'd0, result_status[control_slice]};
          end
        end
        WORD_RDATA: begin
          answer = 1'b1;
          if (!request_write) begin
            answer_data = result_read[control_slice];
          end
        end
        default: begin
          answer = 1'b1;
          answer_error = 1'b1;
        end
      endcase
    end else if (slice_register_space) begin
      command_start = !started;
      answer = command_done;
      answer_error = command_status == STATUS_ERROR;
      if (!request_write) begin
        answer_data = command_read_data;
      end
    end else if (profile_space) begin
      profile_write_start = request_write && !started;
      profile_read_start = !request_write && !started;
      answer = profile_done;
      if (!request_write) begin
        answer_data = profile_read_data;
      end
    end else begin
      answer = 1'b1;
      answer_error = 1'b1;
    end
  end

  // access state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      started <= 1'b0;
    end else begin
      active <= busy && !answer;
      started <= busy && !answer && (started || command_start || profile_write_start || profile_read_start);
    end
  end

  // spine registers
  assign prescale_written = request_data[15:0] < PRESCALE_MINIMUM ? PRESCALE_MINIMUM : request_data[15:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_enable <= 1'b0;
      prescale <= PRESCALE_MINIMUM;
      queue_pop <= 1'b0;
      irq_request <= 1'b0;
    end else begin
      if (control_write) begin
        control_enable <= request_data[0];
      end
      if (prescale_write) begin
        prescale <= prescale_written;
      end
      queue_pop <= pop_now;
      irq_request <= control_enable && queue_count != 9'd0;
    end
  end

  // drop counters count and clear a cycle late, to keep the adders off the window's path
  // and the decode. A clear keeps the drops that arrive with it.
  assign newhost_sum = 3'(newhost_seen[0]) + 3'(newhost_seen[1]) + 3'(newhost_seen[2]) + 3'(newhost_seen[3]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      newhost_seen <= 4'b0000;
      duplicate_seen <= 1'b0;
      full_seen <= 1'b0;
      newhost_cleared <= 1'b0;
      duplicates_cleared <= 1'b0;
      queue_full_cleared <= 1'b0;
      newhost_drops <= 32'd0;
      duplicates <= 32'd0;
      queue_full_drops <= 32'd0;
    end else begin
      newhost_seen <= newhost_drop;
      duplicate_seen <= duplicate_drop;
      full_seen <= full_drop;
      newhost_cleared <= newhost_clear;
      duplicates_cleared <= duplicates_clear;
      queue_full_cleared <= queue_full_clear;
      if (newhost_cleared) begin
        newhost_drops <= 32'(newhost_sum);
      end else begin
        newhost_drops <= newhost_drops + 32'(newhost_sum);
      end
      if (duplicates_cleared) begin
        duplicates <= 32'(duplicate_seen);
      end else if (duplicate_seen) begin
        duplicates <= duplicates + 32'd1;
      end
      if (queue_full_cleared) begin
        queue_full_drops <= 32'(full_seen);
      end else if (full_seen) begin
        queue_full_drops <= queue_full_drops + 32'd1;
      end
    end
  end

endmodule
