// Command link

module cmd_link #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  output logic [12:0] subframe_chips,
  output logic [12:0] window_start,
  output logic [12:0] window_chips,
  output logic [3:0]  dwell,
  output logic [2:0]  leak,
  output logic [5:0]  carrier_step,
  output logic [7:0]  margin,

  output logic        code_we,
  output logic [4:0]  code_wr_code,
  output logic        code_wr_half,
  output logic [31:0] code_wr_data,

  output logic        start_cmd,
  output logic [31:0] start_sample,
  output logic        abort_cmd,

  input  logic        running,
  input  logic [1:0]  phase,
  input  logic [7:0]  overflow_count,
  input  logic [31:0] sample_count,
  input  logic [7:0]  sample_cycles,

  output logic        bin_rd_req,
  output logic [12:0] bin_rd_position,
  input  logic        bin_rd_ack,
  input  logic [31:0] bin_rd_data,

  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready
);

  typedef enum logic [2:0] {
    ST_HEADER,
    ST_DECODE,
    ST_PAYLOAD,
    ST_EXECUTE,
    ST_BIN_READ,
    ST_RESPOND
  } state_t;

  localparam logic [7:0] OP_WRITE_REG = 8'h01;
  localparam logic [7:0] OP_READ_REG = 8'h02;
  localparam logic [7:0] OP_WRITE_CODE = 8'h03;
  localparam logic [7:0] OP_READ_BIN = 8'h04;
  localparam logic [7:0] OP_START = 8'h05;
  localparam logic [7:0] OP_ABORT = 8'h06;
  localparam logic [7:0] OP_READ_STATUS = 8'h07;

  localparam logic [7:0] TYPE_REG_DATA = 8'h81;
  localparam logic [7:0] TYPE_BIN_DATA = 8'h82;
  localparam logic [7:0] TYPE_STATUS = 8'h83;
  localparam logic [7:0] TYPE_ERROR = 8'hE0;

  localparam logic [2:0] ERR_NONE = 3'd0;
  localparam logic [2:0] ERR_OPCODE = 3'd1;
  localparam logic [2:0] ERR_LENGTH = 3'd2;
  localparam logic [2:0] ERR_RANGE = 3'd3;
  localparam logic [2:0] ERR_BUSY = 3'd4;
  localparam logic [2:0] ERR_READ_ONLY = 3'd5;
  localparam logic [2:0] ERR_CONFIG = 3'd6;
  localparam logic [2:0] ERR_LATE = 3'd7;

  localparam logic [31:0] ID_VALUE = {16'h4353, 8'h01, 8'(LANES)};

  state_t      state;
  logic [31:0] header;
  logic [31:0] payload;
  logic [7:0]  words_left;
  logic [2:0]  error_code;
  logic [31:0] response [4];
  logic [1:0]  response_left;

  logic [7:0]  opcode;
  logic [7:0]  length;
  logic [15:0] argument;
  logic        accept;

  assign opcode = header[31:24];
  assign length = header[23:16];
  assign argument = header[15:0];
  assign accept = cmd_valid & cmd_ready;

  // Check the header
  logic       known_opcode;
  logic [1:0] expected_length;
  logic       out_of_range;
  logic       busy;
  logic       read_only;
  logic [2:0] header_error;

  always_comb begin
    known_opcode = 1'b1;
    expected_length = 2'd0;
    case (opcode)
      OP_WRITE_REG, OP_START: expected_length = 2'd1;
      OP_WRITE_CODE: expected_length = 2'd2;
      OP_READ_REG, OP_READ_BIN, OP_ABORT, OP_READ_STATUS: expected_length = 2'd0;
      default: known_opcode = 1'b0;
    endcase
  end

  assign out_of_range = ((opcode == OP_WRITE_REG || opcode == OP_READ_REG) && argument > 16'h000A)
                      | (opcode == OP_WRITE_CODE && argument > 16'd31)
                      | (opcode == OP_READ_BIN && argument >= 16'd6400);
  assign busy = running & (opcode == OP_WRITE_REG || opcode == OP_WRITE_CODE || opcode == OP_START);
  assign read_only = (opcode == OP_WRITE_REG) & (argument == 16'h0000 || argument >= 16'h0008);

  assign header_error = !known_opcode ? ERR_OPCODE
                      : length != {6'd0, expected_length} ? ERR_LENGTH
                      : out_of_range ? ERR_RANGE
                      : read_only ? ERR_READ_ONLY
                      : busy ? ERR_BUSY
                      : ERR_NONE;

  // Check the configuration and the first sample
  logic [13:0] window_end;
  logic        bad_config;
  logic [31:0] lead;
  logic        late;
  logic [2:0]  command_error;

  assign window_end = {1'b0, window_start} + {1'b0, window_chips};
  assign bad_config = (subframe_chips < 13'd256) | (subframe_chips > 13'd6400) | (window_chips < 13'd128)
                    | (window_end > {1'b0, subframe_chips}) | (dwell == 4'd0);
  assign lead = payload - sample_count;
  assign late = (lead < 32'd2) | lead[31];

  assign command_error = error_code != ERR_NONE ? error_code
                       : opcode != OP_START ? ERR_NONE
                       : bad_config ? ERR_CONFIG
                       : late ? ERR_LATE
                       : ERR_NONE;

  // Select the register value
  logic [31:0] register_value;

  always_comb begin
    case (argument[3:0])
      4'h0: register_value = ID_VALUE;
      4'h1: register_value = {19'd0, subframe_chips};
      4'h2: register_value = {19'd0, window_start};
      4'h3: register_value = {19'd0, window_chips};
      4'h4: register_value = {28'd0, dwell};
      4'h5: register_value = {29'd0, leak};
      4'h6: register_value = {26'd0, carrier_step};
      4'h7: register_value = {24'd0, margin};
      4'h8: register_value = {16'd0, overflow_count, 5'd0, phase, running};
      4'h9: register_value = {24'd0, sample_cycles};
      default: register_value = sample_count;
    endcase
  end

  // Run the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_HEADER;
      cmd_ready <= 1'b0;
      header <= 32'd0;
      payload <= 32'd0;
      words_left <= 8'd0;
      error_code <= ERR_NONE;
      response_left <= 2'd0;
      for (int i = 0; i < 4; i++) begin
        response[i] <= 32'd0;
      end
      code_we <= 1'b0;
      code_wr_half <= 1'b0;
      start_cmd <= 1'b0;
      abort_cmd <= 1'b0;
      subframe_chips <= 13'd6400;
      window_start <= 13'd0;
      window_chips <= 13'd6400;
      dwell <= 4'd4;
      leak <= 3'd3;
      carrier_step <= 6'd0;
      margin <= 8'd8;
    end else begin
      code_we <= 1'b0;
      start_cmd <= 1'b0;
      abort_cmd <= 1'b0;
      case (state)
        ST_HEADER: begin
          cmd_ready <= !accept;
          if (accept) begin
            header <= cmd_data;
            state <= ST_DECODE;
          end
        end

        ST_DECODE: begin
          error_code <= header_error;
          words_left <= length;
          if (length == 8'd0) begin
            state <= ST_EXECUTE;
          end else begin
            state <= ST_PAYLOAD;
            cmd_ready <= 1'b1;
          end
        end

        ST_PAYLOAD: begin
          if (accept) begin
            payload <= cmd_data;
            words_left <= words_left - 8'd1;
            code_we <= (opcode == OP_WRITE_CODE) && (error_code == ERR_NONE);
            code_wr_half <= words_left[0];
            if (words_left == 8'd1) begin
              state <= ST_EXECUTE;
              cmd_ready <= 1'b0;
            end
          end
        end

        ST_EXECUTE: begin
          if (command_error != ERR_NONE) begin
            response[0] <= {TYPE_ERROR, 8'd1, 13'd0, command_error};
            response[1] <= header;
            response_left <= 2'd1;
            state <= ST_RESPOND;
          end else begin
            case (opcode)
              OP_WRITE_REG: begin
                case (argument[2:0])
                  3'd1: subframe_chips <= payload[12:0];
                  3'd2: window_start <= payload[12:0];
                  3'd3: window_chips <= payload[12:0];
                  3'd4: dwell <= payload[3:0];
                  3'd5: leak <= payload[2:0];
                  3'd6: carrier_step <= payload[5:0];
                  default: margin <= payload[7:0];
                endcase
                state <= ST_HEADER;
              end

              OP_READ_REG: begin
                response[0] <= {TYPE_REG_DATA, 8'd1, argument};
                response[1] <= register_value;
                response_left <= 2'd1;
                state <= ST_RESPOND;
              end

              OP_READ_BIN: begin
                state <= ST_BIN_READ;
              end

              OP_START: begin
                start_cmd <= 1'b1;
                state <= ST_HEADER;
              end

              OP_ABORT: begin
                abort_cmd <= 1'b1;
                state <= ST_HEADER;
              end

              OP_READ_STATUS: begin
                response[0] <= {TYPE_STATUS, 8'd3, 16'd0};
                response[1] <= {16'd0, overflow_count, 5'd0, phase, running};
                response[2] <= {24'd0, sample_cycles};
                response[3] <= sample_count;
                response_left <= 2'd3;
                state <= ST_RESPOND;
              end

              // Finish WRITE_CODE, whose words were written as they arrived
              default: begin
                state <= ST_HEADER;
              end
            endcase
          end
        end

        ST_BIN_READ: begin
          if (bin_rd_ack) begin
            response[0] <= {TYPE_BIN_DATA, 8'd1, argument};
            response[1] <= bin_rd_data;
            response_left <= 2'd1;
            state <= ST_RESPOND;
          end
        end

        default: begin
          if (rpt_ready) begin
            response[0] <= response[1];
            response[1] <= response[2];
            response[2] <= response[3];
            response_left <= response_left - 2'd1;
            if (response_left == 2'd0) begin
              state <= ST_HEADER;
            end
          end
        end
      endcase
    end
  end

  assign code_wr_code = argument[4:0];
  assign code_wr_data = payload;
  assign start_sample = payload;
  assign bin_rd_req = state == ST_BIN_READ;
  assign bin_rd_position = argument[12:0];
  assign rpt_valid = state == ST_RESPOND;
  assign rpt_data = response[0];

endmodule
