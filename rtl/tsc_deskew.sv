module tsc_deskew
  import tsc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_marker,
  input  logic [255:0] head_data,
  output logic [3:0]   head_pop,
  input  logic [3:0]   lane_reset,
  input  logic [3:0]   lane_error,

  input  logic         enable,

  output logic         sym_start,
  output logic         sym_first,
  output logic [15:0]  sym_count,
  output logic [11:0]  sym_window,
  output logic         word_valid,
  output logic [10:0]  word_index,
  output logic [63:0]  word_data,
  output logic         sym_abort,
  output logic         busy
);

  typedef enum logic [1:0] {
    ALIGN = 2'b00,
    DELAY = 2'b01,
    READ  = 2'b10
  } deskew_state_t;

  deskew_state_t state;
  logic [10:0]   step;
  logic [10:0]   step_next;
  logic          at_limit;
  logic          restart;

  // marker comparison
  logic [15:0] head_count [4];
  logic [3:0]  marker_at_head;
  logic [3:0]  seen;
  logic [3:0]  present;
  logic [3:0]  older_than [4];
  logic        counts_equal;
  logic [3:0]  older;
  logic        aligned;
  logic        timeout;
  logic        accept;

  assign marker_at_head = head_valid & head_marker;

  for (genvar lane = 0; lane < 4; lane++) begin : g_count
    assign head_count[lane] = head_data[64*lane +: 16];
  end

  // The comparisons are registered to keep them off the pop path. A marker therefore takes
  // part in alignment from its second cycle at the head, when the registered results hold it.
  // Each pair is compared as two bytes, and the low byte's borrow selects the result in the
  // next cycle, to halve the carry chain.
  for (genvar lane = 0; lane < 4; lane++) begin : g_pair
    for (genvar other = lane + 1; other < 4; other++) begin : g_other
      logic [7:0] high_ahead;
      logic [7:0] high_ahead_less;
      logic       low_equal;
      logic       borrow;
      logic       other_newer_borrow;
      logic       other_newer;
      logic       lane_newer;

      assign high_ahead = head_count[other][15:8] - head_count[lane][15:8];
      assign high_ahead_less = head_count[other][15:8] - head_count[lane][15:8] - 8'd1;
      assign low_equal = head_count[other][7:0] == head_count[lane][7:0];

      always_ff @(posedge core_clk) begin
        borrow <= head_count[other][7:0] < head_count[lane][7:0];
        other_newer_borrow <= high_ahead_less < 8'h80;
        other_newer <= ~high_ahead[7] & ~(low_equal & high_ahead == 8'h00);
        lane_newer <= high_ahead[7] & ~(low_equal & high_ahead == 8'h80);
      end

      assign older_than[lane][other] = borrow ? other_newer_borrow : other_newer;
      assign older_than[other][lane] = borrow ? ~other_newer_borrow : lane_newer;
    end
    assign older_than[lane][lane] = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    counts_equal <= head_count[0] == head_count[1] && head_count[0] == head_count[2]
                 && head_count[0] == head_count[3];
  end

  // A marker that stays at the head is still there in the next cycle unless its lane is reset,
  // so the registered flag alone marks it present.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      seen <= '0;
    end else begin
      seen <= marker_at_head & ~head_pop & ~lane_reset;
    end
  end

  assign present = seen;

  for (genvar lane = 0; lane < 4; lane++) begin : g_older
    assign older[lane] = |(older_than[lane] & present);
  end

  assign aligned = &present & counts_equal;
  assign timeout = |present & ~aligned & at_limit;
  assign accept = state == ALIGN & aligned & enable;

  // aborts; read_turn is the one-hot lane of word step in Read
  logic [3:0] read_turn;
  logic       abort;

  assign abort = (state != ALIGN & (|lane_reset | |lane_error))
               | |(read_turn & (~head_valid | head_marker));

  // pops
  always_comb begin
    if (state == ALIGN) begin
      head_pop = (head_valid & ~head_marker) | (present & (older | {4{aligned | timeout}}));
    end else begin
      head_pop = read_turn & head_valid & ~head_marker;
    end
  end

  // state
  always_comb begin
    step_next = step + 11'd1;
    case (state)
      ALIGN: begin
        if (accept || !(|present & ~aligned & ~timeout)) begin
          step_next = '0;
        end
      end
      DELAY: begin
        if (abort || step == 11'(DESKEW_START_DELAY - 1)) begin
          step_next = '0;
        end
      end
      default: begin
        if (abort) begin
          step_next = '0;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= ALIGN;
      step <= '0;
      at_limit <= 1'b0;
      read_turn <= '0;
    end else begin
      step <= step_next;
      at_limit <= state == ALIGN & |present & ~aligned & ~timeout & step == 11'(DESKEW_ALIGN_TIMEOUT - 2);

      read_turn <= {read_turn[2:0], read_turn[3]};
      if (abort || (state == READ && step == 11'(SYMBOL_WORDS - 1))) begin
        read_turn <= '0;
      end else if (state == DELAY && step == 11'(DESKEW_START_DELAY - 1)) begin
        read_turn <= 4'b0001;
      end

      case (state)
        ALIGN: begin
          if (accept) begin
            state <= DELAY;
          end
        end
        DELAY: begin
          if (abort) begin
            state <= ALIGN;
          end else if (step == 11'(DESKEW_START_DELAY - 1)) begin
            state <= READ;
          end
        end
        default: begin
          if (abort || step == 11'(SYMBOL_WORDS - 1)) begin
            state <= ALIGN;
          end
        end
      endcase
    end
  end

  // restart flag
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      restart <= 1'b1;
    end else begin
      restart <= ~enable | (restart & ~accept);
    end
  end

  // symbol fields
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sym_first <= 1'b0;
      sym_count <= '0;
      sym_window <= '0;
    end else if (accept) begin
      sym_first <= restart;
      sym_count <= head_count[0];
      sym_window <= head_data[27:16];
    end
  end

  // outputs
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
      sym_start <= 1'b0;
      sym_abort <= 1'b0;
    end else begin
      word_valid <= state == READ & ~abort;
      sym_start <= state == READ & ~abort & step == 11'd0;
      sym_abort <= abort;
    end
  end

  always_ff @(posedge core_clk) begin
    word_index <= step;
    word_data <= head_data[64*step[1:0] +: 64];
  end

  assign busy = state != ALIGN;

endmodule
