`timescale 1ns / 1ps

module tsc_tb;

  localparam int MAX_SYMBOLS = 20;
  localparam int MAX_EXPECTED = 16;
  localparam int MAX_SCRIPT = 2048;
  localparam int MAX_LANE_RESETS = 16;
  localparam longint PERIOD = 544;
  localparam logic [63:0] MAGIC = 64'h7473635F63617365;
  localparam logic [63:0] GOLDEN = 64'h9E3779B97F4A7C15;

  localparam logic [7:0] OP_WAIT_SYM = 8'h01;
  localparam logic [7:0] OP_WAIT_HCLK = 8'h02;
  localparam logic [7:0] OP_WAIT_CORE = 8'h03;
  localparam logic [7:0] OP_WAIT_OUTPUT = 8'h04;
  localparam logic [7:0] OP_AHB = 8'h10;
  localparam logic [7:0] OP_POLL = 8'h11;
  localparam logic [7:0] OP_JOIN = 8'h12;
  localparam logic [7:0] OP_HREADY_PROBE = 8'h13;
  localparam logic [7:0] OP_IDLE_RUN = 8'h14;
  localparam logic [7:0] OP_START = 8'h20;
  localparam logic [7:0] OP_LANE_RESET = 8'h21;
  localparam logic [7:0] OP_CORE_RESET = 8'h22;
  localparam logic [7:0] OP_AHB_RESET = 8'h23;
  localparam logic [7:0] OP_ALL_RESET = 8'h24;
  localparam logic [7:0] OP_LANE_SLIP = 8'h25;
  localparam logic [7:0] OP_LANE_GAP = 8'h26;
  localparam logic [7:0] OP_LANE_WORD = 8'h27;
  localparam logic [7:0] OP_MARKER_BURST = 8'h28;
  localparam logic [7:0] OP_SYMBOL_LEAD = 8'h29;
  localparam logic [7:0] OP_READY = 8'h30;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;
  localparam int RESP_ANY = 3;
  localparam int RESP_ABANDONED = 4;
  localparam int RESP_TIMEOUT = 5;

  // run files
  string test_name;
  string folder;
  logic [63:0] config_words [32];
  logic [63:0] script [MAX_SCRIPT];
  logic [63:0] markers [4 * MAX_SYMBOLS];
  logic [63:0] symbol_words [MAX_SYMBOLS * 2048];
  logic [31:0] pilot_words [MAX_SYMBOLS * 256];
  logic [31:0] order [MAX_EXPECTED];
  logic [63:0] expected_words [MAX_EXPECTED * 2048];

  int symbol_total;
  int expected_total;
  bit random_payload;
  logic [63:0] word_seed;
  bit figure_latency;
  bit figure_output;
  bit figure_lost;
  bit figure_deskew;
  bit minimum_reset;

  // clocks
  real core_period;
  real lane_period;
  real hclk_period = 4.0;
  real hclk_drive = 1.0;
  real core_drive = 0.1;
  real lane_skew [4];
  real lane_wander [4];
  real lane_drive [4];
  real wander_period;
  bit  wander_anchored;
  longint wander_phase;

  // dut ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  rx_clk = '0;
  logic [3:0]  rx_rst_n = '0;
  logic [63:0] rx_data [4];
  logic [3:0]  rx_valid = '0;
  logic [63:0] eq_data;
  logic        eq_valid;
  logic        eq_ready = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        hready_low = 1'b0;
  logic [23:0] scan_out;

  assign hready = hreadyout & ~hready_low;

  `include "tb/tsc_dut.svh"

  // failures
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("[%0t] ERROR %s", $time, message);
  endfunction

  task automatic wait_until(real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  function automatic logic [63:0] splitmix(logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] payload_word(int symbol, int word);
    logic [63:0] value;
    if (!random_payload) return symbol_words[symbol * 2048 + word];
    value = splitmix(word_seed + 64'(longint'(symbol) * 2048 + longint'(word) + 1) * GOLDEN);
    if (word % 8 == 4) value[31:0] = pilot_words[symbol * 256 + word / 8];
    return value;
  endfunction

  // core clock, absolute edge times so that the average period is exact
  initial begin
    longint edge_count;
    edge_count = 0;
    #0.001;
    forever begin
      wait_until(0.5 + edge_count * core_period / 2.0);
      core_clk = ~core_clk;
      edge_count++;
    end
  end

  initial begin
    longint edge_count;
    edge_count = 0;
    #0.001;
    forever begin
      wait_until(0.77 + edge_count * hclk_period / 2.0);
      hclk = ~hclk;
      edge_count++;
    end
  end

  // lanes
  bit      lanes_started = 0;
  longint  stream_origin = 0;
  longint  lane_cycle [4];
  int      lane_reset_cycles = 8;
  longint  reset_start [4][MAX_LANE_RESETS];
  int      reset_length [4][MAX_LANE_RESETS];
  int      reset_count [4];
  longint  forced_reset_start [4];
  int      forced_reset_length [4];
  real     marker_time [MAX_SYMBOLS][4];
  real     pilot_write_time [MAX_SYMBOLS];
  int      symbol_lead [MAX_SYMBOLS];
  int      gap_symbol [4][8];
  int      gap_position [4][8];
  int      gap_length [4][8];
  int      gap_count [4];
  int      slip_lane = -1;
  longint  slip_start = 0;
  real     slip_words = 0.0;
  real     slip_fast = 1.0;
  real     slip_slow = 1.0;
  logic [63:0] idle_noise [4];
  longint  extra_cycle [4][8];
  logic [63:0] extra_word [4][8];
  int      extra_count [4];
  int      burst_count = 0;
  longint  burst_start = 0;
  int      burst_period = 1;
  int      burst_reset_offset = 0;
  int      burst_reset_length = 0;
  logic [63:0] burst_word = '0;

  // a slipping lane runs ahead by slip_words over slip_fast cycles, then falls back over slip_slow cycles
  function automatic real lane_edge(int lane, longint n);
    real phase;
    real ramp;
    real slip;
    real k;
    phase = real'(n) / wander_period;
    ramp = 2.0 * (phase - $floor(phase)) - 1.0;
    if (ramp < 0.0) ramp = -ramp;
    slip = 0.0;
    if (lane == slip_lane && lanes_started) begin
      k = real'(n - stream_origin - slip_start);
      if (k >= 0.0 && k < slip_fast) slip = slip_words * k / slip_fast;
      else if (k >= slip_fast && k < slip_fast + slip_slow) slip = slip_words * (1.0 - (k - slip_fast) / slip_slow);
    end
    return 1.3 + lane_skew[lane] + (real'(n) - slip) * lane_period + lane_wander[lane] * (1.0 - ramp);
  endfunction

  function automatic real stream_time(int symbol, int offset);
    real cycles;
    cycles = real'(stream_origin) + real'(symbol) * PERIOD + real'(offset);
    return 1.3 + cycles * lane_period;
  endfunction

  // Burst markers are placed in time, not in lane cycles: each lane sends iteration j's marker at
  // its edge nearest to the common time of j, so that skew and wander never split a set.
  function automatic real distance(real a, real b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic real burst_time(int j);
    return 1.3 + (real'(stream_origin + burst_start) + real'(j) * real'(burst_period)) * lane_period;
  endfunction

  function automatic longint burst_marker(int lane, int j);
    real target;
    longint nearest;
    longint best;
    target = burst_time(j);
    nearest = longint'($floor((target - 1.3 - lane_skew[lane]) / lane_period + 0.5));
    best = nearest - 3;
    for (longint n = nearest - 2; n <= nearest + 3; n++) begin
      if (distance(lane_edge(lane, n), target) < distance(lane_edge(lane, best), target)) best = n;
    end
    return best;
  endfunction

  // lane cycles since this lane's latest burst marker, or -1 outside the burst
  function automatic int burst_offset(int lane, longint n);
    int estimate;
    longint first;
    if (burst_count == 0 || !lanes_started) return -1;
    estimate = int'($floor((lane_edge(lane, n) - burst_time(0)) / (real'(burst_period) * lane_period)));
    for (int j = estimate + 1; j >= estimate - 1; j--) begin
      if (j >= 0 && j < burst_count) begin
        first = burst_marker(lane, j);
        if (n >= first) return n - first < longint'(burst_period) + 2 ? int'(n - first) : -1;
      end
    end
    return -1;
  endfunction

  function automatic bit lane_in_reset(int lane, longint n);
    longint k;
    int offset;
    if (n < longint'(lane_reset_cycles)) return 1;
    if (n >= forced_reset_start[lane] && n < forced_reset_start[lane] + longint'(forced_reset_length[lane])) return 1;
    if (!lanes_started) return 0;
    offset = burst_offset(lane, n);
    if (offset >= burst_reset_offset && offset < burst_reset_offset + burst_reset_length) return 1;
    k = n - stream_origin;
    for (int i = 0; i < reset_count[lane]; i++) begin
      if (k >= reset_start[lane][i] && k < reset_start[lane][i] + longint'(reset_length[lane][i])) return 1;
    end
    return 0;
  endfunction

  task automatic drive_lane(int lane, longint n);
    longint k;
    int symbol;
    int slot;
    rx_rst_n[lane] = ~lane_in_reset(lane, n);
    idle_noise[lane] = splitmix(idle_noise[lane] + GOLDEN);
    rx_valid[lane] = 1'b0;
    rx_data[lane] = idle_noise[lane];
    if (!lanes_started) return;
    k = n - stream_origin;
    for (int i = 0; i < extra_count[lane]; i++) begin
      if (k == extra_cycle[lane][i]) begin
        rx_valid[lane] = 1'b1;
        rx_data[lane] = extra_word[lane][i];
        return;
      end
    end
    if (burst_offset(lane, n) == 0) begin
      rx_valid[lane] = 1'b1;
      rx_data[lane] = burst_word;
      return;
    end
    if (k < 0 || k >= longint'(symbol_total) * PERIOD) return;
    symbol = int'(k / PERIOD);
    slot = int'(k % PERIOD) + symbol_lead[symbol];

    // a symbol that leads the grid starts within the idle cycles of the one before
    if (symbol + 1 < symbol_total && k % PERIOD >= PERIOD - longint'(symbol_lead[symbol + 1])) begin
      symbol++;
      slot = int'(k % PERIOD - PERIOD) + symbol_lead[symbol];
    end

    if (slot == 0) begin
      rx_valid[lane] = 1'b1;
      rx_data[lane] = markers[4 * symbol + lane];
      marker_time[symbol][lane] = lane_edge(lane, n);
    end else begin
      slot = slot - 1;
      for (int i = 0; i < gap_count[lane]; i++) begin
        if (gap_symbol[lane][i] == symbol && slot >= gap_position[lane][i]) begin
          if (slot < gap_position[lane][i] + gap_length[lane][i]) return;
          slot = slot - gap_length[lane][i];
        end
      end
      if (slot < 512) begin
        rx_valid[lane] = 1'b1;
        rx_data[lane] = payload_word(symbol, slot * 4 + lane);
      end

      // the input register takes the last pilot at edge n, the FIFO entry and Gray pointer at n + 1
      if (lane == 0 && slot == 511) pilot_write_time[symbol] = lane_edge(lane, n + 1);
    end
  endtask

  task automatic lane_process(int lane);
    longint n;
    real edge_time;
    n = 0;
    drive_lane(lane, 0);
    forever begin
      edge_time = lane_edge(lane, n);
      wait_until(edge_time);
      rx_clk[lane] = 1'b1;
      lane_cycle[lane] = n;
      wait_until(edge_time + lane_drive[lane]);
      drive_lane(lane, n + 1);
      wait_until(edge_time + lane_period / 2.0);
      rx_clk[lane] = 1'b0;
      n++;
    end
  endtask

  // east port
  longint cycle = 0;
  bit     east_monitor = 0;
  int     ready_mode = 0;
  logic [15:0] ready_level = '0;
  logic [31:0] ready_state = 32'h1;
  logic   previous_valid = 1'b0;
  logic   previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  logic [2:0] reset_history = 3'b111;
  int     expected_index = 0;
  int     word_index = 0;
  longint words_received = 0;
  longint last_progress = 0;
  int     mismatches = 0;
  int     unexpected = 0;
  longint first_cycle = 0;
  int     max_latency = -1000000;
  int     latency_symbol = -1;
  int     latency_count = 0;
  int     max_output_cycles = 0;
  int     output_count = 0;
  longint pilot_entry [MAX_SYMBOLS];

  initial begin
    forever begin
      @(posedge core_clk);
      #(core_drive);
      case (ready_mode)
        0: eq_ready = 1'b1;
        1: eq_ready = 1'b0;
        default: begin
          ready_state = ready_state ^ (ready_state << 13);
          ready_state = ready_state ^ (ready_state >> 17);
          ready_state = ready_state ^ (ready_state << 5);
          eq_ready = ready_state[15:0] < ready_level;
        end
      endcase
    end
  end

  // the entry shows at the read side when the second synchronizer stage takes lane 0's write pointer, one core
  // edge after the first edge at or after the rx edge that writes it; an edge within 1 ps counts, so it is never late
  function automatic void resolve_pilots();
    for (int s = 0; s < symbol_total; s++) begin
      if (pilot_entry[s] < 0 && pilot_write_time[s] >= 0.0 && $realtime >= pilot_write_time[s] - 0.001) begin
        pilot_entry[s] = cycle + 1;
      end
    end
  endfunction

  function automatic real lane_zero_lead(int symbol);
    real latest;
    latest = marker_time[symbol][0];
    for (int lane = 1; lane < 4; lane++) begin
      if (marker_time[symbol][lane] > latest) latest = marker_time[symbol][lane];
    end
    return (latest - marker_time[symbol][0]) / lane_period;
  endfunction

  function automatic void take_word(logic [63:0] data);
    logic [31:0] entry;
    logic [63:0] expected;
    int symbol;
    int latency;
    int span;
    words_received++;
    last_progress = cycle;
    if (expected_index >= expected_total) begin
      unexpected++;
      if (unexpected <= 3) fail($sformatf("unexpected output word %016x after the last expected symbol", data));
      return;
    end
    entry = order[expected_index];
    symbol = int'(entry[15:0]);
    expected = expected_words[expected_index * 2048 + word_index];
    if (data !== expected) begin
      mismatches++;
      if (mismatches <= 8) begin
        fail($sformatf("symbol %0d word %0d: got %016x, expected %016x", symbol, word_index, data, expected));
      end
    end
    if (word_index == 0) begin
      first_cycle = cycle;
      if (entry[17]) begin
        if (pilot_entry[symbol] < 0 || pilot_entry[symbol] > cycle) begin
          fail($sformatf("symbol %0d left before its last pilot entered the core domain", symbol));
        end else begin
          latency = int'(cycle - pilot_entry[symbol]);
          $display("[%0t] symbol %0d first word, %0d cycles after its last pilot entered, lane 0 ahead by %0.3f words",
                   $time, symbol, latency, lane_zero_lead(symbol));
          latency_count++;
          if (latency > max_latency) begin
            max_latency = latency;
            latency_symbol = symbol;
          end
        end
      end
    end
    if (word_index == 2047) begin
      span = int'(cycle - first_cycle + 1);
      if (entry[17]) begin
        output_count++;
        if (span > max_output_cycles) max_output_cycles = span;
      end
      $display("[%0t] symbol %0d out, %0d cycles", $time, symbol, span);
      expected_index++;
      word_index = 0;
    end else begin
      word_index++;
    end
  endfunction

  function automatic void cut_by_reset();
    if (expected_index >= expected_total) return;
    if (word_index > 0 && !order[expected_index][16]) begin
      fail($sformatf("symbol %0d cut by a core reset", order[expected_index][15:0]));
    end
    while (expected_index < expected_total && order[expected_index][16]) begin
      $display("[%0t] symbol %0d cut by core reset after %0d words", $time, order[expected_index][15:0], word_index);
      expected_index++;
      word_index = 0;
    end
  endfunction

  // reset_history holds core_rst_n as sampled at the last three edges, newest in bit 0
  always @(posedge core_clk) begin
    cycle++;
    resolve_pilots();
    if (east_monitor) begin
      if (reset_history[1] === 1'b0) begin
        if (eq_valid !== 1'b0) fail("eq_valid not low two edges after core_rst_n was sampled low");
      end else begin
        if (eq_valid !== 1'b0 && eq_valid !== 1'b1) fail("eq_valid unknown");
        if (previous_valid === 1'b1 && previous_ready === 1'b0) begin
          if (eq_valid !== 1'b1 || eq_data !== previous_data) fail("eq_data or eq_valid not held while stalled");
        end
        if (eq_valid === 1'b1 && eq_ready === 1'b1) take_word(eq_data);
      end
      if (reset_history[1] === 1'b0 && reset_history[2] === 1'b1) cut_by_reset();
    end
    previous_valid = eq_valid;
    previous_ready = eq_ready;
    previous_data = eq_data;
    reset_history = {reset_history[1:0], core_rst_n};
  end

  // register port
  bit    ahb_monitor = 0;
  bit    read_phase = 0;
  bit    hclk_aligned = 0;
  bit    transfer_busy = 0;
  bit    last_write_okay = 0;
  logic [31:0] last_write_data = '0;
  logic [63:0] forked_command;
  logic [63:0] forked_check;
  int    forked_reset_length;

  always @(posedge hclk) begin
    if (ahb_monitor && !(read_phase && hreadyout === 1'b1 && hresp === 1'b0) && hrdata !== 32'd0) begin
      fail($sformatf("hrdata %08x outside the last cycle of an OKAY read", hrdata));
    end
  end

  // IDLE and BUSY data phases of a selected transfer must end at their first edge with OKAY
  bit     idle_phase = 0;
  int     idle_waits = 0;
  realtime idle_start;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      idle_phase = 0;
    end else begin
      if (idle_phase) begin
        if (hreadyout !== 1'b1) begin
          idle_waits++;
        end else begin
          if (idle_waits > 0 || hresp !== 1'b0) begin
            fail($sformatf("IDLE or BUSY data phase from %0t ended after %0d wait states with %s", idle_start, idle_waits,
                           resp_name(hresp === 1'b0 ? RESP_OKAY : RESP_ERROR)));
          end
          idle_phase = 0;
        end
      end
      if (!idle_phase && hready === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b0) begin
        idle_phase = 1;
        idle_waits = 0;
        idle_start = $realtime;
      end
    end
  end

  task automatic hclk_sync();
    if (!hclk_aligned) begin
      @(posedge hclk);
      #(hclk_drive);
    end
    hclk_aligned = 1;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  // one transfer, started just after an hclk edge
  task automatic ahb_transfer(input logic [2:0] size, input logic write, input logic [1:0] trans, input logic select,
                              input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int resp);
    int waits;
    bit error_cycle;
    read_data = '0;
    waits = 0;
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        #(hclk_drive);
        bus_idle();
        resp = RESP_ABANDONED;
        return;
      end
      if (hready === 1'b1) break;
      waits++;
      if (waits > 400) begin
        #(hclk_drive);
        bus_idle();
        resp = RESP_TIMEOUT;
        return;
      end
    end
    #(hclk_drive);
    bus_idle();
    hwdata = write ? data : 32'd0;
    if (!(select && trans[1])) begin
      @(posedge hclk);
      if (hresetn === 1'b1 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("idle or unselected transfer to %03x not answered OKAY without wait", address));
      end
      #(hclk_drive);
      resp = RESP_OKAY;
      return;
    end
    read_phase = !write;
    error_cycle = 0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        #(hclk_drive);
        read_phase = 0;
        hwdata = '0;
        resp = RESP_ABANDONED;
        return;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_cycle) fail($sformatf("ERROR to %03x without its first cycle", address));
        if (hresp !== 1'b1 && error_cycle) fail($sformatf("ERROR to %03x not completed", address));
        resp = hresp === 1'b1 ? RESP_ERROR : RESP_OKAY;
        read_data = hrdata;
        break;
      end
      if (hresp === 1'b1) error_cycle = 1;
      else if (error_cycle) fail($sformatf("ERROR to %03x withdrawn", address));
      waits++;
      if (waits > 400) begin
        #(hclk_drive);
        read_phase = 0;
        hwdata = '0;
        resp = RESP_TIMEOUT;
        return;
      end
    end
    #(hclk_drive);
    read_phase = 0;
    hwdata = '0;
  endtask

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABANDONED: return "abandoned";
      RESP_TIMEOUT: return "no response";
      default: return "?";
    endcase
  endfunction

  task automatic ahb_operation(logic [63:0] command, logic [63:0] check);
    logic [2:0] size;
    logic write;
    logic [1:0] trans;
    int expect_resp;
    bit compare;
    bit conditional;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] expected;
    int resp;
    size = command[55:53];
    write = command[52];
    trans = command[51:50];
    expect_resp = int'(command[49:48]);
    compare = command[47];
    conditional = command[45];
    address = command[43:32];
    data = command[31:0];
    ahb_transfer(size, write, trans, ~command[44], address, data, read_data, resp);
    if (resp == RESP_TIMEOUT) begin
      fail($sformatf("transfer to %03x hangs", address));
    end else if (resp == RESP_ABANDONED) begin
      if (expect_resp != RESP_ANY) fail($sformatf("transfer to %03x abandoned by hresetn", address));
    end else if (expect_resp == RESP_OKAY || expect_resp == RESP_ERROR) begin
      if (resp != expect_resp) begin
        fail($sformatf("%s %03x ended %s, expected %s", write ? "write" : "read", address, resp_name(resp),
                       resp_name(expect_resp)));
      end
    end
    if (write && trans[1] && !command[44] && resp != RESP_ABANDONED) begin
      last_write_okay = resp == RESP_OKAY;
      last_write_data = data;
    end
    if (compare && resp == RESP_OKAY) begin
      expected = conditional && last_write_okay ? last_write_data : check[31:0];
      if ((read_data & check[63:32]) !== expected) begin
        fail($sformatf("read %03x: got %08x, expected %08x", address, read_data & check[63:32], expected));
      end
    end
  endtask

  task automatic join_transfer();
    int waits;
    if (transfer_busy) begin
      waits = 0;
      while (transfer_busy && waits < 500) begin
        @(posedge hclk);
        waits++;
      end
      if (transfer_busy) fail("forked transfer never ends");
      hclk_aligned = 0;
    end
  endtask

  // resets
  task automatic core_reset(int length);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
  endtask

  task automatic ahb_reset(int length);
    hclk_sync();
    hresetn = 1'b0;
    repeat (length) @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
  endtask

  task automatic lane_reset_now(int lane, int length);
    forced_reset_length[lane] = length;
    forced_reset_start[lane] = lane_cycle[lane] + 2;
    wait_until(lane_edge(lane, forced_reset_start[lane] + longint'(length)) + lane_drive[lane]);
  endtask

  // script
  task automatic run_script();
    int pc;
    logic [63:0] command;
    logic [63:0] check;
    real target;
    int count;
    int resp;
    logic [31:0] read_data;
    pc = 0;
    forever begin
      command = script[pc];
      pc++;
      case (command[63:56])
        OP_WAIT_SYM: begin
          target = stream_time(int'(command[31:16]), int'(command[15:0]));
          if ($realtime > target + 64 * lane_period) begin
            fail($sformatf("script late by %0.0f ns at symbol %0d offset %0d", $realtime - target, command[31:16],
                           command[15:0]));
          end
          wait_until(target);
          hclk_aligned = 0;
        end
        OP_WAIT_HCLK: begin
          hclk_sync();
          repeat (int'(command[31:0])) @(posedge hclk);
          if (command[31:0] != 0) #(hclk_drive);
        end
        OP_WAIT_CORE: begin
          repeat (int'(command[31:0])) @(posedge core_clk);
          hclk_aligned = 0;
        end
        OP_WAIT_OUTPUT: begin
          count = 0;
          while (expected_index < int'(command[15:0]) && count < 20000) begin
            @(posedge core_clk);
            count++;
          end
          hclk_aligned = 0;
        end
        OP_AHB: begin
          check = '0;
          if (command[47]) begin
            check = script[pc];
            pc++;
          end
          join_transfer();
          hclk_sync();
          if (command[46]) begin
            transfer_busy = 1;
            forked_command = command;
            forked_check = check;
            fork
              begin
                ahb_operation(forked_command, forked_check);
                transfer_busy = 0;
              end
            join_none
          end else begin
            ahb_operation(command, check);
          end
        end
        OP_POLL: begin
          check = script[pc];
          pc++;
          count = 0;
          join_transfer();
          forever begin
            hclk_sync();
            ahb_transfer(3'd2, 1'b0, 2'd2, 1'b1, command[43:32], '0, read_data, resp);
            if (resp == RESP_OKAY && (read_data & check[63:32]) == check[31:0]) break;
            count++;
            if (count >= int'(command[31:0])) begin
              fail($sformatf("polling %03x for %08x timed out", command[43:32], check[31:0]));
              break;
            end
          end
        end
        OP_JOIN: join_transfer();
        OP_IDLE_RUN: begin
          join_transfer();
          hclk_sync();
          hsel = 1'b1;
          haddr = command[43:32];
          htrans = command[51:50];
          hwrite = 1'b0;
          hsize = 3'd2;
          repeat (int'(command[31:0])) @(posedge hclk);
          #(hclk_drive);
          bus_idle();
        end
        OP_HREADY_PROBE: begin
          join_transfer();
          hclk_sync();
          hready_low = 1'b1;
          hsel = 1'b1;
          haddr = command[43:32];
          htrans = 2'd2;
          hwrite = 1'b1;
          hsize = 3'd2;
          repeat (int'(command[47:44])) @(posedge hclk);
          #(hclk_drive);
          bus_idle();
          hwdata = command[31:0];
          hready_low = 1'b0;
          @(posedge hclk);
          if (hreadyout !== 1'b1) fail("transfer taken while hready was low");
          #(hclk_drive);
          hwdata = '0;
        end
        OP_START: begin
          stream_origin = 0;
          for (int lane = 0; lane < 4; lane++) begin
            if (lane_cycle[lane] + 4 > stream_origin) stream_origin = lane_cycle[lane] + 4;
          end
          // a case that places its markers on the wander starts the stream at the phase it names
          if (wander_anchored) begin
            stream_origin += (wander_phase - stream_origin % longint'(wander_period) + longint'(wander_period))
                           % longint'(wander_period);
          end
          lanes_started = 1;
          hclk_aligned = 0;
        end
        OP_LANE_RESET: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (command[48 + lane]) begin
              reset_start[lane][reset_count[lane]] = longint'(command[31:0]);
              reset_length[lane][reset_count[lane]] = int'(command[47:40]);
              reset_count[lane]++;
            end
          end
        end
        OP_CORE_RESET: begin
          if (command[32]) begin
            core_reset(int'(command[31:0]));
          end else begin
            forked_reset_length = int'(command[31:0]);
            fork
              core_reset(forked_reset_length);
            join_none
          end
          if (!command[33]) hclk_aligned = 0;
        end
        OP_AHB_RESET: begin
          ahb_reset(int'(command[31:0]));
        end
        OP_ALL_RESET: begin
          fork
            core_reset(16);
            ahb_reset(2);
            lane_reset_now(0, 2);
            lane_reset_now(1, 2);
            lane_reset_now(2, 2);
            lane_reset_now(3, 2);
          join
          hclk_aligned = 0;
        end
        OP_LANE_GAP: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (command[48 + lane]) begin
              gap_symbol[lane][gap_count[lane]] = int'(command[31:16]);
              gap_position[lane][gap_count[lane]] = int'(command[15:0]);
              gap_length[lane][gap_count[lane]] = int'(command[47:40]);
              gap_count[lane]++;
            end
          end
        end
        OP_LANE_SLIP: begin
          check = script[pc];
          pc++;
          slip_start = longint'(command[31:0]);
          slip_words = real'(check[47:32]);
          slip_fast = real'(check[15:0]);
          slip_slow = real'(check[31:16]);
          slip_lane = int'(command[51:48]);
        end
        OP_LANE_WORD: begin
          check = script[pc];
          pc++;
          for (int lane = 0; lane < 4; lane++) begin
            if (command[48 + lane]) begin
              extra_cycle[lane][extra_count[lane]] = longint'(command[31:0]);
              extra_word[lane][extra_count[lane]] = check;
              extra_count[lane]++;
            end
          end
        end
        OP_MARKER_BURST: begin
          burst_start = longint'(command[31:0]);
          burst_reset_length = int'(command[39:32]);
          burst_reset_offset = int'(command[47:40]);
          burst_period = int'(command[55:48]);
          burst_count = int'(script[pc]);
          burst_word = script[pc + 1];
          pc += 2;
        end
        OP_SYMBOL_LEAD: symbol_lead[command[31:16]] = int'(command[15:0]);
        OP_READY: begin
          ready_level = command[47:32];
          if (command[31:0] != 0) ready_state = command[31:0];
          ready_mode = int'(command[55:48]);
        end
        OP_END: break;
        default: begin
          fail($sformatf("unknown script word %016x", command));
          break;
        end
      endcase
    end
  endtask

  // skew is the smallest spread of a symbol's four marker edges, wander how far the spread moves
  function automatic void deskew_figures();
    real spread;
    real earliest;
    real latest;
    real least;
    real most;
    int symbols;
    least = 1.0e9;
    most = -1.0;
    symbols = 0;
    for (int s = 0; s < symbol_total; s++) begin
      earliest = 1.0e18;
      latest = -1.0;
      for (int lane = 0; lane < 4; lane++) begin
        if (marker_time[s][lane] < earliest) earliest = marker_time[s][lane];
        if (marker_time[s][lane] > latest) latest = marker_time[s][lane];
      end
      if (earliest < 0.0) continue;
      spread = (latest - earliest) / lane_period;
      if (spread < least) least = spread;
      if (spread > most) most = spread;
      symbols++;
    end
    if (symbols == 0) begin
      fail("no marker set to measure the skew");
      return;
    end
    $display("FIGURE deskew_skew_words %0.3f", least);
    $display("FIGURE deskew_wander_words %0.3f", most - least);
  endfunction

  // run
  task automatic finish_run();
    string verdict;
    if (figure_latency) begin
      if (latency_count == 0) fail("no pilot latency measured");
      else begin
        $display("pilot latency %0d cycles at symbol %0d, lane 0 ahead of the latest marker by %0.3f words", max_latency,
                 latency_symbol, lane_zero_lead(latency_symbol));
        $display("FIGURE pilot_latency_cycles %0d", max_latency);
      end
    end
    if (figure_output) begin
      if (output_count == 0) fail("no symbol output measured");
      else $display("FIGURE symbol_output_cycles %0d", max_output_cycles);
    end
    if (figure_deskew) deskew_figures();
    if (figure_lost) begin
      $display("FIGURE lost_words %0d", longint'(expected_total) * 2048 - words_received);
    end
    if (expected_index != expected_total) begin
      fail($sformatf("%0d of %0d expected symbols received", expected_index, expected_total));
    end
    $display("%0d words received, %0d mismatches, %0d errors", words_received, mismatches, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      verdict = $sformatf("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $display("%s", verdict);
    end
    $finish(0);
  endtask

  // The branches are joined by a wait rather than a join: Verilator's coverage build splits the
  // long initial block and loses the join's state between the parts.
  task automatic power_up_release(int core_cycles, int hclk_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(core_drive);
        core_rst_n = 1'b1;
      end
      begin
        repeat (hclk_cycles) @(posedge hclk);
        #(hclk_drive);
        hresetn = 1'b1;
      end
      begin
        repeat (3) @(posedge core_clk);
        east_monitor = 1;
      end
      begin
        repeat (2) @(posedge hclk);
        ahb_monitor = 1;
      end
    join_none
    wait (core_rst_n === 1'b1 && hresetn === 1'b1 && east_monitor && ahb_monitor);
  endtask

  initial begin
    real limit;
    int core_cycles;
    int hclk_cycles;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
    lane_period = 4.0 * core_period;
    folder = {"tests/cases/", test_name, "/"};
    foreach (config_words[i]) config_words[i] = '0;
    $readmemh({folder, "config.hex"}, config_words);
    if (config_words[0] !== MAGIC) begin
      $display("BENCH FAIL: no generated case for test %s in %s", test_name, folder);
      $finish;
    end
    symbol_total = int'(config_words[1]);
    random_payload = config_words[2][0];
    word_seed = config_words[3];
    expected_total = int'(config_words[4]);
    limit = real'(config_words[5]);
    figure_latency = config_words[6][0];
    figure_output = config_words[6][1];
    figure_lost = config_words[6][2];
    figure_deskew = config_words[6][3];
    minimum_reset = config_words[6][8];
    for (int lane = 0; lane < 4; lane++) begin
      lane_skew[lane] = real'(config_words[8 + lane]) / 1000.0 * lane_period;
      lane_wander[lane] = real'($signed(config_words[12 + lane])) / 1000.0 * lane_period;
      lane_drive[lane] = real'(config_words[16 + lane]) / 1000.0;
      reset_count[lane] = 0;
      gap_count[lane] = 0;
      extra_count[lane] = 0;
      forced_reset_start[lane] = -1;
      forced_reset_length[lane] = 0;
      lane_cycle[lane] = 0;
      idle_noise[lane] = 64'(lane + 1);
    end
    wander_period = real'(config_words[20]);
    wander_anchored = config_words[22][32];
    wander_phase = longint'(config_words[22][31:0]);
    if (symbol_total > MAX_SYMBOLS || expected_total > MAX_EXPECTED || config_words[21] > 64'(MAX_SCRIPT)) begin
      $display("BENCH FAIL: case %s exceeds the bench's sizes", test_name);
      $finish;
    end
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "markers.hex"}, markers);
    if (random_payload) $readmemh({folder, "pilots.hex"}, pilot_words);
    else $readmemh({folder, "symbols.hex"}, symbol_words);
    if (expected_total > 0) begin
      $readmemh({folder, "order.hex"}, order);
      $readmemh({folder, "outputs.hex"}, expected_words);
    end
    foreach (marker_time[s, lane]) marker_time[s][lane] = -1.0;
    foreach (pilot_write_time[s]) begin
      pilot_write_time[s] = -1.0;
      pilot_entry[s] = -1;
      symbol_lead[s] = 0;
    end
    $display("test %s: %0d symbols, %0d expected, core period %0.4f ns", test_name, symbol_total, expected_total,
             core_period);

    // power-up reset, all domains together
    core_cycles = minimum_reset ? 16 : 32;
    hclk_cycles = minimum_reset ? 2 : 8;
    lane_reset_cycles = minimum_reset ? 2 : 8;
    fork
      lane_process(0);
      lane_process(1);
      lane_process(2);
      lane_process(3);
    join_none
    fork
      begin
        wait_until(limit);
        fail($sformatf("watchdog at %0.0f ns", limit));
        finish_run();
      end
    join_none
    power_up_release(core_cycles, hclk_cycles);
    repeat (12) @(posedge hclk);
    #(hclk_drive);
    hclk_aligned = 1;

    run_script();
    join_transfer();

    // drain
    last_progress = cycle;
    while (expected_index < expected_total && cycle - last_progress < 3 * 2176) @(posedge core_clk);
    repeat (600) @(posedge core_clk);
    finish_run();
  end

endmodule
