module tsc_output_queue (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_rst_early,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,

  output logic        credit_ok,
  input  logic        credit_take,

  output logic [63:0] eq_data,
  output logic        eq_valid,
  input  logic        eq_ready,
  output logic        empty
);

  // 24 entries cover the credit loop of about 20 cycles, so a symbol still leaves in 2,048 cycles
  localparam int DEPTH = 24;

  // storage, one clock gate per entry
  logic [4:0]  write_pointer;
  logic [63:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    tsc_clock_gate u_gate (
      .clk      (core_clk),
      .enable   (in_valid & write_pointer == 5'(index)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign entry[index] = word;
  end

  // prefetch register, refilled from the entry under the one-hot read select
  logic [DEPTH-1:0] read_select;
  logic [5:0]       stored;
  logic             stored_any;
  logic [63:0]      next_data;
  logic             next_valid;
  logic             accept;
  logic             fetch;
  logic [63:0]      read_word;

  assign stored_any = stored != 6'd0;
  // The prefetch register hands its word on whenever the skid register is free, which is a
  // registered condition, so eq_ready reaches only the east and skid registers.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        drain;

  assign accept = next_valid & ~skid_valid;
  assign drain = ~eq_valid | eq_ready;
  assign fetch = stored_any & (~next_valid | accept);

  always_comb begin
    read_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      read_word = read_word | (entry[index] & {64{read_select[index]}});
    end
  end

  // both count updates formed ahead, picked by fetch
  logic [5:0] stored_kept;
  logic [5:0] stored_fetched;

  assign stored_kept = stored + 6'(in_valid);
  assign stored_fetched = stored + 6'(in_valid) - 6'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      stored <= '0;
      next_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer == 5'(DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
      end
      stored <= fetch ? stored_fetched : stored_kept;
      if (fetch) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      next_valid <= fetch | next_valid & ~accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch) begin
      next_data <= read_word;
    end
  end

  // east and skid registers; eq_valid leaves reset one cycle ahead of the rest of the core
  always_ff @(posedge core_clk) begin
    if (core_rst_early | core_rst) begin
      eq_valid <= 1'b0;
    end else if (drain) begin
      eq_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~drain;
    end else begin
      skid_valid <= accept & ~drain;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      skid_data <= next_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain) begin
      eq_data <= skid_valid ? skid_data : next_data;
    end
  end

  // Credits count the entries neither stored nor in flight, and return when a word leaves the entries.
  // credit_ok assumes a credit is taken in the current cycle, so it is registered without waiting for
  // credit_take.
  logic [5:0] credits;
  logic [5:0] credits_kept;
  logic [5:0] credits_fetched;

  assign credits_kept = credits - 6'(credit_take);
  assign credits_fetched = credits - 6'(credit_take) + 6'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credits <= 6'(DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credits <= fetch ? credits_fetched : credits_kept;
      credit_ok <= fetch ? credits != 6'd0 : credits > 6'd1;
    end
  end

  assign empty = credits == 6'(DEPTH) & ~next_valid & ~skid_valid & ~eq_valid;

endmodule
