module nac_slice_command
  import nac_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             maintenance_cycle,
  input  logic             clearing,
  input  logic             cmd_valid,
  input  logic [2:0]       cmd_op,
  input  logic [11:0]      cmd_addr,
  input  logic [31:0]      cmd_wdata,
  output logic             rsp_valid,
  output logic [1:0]       rsp_status,
  output logic [31:0]      rsp_rdata,
  output logic             install_load,
  input  logic [3:0]       install_match,
  input  logic [3:0]       install_free,
  output logic [3:0]       read_select,
  output logic [1:0]       read_word,
  input  logic [31:0]      read_data,
  output logic             host_edge,
  output logic             host_read_all,
  output logic             host_read_one,
  output logic             host_read_timer,
  output logic             host_write,
  output logic [1:0]       host_way,
  output logic [3:0][7:0]  host_index,
  output logic [63:0]      staged_session,
  output logic [31:0]      staged_timer,
  output logic             register_write,
  output logic [5:0]       register_address,
  output logic [31:0]      register_write_data,
  input  logic [31:0]      register_read_data
);

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_PENDING,
    COMMAND_INSTALL_COMPARE,
    COMMAND_INSTALL_WRITE,
    COMMAND_READ_DATA
  } command_state_t;

  command_state_t  state;
  command_state_t  next_state;

  logic [2:0]      operation;
  logic [11:0]     address;
  logic [31:0]     data;

  logic [7:0]      slot_index;
  logic [1:0]      slot_way;
  logic [1:0]      slot_select;
  logic            register_exists;

  logic [2:0][31:0] stage_word;
  logic [2:0]      stage_write;
  logic [51:0]     staged_key;
  logic [3:0][7:0] install_index;
  logic            install_found;
  logic [1:0]      install_way;

  logic            respond;
  logic [1:0]      status;
  logic [31:0]     response_data;

  // command register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= COMMAND_IDLE;
    end else begin
      state <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && state == COMMAND_IDLE) begin
      operation <= cmd_op;
      address <= cmd_addr;
      data <= cmd_wdata;
    end
  end

  assign slot_index = address[7:0];
  assign slot_way = address[9:8];
  assign slot_select = address[11:10];
  assign register_address = address[5:0];
  assign register_write_data = data;
  assign register_exists = (address[5:2] < 4'(PORTS) && address[1:0] != 2'd3) || address[5:0] == 6'd63;

  // staging words
  for (genvar word = 0; word < 3; word++) begin : g_stage
    logic        stage_clk;
    logic [31:0] stored;

    nac_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_write[word] || !reset_n),
      .test_enable(test_mode),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= data;
      end
    end

    assign stage_word[word] = stored;
  end

  assign staged_session = {stage_word[1], stage_word[0]};
  assign staged_timer = stage_word[2];
  assign staged_key = staged_session[51:0];

  // install indices
  for (genvar way = 0; way < 4; way++) begin : g_hash
    nac_slice_hash #(
      .WAY(way)
    ) u_hash (
      .key  (staged_key),
      .index(install_index[way])
    );
  end

  // the ways compare the staged key with the read data of the install edge
  assign install_load = state == COMMAND_INSTALL_COMPARE;

  // same key first, then the lowest free way
  always_comb begin
    install_found = 1'b1;
    install_way = '0;
    if (install_match != '0) begin
      for (int way = 3; way >= 0; way--) begin
        if (install_match[way]) begin
          install_way = 2'(way);
        end
      end
    end else if (install_free != '0) begin
      for (int way = 3; way >= 0; way--) begin
        if (install_free[way]) begin
          install_way = 2'(way);
        end
      end
    end else begin
      install_found = 1'b0;
    end
  end

  // host requests to the maintenance edge
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      host_index[way] = operation == CMD_INSTALL ? install_index[way] : slot_index;
    end
  end

  assign host_read_timer = slot_select == 2'd2;

  // slot read word, chosen in the way that was read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= '0;
    end else begin
      read_select <= '0;
      if (host_read_one) begin
        read_select[slot_way] <= 1'b1;
      end
    end
  end

  assign read_word = slot_select;

  // sequencing
  always_comb begin
    next_state = state;
    respond = 1'b0;
    status = STATUS_OK;
    response_data = '0;
    host_edge = 1'b0;
    host_read_all = 1'b0;
    host_read_one = 1'b0;
    host_write = 1'b0;
    host_way = slot_way;
    register_write = 1'b0;
    stage_write = '0;
    case (state)
      COMMAND_IDLE: begin
        if (cmd_valid) begin
          next_state = COMMAND_PENDING;
        end
      end
      COMMAND_PENDING: begin
        if (clearing) begin
          respond = 1'b1;
          status = STATUS_ERROR;
        end else begin
          case (operation)
            CMD_STAGE_WRITE: begin
              respond = 1'b1;
              case (address[1:0])
                2'd0: stage_write = 3'b001;
                2'd1: stage_write = 3'b010;
                2'd2: stage_write = 3'b100;
                default: status = STATUS_ERROR;
              endcase
            end
            CMD_INSTALL: begin
              if (maintenance_cycle) begin
                host_edge = 1'b1;
                host_read_all = 1'b1;
                next_state = COMMAND_INSTALL_COMPARE;
              end
            end
            CMD_SLOT_WRITE: begin
              if (maintenance_cycle) begin
                host_edge = 1'b1;
                host_write = 1'b1;
                respond = 1'b1;
              end
            end
            CMD_SLOT_READ: begin
              if (slot_select == 2'd3) begin
                respond = 1'b1;
                status = STATUS_ERROR;
              end else if (maintenance_cycle) begin
                host_edge = 1'b1;
                host_read_one = 1'b1;
                next_state = COMMAND_READ_DATA;
              end
            end
            CMD_REG_WRITE: begin
              if (!register_exists) begin
                respond = 1'b1;
                status = STATUS_ERROR;
              end else if (maintenance_cycle) begin
                register_write = 1'b1;
                respond = 1'b1;
              end
            end
            CMD_REG_READ: begin
              respond = 1'b1;
              if (!register_exists) begin
                status = STATUS_ERROR;
              end else begin
                response_data = register_read_data;
              end
            end
            default: begin
              respond = 1'b1;
              status = STATUS_ERROR;
            end
          endcase
        end
        if (respond) begin
          next_state = COMMAND_IDLE;
        end
      end
      COMMAND_INSTALL_COMPARE: begin
        next_state = COMMAND_INSTALL_WRITE;
      end
      COMMAND_INSTALL_WRITE: begin
        // the edge stays the install's even when nothing is written
        host_edge = 1'b1;
        respond = 1'b1;
        next_state = COMMAND_IDLE;
        if (install_found) begin
          host_write = 1'b1;
          host_way = install_way;
          response_data = {22'b0, install_way, install_index[install_way]};
        end else begin
          status = STATUS_NOFREE;
        end
      end
      COMMAND_READ_DATA: begin
        respond = 1'b1;
        next_state = COMMAND_IDLE;
        response_data = read_data;
      end
      default: begin
        next_state = COMMAND_IDLE;
      end
    endcase
  end

  // response register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_status <= STATUS_OK;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= respond;
      if (respond) begin
        rsp_status <= status;
        rsp_rdata <= response_data;
      end
    end
  end

endmodule
