module tsc_symbol_buffer
  import tsc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        sym_start,
  input  logic        word_valid,
  input  logic [10:0] word_index,
  input  logic [63:0] word_data,
  input  logic        sym_abort,

  input  logic        fit_done,
  input  logic [27:0] phase_start,
  input  logic [27:0] phase_step,
  input  logic [27:0] shift_start,
  input  logic [27:0] shift_step,

  input  logic        credit_ok,
  output logic        credit_take,
  output logic        drop_event,
  output logic        busy,

  output logic        rd_valid,
  output logic [11:0] rd_index,
  output logic [63:0] rd_data,
  output logic [27:0] rd_phase_start,
  output logic [27:0] rd_phase_step,
  output logic [27:0] rd_shift_start,
  output logic [27:0] rd_shift_step
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] FULL = 2'd3;

  localparam logic [10:0] LAST_WORD = 11'(SYMBOL_WORDS - 1);
  localparam logic [11:0] END_SLOT = 12'(SYMBOL_WORDS);

  logic [1:0] bank_state [2];

  // write side
  logic wp;
  logic storing;
  logic dropping;
  logic start_free;
  logic store_now;
  logic write_word;
  logic last_word;

  assign start_free = bank_state[wp] == FREE;
  assign store_now = sym_start ? start_free : storing;
  assign write_word = word_valid & store_now & ~sym_abort;
  assign last_word = word_valid & ~sym_abort & word_index == LAST_WORD;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wp <= 1'b0;
      storing <= 1'b0;
      dropping <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= last_word & dropping;
      if (sym_abort) begin
        storing <= 1'b0;
        dropping <= 1'b0;
      end else if (last_word) begin
        storing <= 1'b0;
        dropping <= 1'b0;
        wp <= wp ^ store_now;
      end else if (sym_start) begin
        storing <= start_free;
        dropping <= ~start_free;
      end
    end
  end

  // start values of the symbol whose fit is awaited
  logic fit_pending;
  logic fit_stored;
  logic fit_bank;
  logic store_values;

  assign store_values = fit_done & fit_pending & fit_stored;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fit_pending <= 1'b0;
      fit_stored <= 1'b0;
      fit_bank <= 1'b0;
    end else if (last_word) begin
      fit_pending <= 1'b1;
      fit_stored <= store_now;
      fit_bank <= wp;
    end else if (fit_done) begin
      fit_pending <= 1'b0;
    end
  end

  logic [111:0] bank_values [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_values
    logic values_clk;

    tsc_clock_gate u_gate (
      .clk      (core_clk),
      .enable   (store_values & fit_bank == 1'(bank)),
      .scan_en  (scan_en),
      .gated_clk(values_clk)
    );

    logic [111:0] values;

    always_ff @(posedge values_clk) begin
      values <= {phase_start, phase_step, shift_start, shift_step};
    end

    assign bank_values[bank] = values;
  end

  // read issue
  logic        rp;
  logic        read_active;
  logic [11:0] slot;
  logic        issue;
  logic        rp_ready;
  logic        rp_full;
  logic        read_done;

  assign rp_ready = bank_state[rp] == COMPLETE | bank_state[rp] == FULL;
  assign rp_full = bank_state[rp] == FULL | (store_values & fit_bank == rp);

  // slot 0 needs no credit; slot 2 waits for the start values
  always_comb begin
    if (!read_active) begin
      issue = rp_ready;
    end else if (slot == 12'd2) begin
      issue = credit_ok & rp_full;
    end else begin
      issue = credit_ok;
    end
  end

  assign credit_take = issue & read_active;
  assign read_done = credit_take & slot == END_SLOT;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rp <= 1'b0;
      read_active <= 1'b0;
      slot <= '0;
    end else if (issue) begin
      read_active <= ~read_done;
      slot <= read_done ? 12'd0 : slot + 12'd1;
      rp <= rp ^ read_done;
    end
  end

  // bank states
  for (genvar bank = 0; bank < 2; bank++) begin : g_state
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        bank_state[bank] <= FREE;
      end else if (wp == 1'(bank) & (storing | sym_start & start_free) & sym_abort) begin
        bank_state[bank] <= FREE;
      end else if (wp == 1'(bank) & sym_start & start_free) begin
        bank_state[bank] <= WRITING;
      end else if (wp == 1'(bank) & last_word & store_now) begin
        bank_state[bank] <= COMPLETE;
      end else if (store_values & fit_bank == 1'(bank)) begin
        bank_state[bank] <= FULL;
      end else if (read_done & rp == 1'(bank)) begin
        bank_state[bank] <= FREE;
      end
    end
  end

  assign busy = bank_state[0] != FREE | bank_state[1] != FREE | read_active;

  // sram ports, one bank written while the other is read
  logic [63:0] pair_data [2][4];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        write_here;
    logic        read_here;
    logic [7:0]  ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic [7:0]  read_sel;
    logic [63:0] rdata [8];
    logic        wdata_clk;

    assign write_here = write_word & wp == 1'(bank);
    assign read_here = issue & rp == 1'(bank) & ~slot[11];

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        ce <= '0;
        we <= 1'b0;
        read_sel <= '0;
      end else begin
        for (int sram = 0; sram < 8; sram++) begin
          ce[sram] <= write_here & word_index[10:8] == 3'(sram) | read_here & slot[10:8] == 3'(sram);
        end
        we <= write_here;
        read_sel <= ce & ~{8{we}};
      end
    end

    always_ff @(posedge core_clk) begin
      if (write_here) begin
        addr <= word_index[7:0];
      end else if (read_here) begin
        addr <= slot[7:0];
      end
    end

    tsc_clock_gate u_wdata_gate (
      .clk      (core_clk),
      .enable   (write_here),
      .scan_en  (scan_en),
      .gated_clk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= word_data;
    end

    for (genvar sram = 0; sram < 8; sram++) begin : g_sram
      tsc_sram_256x64 u_sram (
        .clk  (core_clk),
        .ce   (ce[sram]),
        .we   (we),
        .addr (addr),
        .wdata(wdata),
        .rdata(rdata[sram])
      );
    end

    // pair registers at the channel mouth, zero unless their pair was read
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      always_ff @(posedge core_clk) begin
        pair_data[bank][pair] <= (rdata[2*pair] & {64{read_sel[2*pair]}}) | (rdata[2*pair+1] & {64{read_sel[2*pair+1]}});
      end
    end
  end

  // read pipeline control: issue, sram, pair, row, bank select
  logic issue_valid;
  logic issue_first;
  logic issue_second;
  logic sram_valid;
  logic sram_first;
  logic sram_second;
  logic pair_valid;
  logic pair_first;
  logic pair_second;
  logic row_valid;
  logic row_first;
  logic row_second;
  logic select_valid;
  logic select_first;
  logic release_1;
  logic release_2;
  logic release_3;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_second <= 1'b0;
      sram_valid <= 1'b0;
      sram_first <= 1'b0;
      sram_second <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_second <= 1'b0;
      release_1 <= 1'b0;
      release_2 <= 1'b0;
      release_3 <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_first <= issue & ~read_active;
      issue_second <= credit_take & slot == 12'd1;
      sram_valid <= issue_valid;
      sram_first <= issue_first;
      sram_second <= issue_second;
      pair_valid <= sram_valid;
      pair_first <= sram_first;
      pair_second <= sram_second;
      release_1 <= credit_take & slot == 12'd2;
      release_2 <= release_1;
      release_3 <= release_2;
    end
  end

  // Slots 0 and 1 are read ahead while the fit runs. Slot 0 waits in the bank select register and slot 1 in
  // the row register until slot 2 reaches the pair registers, so the slots leave without a gap.
  logic row_hold;
  logic select_hold;
  logic next_select_valid;
  logic next_select_first;
  logic next_emit;
  logic next_emit_first;

  assign row_hold = row_second & ~release_3;
  assign select_hold = select_first & ~release_3;
  assign next_select_valid = select_hold ? select_valid : row_valid;
  assign next_select_first = select_hold ? select_first : row_first;
  assign next_emit = next_select_valid & ~(next_select_first & ~release_2);
  assign next_emit_first = next_emit & next_select_first;

  logic [63:0] row_data [2];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_second <= 1'b0;
      select_valid <= 1'b0;
      select_first <= 1'b0;
      rd_valid <= 1'b0;
      rd_index <= '0;
    end else begin
      if (!row_hold) begin
        row_valid <= pair_valid;
        row_first <= pair_first;
        row_second <= pair_second;
      end
      select_valid <= next_select_valid;
      select_first <= next_select_first;
      rd_valid <= next_emit;
      if (next_emit_first) begin
        rd_index <= '0;
      end else if (next_emit) begin
        rd_index <= rd_index + 12'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!row_hold) begin
      row_data[0] <= pair_data[0][0] | pair_data[0][1] | pair_data[0][2] | pair_data[0][3];
      row_data[1] <= pair_data[1][0] | pair_data[1][1] | pair_data[1][2] | pair_data[1][3];
    end
    if (!select_hold) begin
      rd_data <= row_data[0] | row_data[1];
    end
  end

  // start values for the symbol being read, loaded with its slot 0
  logic read_values_clk;

  tsc_clock_gate u_read_values_gate (
    .clk      (core_clk),
    .enable   (next_emit_first),
    .scan_en  (scan_en),
    .gated_clk(read_values_clk)
  );

  always_ff @(posedge read_values_clk) begin
    {rd_phase_start, rd_phase_step, rd_shift_start, rd_shift_step} <= bank_values[rp];
  end

endmodule
