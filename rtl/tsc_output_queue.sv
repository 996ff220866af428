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

  localparam int DEPTH = 32;

  // storage, one clock gate per entry
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  stored;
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

  // east register
  logic load;

  assign load = stored != 6'd0 & (~eq_valid | eq_ready);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(in_valid);
      read_pointer <= read_pointer + 5'(load);
      stored <= stored + 6'(in_valid) - 6'(load);
    end
  end

  // eq_valid leaves reset one cycle ahead of the rest of the core
  always_ff @(posedge core_clk) begin
    if (core_rst_early | core_rst) begin
      eq_valid <= 1'b0;
    end else if (load) begin
      eq_valid <= 1'b1;
    end else if (eq_ready) begin
      eq_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      eq_data <= entry[read_pointer];
    end
  end

  // Credits count the entries neither stored nor in flight. credit_ok assumes a credit is taken in the
  // current cycle, so it is registered without waiting for credit_take.
  logic [5:0] credits;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credits <= 6'(DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits - 6'(credit_take) + 6'(load);
      credit_ok <= load ? credits != 6'd0 : credits > 6'd1;
    end
  end

  assign empty = credits == 6'(DEPTH) & ~eq_valid;

endmodule
