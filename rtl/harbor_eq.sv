// Harbor-EQ equalizer

module harbor_eq #(
  parameter int SOLVER_LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [7:0]  test_scan_in,
  output logic [7:0]  test_scan_out,
  input  logic        test_mbist_en,
  output logic        test_mbist_done,
  output logic        test_mbist_fail
);

  logic          core_reset_n;
  logic          functional_hold;
  logic          rst_n;

  logic          word_valid;
  logic [47:0]   word;
  logic          word_ready;
  logic          packet_open;
  logic          packet_close;
  logic [11:0]   packet_words;
  logic          queue_full;
  logic          flush;
  logic          sample_valid;
  logic [23:0]   sample;
  logic          sample_first;
  logic          buffer_held_off;

  logic          read_valid;
  logic [47:0]   read_word;
  logic          read_ready;
  logic          buffer_empty;
  logic          buffer_full;

  logic          result_valid;
  logic          result_new;
  logic          estimate_ready;
  logic [1023:0] estimate_g;
  logic [4:0]    estimate_exponent;
  logic [35:0]   estimate_noise;
  logic          estimate_take;
  logic          estimate_held;
  logic          estimate_dropped;
  logic          packet_done;

  logic          tap_write;
  logic [5:0]    tap_index;
  logic [31:0]   tap_data;
  logic          tap_commit;
  logic [7:0]    tap_exponent;
  logic          shadow_full;
  logic          solver_busy;
  logic          pivot_clamped;
  logic [15:0]   solve_cycles;

  logic          head_valid;
  logic          head_closed;
  logic [11:0]   head_words;
  logic          head_known;
  logic          head_new;
  logic [5:0]    head_out_shift;
  logic          head_done;
  logic [3:0]    queue_count;

  logic          access;
  logic          access_write;
  logic [7:0]    access_addr;
  logic [31:0]   access_wdata;
  logic [31:0]   access_rdata;
  logic [3:0]    cfg_periods;
  logic [511:0]  cfg_sequence;
  logic [23:0]   cfg_noise_gain;
  logic [3:0]    cfg_load_floor;
  logic [5:0]    cfg_out_shift;
  logic          irq;
  logic          status_idle;

  logic          matrix_bist_enable;
  logic          matrix_bist_write;
  logic          matrix_bist_read;
  logic [7:0]    matrix_bist_addr;
  logic          matrix_bist_pattern;
  logic          matrix_bist_check;
  logic          matrix_bist_expect;
  logic [7:0]    matrix_bist_fail;
  logic          buffer_bist_enable;
  logic          buffer_bist_write;
  logic          buffer_bist_read;
  logic [7:0]    buffer_bist_addr;
  logic          buffer_bist_pattern;
  logic          buffer_bist_check;
  logic          buffer_bist_expect;
  logic [7:0]    buffer_bist_fail;

  // Release the core reset on core_clk, and hold it through BIST
  eq_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  assign rst_n = core_reset_n & ~functional_hold;

  // Stream units
  eq_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .word_valid      (word_valid),
    .word            (word),
    .word_ready      (word_ready),
    .packet_open     (packet_open),
    .packet_close    (packet_close),
    .packet_words    (packet_words),
    .queue_full      (queue_full),
    .flush           (flush),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .sample_first    (sample_first),
    .buffer_held_off (buffer_held_off)
  );

  eq_buffer u_buffer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .word_valid   (word_valid),
    .word         (word),
    .word_ready   (word_ready),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .read_ready   (read_ready),
    .buffer_empty (buffer_empty),
    .buffer_full  (buffer_full),
    .bist_enable  (buffer_bist_enable),
    .bist_write   (buffer_bist_write),
    .bist_read    (buffer_bist_read),
    .bist_addr    (buffer_bist_addr),
    .bist_pattern (buffer_bist_pattern),
    .bist_check   (buffer_bist_check),
    .bist_expect  (buffer_bist_expect),
    .bist_fail    (buffer_bist_fail)
  );

  eq_estimator u_estimator (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .sample_valid      (sample_valid),
    .sample            (sample),
    .sample_first      (sample_first),
    .packet_close      (packet_close),
    .cfg_periods       (cfg_periods),
    .cfg_sequence      (cfg_sequence),
    .result_valid      (result_valid),
    .result_new        (result_new),
    .estimate_ready    (estimate_ready),
    .estimate_g        (estimate_g),
    .estimate_exponent (estimate_exponent),
    .estimate_noise    (estimate_noise),
    .estimate_take     (estimate_take),
    .estimate_held     (estimate_held)
  );

  eq_solver #(
    .SOLVER_LANES (SOLVER_LANES)
  ) u_solver (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .estimate_ready    (estimate_ready),
    .estimate_g        (estimate_g),
    .estimate_exponent (estimate_exponent),
    .estimate_noise    (estimate_noise),
    .estimate_take     (estimate_take),
    .cfg_noise_gain    (cfg_noise_gain),
    .cfg_load_floor    (cfg_load_floor),
    .tap_write         (tap_write),
    .tap_index         (tap_index),
    .tap_data          (tap_data),
    .tap_commit        (tap_commit),
    .tap_exponent      (tap_exponent),
    .shadow_full       (shadow_full),
    .solver_busy       (solver_busy),
    .pivot_clamped     (pivot_clamped),
    .solve_cycles      (solve_cycles),
    .bist_enable       (matrix_bist_enable),
    .bist_write        (matrix_bist_write),
    .bist_read         (matrix_bist_read),
    .bist_addr         (matrix_bist_addr),
    .bist_pattern      (matrix_bist_pattern),
    .bist_check        (matrix_bist_check),
    .bist_expect       (matrix_bist_expect),
    .bist_fail         (matrix_bist_fail)
  );

  eq_fir u_fir (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .read_ready     (read_ready),
    .head_valid     (head_valid),
    .head_closed    (head_closed),
    .head_words     (head_words),
    .head_known     (head_known),
    .head_new       (head_new),
    .head_out_shift (head_out_shift),
    .head_done      (head_done),
    .tap_write      (tap_write),
    .tap_index      (tap_index),
    .tap_data       (tap_data),
    .tap_commit     (tap_commit),
    .tap_exponent   (tap_exponent),
    .shadow_full    (shadow_full),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  eq_sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .packet_open      (packet_open),
    .packet_close     (packet_close),
    .packet_words     (packet_words),
    .queue_full       (queue_full),
    .result_valid     (result_valid),
    .result_new       (result_new),
    .cfg_out_shift    (cfg_out_shift),
    .head_valid       (head_valid),
    .head_closed      (head_closed),
    .head_words       (head_words),
    .head_known       (head_known),
    .head_new         (head_new),
    .head_out_shift   (head_out_shift),
    .head_done        (head_done),
    .queue_count      (queue_count),
    .estimate_dropped (estimate_dropped),
    .packet_done      (packet_done)
  );

  // Registers and their port
  assign status_idle = buffer_empty & (queue_count == 4'd0) & ~solver_busy & ~estimate_held;

  eq_regs #(
    .SOLVER_LANES (SOLVER_LANES)
  ) u_regs (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .access               (access),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .cfg_periods          (cfg_periods),
    .cfg_sequence         (cfg_sequence),
    .cfg_noise_gain       (cfg_noise_gain),
    .cfg_load_floor       (cfg_load_floor),
    .cfg_out_shift        (cfg_out_shift),
    .flush                (flush),
    .irq                  (irq),
    .status_idle          (status_idle),
    .status_solver_busy   (solver_busy),
    .status_estimate_held (estimate_held),
    .status_shadow_full   (shadow_full),
    .status_buffer_empty  (buffer_empty),
    .status_buffer_full   (buffer_full),
    .status_queue_count   (queue_count),
    .taps_ready           (tap_commit),
    .pivot_clamped        (pivot_clamped),
    .estimate_dropped     (estimate_dropped),
    .buffer_held_off      (buffer_held_off),
    .packet_done          (packet_done),
    .solve_cycles         (solve_cycles),
    .tap_exponent         (tap_exponent)
  );

  eq_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .irq          (irq)
  );

  // Memory BIST
  eq_mbist u_mbist (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .test_mbist_en       (test_mbist_en),
    .test_mbist_done     (test_mbist_done),
    .test_mbist_fail     (test_mbist_fail),
    .functional_hold     (functional_hold),
    .matrix_bist_enable  (matrix_bist_enable),
    .matrix_bist_write   (matrix_bist_write),
    .matrix_bist_read    (matrix_bist_read),
    .matrix_bist_addr    (matrix_bist_addr),
    .matrix_bist_pattern (matrix_bist_pattern),
    .matrix_bist_check   (matrix_bist_check),
    .matrix_bist_expect  (matrix_bist_expect),
    .matrix_bist_fail    (matrix_bist_fail),
    .buffer_bist_enable  (buffer_bist_enable),
    .buffer_bist_write   (buffer_bist_write),
    .buffer_bist_read    (buffer_bist_read),
    .buffer_bist_addr    (buffer_bist_addr),
    .buffer_bist_pattern (buffer_bist_pattern),
    .buffer_bist_check   (buffer_bist_check),
    .buffer_bist_expect  (buffer_bist_expect),
    .buffer_bist_fail    (buffer_bist_fail)
  );

  // Leave the scan outputs to the chain stitching in the layout
  assign test_scan_out = 8'd0;

endmodule
