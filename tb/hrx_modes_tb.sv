`timescale 1ns/1ps

module hrx_modes_tb #(
  parameter int MODES = 6
);
  import hrx_tb_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        adc_clk;
  logic [11:0] adc_d;
  logic        res_clk;
  logic        res_frame;
  logic [7:0]  res_d;
  logic        spi_sck;
  logic        spi_csn;
  logic        spi_mosi;
  tri1         spi_miso;
  logic        mbist_done;
  logic        mbist_fail;
  logic        trig = 0;

  hrx_chip #(.MODES(MODES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trig       (trig),
    .adc_clk    (adc_clk),
    .adc_d      (adc_d),
    .res_clk    (res_clk),
    .res_frame  (res_frame),
    .res_d      (res_d),
    .spi_sck    (spi_sck),
    .spi_csn    (spi_csn),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .mbist_en   (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  hrx_harness harness (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_d     (adc_d),
    .res_clk   (res_clk),
    .res_frame (res_frame),
    .res_d     (res_d),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  initial begin
    harness.modes = MODES;
    harness.watchdog_ns = 2.0e6;
    $display("test modes%0d", MODES);
    harness.load_case($sformatf("modes%0d", MODES));
    harness.chip_reset(250.0);

    // a trig level held through rst_n is no edge
    trig = 1;
    harness.clocks(50);
    harness.chip_reset(250.0);
    harness.clocks(30);
    harness.expect_masked(STATUS, ~(32'h1 << ST_ADC_IN_RESET), 32'h1 << ST_DP_IN_RESET,
                          "STATUS after rst_n with trig held high");
    trig = 0;

    harness.expect_register(ID, 32'h4852_5800 | MODES, "ID");
    harness.write(TEMP_BIN, 255);
    harness.expect_register(TEMP_BIN, harness.bin_count() - 1, "TEMP_BIN clamped to BINS - 1");
    harness.apply_setup(1, 1);
    harness.release_datapath();
    harness.play(4);
    harness.wait_records(harness.expect_first.size(), 20000);
    harness.clocks(2000);
    harness.check_case_run(0);
    harness.expect_register(STATUS, 32'h0, "STATUS after the run");
    harness.expect_register(LOST_SAMPLES, 32'h0, "LOST_SAMPLES after the run");
    harness.expect_register(INTERVAL_COUNT, harness.summary_count, "INTERVAL_COUNT after the run");
    harness.finish();
  end

endmodule
