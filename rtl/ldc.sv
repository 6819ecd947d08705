// Paragonite-LDC block

module ldc
  import ldc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // source stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // output stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // register file
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // display timing bus
  input  logic [31:0] tbus_in,
  output logic [31:0] tbus_out,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic clk_rst_n;
  logic pclk_rst_n;

  // configuration
  cfg_t cfg0;
  cfg_t cfg1;
  logic capture;
  logic capture_slot;
  logic [ERR_W-1:0] error_set;
  logic capture_commit;
  logic commit_open;
  logic frame_count_pulse;

  // writer to reader
  logic frame_valid;
  logic [SEQ_W-1:0] frame_base;
  logic frame_slot;
  logic frame_take;
  logic frame_done;
  logic [SEQ_W-1:0] resolved_seq;
  logic [SLOTS-1:0][SEQ_W-1:0] slot_seq;
  logic [SLOTS-1:0] slot_done;
  logic coord_keep_valid;
  logic [SEQ_W-1:0] coord_keep_seq;
  logic sched_keep_valid;
  logic [SEQ_W-1:0] sched_keep_seq;

  // bank writes
  logic write_request;
  logic [2:0] write_bank;
  logic [7:0] write_address;
  logic write_full;
  logic write_grant;
  logic [DATA_W-1:0] write_data;

  // coordinate pipeline
  logic eval_valid;
  logic eval_slot;
  logic signed [11:0] eval_dx;
  logic signed [11:0] eval_dy;
  logic [15:0] eval_rho;
  logic [15:0] eval_rho2;
  logic [15:0] eval_rho3;
  logic [2:0][21:0] eval_xs;
  logic [2:0][21:0] eval_ys;
  logic clamp_error;

  // pixel requests
  logic pixel_valid;
  logic pixel_ready;
  px_t pixel;

  // bank commands and read data
  logic [BANKS-1:0] command_ce;
  logic [BANKS-1:0] command_we;
  logic [BANKS-1:0][7:0] command_address;
  logic [BANKS-1:0][DATA_W-1:0] read_data;

  // fills and head
  logic [5:0] fill_valid;
  logic [5:0][2:0] fill_bank;
  logic [5:0][ENTRY_W-1:0] fill_index;
  logic retire;
  head_t head;
  logic slot_error;
  logic output_space;

  // samples to interpolators
  logic sample_valid;
  logic [2:0] sample_flags;
  logic [2:0] sample_black;
  logic [2:0][5:0] sample_fx;
  logic [2:0][5:0] sample_fy;
  logic [2:0][9:0] sample_p00;
  logic [2:0][9:0] sample_p01;
  logic [2:0][9:0] sample_p10;
  logic [2:0][9:0] sample_p11;
  logic [2:0][9:0] color;

  // writer-side error pulses
  logic [ERR_W-1:0] writer_error;

  // reset synchronizers
  ldc_reset_sync u_rst_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (clk_rst_n)
  );

  ldc_reset_sync u_rst_pclk (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (pclk_rst_n)
  );

  // register file
  ldc_regs u_regs (
    .pclk         (pclk),
    .prst_n       (pclk_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .capture_commit (capture_commit),
    .commit_open  (commit_open),
    .capture      (capture),
    .capture_slot (capture_slot),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .error_set    (error_set),
    .frame_count  (frame_count_pulse)
  );

  assign error_set = writer_error
                   | (ERR_W'(clamp_error) << ERR_CLAMP)
                   | (ERR_W'(slot_error) << ERR_SLOT);

  // source writer
  ldc_writer u_writer (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .cfg0             (cfg0),
    .cfg1             (cfg1),
    .commit_open      (commit_open),
    .capture          (capture),
    .capture_commit   (capture_commit),
    .capture_slot     (capture_slot),
    .frame_valid      (frame_valid),
    .frame_base       (frame_base),
    .frame_slot       (frame_slot),
    .frame_take       (frame_take),
    .frame_done       (frame_done),
    .coord_keep_valid (coord_keep_valid),
    .coord_keep_seq   (coord_keep_seq),
    .sched_keep_valid (sched_keep_valid),
    .sched_keep_seq   (sched_keep_seq),
    .resolved_seq     (resolved_seq),
    .slot_seq         (slot_seq),
    .slot_done        (slot_done),
    .write_request    (write_request),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_full       (write_full),
    .write_grant      (write_grant),
    .write_data       (write_data),
    .error            (writer_error)
  );

  // raster coordinate generator and bounds
  ldc_coord u_coord (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .frame_valid  (frame_valid),
    .frame_base   (frame_base),
    .frame_slot   (frame_slot),
    .frame_take   (frame_take),
    .frame_done   (frame_done),
    .resolved_seq (resolved_seq),
    .keep_valid   (coord_keep_valid),
    .keep_seq     (coord_keep_seq),
    .eval_valid   (eval_valid),
    .eval_slot    (eval_slot),
    .eval_dx      (eval_dx),
    .eval_dy      (eval_dy),
    .eval_rho     (eval_rho),
    .eval_rho2    (eval_rho2),
    .eval_rho3    (eval_rho3),
    .eval_xs      (eval_xs),
    .eval_ys      (eval_ys),
    .pixel_valid  (pixel_valid),
    .pixel_ready  (pixel_ready),
    .pixel        (pixel),
    .clamp_error  (clamp_error)
  );

  // polynomial evaluators
  ldc_poly #(.COLOR(0)) u_poly_r (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .scan_en (scan_en),
    .cfg0    (cfg0),
    .cfg1    (cfg1),
    .valid   (eval_valid),
    .slot    (eval_slot),
    .dx      (eval_dx),
    .dy      (eval_dy),
    .rho     (eval_rho),
    .rho2    (eval_rho2),
    .rho3    (eval_rho3),
    .xs      (eval_xs[0]),
    .ys      (eval_ys[0])
  );

  ldc_poly #(.COLOR(1)) u_poly_g (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .scan_en (scan_en),
    .cfg0    (cfg0),
    .cfg1    (cfg1),
    .valid   (eval_valid),
    .slot    (eval_slot),
    .dx      (eval_dx),
    .dy      (eval_dy),
    .rho     (eval_rho),
    .rho2    (eval_rho2),
    .rho3    (eval_rho3),
    .xs      (eval_xs[1]),
    .ys      (eval_ys[1])
  );

  ldc_poly #(.COLOR(2)) u_poly_b (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .scan_en (scan_en),
    .cfg0    (cfg0),
    .cfg1    (cfg1),
    .valid   (eval_valid),
    .slot    (eval_slot),
    .dx      (eval_dx),
    .dy      (eval_dy),
    .rho     (eval_rho),
    .rho2    (eval_rho2),
    .rho3    (eval_rho3),
    .xs      (eval_xs[2]),
    .ys      (eval_ys[2])
  );

  // conflict scheduler
  ldc_sched u_sched (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .pixel_valid     (pixel_valid),
    .pixel_ready     (pixel_ready),
    .pixel           (pixel),
    .slot_seq        (slot_seq),
    .slot_done       (slot_done),
    .write_request   (write_request),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_full      (write_full),
    .write_grant     (write_grant),
    .command_ce      (command_ce),
    .command_we      (command_we),
    .command_address (command_address),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_index      (fill_index),
    .output_space    (output_space),
    .retire          (retire),
    .head            (head),
    .keep_valid      (sched_keep_valid),
    .keep_seq        (sched_keep_seq),
    .slot_error      (slot_error)
  );

  // line buffer
  ldc_linebuf u_linebuf (
    .clk             (clk),
    .scan_en         (scan_en),
    .command_ce      (command_ce),
    .command_we      (command_we),
    .command_address (command_address),
    .write_data      (write_data),
    .read_data       (read_data)
  );

  // selection network
  ldc_select u_select (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .read_data    (read_data),
    .fill_valid   (fill_valid),
    .fill_bank    (fill_bank),
    .fill_index   (fill_index),
    .retire       (retire),
    .head         (head),
    .sample_valid (sample_valid),
    .sample_flags (sample_flags),
    .sample_black (sample_black),
    .sample_fx    (sample_fx),
    .sample_fy    (sample_fy),
    .sample_p00   (sample_p00),
    .sample_p01   (sample_p01),
    .sample_p10   (sample_p10),
    .sample_p11   (sample_p11)
  );

  // bilinear interpolators
  ldc_interp u_interp_r (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (sample_valid),
    .black   (sample_black[0]),
    .fx      (sample_fx[0]),
    .fy      (sample_fy[0]),
    .p00     (sample_p00[0]),
    .p01     (sample_p01[0]),
    .p10     (sample_p10[0]),
    .p11     (sample_p11[0]),
    .value   (color[0])
  );

  ldc_interp u_interp_g (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (sample_valid),
    .black   (sample_black[1]),
    .fx      (sample_fx[1]),
    .fy      (sample_fy[1]),
    .p00     (sample_p00[1]),
    .p01     (sample_p01[1]),
    .p10     (sample_p10[1]),
    .p11     (sample_p11[1]),
    .value   (color[1])
  );

  ldc_interp u_interp_b (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (sample_valid),
    .black   (sample_black[2]),
    .fx      (sample_fx[2]),
    .fy      (sample_fy[2]),
    .p00     (sample_p00[2]),
    .p01     (sample_p01[2]),
    .p10     (sample_p10[2]),
    .p11     (sample_p11[2]),
    .value   (color[2])
  );

  // output stage
  ldc_out u_out (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .retire        (retire),
    .output_space  (output_space),
    .sample_valid  (sample_valid),
    .sample_flags  (sample_flags),
    .red           (color[0]),
    .green         (color[1]),
    .blue          (color[2]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .frame_count   (frame_count_pulse)
  );

  // timing bus pass-through
  ldc_tbus u_tbus (
    .clk (clk),
    .d   (tbus_in),
    .q   (tbus_out)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
