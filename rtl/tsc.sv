module tsc (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [63:0] rx_data0,
  input  logic [63:0] rx_data1,
  input  logic [63:0] rx_data2,
  input  logic [63:0] rx_data3,
  input  logic        rx_valid0,
  input  logic        rx_valid1,
  input  logic        rx_valid2,
  input  logic        rx_valid3,

  output logic [63:0] eq_data,
  output logic        eq_valid,
  input  logic        eq_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // core reset tree
  logic core_rst_early;
  logic core_rst;

  always_ff @(posedge core_clk) begin
    core_rst_early <= ~core_rst_n;
    core_rst <= core_rst_early;
  end

  // lane receive
  logic [3:0]   rx_clk;
  logic [3:0]   rx_rst_n;
  logic [63:0]  rx_data [4];
  logic [3:0]   rx_valid;
  logic [3:0]   head_valid;
  logic [3:0]   head_marker;
  logic [255:0] head_data;
  logic [3:0]   head_pop;
  logic [3:0]   lane_reset;
  logic [3:0]   lane_error;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_valid = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};
  assign rx_data[0] = rx_data0;
  assign rx_data[1] = rx_data1;
  assign rx_data[2] = rx_data2;
  assign rx_data[3] = rx_data3;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tsc_lane_rx u_lane (
      .rx_clk     (rx_clk[lane]),
      .rx_rst_n   (rx_rst_n[lane]),
      .rx_data    (rx_data[lane]),
      .rx_valid   (rx_valid[lane]),
      .core_clk   (core_clk),
      .core_rst   (core_rst),
      .scan_en    (scan_en),
      .head_valid (head_valid[lane]),
      .head_marker(head_marker[lane]),
      .head_data  (head_data[64*lane +: 64]),
      .head_pop   (head_pop[lane]),
      .lane_reset (lane_reset[lane]),
      .lane_error (lane_error[lane])
    );
  end

  // deskew
  logic        enable;
  logic        sym_start;
  logic        sym_first;
  logic [15:0] sym_count;
  logic [11:0] sym_window;
  logic        word_valid;
  logic [10:0] word_index;
  logic [63:0] word_data;
  logic        sym_abort;
  logic        deskew_busy;

  tsc_deskew u_deskew (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .head_valid   (head_valid),
    .head_marker  (head_marker),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .lane_reset   (lane_reset),
    .lane_error   (lane_error),
    .enable       (enable),
    .sym_start    (sym_start),
    .sym_first    (sym_first),
    .sym_count    (sym_count),
    .sym_window   (sym_window),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .word_data    (word_data),
    .sym_abort    (sym_abort),
    .busy         (deskew_busy)
  );

  // pilot tracker
  logic [17:0] pilot_threshold;
  logic        tracker_busy;
  logic        fit_done;
  logic        fit_skipped;
  logic [27:0] phase_start;
  logic [27:0] phase_step;
  logic [27:0] shift_start;
  logic [27:0] shift_step;
  logic [16:0] rate;

  tsc_pilot_tracker u_pilot_tracker (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .pilot_threshold(pilot_threshold),
    .sym_start      (sym_start),
    .sym_first      (sym_first),
    .sym_count      (sym_count),
    .sym_window     (sym_window),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word_low       (word_data[31:0]),
    .sym_abort      (sym_abort),
    .busy           (tracker_busy),
    .fit_done       (fit_done),
    .fit_skipped    (fit_skipped),
    .phase_start    (phase_start),
    .phase_step     (phase_step),
    .shift_start    (shift_start),
    .shift_step     (shift_step),
    .rate           (rate)
  );

  // symbol buffer and read control
  logic        credit_ok;
  logic        credit_take;
  logic        drop_event;
  logic        buffer_busy;
  logic        rd_valid;
  logic [11:0] rd_index;
  logic [63:0] rd_data;
  logic [27:0] rd_phase_start;
  logic [27:0] rd_phase_step;
  logic [27:0] rd_shift_start;
  logic [27:0] rd_shift_step;

  tsc_symbol_buffer u_symbol_buffer (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .sym_start     (sym_start),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_data     (word_data),
    .sym_abort     (sym_abort),
    .fit_done      (fit_done),
    .phase_start   (phase_start),
    .phase_step    (phase_step),
    .shift_start   (shift_start),
    .shift_step    (shift_step),
    .credit_ok     (credit_ok),
    .credit_take   (credit_take),
    .drop_event    (drop_event),
    .busy          (buffer_busy),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_data       (rd_data),
    .rd_phase_start(rd_phase_start),
    .rd_phase_step (rd_phase_step),
    .rd_shift_start(rd_shift_start),
    .rd_shift_step (rd_shift_step)
  );

  // leakage corrector
  logic         kt_write;
  logic [7:0]   kt_addr;
  logic [127:0] kt_data;
  logic         corr_valid;
  logic         corr_first;
  logic [63:0]  corr_data;
  logic [27:0]  corr_phase_start;
  logic [27:0]  corr_phase_step;

  tsc_leakage_corrector u_leakage_corrector (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .rd_valid        (rd_valid),
    .rd_index        (rd_index),
    .rd_data         (rd_data),
    .rd_phase_start  (rd_phase_start),
    .rd_phase_step   (rd_phase_step),
    .rd_shift_start  (rd_shift_start),
    .rd_shift_step   (rd_shift_step),
    .kt_write        (kt_write),
    .kt_addr         (kt_addr),
    .kt_data         (kt_data),
    .corr_valid      (corr_valid),
    .corr_first      (corr_first),
    .corr_data       (corr_data),
    .corr_phase_start(corr_phase_start),
    .corr_phase_step (corr_phase_step)
  );

  // rotator
  logic        rot_valid;
  logic [63:0] rot_data;

  tsc_rotator u_rotator (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .in_valid   (corr_valid),
    .in_first   (corr_first),
    .in_data    (corr_data),
    .phase_start(corr_phase_start),
    .phase_step (corr_phase_step),
    .out_valid  (rot_valid),
    .out_data   (rot_data)
  );

  // output queue
  logic queue_empty;

  tsc_output_queue u_output_queue (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_rst_early(core_rst_early),
    .scan_en       (scan_en),
    .in_valid      (rot_valid),
    .in_data       (rot_data),
    .credit_ok     (credit_ok),
    .credit_take   (credit_take),
    .eq_data       (eq_data),
    .eq_valid      (eq_valid),
    .eq_ready      (eq_ready),
    .empty         (queue_empty)
  );

  // register port
  logic idle;

  assign idle = ~enable & ~deskew_busy & ~tracker_busy & ~buffer_busy & queue_empty;

  tsc_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .enable         (enable),
    .pilot_threshold(pilot_threshold),
    .kt_write       (kt_write),
    .kt_addr        (kt_addr),
    .kt_data        (kt_data),
    .idle           (idle),
    .rate           (rate),
    .drop_event     (drop_event),
    .abort_event    (sym_abort),
    .skip_event     (fit_done & fit_skipped),
    .lane_error     (lane_error)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
