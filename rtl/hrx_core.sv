module hrx_core #(
  parameter  int MODES = 8,
  localparam int LANES = (2 * MODES + 3) / 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trig,
  input  logic        adc_clk,
  input  logic [11:0] adc_d,
  output logic        res_clk,
  output logic        res_frame,
  output logic [7:0]  res_d,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // clocks and chip reset
  logic adc_clk_core;
  logic spi_clk_core;
  logic rst_clk_n;
  logic shift;

  hrx_test_control u_test_control (
    .clk          (clk),
    .adc_clk      (adc_clk),
    .spi_sck      (spi_sck),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .adc_clk_core (adc_clk_core),
    .spi_clk_core (spi_clk_core),
    .rst_clk_n    (rst_clk_n)
  );

  hrx_scan_enable u_scan_enable (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .shift     (shift)
  );

  // datapath hold
  logic dp_reset;
  logic adc_reset;
  logic adc_in_reset;
  logic mbist_hold;
  logic window_busy;
  logic hold_request;
  logic dp_hold;

  // A memory window access that is under way when the hold ends delays the
  // restart by up to six cycles, so no owner sees a host request after it
  // has started to use its memory.
  // The hold reaches every unit of the datapath, so it leaves a register.
  logic hold_q;

  assign hold_request = dp_reset | adc_reset | mbist_hold;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      hold_q <= 1'b1;
    end else begin
      hold_q <= hold_request;
    end
  end

  assign dp_hold = hold_q | window_busy;

  // Records already queued survive an ADC capture restart. The records unit
  // and the result port each register the flush, to keep one register from
  // driving both across the die.
  logic record_flush_request;

  assign record_flush_request = dp_reset | mbist_hold;

  // trigger edge
  // The synchronizer and edge register are not reset. They follow the pin
  // while rst_n is low with clk running, so a level held through the reset
  // is not taken as an edge after it.
  logic trig_sync;
  logic trig_q;
  logic trig_pulse;

  hrx_sync u_trig_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (trig),
    .q     (trig_sync)
  );

  always_ff @(posedge clk) begin
    trig_q <= trig_sync;
  end

  assign trig_pulse = trig_sync & ~trig_q;

  // self-test
  hrx_pkg::mbist_bus_t mbist;
  logic [10:0]         mem_fail;

  hrx_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .mbist_en   (mbist_en),
    .mem_fail   (mem_fail),
    .mbist      (mbist),
    .mbist_hold (mbist_hold),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // adc capture
  logic        init_done;
  logic        pair_valid;
  logic [11:0] pair_meas;
  logic [11:0] pair_ref;
  logic [3:0]  pair_lost;
  logic        pair_pop;
  logic [3:0]  lost_add;

  hrx_adc_capture u_adc_capture (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .adc_clk        (adc_clk_core),
    .test_mode      (test_mode),
    .adc_d          (adc_d),
    .dp_reset       (dp_reset),
    .adc_reset      (adc_reset),
    .mbist_hold     (mbist_hold),
    .datapath_ready (init_done),
    .adc_in_reset   (adc_in_reset),
    .pair_valid     (pair_valid),
    .pair_meas      (pair_meas),
    .pair_ref       (pair_ref),
    .pair_lost      (pair_lost),
    .pair_pop       (pair_pop),
    .lost_add       (lost_add)
  );

  // settings
  logic [12:0] cfg_interval_len;
  logic [7:0]  cfg_update_k;
  logic [7:0]  cfg_temp_bin;
  logic [3:0]  cfg_gain_kp;
  logic [3:0]  cfg_gain_ki;
  logic        cfg_loop_en;
  logic        cfg_detail_en;
  logic [31:0] cfg_coarse_slope;

  // sequencer
  logic                init_start;
  hrx_pkg::interval_t  interval;
  logic                burst_valid;
  logic [1:0]          burst_slot;
  logic [11:0]         burst_meas;
  logic [11:0]         burst_ref;
  logic                burst_first;
  logic                burst_last;
  logic                burst_at_k;
  logic                pair_taken;
  logic [31:0]         pair_count;
  logic [11:0]         taken_meas;
  logic [11:0]         taken_ref;
  logic [31:0]         interval_count;
  logic [LANES-1:0]    late;

  hrx_sequencer #(
    .MODES (MODES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .dp_hold          (dp_hold),
    .pair_valid       (pair_valid),
    .pair_meas        (pair_meas),
    .pair_ref         (pair_ref),
    .pair_lost        (pair_lost),
    .pair_pop         (pair_pop),
    .cfg_interval_len (cfg_interval_len),
    .cfg_update_k     (cfg_update_k),
    .cfg_temp_bin     (cfg_temp_bin),
    .cfg_gain_kp      (cfg_gain_kp),
    .cfg_gain_ki      (cfg_gain_ki),
    .cfg_loop_en      (cfg_loop_en),
    .cfg_detail_en    (cfg_detail_en),
    .cfg_coarse_slope (cfg_coarse_slope),
    .trig_pulse       (trig_pulse),
    .late             (late),
    .init_start       (init_start),
    .init_done        (init_done),
    .interval         (interval),
    .burst_valid      (burst_valid),
    .burst_slot       (burst_slot),
    .burst_meas       (burst_meas),
    .burst_ref        (burst_ref),
    .burst_first      (burst_first),
    .burst_last       (burst_last),
    .burst_at_k       (burst_at_k),
    .pair_taken       (pair_taken),
    .pair_count       (pair_count),
    .taken_meas       (taken_meas),
    .taken_ref        (taken_ref),
    .interval_count   (interval_count)
  );

  // memory window
  logic                  host_we;
  logic [9:0]            host_addr;
  logic [31:0]           host_wdata;
  logic [LANES-1:0]      table_req;
  logic [LANES-1:0]      table_ack;
  logic [LANES-1:0][31:0] table_rdata;
  logic                  snap_meas_req;
  logic                  snap_meas_ack;
  logic [31:0]           snap_meas_rdata;
  logic                  snap_ref_req;
  logic                  snap_ref_ack;
  logic [31:0]           snap_ref_rdata;
  logic                  fitmem_req;
  logic                  fitmem_ack;
  logic [31:0]           fitmem_rdata;
  logic                  cal_req;
  logic                  cal_ack;
  logic [31:0]           cal_rdata;

  // lanes
  logic [LANES-1:0] inc_write;
  logic [1:0]       inc_slot;
  logic [31:0]      inc_value;
  logic             inc_now;
  logic [LANES-1:0] dump_ready;
  logic [1:0]       dump_slot;
  logic [39:0]      dump_i [LANES];
  logic [39:0]      dump_q [LANES];
  logic [31:0]      dump_phase [LANES];
  logic [LANES-1:0] table_fail;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hrx_lane #(
      .MODES (MODES),
      .LANE  (l)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_clk_n),
      .dp_hold     (dp_hold),
      .scan_en     (shift),
      .burst_valid (burst_valid),
      .burst_slot  (burst_slot),
      .burst_meas  (burst_meas),
      .burst_ref   (burst_ref),
      .burst_first (burst_first),
      .burst_last  (burst_last),
      .burst_at_k  (burst_at_k),
      .inc_write   (inc_write[l]),
      .inc_slot    (inc_slot),
      .inc_value   (inc_value),
      .inc_now     (inc_now),
      .late        (late[l]),
      .dump_ready  (dump_ready[l]),
      .dump_slot   (dump_slot),
      .dump_i      (dump_i[l]),
      .dump_q      (dump_q[l]),
      .dump_phase  (dump_phase[l]),
      .host_req    (table_req[l]),
      .host_we     (host_we),
      .host_addr   (host_addr),
      .host_wdata  (host_wdata),
      .host_ack    (table_ack[l]),
      .host_rdata  (table_rdata[l]),
      .mbist       (mbist),
      .mbist_fail  (table_fail[l])
    );
  end

  // tracking
  logic               det_begin;
  logic               det_enable;
  logic               det_valid;
  logic [31:0]        det_phase;
  logic [31:0]        det_mag;
  logic               fit_start;
  hrx_pkg::interval_t fit_interval;
  logic               fit_mem_req;
  logic [7:0]         fit_mem_addr;
  logic               fit_mem_ack;
  logic [31:0]        fit_mem_rdata;
  logic [1:0]         tracking_fail;

  hrx_tracking #(
    .MODES (MODES)
  ) u_tracking (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .dp_hold        (dp_hold),
    .scan_en        (shift),
    .init_start     (init_start),
    .init_done      (init_done),
    .dump_ready     (&dump_ready),
    .dump_i         (dump_i),
    .dump_q         (dump_q),
    .dump_phase     (dump_phase),
    .dump_slot      (dump_slot),
    .interval       (interval),
    .inc_write      (inc_write),
    .inc_slot       (inc_slot),
    .inc_value      (inc_value),
    .inc_now        (inc_now),
    .det_begin      (det_begin),
    .det_enable     (det_enable),
    .det_valid      (det_valid),
    .det_phase      (det_phase),
    .det_mag        (det_mag),
    .fit_start      (fit_start),
    .fit_interval   (fit_interval),
    .fit_mem_req    (fit_mem_req),
    .fit_mem_addr   (fit_mem_addr),
    .fit_mem_ack    (fit_mem_ack),
    .fit_mem_rdata  (fit_mem_rdata),
    .cal_host_req   (cal_req),
    .cal_host_we    (host_we),
    .cal_host_addr  (host_addr),
    .cal_host_wdata (host_wdata),
    .cal_host_ack   (cal_ack),
    .cal_host_rdata (cal_rdata),
    .fit_host_req   (fitmem_req),
    .fit_host_we    (host_we),
    .fit_host_addr  (host_addr),
    .fit_host_wdata (host_wdata),
    .fit_host_ack   (fitmem_ack),
    .fit_host_rdata (fitmem_rdata),
    .mbist          (mbist),
    .mbist_fail     (tracking_fail)
  );

  // fit
  logic               fit_done;
  logic [31:0]        fit_slope;
  logic [31:0]        fit_intercept;
  logic [31:0]        fit_residual;
  logic               fit_singular;
  hrx_pkg::interval_t fit_done_interval;

  hrx_fit #(
    .MODES (MODES)
  ) u_fit (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .dp_hold           (dp_hold),
    .init_done         (init_done),
    .fit_start         (fit_start),
    .fit_interval      (fit_interval),
    .fit_mem_req       (fit_mem_req),
    .fit_mem_addr      (fit_mem_addr),
    .fit_mem_ack       (fit_mem_ack),
    .fit_mem_rdata     (fit_mem_rdata),
    .fit_done          (fit_done),
    .fit_slope         (fit_slope),
    .fit_intercept     (fit_intercept),
    .fit_residual      (fit_residual),
    .fit_singular      (fit_singular),
    .fit_done_interval (fit_done_interval)
  );

  // records
  logic        sum_valid;
  logic [31:0] sum_data;
  logic        sum_ready;
  logic        det_out_valid;
  logic [31:0] det_out_data;
  logic        det_out_ready;
  logic        summary_dropped;
  logic [1:0]  records_fail;

  hrx_records #(
    .MODES (MODES)
  ) u_records (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .dp_hold         (dp_hold),
    .flush_request   (record_flush_request),
    .fit_done        (fit_done),
    .fit_slope       (fit_slope),
    .fit_intercept   (fit_intercept),
    .fit_residual    (fit_residual),
    .fit_singular    (fit_singular),
    .fit_interval    (fit_done_interval),
    .det_begin       (det_begin),
    .det_enable      (det_enable),
    .det_write       (det_valid),
    .det_phase       (det_phase),
    .det_mag         (det_mag),
    .summary_dropped (summary_dropped),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_ready       (sum_ready),
    .det_valid       (det_out_valid),
    .det_data        (det_out_data),
    .det_ready       (det_out_ready),
    .mbist           (mbist),
    .mbist_fail      (records_fail)
  );

  // result port
  logic       res_frame_func;
  logic [7:0] res_d_func;

  hrx_result_port #(
    .MODES (MODES)
  ) u_result_port (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .flush_request (record_flush_request),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_ready     (sum_ready),
    .det_valid     (det_out_valid),
    .det_data      (det_out_data),
    .det_ready     (det_out_ready),
    .res_clk       (res_clk),
    .res_frame     (res_frame_func),
    .res_d         (res_d_func)
  );

  // snapshot
  logic        snap_arm;
  logic        snap_trigger;
  logic        snap_armed;
  logic        snap_busy;
  logic        snap_done;
  logic        trig_ignored;
  logic [31:0] snap_index;
  logic [1:0]  snap_fail;

  hrx_snapshot u_snapshot (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .dp_hold           (dp_hold),
    .pair_taken        (pair_taken),
    .pair_meas         (taken_meas),
    .pair_ref          (taken_ref),
    .pair_count        (pair_count),
    .trig_pulse        (trig_pulse),
    .sw_trigger        (snap_trigger),
    .arm               (snap_arm),
    .snap_armed        (snap_armed),
    .snap_busy         (snap_busy),
    .snap_done         (snap_done),
    .trig_ignored      (trig_ignored),
    .snap_index        (snap_index),
    .snap_m_host_req   (snap_meas_req),
    .snap_m_host_we    (host_we),
    .snap_m_host_addr  (host_addr),
    .snap_m_host_wdata (host_wdata),
    .snap_m_host_ack   (snap_meas_ack),
    .snap_m_host_rdata (snap_meas_rdata),
    .snap_r_host_req   (snap_ref_req),
    .snap_r_host_we    (host_we),
    .snap_r_host_addr  (host_addr),
    .snap_r_host_wdata (host_wdata),
    .snap_r_host_ack   (snap_ref_ack),
    .snap_r_host_rdata (snap_ref_rdata),
    .mbist             (mbist),
    .mbist_fail        (snap_fail)
  );

  // fail bits in MBIST_RESULT order
  always_comb begin
    mem_fail             = '0;
    mem_fail[LANES-1:0]  = table_fail;
    mem_fail[6:5]        = snap_fail;
    mem_fail[8:7]        = tracking_fail;
    mem_fail[10:9]       = records_fail;
  end

  // spi
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_next;
  logic        rsp_toggle;
  logic [31:0] rsp_rdata;

  hrx_spi_slave u_spi (
    .spi_sck     (spi_clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_en (spi_miso_en),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_next    (req_next),
    .rsp_toggle  (rsp_toggle),
    .rsp_rdata   (rsp_rdata)
  );

  hrx_registers #(
    .MODES (MODES)
  ) u_registers (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_next         (req_next),
    .rsp_toggle       (rsp_toggle),
    .rsp_rdata        (rsp_rdata),
    .dp_reset         (dp_reset),
    .adc_reset        (adc_reset),
    .cfg_interval_len (cfg_interval_len),
    .cfg_update_k     (cfg_update_k),
    .cfg_temp_bin     (cfg_temp_bin),
    .cfg_gain_kp      (cfg_gain_kp),
    .cfg_gain_ki      (cfg_gain_ki),
    .cfg_loop_en      (cfg_loop_en),
    .cfg_detail_en    (cfg_detail_en),
    .cfg_coarse_slope (cfg_coarse_slope),
    .dp_hold          (hold_q),
    .adc_in_reset     (adc_in_reset),
    .mbist_en         (mbist_hold),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fails      (mem_fail),
    .lost_add         (lost_add),
    .late             (|late),
    .summary_dropped  (summary_dropped),
    .trig_ignored     (trig_ignored),
    .snap_armed       (snap_armed),
    .snap_busy        (snap_busy),
    .snap_done        (snap_done),
    .snap_index       (snap_index),
    .interval_count   (interval_count),
    .snap_arm         (snap_arm),
    .snap_trigger     (snap_trigger),
    .window_busy      (window_busy),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .table_req        (table_req),
    .table_ack        (table_ack),
    .table_rdata      (table_rdata),
    .snap_meas_req    (snap_meas_req),
    .snap_meas_ack    (snap_meas_ack),
    .snap_meas_rdata  (snap_meas_rdata),
    .snap_ref_req     (snap_ref_req),
    .snap_ref_ack     (snap_ref_ack),
    .snap_ref_rdata   (snap_ref_rdata),
    .fitmem_req       (fitmem_req),
    .fitmem_ack       (fitmem_ack),
    .fitmem_rdata     (fitmem_rdata),
    .cal_req          (cal_req),
    .cal_ack          (cal_ack),
    .cal_rdata        (cal_rdata)
  );

  // scan ports
  // The chains are stitched between scan_in and the taps after placement.
  logic [7:0] scan_out;

  for (genvar c = 0; c < 8; c++) begin : g_scan
    hrx_scan_tap u_tap (
      .chain_end (scan_in[c]),
      .shift     (shift),
      .scan_out  (scan_out[c])
    );
  end

  assign res_frame = res_frame_func;
  assign res_d     = shift ? scan_out : res_d_func;

endmodule
