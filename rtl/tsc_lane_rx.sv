module tsc_lane_rx
  import tsc_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  output logic        head_valid,
  output logic        head_marker,
  output logic [63:0] head_data,
  input  logic        head_pop,
  output logic        lane_reset,
  output logic        lane_error
);

  typedef enum logic [1:0] {
    SEARCH,
    PAYLOAD,
    SKIP
  } detect_state_t;

  // lane side resets
  logic core_reset_rx;
  logic rx_reset_q;
  logic input_reset;
  logic write_reset;

  tsc_sync #(.WIDTH(1), .STAGES(2)) u_sync_core_rst (
    .clk(rx_clk),
    .rst(1'b0),
    .d  (core_rst),
    .q  (core_reset_rx)
  );

  always_ff @(posedge rx_clk) begin
    rx_reset_q <= ~rx_rst_n;
  end

  // The write side clears one cycle after the pin so that the forwarded copy of rx_reset_q
  // reaches the read side before the cleared write pointer does.
  assign input_reset = ~rx_rst_n | core_reset_rx;
  assign write_reset = rx_reset_q | core_reset_rx;

  // input register
  logic        in_valid;
  logic [63:0] in_data;

  always_ff @(posedge rx_clk) begin
    if (input_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
    in_data <= rx_data;
  end

  // marker detector
  detect_state_t detect_state;
  logic [8:0]    payload_count;
  logic [4:0]    write_bin;
  logic [4:0]    write_gray;
  logic [4:0]    write_bin_next;
  logic [4:0]    read_gray_rx;
  logic [4:0]    read_gray;
  logic          error_toggle;
  logic          is_marker;
  logic          full;
  logic          need_write;
  logic          write_entry;

  tsc_sync #(.WIDTH(5), .STAGES(2)) u_sync_rptr (
    .clk(rx_clk),
    .rst(write_reset),
    .d  (read_gray),
    .q  (read_gray_rx)
  );

  assign is_marker = in_data[63:28] == MARKER_PATTERN;
  assign full = write_gray == {~read_gray_rx[4:3], read_gray_rx[2:0]};
  assign need_write = in_valid & ((detect_state == SEARCH & is_marker) | detect_state == PAYLOAD);
  assign write_entry = need_write & ~full;
  assign write_bin_next = write_bin + 5'd1;

  always_ff @(posedge rx_clk) begin
    if (write_reset) begin
      detect_state <= SEARCH;
      payload_count <= '0;
      write_bin <= '0;
      write_gray <= '0;
      error_toggle <= 1'b0;
    end else begin
      if (write_entry) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end

      if (need_write & full) begin
        error_toggle <= ~error_toggle;
      end

      case (detect_state)
        SEARCH: begin
          payload_count <= '0;
          if (write_entry) begin
            detect_state <= PAYLOAD;
          end else if (in_valid) begin
            detect_state <= SKIP;
          end
        end
        PAYLOAD: begin
          if (in_valid) begin
            payload_count <= payload_count + 9'd1;
            if (full) begin
              detect_state <= SKIP;
            end else if (payload_count == 9'(LANE_PAYLOAD_WORDS - 1)) begin
              detect_state <= SEARCH;
            end
          end
        end
        default: begin
          if (!in_valid) begin
            detect_state <= SEARCH;
          end
        end
      endcase
    end
  end

  // storage, one clock gate per entry
  wire [64:0]  storage [16];
  wire [15:0]  entry_clk;
  logic [15:0] entry_write;

  assign entry_write = 16'(write_entry) << write_bin[3:0];

  for (genvar slot = 0; slot < 16; slot++) begin : g_entry
    logic [64:0] word_q;

    tsc_clock_gate u_entry_gate (
      .clk      (rx_clk),
      .enable   (entry_write[slot]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      word_q <= {detect_state == SEARCH, in_data};
    end

    assign storage[slot] = word_q;
  end

  // read side resets
  logic lane_reset_core;
  logic read_reset;

  tsc_sync #(.WIDTH(1), .STAGES(2)) u_sync_lane_rst (
    .clk(core_clk),
    .rst(1'b0),
    .d  (rx_reset_q),
    .q  (lane_reset_core)
  );

  // Deskew is itself held by the core reset, so it is told only of the lane's own reset and
  // the core reset tree stays off its abort logic.
  assign read_reset = core_rst | lane_reset_core;
  assign lane_reset = lane_reset_core;

  // head register
  logic [4:0] write_gray_core;
  logic [4:0]  read_bin;
  logic [4:0]  read_bin_next;
  logic [15:0] read_select;
  logic [64:0] head_entry;
  logic        available;
  logic        take;

  tsc_sync #(.WIDTH(5), .STAGES(2)) u_sync_wptr (
    .clk(core_clk),
    .rst(read_reset),
    .d  (write_gray),
    .q  (write_gray_core)
  );

  assign available = read_gray != write_gray_core;
  assign take = available & (~head_valid | head_pop);
  assign read_bin_next = read_bin + 5'd1;

  // one-hot read select keeps the wide multiplexer shallow
  always_comb begin
    head_entry = '0;
    for (int index = 0; index < 16; index++) begin
      head_entry = head_entry | ({65{read_select[index]}} & storage[index]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_bin <= '0;
      read_gray <= '0;
      read_select <= 16'd1;
      head_valid <= 1'b0;
      head_marker <= 1'b0;
    end else if (take) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      read_select <= {read_select[14:0], read_select[15]};
      head_valid <= 1'b1;
      head_marker <= head_entry[64];
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      head_data <= head_entry[63:0];
    end
  end

  // overflow report
  logic error_sync;
  logic error_seen;

  tsc_sync #(.WIDTH(1), .STAGES(2)) u_sync_error (
    .clk(core_clk),
    .rst(read_reset),
    .d  (error_toggle),
    .q  (error_sync)
  );

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      error_seen <= 1'b0;
      lane_error <= 1'b0;
    end else begin
      error_seen <= error_sync;
      lane_error <= error_sync ^ error_seen;
    end
  end

endmodule
