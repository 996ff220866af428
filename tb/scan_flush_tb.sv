`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 24;
  localparam int STREAM_LIMIT = 4096;
  localparam int MARGIN = 64;

  // shift mode: one 100 MHz test clock on every clock port
  logic        test_clk = 1'b0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;
  wire  [63:0] eq_data;
  wire         eq_valid;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  always #5 test_clk = ~test_clk;

  tsc dut (
    .core_clk  (test_clk),
    .core_rst_n(1'b0),
    .rx_clk0   (test_clk),
    .rx_clk1   (test_clk),
    .rx_clk2   (test_clk),
    .rx_clk3   (test_clk),
    .rx_rst_n0 (1'b0),
    .rx_rst_n1 (1'b0),
    .rx_rst_n2 (1'b0),
    .rx_rst_n3 (1'b0),
    .rx_data0  (64'd0),
    .rx_data1  (64'd0),
    .rx_data2  (64'd0),
    .rx_data3  (64'd0),
    .rx_valid0 (1'b0),
    .rx_valid1 (1'b0),
    .rx_valid2 (1'b0),
    .rx_valid3 (1'b0),
    .eq_data   (eq_data),
    .eq_valid  (eq_valid),
    .eq_ready  (1'b0),
    .hclk      (test_clk),
    .hresetn   (1'b0),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int           length [CHAINS];
  int           parity [CHAINS];
  logic [127:0] domain [CHAINS];
  bit           sent [CHAINS][STREAM_LIMIT];
  logic         seen [CHAINS][STREAM_LIMIT];
  logic [14:0]  prbs [CHAINS];

  // first lag at which the output repeats the input over the whole stream, times two plus the polarity
  function automatic int measured_lag(input int chain, input int total);
    int found;
    bit match;
    found = 0;
    for (int lag = 1; lag + 16 <= total && found == 0; lag++) begin
      for (int inverted = 0; inverted < 2 && found == 0; inverted++) begin
        match = 1'b1;
        for (int cycle = lag; cycle <= total && match; cycle++) begin
          match = seen[chain][cycle] === (sent[chain][cycle - lag] ^ inverted[0]);
        end
        if (match) found = 2 * lag + inverted;
      end
    end
    return found;
  endfunction

  string chain_file;
  int    file;
  int    fields;
  int    index;
  int    unchained;
  int    longest;
  int    total;
  int    flops;
  int    failures;
  int    unknown;
  int    wrong;
  int    lag;
  bit    pass;
  string measured;
  string result;

  initial begin
    // chain lengths and inversions traced in the database
    if (!$value$plusargs("chains=%s", chain_file)) chain_file = "build/sims/scan_chains.txt";
    file = $fopen(chain_file, "r");
    if (file == 0) $fatal(1, "SCAN FLUSH FAIL: cannot open %0s", chain_file);
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(file, "%d %d %d %s\n", index, length[chain], parity[chain], domain[chain]);
      if (fields != 4 || index != chain) $fatal(1, "SCAN FLUSH FAIL: %0s line %0d unreadable", chain_file, chain + 1);
      if (length[chain] > longest) longest = length[chain];
      flops += length[chain];
    end
    fields = $fscanf(file, "unchained %d", unchained);
    if (fields != 1) $fatal(1, "SCAN FLUSH FAIL: %0s has no unchained count", chain_file);
    $fclose(file);
    total = longest + MARGIN;
    if (total >= STREAM_LIMIT) $fatal(1, "SCAN FLUSH FAIL: chains longer than %0d", STREAM_LIMIT - MARGIN);

    // a different PRBS15 stream per chain
    for (int chain = 0; chain < CHAINS; chain++) prbs[chain] = 15'(chain * 1237 + 1);

    // sample every output, then present the next bit for the coming rising edge
    for (int cycle = 0; cycle <= total; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < total) begin
          prbs[chain] = {prbs[chain][13:0], prbs[chain][14] ^ prbs[chain][13]};
          sent[chain][cycle] = prbs[chain][0];
          scan_in[chain] = prbs[chain][0];
        end
      end
    end

    // the output after exactly the chain length, known from then on
    failures = 0;
    $display("chain  domain    length  parity  measured  unknown  wrong  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong = 0;
      lag = measured_lag(chain, total);
      if (length[chain] > 0) begin
        for (int cycle = length[chain]; cycle <= total; cycle++) begin
          // Icarus reports every element of a two-dimensional array as unknown to $isunknown
          if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) unknown++;
          else if (seen[chain][cycle] != (sent[chain][cycle - length[chain]] ^ parity[chain][0])) wrong++;
        end
      end
      pass = length[chain] > 0 && unknown == 0 && wrong == 0;
      if (!pass) failures++;
      measured = "none";
      if (lag > 0) measured = $sformatf("%0d%0s", lag / 2, lag % 2 ? " inv" : "");
      result = "PASS";
      if (!pass) result = length[chain] > 0 ? "FAIL" : "FAIL not traced";
      $display("%5d  %-8s  %6d  %6s  %8s  %7d  %5d  %0s", chain, domain[chain], length[chain],
               parity[chain] ? "odd" : "even", measured, unknown, wrong, result);
    end
    if (unchained > 0) $display("%0d flops are outside the chains", unchained);

    if (failures == 0 && unchained == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, total);
      $finish;
    end
    $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains, %0d flops outside the chains", failures, CHAINS, unchained);
  end

endmodule
