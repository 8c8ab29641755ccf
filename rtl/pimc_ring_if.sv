module pimc_ring_if (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ring bytes
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,

  // handshake with the core registers
  output logic        ring_request,
  output logic [15:0] ring_address,
  output logic        ring_write,
  output logic [31:0] ring_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_busy,
  input  logic        core_ready
);

  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ_RESPONSE = 8'h81;
  localparam logic [7:0] COMMAND_WRITE_RESPONSE = 8'h82;
  localparam logic [7:0] COMMAND_READ_ERROR = 8'hC1;
  localparam logic [7:0] COMMAND_WRITE_ERROR = 8'hC2;
  localparam logic [7:0] COMMAND_UNKNOWN = 8'hFF;
  localparam logic [15:0] RING_STATUS_ADDRESS = 16'h8000;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ARM,
    REQUEST,
    SEND_WAIT,
    SENDING
  } ring_state_t;

  // core crossings
  logic acknowledge_sync;
  logic busy_sync;

  pimc_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  pimc_sync u_busy_sync (
    .clk      (clk),
    .data_in  (core_busy),
    .data_out (busy_sync)
  );

  logic ready_sync;

  pimc_sync u_ready_sync (
    .clk      (clk),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // input register
  logic [7:0] in_data;
  logic       in_valid;
  logic [2:0] in_position;
  logic       in_drop;
  logic       packet_start;
  logic       out_response;
  logic       overrun;
  logic       overrun_set;
  logic       overrun_clear;

  assign packet_start = ring_in_strobe && (!in_valid || in_position == 3'd7);

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    if (rst) begin
      in_valid <= 1'b0;
      in_position <= '0;
      in_drop <= 1'b0;
    end else begin
      in_valid <= ring_in_strobe;
      in_position <= in_valid ? in_position + 3'd1 : 3'd0;
      if (packet_start) begin
        in_drop <= out_response;
      end
    end
  end

  // hold register
  logic [7:0] hold_data;
  logic       hold_valid;
  logic       hold_first;

  always_ff @(posedge clk) begin
    hold_data <= in_data;
    if (rst) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
    end else begin
      hold_valid <= in_valid;
      hold_first <= in_valid && in_position == 3'd0;
    end
  end

  // packet head: hop count in hold, command in the input register
  logic head;
  logic head_response;
  logic head_forward;
  logic head_take;
  logic forwarding;
  logic taking;

  assign head = hold_valid && hold_first && in_valid && in_position == 3'd1 && !in_drop;
  assign head_response = in_data[7];
  assign head_forward = head && (head_response || hold_data != 8'd0);
  assign head_take = head && !head_response && hold_data == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      forwarding <= 1'b0;
      taking <= 1'b0;
    end else if (hold_valid && hold_first) begin
      forwarding <= head_forward;
      taking <= head_take;
    end
  end

  // forwarded byte
  logic       forward;
  logic [7:0] forward_data;

  assign forward = hold_valid && (hold_first ? head_forward : forwarding);
  assign forward_data = hold_first && !head_response ? hold_data - 8'd1 : hold_data;

  // request sequence
  ring_state_t state;
  logic        serving;
  logic        accept;
  logic        command_known;
  logic        status_access;
  logic        armed;
  logic        request;
  logic        send_start;
  logic        take_acknowledge;
  logic [2:0]  send_index;
  logic [7:0]  response_command;
  logic [15:0] packet_address;
  logic        packet_write;
  logic [31:0] packet_data;

  assign serving = state != IDLE;
  assign accept = in_valid && in_position == 3'd7 && taking;
  assign status_access = packet_address == RING_STATUS_ADDRESS;
  assign send_start = state == SEND_WAIT && !ring_in_strobe && !in_valid && !hold_valid;
  assign take_acknowledge = state == REQUEST && acknowledge_sync && !busy_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      response_command <= '0;
      send_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && !command_known) begin
            state <= SEND_WAIT;
            response_command <= COMMAND_UNKNOWN;
          end else if (accept && status_access) begin
            state <= SEND_WAIT;
            response_command <= packet_write ? COMMAND_WRITE_RESPONSE : COMMAND_READ_RESPONSE;
          end else if (accept && busy_sync) begin
            state <= SEND_WAIT;
            response_command <= packet_write ? COMMAND_WRITE_ERROR : COMMAND_READ_ERROR;
          end else if (accept && armed) begin
            state <= REQUEST;
            request <= 1'b1;
          end else if (accept) begin
            state <= WAIT_ARM;
          end
        end
        WAIT_ARM: begin
          if (busy_sync) begin
            state <= SEND_WAIT;
            response_command <= packet_write ? COMMAND_WRITE_ERROR : COMMAND_READ_ERROR;
          end else if (armed) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (busy_sync) begin
            state <= SEND_WAIT;
            request <= 1'b0;
            response_command <= packet_write ? COMMAND_WRITE_ERROR : COMMAND_READ_ERROR;
          end else if (acknowledge_sync) begin
            state <= SEND_WAIT;
            request <= 1'b0;
            response_command <= packet_write ? COMMAND_WRITE_RESPONSE : COMMAND_READ_RESPONSE;
          end
        end
        SEND_WAIT: begin
          if (send_start) begin
            state <= SENDING;
            send_index <= 3'd1;
          end
        end
        SENDING: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd7) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A request is raised only while the core shows, through pimc_sync, that its access sequence
  // is in READY with the request seen low and its acknowledge dropped. After a ring reset,
  // with clk stopped or slow, the core can still finish and acknowledge an access that it took
  // before the reset; its ready line stays low from that take until it is back in READY, so the
  // next request waits for the access to end, and the late acknowledge is never taken for the
  // next request. Both lines are read at the raise itself, never remembered.
  assign armed = !acknowledge_sync && ready_sync;

  // packet and response registers
  logic        packet_clk;
  logic        parse;
  logic        local_response;
  logic        response_load;
  logic [31:0] response_data;
  logic [31:0] local_data;

  assign parse = in_valid && !serving && in_position != 3'd0 && (in_position == 3'd1 ? head_take : taking);
  assign local_response = (state == IDLE && accept && (!command_known || status_access || busy_sync)) ||
                          ((state == WAIT_ARM || state == REQUEST) && busy_sync);
  assign response_load = local_response || take_acknowledge;
  assign local_data = (state == IDLE && command_known && status_access && !packet_write) ?
                      {30'd0, busy_sync, overrun} : 32'd0;

  pimc_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (parse || response_load),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (parse) begin
      case (in_position)
        3'd1: begin
          command_known <= in_data == COMMAND_READ || in_data == COMMAND_WRITE;
          packet_write <= in_data == COMMAND_WRITE;
        end
        3'd2: packet_address[15:8] <= in_data;
        3'd3: packet_address[7:0] <= in_data;
        3'd4: packet_data[31:24] <= in_data;
        3'd5: packet_data[23:16] <= in_data;
        3'd6: packet_data[15:8] <= in_data;
        3'd7: packet_data[7:0] <= in_data;
        default: begin
        end
      endcase
    end
    if (take_acknowledge) begin
      response_data <= core_read_data;
    end else if (local_response) begin
      response_data <= local_data;
    end
  end

  // request payload
  logic        raise;
  logic        request_clk;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_data;

  assign raise = armed && !busy_sync &&
                 (state == WAIT_ARM || (state == IDLE && accept && command_known && !status_access));

  // The core can still take a request that a ring reset abandoned while clk is stopped or slow,
  // so the payload is loaded only when a request is raised and has no reset. A raise from IDLE
  // comes with the last byte, which is then still in the input register.
  pimc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (raise),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= packet_address;
    request_write <= packet_write;
    request_data <= {packet_data[31:8], state == IDLE ? in_data : packet_data[7:0]};
  end

  // ring status
  assign overrun_set = (packet_start && out_response) || (accept && serving);
  assign overrun_clear = state == IDLE && accept && command_known && status_access && packet_write &&
                         in_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      overrun <= (overrun && !overrun_clear) || overrun_set;
    end
  end

  // output register
  logic [7:0] response_byte;
  logic [2:0] byte_index;

  assign byte_index = state == SENDING ? send_index : 3'd0;

  always_comb begin
    case (byte_index)
      3'd0: response_byte = 8'd0;
      3'd1: response_byte = response_command;
      3'd2: response_byte = packet_address[15:8];
      3'd3: response_byte = packet_address[7:0];
      3'd4: response_byte = response_data[31:24];
      3'd5: response_byte = response_data[23:16];
      3'd6: response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  logic [7:0] out_data;
  logic       out_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
      out_strobe <= 1'b0;
      out_response <= 1'b0;
    end else if (send_start || state == SENDING) begin
      out_data <= response_byte;
      out_strobe <= 1'b1;
      out_response <= 1'b1;
    end else if (forward) begin
      out_data <= forward_data;
      out_strobe <= 1'b1;
      out_response <= 1'b0;
    end else begin
      out_data <= '0;
      out_strobe <= 1'b0;
      out_response <= 1'b0;
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_strobe = out_strobe;

  assign ring_request = request;
  assign ring_address = request_address;
  assign ring_write = request_write;
  assign ring_write_data = request_data;

endmodule
