module tsc_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  // NONSEQ and SEQ are served alike, so htrans[0] is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         core_clk,
  input  logic         core_rst,
  output logic         enable,
  output logic [17:0]  pilot_threshold,
  output logic         kt_write,
  output logic [7:0]   kt_addr,
  output logic [127:0] kt_data,
  input  logic         idle,
  input  logic [16:0]  rate,
  input  logic         drop_event,
  input  logic         abort_event,
  input  logic         skip_event,
  input  logic [3:0]   lane_error
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_SEND,
    BUS_WAIT,
    BUS_ERROR,
    BUS_ERROR_END
  } bus_state_t;

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] PILOT_THRESHOLD = 4'd2;
  localparam logic [3:0] RATE = 4'd3;
  localparam logic [3:0] DROP_COUNT = 4'd4;
  localparam logic [3:0] ABORT_COUNT = 4'd5;
  localparam logic [3:0] SKIP_COUNT = 4'd6;
  localparam logic [3:0] LANE_ERROR_COUNT = 4'd7;
  localparam logic [3:0] KERNEL_INDEX = 4'd8;
  localparam logic [3:0] KERNEL_DATA0 = 4'd9;
  localparam logic [3:0] KERNEL_DATA1 = 4'd10;
  localparam logic [3:0] KERNEL_DATA2 = 4'd11;
  localparam logic [3:0] KERNEL_DATA3 = 4'd12;

  // bus side resets
  logic core_reset_bus;
  logic handshake_reset_bus;
  logic bus_reset_q;
  logic core_ready;
  logic core_ready_bus;

  tsc_sync #(.WIDTH(1), .STAGES(2)) u_sync_core_rst (
    .clk(hclk),
    .rst(1'b0),
    .d  (core_rst),
    .q  (core_reset_bus)
  );

  tsc_sync #(.WIDTH(1), .STAGES(2)) u_sync_core_ready (
    .clk(hclk),
    .rst(~hresetn),
    .d  (core_ready),
    .q  (core_ready_bus)
  );

  assign handshake_reset_bus = ~hresetn | core_reset_bus;

  // launched at the edge that clears the bus side toggles
  always_ff @(posedge hclk) begin
    bus_reset_q <= handshake_reset_bus;
  end

  // acknowledge from the core
  logic        ack_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_event;
  logic [31:0] response_data;
  logic        response_error;

  tsc_sync #(.WIDTH(1), .STAGES(4)) u_sync_ack (
    .clk(hclk),
    .rst(handshake_reset_bus),
    .d  (ack_toggle),
    .q  (ack_sync)
  );

  always_ff @(posedge hclk) begin
    if (handshake_reset_bus) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  assign ack_event = ack_sync ^ ack_seen;

  // address phase
  logic accept;
  logic address_error;

  assign accept = hsel & hready & htrans[1];
  assign address_error = hsize != 3'd2 || haddr[1:0] != 2'd0 || haddr[11:6] != 6'd0
                      || haddr[5:2] > KERNEL_DATA3;

  // bus state
  bus_state_t  bus_state;
  logic        request_toggle;
  logic [3:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;
      case (bus_state)
        // after hresetn a transfer waits here until the core side has left the forwarded reset
        BUS_SEND: begin
          if (core_reset_bus) begin
            bus_state <= BUS_ERROR;
            hresp <= 1'b1;
          end else if (core_ready_bus) begin
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (core_reset_bus || (ack_event && response_error)) begin
            bus_state <= BUS_ERROR;
            hresp <= 1'b1;
          end else if (ack_event) begin
            bus_state <= BUS_IDLE;
            hreadyout <= 1'b1;
            if (!request_write) begin
              hrdata <= response_data;
            end
          end
        end
        BUS_ERROR: begin
          bus_state <= BUS_ERROR_END;
          hreadyout <= 1'b1;
        end
        default: begin
          hresp <= 1'b0;
          hreadyout <= 1'b1;
          if (accept) begin
            hreadyout <= 1'b0;
            if (address_error || core_reset_bus) begin
              bus_state <= BUS_ERROR;
              hresp <= 1'b1;
            end else begin
              bus_state <= BUS_SEND;
            end
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // held request; write data is stable for the whole data phase
  always_ff @(posedge hclk) begin
    if ((bus_state == BUS_IDLE || bus_state == BUS_ERROR_END) && accept) begin
      request_address <= haddr[5:2];
      request_write <= hwrite;
    end
    if (bus_state == BUS_SEND) begin
      request_data <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (handshake_reset_bus) begin
      request_toggle <= 1'b0;
    end else if (bus_state == BUS_SEND && core_ready_bus) begin
      request_toggle <= ~request_toggle;
    end
  end

  // core side resets
  logic bus_reset_core;
  logic bus_wait;
  logic handshake_reset_core;

  tsc_sync #(.WIDTH(1), .STAGES(2)) u_sync_hresetn (
    .clk(core_clk),
    .rst(1'b0),
    .d  (bus_reset_q),
    .q  (bus_reset_core)
  );

  // After a core reset the handshake stays in reset until the bus side has been through the
  // forwarded reset, so a bus toggle that is cleared late is never taken for a request. The
  // core reset reaches the handshake only through this register, a cycle late, which keeps
  // the core reset tree off the handshake logic.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bus_wait <= 1'b1;
    end else if (bus_reset_core) begin
      bus_wait <= 1'b0;
    end
  end

  assign handshake_reset_core = bus_reset_core | bus_wait;

  always_ff @(posedge core_clk) begin
    core_ready <= ~handshake_reset_core;
  end

  // request into the core
  logic        request_sync;
  logic        request_seen;
  logic        pending;
  logic [3:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;

  tsc_sync #(.WIDTH(1), .STAGES(4)) u_sync_req (
    .clk(core_clk),
    .rst(handshake_reset_core),
    .d  (request_toggle),
    .q  (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (handshake_reset_core) begin
      request_seen <= 1'b0;
      pending <= 1'b0;
    end else begin
      request_seen <= request_sync;
      pending <= request_sync ^ request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_sync ^ request_seen) begin
      access_address <= request_address;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  // access decode, registered; the access takes effect and is answered one cycle later
  logic        kernel_access;
  logic        write_allowed;
  logic        respond;
  logic        refused;
  logic [12:0] read_select;
  logic        write_ctrl;
  logic        write_threshold;
  logic [3:0]  clear_counter;
  logic        write_index;
  logic [3:0]  write_kernel;

  assign kernel_access = access_address >= KERNEL_INDEX;
  assign write_allowed = pending & access_write & (~kernel_access | idle);

  function automatic logic written(input logic [3:0] address);
    return write_allowed && access_address == address;
  endfunction

  always_ff @(posedge core_clk) begin
    if (handshake_reset_core) begin
      respond <= 1'b0;
    end else begin
      respond <= pending;
    end
  end

  always_ff @(posedge core_clk) begin
    refused <= access_write & kernel_access & ~idle;
    for (int address = 0; address < 13; address++) begin
      read_select[address] <= ~access_write && access_address == 4'(address);
    end
    write_ctrl <= written(CTRL);
    write_threshold <= written(PILOT_THRESHOLD);
    for (int counter = 0; counter < 4; counter++) begin
      clear_counter[counter] <= written(DROP_COUNT + 4'(counter));
    end
    write_index <= written(KERNEL_INDEX);
    for (int word = 0; word < 4; word++) begin
      write_kernel[word] <= written(KERNEL_DATA0 + 4'(word));
    end
  end

  // event inputs registered for timing
  logic       drop_event_q;
  logic       abort_event_q;
  logic       skip_event_q;
  logic [2:0] lane_error_sum;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_event_q <= 1'b0;
      abort_event_q <= 1'b0;
      skip_event_q <= 1'b0;
      lane_error_sum <= '0;
    end else begin
      drop_event_q <= drop_event;
      abort_event_q <= abort_event;
      skip_event_q <= skip_event;
      lane_error_sum <= 3'(lane_error[0]) + 3'(lane_error[1]) + 3'(lane_error[2]) + 3'(lane_error[3]);
    end
  end

  // registers
  logic [15:0] drop_count;
  logic [15:0] abort_count;
  logic [15:0] skip_count;
  logic [15:0] lane_error_count;
  logic [7:0]  kernel_index;
  logic [31:0] kernel_data [4];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable <= 1'b0;
      pilot_threshold <= 18'd16;
      drop_count <= '0;
      abort_count <= '0;
      skip_count <= '0;
      lane_error_count <= '0;
      kernel_index <= '0;
      kernel_data[0] <= '0;
      kernel_data[1] <= '0;
      kernel_data[2] <= '0;
      kernel_data[3] <= '0;
      kt_write <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= access_data[0];
      end
      if (write_threshold) begin
        pilot_threshold <= access_data[17:0];
      end

      drop_count <= clear_counter[0] ? 16'd0 : drop_count + 16'(drop_event_q);
      abort_count <= clear_counter[1] ? 16'd0 : abort_count + 16'(abort_event_q);
      skip_count <= clear_counter[2] ? 16'd0 : skip_count + 16'(skip_event_q);
      lane_error_count <= clear_counter[3] ? 16'd0 : lane_error_count + 16'(lane_error_sum);

      kt_write <= write_kernel[3];
      if (kt_write) begin
        kernel_index <= kernel_index + 8'd1;
      end else if (write_index) begin
        kernel_index <= access_data[7:0];
      end
      for (int word = 0; word < 4; word++) begin
        if (write_kernel[word]) begin
          kernel_data[word] <= access_data;
        end
      end
    end
  end

  assign kt_addr = kernel_index;
  assign kt_data = {kernel_data[3], kernel_data[2], kernel_data[1], kernel_data[0]};

  // response
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    read_value[0] = (read_select[CTRL] & enable) | (read_select[STATUS] & idle);
    read_value = read_value | ({32{read_select[PILOT_THRESHOLD]}} & 32'(pilot_threshold));
    read_value = read_value | ({32{read_select[RATE]}} & {{15{rate[16]}}, rate});
    read_value = read_value | ({32{read_select[DROP_COUNT]}} & 32'(drop_count));
    read_value = read_value | ({32{read_select[ABORT_COUNT]}} & 32'(abort_count));
    read_value = read_value | ({32{read_select[SKIP_COUNT]}} & 32'(skip_count));
    read_value = read_value | ({32{read_select[LANE_ERROR_COUNT]}} & 32'(lane_error_count));
    read_value = read_value | ({32{read_select[KERNEL_INDEX]}} & 32'(kernel_index));
    read_value = read_value | ({32{read_select[KERNEL_DATA0]}} & kernel_data[0]);
    read_value = read_value | ({32{read_select[KERNEL_DATA1]}} & kernel_data[1]);
    read_value = read_value | ({32{read_select[KERNEL_DATA2]}} & kernel_data[2]);
    read_value = read_value | ({32{read_select[KERNEL_DATA3]}} & kernel_data[3]);
  end

  // response data needs no reset: the bus side takes it only after the acknowledge
  always_ff @(posedge core_clk) begin
    if (handshake_reset_core) begin
      ack_toggle <= 1'b0;
      response_error <= 1'b0;
    end else if (respond) begin
      ack_toggle <= ~ack_toggle;
      response_error <= refused;
    end
  end

  always_ff @(posedge core_clk) begin
    if (respond) begin
      response_data <= read_value;
    end
  end

endmodule
