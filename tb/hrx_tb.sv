`timescale 1ns/1ps

module hrx_tb;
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
  logic        trig = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        mbist_en = 0;
  logic        mbist_done;
  logic        mbist_fail;

  hrx_chip dut (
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (mbist_en),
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

  string test = "workload";

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("test %s, clk period %0.4f ns", test, harness.period_ns);
    case (test)
      "workload":     run_workload();
      "quadrant":     run_case("quadrant", 3.0e6);
      "long":         run_case("long", 3.0e6);
      "bins":         run_case("bins", 3.0e6);
      "resets_dp":    run_resets_dp();
      "resets_sweep": run_resets_sweep();
      "spi":          run_spi();
      "snapshot":     run_snapshot();
      "late":         run_late();
      "overflow":     run_overflow();
      "mbist":        run_mbist();
      "capture":      run_capture();
      "test_modes":   run_test_modes();
      "regmap":       run_regmap();
      "stall":        run_stall();
      "hold_start":   run_hold_start();
      default:        harness.fail($sformatf("unknown test %s", test));
    endcase
    harness.finish();
  end

  // shared steps

  task automatic check_idle_status(input int intervals);
    harness.expect_register(STATUS, 32'h0, "STATUS after the run");
    harness.expect_register(LOST_SAMPLES, 32'h0, "LOST_SAMPLES after the run");
    harness.expect_register(INTERVAL_COUNT, intervals, "INTERVAL_COUNT after the run");
  endtask

  task automatic clean_run();
    harness.boot();
    harness.release_datapath();
    harness.play(4);
    harness.wait_records(harness.expect_first.size(), 20000);
    harness.clocks(2000);
    harness.check_case_run(0);
  endtask

  task automatic run_case(input string name, input realtime watchdog_ns);
    harness.watchdog_ns = watchdog_ns;
    harness.load_case(name);
    clean_run();
    check_idle_status(harness.summary_count);
  endtask

  // index of an interval's summary among the records, by the case structure
  function automatic int summary_record(input int interval);
    int seen = 0;
    for (int r = 0; r < harness.expect_first.size(); r++) begin
      if (harness.is_summary(r)) begin
        if (seen == interval)
          return r;
        seen++;
      end
    end
    return -1;
  endfunction

  task automatic run_workload();
    logic [31:0] lost;
    logic [31:0] intervals;
    logic [31:0] status;
    longint      latency;
    longint      worst = 0;
    int          start;
    int          update_k;
    int          length;
    int          record;
    int          received = 0;
    int          lost_in_records = 0;
    int          sent;
    bit          late = 0;
    bit          accounted;

    harness.watchdog_ns = 2.5e6;
    harness.load_case("workload");
    clean_run();
    while (received < harness.summary_count && summary_record(received) < harness.monitor.records())
      received++;

    // throughput over the summaries received
    if (received >= 2)
      harness.figure("record_cycles",
                     real'(harness.monitor.record_cycle[summary_record(received - 1)] - harness.monitor.record_cycle[summary_record(0)])
                     / real'(received - 1));
    else
      harness.fail("record_cycles not measured: fewer than two summaries");

    // lost pairs: the register, the records and the interval count must agree
    harness.read(LOST_SAMPLES, lost);
    harness.read(INTERVAL_COUNT, intervals);
    for (int j = 0; j < received; j++) begin
      status = harness.monitor.word(summary_record(j), 2);
      lost_in_records += status[15:8];
      late |= status[RS_LATE];
    end
    length = harness.expected_word(summary_record(0), 7) >> 16;
    sent = harness.adc.launched;
    accounted = (lost_in_records == int'(lost)) &&
                (sent - 3 - int'(lost)) / length <= int'(intervals) && int'(intervals) <= (sent - 1 - int'(lost)) / length;
    if (accounted)
      harness.figure("lost_samples", real'(lost));
    else
      harness.fail($sformatf("pairs not accounted for: %0d sent, %0d intervals of %0d closed, LOST_SAMPLES %0d, lost in the records %0d",
                             sent, intervals, length, lost, lost_in_records));
    check_idle_status(harness.summary_count);

    // loop latency: last pair of an interval to pair K of the next, both at the pins
    for (int j = 1; j < harness.summary_count; j++) begin
      record = summary_record(j);
      start = harness.expect_start[record];
      update_k = (harness.expected_word(record, 7) >> 8) & 32'hFF;
      latency = harness.adc.launch_cycle[start + update_k] - harness.adc.launch_cycle[start - 1];
      if (latency > worst)
        worst = latency;
    end
    if (late || received < harness.summary_count)
      harness.fail("loop_latency_cycles not measured: summaries missing or late");
    else
      harness.figure("loop_latency_cycles", real'(worst));
  endtask

  // reset scenarios

  int base = 0;

  // waits for record index of the running segment to begin on the port
  task automatic wait_record_start(input int index);
    while (harness.monitor.record_first.size() <= base + index)
      harness.clocks(4);
  endtask

  task automatic restart_stream();
    base = harness.monitor.records();
    harness.adc.start();
  endtask

  // the first access allowed after a reset ends
  task automatic access_after_reset(input logic [31:0] select);
    harness.write(MEM_SELECT, select);
    harness.expect_register(MEM_SELECT, select, "MEM_SELECT written right after a reset");
  endtask

  task automatic quiet_port(input bit on);
    if (on)
      #(40.0 + 14 * harness.period_ns);
    harness.monitor.quiet = on;
  endtask

  // records since the last restart, then the stream is stopped for the next one
  task automatic close_segment(input int required, input bit allow_cut, input bit must_cut, input int interval_limit);
    bit cut;
    int count;
    count = harness.monitor.records() - base;
    harness.check(count >= required, $sformatf("%0d records before the reset, expected at least %0d", count, required));
    harness.check_segment(base, count, allow_cut, interval_limit, cut);
    if (must_cut)
      harness.check(cut, "no record was cut by the datapath reset");
  endtask

  task automatic run_resets_dp();
    logic [31:0] value;
    longint      rises;
    longint      start_cycle;
    int          limit;

    harness.watchdog_ns = 4.0e6;
    harness.load_case("restart");
    harness.boot();
    harness.release_datapath();
    harness.adc.wrap = 1;
    restart_stream();

    // datapath reset in mid traffic, landing inside the detail record of interval 2
    wait_record_start(5);
    harness.write(CONTROL, harness.control | DP_RESET);
    quiet_port(1);
    rises = harness.monitor.res_clk_rises;
    start_cycle = harness.cycle;
    harness.expect_masked(STATUS, 32'h1 << ST_DP_IN_RESET, 32'h1 << ST_DP_IN_RESET, "dp_in_reset during the datapath reset");
    harness.clocks(200);
    harness.adc.stop();
    harness.check(harness.monitor.res_clk_rises - rises >= (harness.cycle - start_cycle) / 4 - 1,
                  "res_clk stopped in the datapath reset");
    close_segment(5, 1, 1, 1 << 30);
    quiet_port(0);
    harness.write(CONTROL, harness.control & ~DP_RESET);
    access_after_reset(32'd3);
    harness.clocks(400);
    restart_stream();
    harness.wait_records(base + harness.expect_first.size(), 60000);

    // ADC capture reset in mid traffic: records already queued still leave whole
    wait_record_start(harness.expect_first.size() + 1);
    harness.write(CONTROL, harness.control | ADC_RESET);
    limit = (harness.adc.launched + 8) / 256;
    harness.expect_masked(STATUS, 32'h1 << ST_ADC_IN_RESET, 32'h1 << ST_ADC_IN_RESET, "adc_in_reset during the ADC capture reset");
    harness.adc.stop();
    wait_port_idle();
    close_segment(harness.expect_first.size(), 0, 0, limit);
    harness.write(CONTROL, harness.control & ~ADC_RESET);
    access_after_reset(32'd4);
    harness.clocks(400);
    restart_stream();
    harness.wait_records(base + harness.expect_first.size(), 60000);

    // chip reset in mid traffic, just after a res_clk rise inside a record, then the whole setup again
    wait_record_start(harness.expect_first.size() + 1);
    @(posedge res_clk);
    #1.0;
    harness.chip_reset(250.0);
    close_segment(harness.expect_first.size(), 1, 0, 1 << 30);
    harness.expect_register(ID, 32'h4852_5800 | harness.modes, "ID read right after rst_n");
    harness.expect_register(CONTROL, DP_RESET, "CONTROL after rst_n");
    quiet_port(1);
    harness.apply_setup(1, 1);
    quiet_port(0);
    harness.release_datapath();
    restart_stream();
    harness.wait_records(base + 4, 30000);

    // minimum lengths: set and clear in consecutive writes, adc_clk stopped in the clearing one
    minimum_reset(DP_RESET, DP_RESET, 1);
    minimum_reset(ADC_RESET, ADC_RESET, 0);
    minimum_reset(DP_RESET | ADC_RESET, DP_RESET | ADC_RESET, 1);

    // both set, datapath released first: the restart waits for the ADC capture release
    wait_record_start(4);
    harness.write(CONTROL, harness.control | DP_RESET | ADC_RESET);
    quiet_port(1);
    harness.write(CONTROL, harness.control & ~DP_RESET);
    quiet_port(0);
    harness.clocks(100);
    close_segment(4, 1, 0, 1 << 30);
    harness.expect_masked(STATUS, 32'h1 << ST_ADC_IN_RESET, 32'h1 << ST_ADC_IN_RESET, "adc_in_reset with the ADC capture reset held");
    fork
      harness.write(CONTROL, harness.control & ~ADC_RESET);
      begin
        #1500.0;
        harness.adc.stop();
      end
    join
    access_after_reset(32'd6);
    harness.clocks(400);
    restart_stream();
    harness.wait_records(base + 4, 30000);

    // rst_n at its minimum length, alone and over both CONTROL resets
    wait_record_start(4);
    harness.chip_reset(200.0);
    close_segment(4, 1, 0, 1 << 30);
    access_after_reset(32'd7);
    harness.apply_setup(1, 1);
    harness.release_datapath();
    restart_stream();
    harness.wait_records(base + 4, 30000);

    wait_record_start(4);
    harness.write(CONTROL, harness.control | DP_RESET | ADC_RESET);
    harness.chip_reset(200.0);
    close_segment(4, 1, 0, 1 << 30);
    harness.expect_register(CONTROL, DP_RESET, "CONTROL after rst_n over both resets");
    harness.apply_setup(1, 1);
    harness.release_datapath();
    restart_stream();
    harness.wait_records(base + 4, 30000);
    harness.adc.stop();
    drain();
    close_segment(4, 0, 0, 1 << 30);
    harness.expect_masked(STATUS, 32'h1F, 32'h0, "sticky STATUS bits after the resets");
  endtask

  task automatic drain();
    harness.clocks(1500);
    wait_port_idle();
  endtask

  task automatic wait_port_idle();
    int quiet_cycles = 0;
    while (quiet_cycles < 1000) begin
      harness.clocks(4);
      quiet_cycles = harness.monitor.open ? 0 : quiet_cycles + 4;
    end
  endtask

  // one CONTROL reset at minimum length in mid traffic, then the first two intervals again
  task automatic minimum_reset(input logic [31:0] set, input logic [31:0] clear, input bit datapath);
    int limit;
    wait_record_start(4);
    harness.write(CONTROL, harness.control | set);
    limit = datapath ? 1 << 30 : (harness.adc.launched + 8) / 256;
    fork
      begin
        quiet_port(datapath);
        #(200.0 - 40.0 - 14 * harness.period_ns);
        quiet_port(0);
      end
      begin
        fork
          harness.write(CONTROL, harness.control & ~clear);
          begin
            #1500.0;
            harness.adc.stop();
          end
        join
      end
    join
    if (datapath)
      harness.clocks(50);
    else
      wait_port_idle();
    close_segment(4, datapath, 0, limit);
    access_after_reset(32'd5);
    harness.clocks(400);
    restart_stream();
    harness.wait_records(base + 4, 30000);
  endtask

  // assertion of the CONTROL resets swept over one adc_clk period, and rst_n at random times
  task automatic run_resets_sweep();
    int      seed = 1;
    int      offset;
    realtime delay;
    logic [31:0] kind;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    harness.watchdog_ns = 6.0e6;
    harness.load_case("restart");
    harness.boot();
    harness.release_datapath();
    harness.adc.wrap = 1;
    restart_stream();

    for (int pass = 0; pass < 2; pass++) begin
      kind = (pass == 0) ? ADC_RESET : DP_RESET;
      for (int step = 0; step < 5; step++) begin
        harness.wait_records(base + 4, 30000);
        @(posedge adc_clk);
        #(step * harness.period_ns);
        harness.write(CONTROL, harness.control | kind);
        offset = harness.adc.launched;
        harness.clocks(60);
        harness.adc.stop();
        if (kind == ADC_RESET)
          wait_port_idle();
        close_segment(4, kind == DP_RESET, 0, (kind == ADC_RESET) ? (offset + 8) / 256 : 1 << 30);
        harness.write(CONTROL, harness.control & ~kind);
        harness.clocks(400);
        restart_stream();
      end
    end

    for (int shot = 0; shot < 2; shot++) begin
      harness.wait_records(base + 4, 30000);
      delay = $urandom_range(0, 16000);
      #(delay);
      harness.chip_reset(200.0 + $urandom_range(0, 100));
      close_segment(4, 1, 0, 1 << 30);
      harness.apply_setup(1, 1);
      harness.release_datapath();
      restart_stream();
    end
    harness.wait_records(base + 4, 30000);
    harness.adc.stop();
    drain();
    close_segment(4, 0, 0, 1 << 30);

    trig_sweep(DP_RESET);
    trig_sweep(ADC_RESET);
  endtask

  // registers, memory window, refusals and the SPI slave
  // a trig level held through rst_n is no edge, and an edge after it is one
  task automatic trig_through_reset();
    logic [31:0] settled;

    settled = 32'h1 << ST_DP_IN_RESET;
    harness.chip_reset(250.0);
    trig = 1;
    harness.clocks(50);
    harness.chip_reset(250.0);
    harness.clocks(30);
    harness.expect_masked(STATUS, ~(32'h1 << ST_ADC_IN_RESET), settled, "STATUS after rst_n with trig held high");

    trig = 0;
    harness.clocks(4);
    trig = 1;
    harness.clocks(10);
    harness.expect_masked(STATUS, ~(32'h1 << ST_ADC_IN_RESET), settled | (32'h1 << ST_TRIG_IGNORED),
                          "STATUS after a trig edge with the datapath held");
    trig = 0;
  endtask

  task automatic run_spi();
    real         nominal_ns;
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] unused[$];
    logic [31:0] mem_addr;
    logic [31:0] expected[$];

    harness.watchdog_ns = 3.0e6;
    harness.chip_reset(250.0);

    // reset values
    harness.spi.read_burst(ID, 11, words);
    harness.check_value("ID", words[0], 32'h4852_5800 | harness.modes);
    harness.check_value("CONTROL reset", words[1], 32'h1);
    harness.check_value("INTERVAL_LEN reset", words[2], 256);
    harness.check_value("UPDATE_K reset", words[3], 96);
    harness.check_value("TEMP_BIN reset", words[4], 0);
    harness.check_value("LOOP_GAIN reset", words[5], 32'h47);
    harness.check_value("COARSE_SLOPE reset", words[6], 0);
    harness.check_value("STATUS reset", words[7] & ~(32'h1 << ST_ADC_IN_RESET), 32'h1 << ST_DP_IN_RESET);
    harness.check_value("LOST_SAMPLES reset", words[8], 0);
    harness.check_value("MEM_SELECT reset", words[10], 0);
    harness.spi.read_burst(SNAP_INDEX, 3, words);
    harness.check_value("SNAP_INDEX reset", words[0], 0);
    harness.check_value("MBIST_RESULT reset", words[1], 0);
    harness.check_value("INTERVAL_COUNT reset", words[2], 0);
    harness.expect_register(MEM_ADDR, 0, "MEM_ADDR reset");
    no_refusal("after the reset values");

    // fields and clamping
    write_expect(INTERVAL_LEN, 1000, 1000);
    write_expect(INTERVAL_LEN, 0, 256);
    write_expect(INTERVAL_LEN, 255, 256);
    write_expect(INTERVAL_LEN, 4097, 4096);
    write_expect(INTERVAL_LEN, 8191, 4096);
    write_expect(INTERVAL_LEN, 4096, 4096);
    write_expect(UPDATE_K, 32'hFFFF_FFFF, 32'hFF);
    write_expect(TEMP_BIN, harness.bin_count() - 1, harness.bin_count() - 1);
    write_expect(TEMP_BIN, harness.bin_count(), harness.bin_count() - 1);
    write_expect(TEMP_BIN, 255, harness.bin_count() - 1);
    write_expect(TEMP_BIN, 3, 3);
    write_expect(LOOP_GAIN, 32'hFFFF_FFFF, 32'hFF);
    write_expect(COARSE_SLOPE, 32'hDEAD_BEEF, 32'hDEAD_BEEF);
    write_expect(MEM_SELECT, 32'hFFFF_FFFF, 32'hF);
    write_expect(MEM_SELECT, SEL_FITMEM, SEL_FITMEM);
    write_expect(MEM_ADDR, 32'hFFFF_FFFF, 32'h3FF);
    write_expect(MEM_ADDR, 32'h3F, 32'h3F);
    no_refusal("after MEM_SELECT and MEM_ADDR");
    write_expect(CONTROL, 32'hFFFF_FFFF, 32'hF);
    write_expect(CONTROL, DP_RESET, DP_RESET);
    no_refusal("after the CONTROL writes");
    write_expect(LOST_SAMPLES, 32'h1234, 0);
    write_expect(ID, 0, 32'h4852_5800 | harness.modes);
    write_expect(SNAP_INDEX, 32'hFFFF_FFFF, 0);
    write_expect(MBIST_RESULT, 32'hFFFF_FFFF, 0);
    write_expect(INTERVAL_COUNT, 32'hFFFF_FFFF, 0);
    no_refusal("after writes to read-only registers");
    write_expect(8'h10, 32'hFFFF_FFFF, 0);
    write_expect(8'h7F, 32'hFFFF_FFFF, 0);
    write_expect(8'hFF, 32'hFFFF_FFFF, 0);
    no_refusal("after the register writes");

    // 0x20 to 0x3F are unlisted as well, not images of 0x00 to 0x1F
    harness.spi.read_burst(8'h20, 32, words);
    foreach (words[i])
      harness.check_value($sformatf("register %02x", 32 + i), words[i], 0);
    harness.spi.write_burst(8'h21, '{32'h3, 32'd1000, 32'd17, 32'd1, 32'h12, 32'h0BAD_F00D, 32'h1F});
    write_expect(8'h2A, 32'd2, 0);
    write_expect(8'h2B, 32'h155, 0);
    write_expect(8'h3B, 32'h2AA, 0);
    harness.spi.read_burst(ID, 12, words);
    harness.check_value("ID after writes to 0x20 and up", words[0], 32'h4852_5800 | harness.modes);
    harness.check_value("CONTROL after writes to 0x20 and up", words[1], DP_RESET);
    harness.check_value("INTERVAL_LEN after writes to 0x20 and up", words[2], 4096);
    harness.check_value("UPDATE_K after writes to 0x20 and up", words[3], 32'hFF);
    harness.check_value("TEMP_BIN after writes to 0x20 and up", words[4], 3);
    harness.check_value("LOOP_GAIN after writes to 0x20 and up", words[5], 32'hFF);
    harness.check_value("COARSE_SLOPE after writes to 0x20 and up", words[6], 32'hDEAD_BEEF);
    harness.check_value("MEM_SELECT after writes to 0x20 and up", words[10], SEL_FITMEM);
    harness.check_value("MEM_ADDR after writes to 0x20 and up", words[11], 32'h3F);
    no_refusal("after the writes to 0x20 and up");

    // bursts increment the address
    harness.spi.write_burst(INTERVAL_LEN, '{32'd1024, 32'd50, 32'd7, 32'h47, 32'h1234_5678});
    harness.spi.read_burst(INTERVAL_LEN, 5, words);
    harness.check_value("burst INTERVAL_LEN", words[0], 1024);
    harness.check_value("burst UPDATE_K", words[1], 50);
    harness.check_value("burst TEMP_BIN", words[2], 7);
    harness.check_value("burst LOOP_GAIN", words[3], 32'h47);
    harness.check_value("burst COARSE_SLOPE", words[4], 32'h1234_5678);
    no_refusal("after the register bursts");

    // memory window: MEM_DATA stays put and MEM_ADDR counts
    harness.spi.write_burst(MEM_SELECT, '{SEL_FITMEM, 32'h20, 32'hA000_0001, 32'hA000_0002, 32'hA000_0003,
                                          32'hA000_0004, 32'hA000_0005});
    harness.expect_register(MEM_ADDR, 32'h25, "MEM_ADDR after five MEM_DATA writes");
    harness.expect_register(MEM_SELECT, SEL_FITMEM, "MEM_SELECT after a burst into MEM_DATA");
    harness.write(MEM_ADDR, 32'h20);
    harness.spi.read_burst(MEM_DATA, 5, words);
    for (int i = 0; i < 5; i++)
      harness.check_value($sformatf("FITMEM word %0d", 32 + i), words[i], 32'hA000_0001 + i);
    harness.spi.write_burst(MEM_SELECT, '{SEL_CAL, 32'h10, 32'hC000_0010, 32'hC000_0011, 32'hC000_0012, 32'hC000_0013});
    harness.write(MEM_ADDR, 32'h10);
    harness.spi.read_burst(MEM_DATA, 4, words);
    for (int i = 0; i < 4; i++)
      harness.check_value($sformatf("CAL word %0d", 16 + i), words[i], 32'hC000_0010 + i);
    harness.spi.write_burst(MEM_SELECT, '{SEL_CAL, 32'h1F0, 32'hC000_01F0, 32'hC000_01F1});
    harness.spi.read_burst(MEM_SELECT, 4, words);
    harness.check_value("MEM_SELECT in a read burst", words[0], SEL_CAL);
    harness.check_value("MEM_ADDR in a read burst", words[1], 32'h1F2);
    harness.write(MEM_ADDR, 32'h1F0);
    harness.spi.read_burst(MEM_DATA, 2, words);
    harness.check_value("CAL word 496", words[0], 32'hC000_01F0);
    harness.check_value("CAL word 497", words[1], 32'hC000_01F1);
    no_refusal("after the memory window");

    // one write reaches every table, a lane write only its own
    harness.spi.write_burst(MEM_SELECT, '{SEL_TABLES, 32'h40, 32'h7FFF_0000, 32'h5A82_5A82, 32'h0000_7FFF, 32'h8001_0000});
    harness.spi.write_burst(MEM_SELECT, '{32'd1, 32'h41, 32'h1111_2222});
    for (int lane = 0; lane < (harness.channels() + 3) / 4; lane++) begin
      harness.spi.write_burst(MEM_SELECT, '{lane, 32'h40});
      harness.spi.read_burst(MEM_DATA, 4, words);
      harness.check_value($sformatf("T%0d word 64", lane), words[0], 32'h7FFF_0000);
      harness.check_value($sformatf("T%0d word 65", lane), words[1], (lane == 1) ? 32'h1111_2222 : 32'h5A82_5A82);
      harness.check_value($sformatf("T%0d word 66", lane), words[2], 32'h0000_7FFF);
      harness.check_value($sformatf("T%0d word 67", lane), words[3], 32'h8001_0000);
    end

    // spi_csn: every transaction lands once, whatever its end and count
    harness.spi.write_burst(MEM_SELECT, '{SEL_FITMEM, 32'hE0});
    mem_addr = 32'hE0;
    expected = {};
    harness.spi.end_delay_ns = 20.0;
    counted_write(mem_addr, expected, 32'hB000_0000);
    harness.expect_register(MEM_ADDR, mem_addr, "MEM_ADDR after one write ending half a period after the last edge");
    harness.spi.end_delay_ns = 38.0;
    counted_write(mem_addr, expected, 32'hB000_0001);
    harness.expect_register(MEM_ADDR, mem_addr, "MEM_ADDR after one write ending 38 ns after the last edge");
    harness.spi.end_delay_ns = 20.0;
    for (int count = 1; count <= 4; count++) begin
      for (int i = 0; i < count; i++)
        counted_write(mem_addr, expected, 32'hB100_0000 + 16 * count + i);
      harness.expect_register(MEM_ADDR, mem_addr, $sformatf("MEM_ADDR after %0d back-to-back writes", count));
    end
    harness.spi.write_burst(MEM_DATA, '{32'hB200_0000, 32'hB200_0001, 32'hB200_0002});
    expected.push_back(32'hB200_0000);
    expected.push_back(32'hB200_0001);
    expected.push_back(32'hB200_0002);
    mem_addr += 3;
    harness.spi.write_burst(MEM_DATA, '{32'hB200_0003, 32'hB200_0004});
    expected.push_back(32'hB200_0003);
    expected.push_back(32'hB200_0004);
    mem_addr += 2;
    harness.expect_register(ID, 32'h4852_5800 | harness.modes, "ID between writes");
    counted_write(mem_addr, expected, 32'hB300_0000);
    harness.expect_register(MEM_ADDR, mem_addr, "MEM_ADDR after a burst and a single write");

    // a word cut by spi_csn, a command cut short and an unknown command change nothing
    harness.spi.transfer(8'h01, MEM_DATA, 0, '{32'hB400_0000, 32'hB400_0001}, 2, 16 + 32 + 31, unused);
    expected.push_back(32'hB400_0000);
    mem_addr += 1;
    harness.spi.transfer(8'h01, MEM_DATA, 0, '{32'hB500_0000}, 1, 5, unused);
    harness.spi.transfer(8'h03, MEM_DATA, 0, '{32'hB600_0000}, 1, -1, unused);
    harness.spi.transfer(8'h00, MEM_DATA, 0, '{32'hB700_0000}, 1, -1, unused);
    harness.expect_register(MEM_ADDR, mem_addr, "MEM_ADDR after a cut word and ignored commands");
    harness.write(MEM_ADDR, 32'hE0);
    harness.spi.read_burst(MEM_DATA, expected.size(), words);
    foreach (expected[i])
      harness.check_value($sformatf("FITMEM word %0d", 224 + i), words[i], expected[i]);

    // nothing else moved
    harness.spi.read_burst(ID, 11, words);
    harness.check_value("ID at the end", words[0], 32'h4852_5800 | harness.modes);
    harness.check_value("CONTROL at the end", words[1], DP_RESET);
    harness.check_value("INTERVAL_LEN at the end", words[2], 1024);
    harness.check_value("UPDATE_K at the end", words[3], 50);
    harness.check_value("TEMP_BIN at the end", words[4], 7);
    harness.check_value("LOOP_GAIN at the end", words[5], 32'h47);
    harness.check_value("COARSE_SLOPE at the end", words[6], 32'h1234_5678);
    harness.check_value("STATUS at the end", words[7] & ~(32'h1 << ST_ADC_IN_RESET), 32'h1 << ST_DP_IN_RESET);
    harness.check_value("LOST_SAMPLES at the end", words[8], 0);
    harness.check_value("MEM_SELECT at the end", words[10], SEL_FITMEM);

    // refusals while the datapath runs (zeros in) and while the snapshot is armed
    harness.spi.write_burst(INTERVAL_LEN, '{32'd256, 32'd96, 32'd0, 32'h86, 32'h0});
    harness.write(CONTROL, 32'h0);
    harness.adc.zeros = 1;
    harness.adc.start();
    harness.clocks(400);
    harness.expect_masked(STATUS, 32'h1 << ST_DP_IN_RESET, 32'h0, "dp_in_reset with the datapath running");
    harness.expect_masked(STATUS, 32'h1 << ST_ADC_IN_RESET, 32'h0, "adc_in_reset with adc_clk running");
    harness.spi.write_burst(MEM_SELECT, '{SEL_FITMEM, 32'hE0});
    harness.expect_register(MEM_ADDR, 32'hE0, "MEM_ADDR with the datapath running");
    harness.spi.read_burst(LOOP_GAIN, 7, words);
    no_refusal("after register reads next to MEM_DATA with the datapath running");
    refused_read(SEL_FITMEM, 32'hE0, "FITMEM");
    refused_write(SEL_FITMEM, 32'hE0, "FITMEM");
    refused_read(SEL_CAL, 32'h10, "CAL");
    refused_write(SEL_CAL, 32'h10, "CAL");
    refused_read(32'd0, 32'h40, "T0");
    refused_write(SEL_TABLES, 32'h40, "all tables");
    harness.write(SNAP_CONTROL, 32'h1);
    harness.expect_masked(STATUS, 32'h7 << ST_SNAP_ARMED, 32'h1 << ST_SNAP_ARMED, "snapshot armed");
    refused_read(SEL_SNAP_M, 32'h0, "SNAP_M while armed");
    refused_read(SEL_SNAP_R, 32'h0, "SNAP_R while armed");
    harness.write(SNAP_CONTROL, 32'h2);
    harness.clocks(3000);
    harness.expect_masked(STATUS, 32'h7 << ST_SNAP_ARMED, 32'h1 << ST_SNAP_DONE, "snapshot done after a software trigger");
    harness.expect_masked(STATUS, 32'h1 << ST_REFUSED, 32'h0, "refused before a snapshot read");
    harness.spi.write_burst(MEM_SELECT, '{SEL_SNAP_M, 32'h0});
    harness.spi.read_burst(MEM_DATA, 2, words);
    harness.check_value("SNAP_M word 0 with zeros in", words[0], 0);
    harness.expect_masked(STATUS, 32'h1 << ST_REFUSED, 32'h0, "refused after a snapshot read when done");
    harness.adc.stop();
    harness.write(CONTROL, DP_RESET);
    harness.clocks(20);
    harness.spi.write_burst(MEM_SELECT, '{SEL_FITMEM, 32'hE0});
    harness.spi.read_burst(MEM_DATA, 1, words);
    harness.check_value("FITMEM word 224 after refused writes", words[0], expected[0]);
    harness.spi.write_burst(MEM_SELECT, '{SEL_CAL, 32'h10});
    harness.spi.read_burst(MEM_DATA, 1, words);
    harness.check_value("CAL word 16 after refused writes", words[0], 32'hC000_0010);
    harness.spi.write_burst(MEM_SELECT, '{(harness.channels() + 3) / 4 - 1, 32'h40});
    harness.spi.read_burst(MEM_DATA, 1, words);
    harness.check_value("last table word 64 after refused writes", words[0], 32'h7FFF_0000);

    // another device's clock after every write, then the hold that the last bit needs
    nominal_ns = harness.period_ns;
    idle_bus(nominal_ns, 4);
    idle_bus(WRITE_CLOCK_NS, 4);
    last_bit_hold(nominal_ns);
    last_bit_hold(WRITE_CLOCK_NS);
    set_clock(nominal_ns);
  endtask

  task automatic no_refusal(input string when);
    logic [31:0] status;
    harness.read(STATUS, status);
    if (status[ST_REFUSED]) begin
      harness.fail($sformatf("refused set %s", when));
      harness.write(STATUS, 32'h1 << ST_REFUSED);
    end
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected);
    harness.write(address, data);
    harness.expect_register(address, expected, $sformatf("register %02x after writing %08x", address, data));
  endtask

  task automatic counted_write(inout logic [31:0] mem_addr, inout logic [31:0] expected[$], input logic [31:0] data);
    harness.write(MEM_DATA, data);
    expected.push_back(data);
    mem_addr++;
  endtask

  task automatic refused_read(input logic [31:0] select, input logic [31:0] address, input string what);
    logic [31:0] words[$];
    harness.spi.write_burst(MEM_SELECT, '{select, address});
    harness.spi.read_burst(MEM_DATA, 1, words);
    harness.check_value($sformatf("%s read while in use", what), words[0], 0);
    harness.expect_masked(STATUS, 32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, $sformatf("refused after a %s read", what));
    harness.write(STATUS, 32'h1 << ST_REFUSED);
    harness.expect_masked(STATUS, 32'h1 << ST_REFUSED, 32'h0, "refused after writing 1 to clear it");
  endtask

  task automatic refused_write(input logic [31:0] select, input logic [31:0] address, input string what);
    harness.spi.write_burst(MEM_SELECT, '{select, address, 32'hEEEE_EEEE});
    harness.expect_masked(STATUS, 32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, $sformatf("refused after a %s write", what));
    harness.write(STATUS, 32'h0);
    harness.expect_masked(STATUS, 32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, "refused after writing 0 to it");
    harness.write(STATUS, 32'h1 << ST_REFUSED);
  endtask

  // snapshot: arm, trig, readback, an ignored second trigger, arming again
  task automatic trig_with_pair(input int pair);
    harness.adc.wait_launched(pair + 1);
    trig = 1;
    harness.trigger_pairs.push_back(pair);
    #100.0 trig = 0;
  endtask

  task automatic check_snapshot(input int first_pair, input int words, input string when);
    logic [31:0] data[$];
    logic [23:0] even;
    logic [23:0] odd;
    for (int memory = 0; memory < 2; memory++) begin
      harness.spi.write_burst(MEM_SELECT, '{memory == 0 ? SEL_SNAP_M : SEL_SNAP_R, 32'h0});
      harness.spi.read_burst(MEM_DATA, words, data);
      if (memory == 0)
        report_snapshot_offset(first_pair, data);
      for (int i = 0; i < words; i++) begin
        even = harness.adc.pair_at(first_pair + 2 * i);
        odd = harness.adc.pair_at(first_pair + 2 * i + 1);
        if (memory == 0)
          harness.check_value($sformatf("SNAP_M word %0d %s", i, when), data[i],
                              {{4{odd[23]}}, odd[23:12], {4{even[23]}}, even[23:12]});
        else
          harness.check_value($sformatf("SNAP_R word %0d %s", i, when), data[i],
                              {{4{odd[11]}}, odd[11:0], {4{even[11]}}, even[11:0]});
      end
    end
  endtask

  // names the stream pair that SNAP_M starts with when it is not the one SNAP_INDEX gives
  function automatic void report_snapshot_offset(input int first_pair, input logic [31:0] data[$]);
    logic [23:0] even;
    logic [23:0] odd;
    bit          match;
    for (int shift = -64; shift <= 64; shift++) begin
      match = 1;
      for (int i = 0; i < 8; i++) begin
        even = harness.adc.pair_at(first_pair + shift + 2 * i);
        odd = harness.adc.pair_at(first_pair + shift + 2 * i + 1);
        if (data[i] != {{4{odd[23]}}, odd[23:12], {4{even[23]}}, even[23:12]})
          match = 0;
      end
      if (match && shift != 0)
        harness.note($sformatf("SNAP_M holds the stream from pair %0d, SNAP_INDEX is %0d", first_pair + shift, first_pair));
      if (match)
        return;
    end
    harness.note("SNAP_M matches no stream pair near SNAP_INDEX");
  endfunction

  task automatic run_snapshot();
    logic [31:0] index;
    logic [31:0] second;
    logic [31:0] stamp;
    int          first_trigger = 300;
    int          record;

    harness.watchdog_ns = 3.0e6;
    trig_through_reset();
    harness.load_case("restart");
    harness.boot();
    harness.release_datapath();
    harness.adc.wrap = 1;
    restart_stream();

    harness.adc.wait_launched(40);
    harness.write(SNAP_CONTROL, 32'h1);
    harness.expect_masked(STATUS, 32'h1F << ST_TRIG_IGNORED, 32'h1 << ST_SNAP_ARMED, "STATUS after arming");
    trig_with_pair(first_trigger);
    harness.adc.wait_launched(first_trigger + 100);
    harness.write(SNAP_CONTROL, 32'h1);
    harness.expect_masked(STATUS, 32'h1F << ST_TRIG_IGNORED, 32'h1 << ST_SNAP_BUSY, "STATUS during the capture, armed again");
    harness.adc.wait_launched(first_trigger + 540);
    harness.expect_masked(STATUS, 32'h1F << ST_TRIG_IGNORED, 32'h1 << ST_SNAP_DONE, "STATUS after the capture");
    trig_with_pair(1100);
    harness.wait_records(base + harness.expect_first.size(), 60000);
    harness.adc.stop();
    harness.clocks(2000);
    harness.check_segment(base, harness.expect_first.size(), 0, 1 << 30, cut_unused);

    harness.read(SNAP_INDEX, index);
    harness.check(int'(index) >= first_trigger - 3 && int'(index) <= first_trigger,
                  $sformatf("SNAP_INDEX %0d for a trig edge with pair %0d", index, first_trigger));
    record = summary_record(1);
    stamp = harness.monitor.word(base + record, 3);
    harness.check_value("trigger stamp of the snapshot pair", stamp + harness.expect_start[record], index);
    harness.expect_masked(STATUS, 32'h1F << ST_TRIG_IGNORED, (32'h1 << ST_TRIG_IGNORED) | (32'h1 << ST_SNAP_DONE),
                          "STATUS after the second trigger");
    check_snapshot(index, 256, "after the first trigger");
    no_refusal("after reading the snapshot");
    harness.read(SNAP_INDEX, second);
    harness.check_value("SNAP_INDEX after the ignored trigger", second, index);

    // armed again, software trigger with the stream stopped
    harness.write(STATUS, 32'h1 << ST_TRIG_IGNORED);
    harness.write(SNAP_CONTROL, 32'h1);
    harness.write(SNAP_CONTROL, 32'h2);
    harness.expect_masked(STATUS, 32'h1F << ST_TRIG_IGNORED, 32'h1 << ST_SNAP_BUSY, "STATUS after a software trigger");
    harness.adc.resume();
    harness.adc.wait_launched(harness.adc.launched + 540);
    harness.adc.stop();
    harness.clocks(100);
    harness.expect_masked(STATUS, 32'h1F << ST_TRIG_IGNORED, 32'h1 << ST_SNAP_DONE, "STATUS after the second capture");
    harness.read(SNAP_INDEX, second);
    harness.check(int'(second) > int'(index) + 512, $sformatf("SNAP_INDEX %0d after the second capture", second));
    check_snapshot(second, 16, "after the software trigger");
    no_refusal("after reading the second snapshot");
  endtask

  bit cut_unused;

  // loop updates that cannot make sample K: with K = 0, interval 0's updates miss pair K of interval 1,
  // and the stream stops so that they arrive while pair LATE_PAIR is the next to be taken
  localparam int LATE_PAIR = 258;

  task automatic run_late();
    logic [31:0] index;

    harness.watchdog_ns = 2.0e6;
    harness.load_case("late");
    harness.boot();
    harness.release_datapath();
    fork
      harness.play(4);
      begin
        // the last two pairs launched are still in the capture bank when adc_clk stops
        harness.adc.wait_launched(LATE_PAIR + 2);
        harness.adc.stop();
        harness.write(SNAP_CONTROL, 32'h1);
        harness.write(SNAP_CONTROL, 32'h2);
        harness.clocks(400);
        harness.adc.resume();
      end
    join
    harness.wait_records(harness.expect_first.size(), 20000);
    harness.clocks(2000);
    harness.check_case_run(0);

    harness.read(SNAP_INDEX, index);
    harness.check_value("SNAP_INDEX, the first pair taken after the stop", index, LATE_PAIR);
    harness.expect_masked(STATUS, 32'h1F, 32'h1 << ST_LATE, "STATUS after a late update");
    harness.write(STATUS, 32'h1 << ST_LATE);
    harness.expect_masked(STATUS, 32'h1F, 32'h0, "STATUS after clearing late");
  endtask

  // adc_clk at 50 MHz, beyond what the core takes
  task automatic run_overflow();
    logic [31:0] lost;
    logic [31:0] intervals;
    logic [31:0] status;
    int          lost_in_records = 0;
    int          records;
    int          sent;

    harness.watchdog_ns = 2.0e6;
    harness.load_case("restart");
    harness.adc.half_ns = 10.0;
    harness.boot();
    harness.release_datapath();
    harness.adc.start();
    harness.adc.wait_launched(harness.pair_count + 4);
    harness.adc.stop();
    harness.clocks(6000);
    harness.check_settings = 1;
    harness.compare_case = 0;
    records = harness.monitor.records();
    harness.check_segment(0, records, 0, 1 << 30, cut_unused);
    harness.read(LOST_SAMPLES, lost);
    harness.read(INTERVAL_COUNT, intervals);
    sent = harness.adc.launched;
    harness.note($sformatf("%0d pairs sent at 50 MS/s, %0d lost, %0d intervals closed", sent, lost, intervals));
    harness.check(lost > 0, "no pair lost at 50 MS/s");
    for (int r = 0; r < records; r++) begin
      if (harness.monitor.record_length[r] == 32 && harness.monitor.word(r, 0) >> 16 == 32'hA501) begin
        status = harness.monitor.word(r, 2);
        lost_in_records += status[15:8];
        harness.check_value($sformatf("overflow bit of summary %0d", harness.monitor.word(r, 1)),
                            status[RS_OVERFLOW], status[15:8] != 0);
        harness.check_value($sformatf("dropped bits of summary %0d", harness.monitor.word(r, 1)),
                            status[RS_SUMMARY_DROPPED] | status[RS_DETAIL_DROPPED], 0);
      end
    end
    harness.check(lost_in_records > 0 && lost_in_records <= int'(lost) && int'(lost) - lost_in_records < 256,
                  $sformatf("%0d pairs lost in the records, %0d in LOST_SAMPLES", lost_in_records, lost));
    harness.check((sent - 3 - int'(lost)) / 256 <= int'(intervals) && int'(intervals) <= (sent - 1 - int'(lost)) / 256,
                  $sformatf("%0d intervals closed from %0d pairs sent and %0d lost", intervals, sent, lost));
    harness.expect_masked(STATUS, 32'h1F, 32'h1 << ST_ADC_OVERFLOW, "STATUS after the overflow");
    harness.write(STATUS, 32'h1E);
    harness.expect_masked(STATUS, 32'h1F, 32'h1 << ST_ADC_OVERFLOW, "adc_overflow after clearing the other bits");
    harness.write(STATUS, 32'h1 << ST_ADC_OVERFLOW);
    harness.write(LOST_SAMPLES, 32'h0);
    harness.expect_masked(STATUS, 32'h1F, 32'h0, "STATUS after clearing adc_overflow");
    harness.expect_register(LOST_SAMPLES, 32'h0, "LOST_SAMPLES after a write");
  endtask

  // scan capture: the ADC side on clk, every capture bank on its rising edge
  task automatic run_capture();
    logic [31:0] bases[$];
    logic [31:0] integrators[$];
    logic [31:0] gains[$];
    int          details = 0;
    int          length;
    longint      limit;

    harness.watchdog_ns = 0.5e6;
    harness.chip_reset(250.0);

    // cosine 1 at table entry 0, increments 0, gain 1 in bin 0
    bases = '{SEL_FITMEM, 32'h00};
    integrators = '{32'h20};
    gains = '{SEL_CAL, 32'h0};
    for (int c = 0; c < harness.channels(); c++) begin
      bases.push_back(32'h0);
      integrators.push_back(32'h0);
      gains.push_back(32'h4000_0000);
      gains.push_back(32'h0);
    end
    harness.spi.write_burst(MEM_SELECT, '{SEL_TABLES, 32'h0, 32'h7FFF_0000});
    harness.spi.write_burst(MEM_SELECT, bases);
    harness.spi.write_burst(MEM_ADDR, integrators);
    harness.spi.write_burst(MEM_SELECT, gains);
    harness.write(CONTROL, DETAIL_EN);
    harness.clocks(400);
    harness.expect_masked(STATUS, 32'h1 << ST_ADC_IN_RESET, 32'h1 << ST_ADC_IN_RESET,
                          "adc_in_reset with adc_clk stopped");

    // switched while clk is low, so that no clock sees an extra edge
    harness.adc.rise_value = 12'h000;
    harness.adc.fall_value = 12'h7FF;
    @(negedge clk);
    #1.0;
    test_mode = 1;
    harness.adc.clocked = 1;
    limit = harness.cycle + 20000;
    while (harness.monitor.records() < 8 && harness.cycle < limit)
      harness.clocks(16);
    harness.adc.clocked = 0;
    @(negedge clk);
    #1.0;
    test_mode = 0;

    // only the zeros at the rising edges may reach the lanes
    for (int r = 0; r < harness.monitor.records(); r++) begin
      length = harness.monitor.record_length[r];
      if (length == 8 * harness.channels()) begin
        details++;
        for (int c = 0; c < harness.channels(); c++)
          harness.check_value($sformatf("capture: magnitude of channel %0d in detail record %0d", c, r),
                              harness.monitor.word(r, 2 * c + 1), 0);
      end else begin
        harness.check(length == 32 && harness.monitor.word(r, 0) >> 16 == 32'hA501,
                      $sformatf("capture: record %0d of %0d bytes is neither a summary nor a detail record", r, length));
      end
    end
    harness.check(details >= 3, $sformatf("capture: %0d detail records in test mode, expected 3 or more", details));
    scan_shift();
  endtask

  // Scan shift: chain c runs from adc_d[c] to res_d[c], so res_d[c] repeats
  // its scan input after as many cycles as the chain has flops. The RTL has
  // empty chains and the placed netlist has long ones, so each delay is
  // searched for, and only outputs after it are compared. In the netlist the
  // shift scrambles every flop, so a chip reset follows.
  localparam int SHIFT_CYCLES = 3072;
  localparam int LONGEST_CHAIN = 2560;

  task automatic scan_shift();
    logic [7:0] sent[$];
    logic [7:0] seen[$];
    int         delay;

    // spi_miso is let go only once the fall of test_mode has reached the SPI slave
    harness.clocks(20);
    harness.write(CONTROL, DP_RESET);
    harness.clocks(100);

    // shift random bits through every chain
    harness.monitor.paused = 1;
    @(negedge clk);
    #1.0;
    test_mode = 1;
    scan_en = 1;
    harness.adc.shifting = 1;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      @(posedge clk);
      harness.adc.scan_value = 8'($urandom);
      sent.push_back(harness.adc.scan_value);
      @(negedge clk);
      seen.push_back(res_d);
    end
    harness.adc.shifting = 0;
    #1.0;
    scan_en = 0;
    test_mode = 0;
    harness.chip_reset(250.0);
    harness.monitor.paused = 0;

    // chain delays
    for (int c = 0; c < 8; c++) begin
      delay = chain_delay(sent, seen, c);
      if (delay < 0)
        harness.fail($sformatf("shift: res_d[%0d] does not repeat adc_d[%0d] within %0d cycles", c, c, LONGEST_CHAIN));
      else
        harness.note($sformatf("shift: chain %0d, %0d cycles from adc_d to res_d", c, delay));
    end
    harness.expect_register(ID, 32'h4852_5800 | harness.modes, "ID after the scan shift and a chip reset");
  endtask

  function automatic int chain_delay(input logic [7:0] sent[$], input logic [7:0] seen[$], input int chain);
    bit match;
    for (int delay = 0; delay <= LONGEST_CHAIN; delay++) begin
      match = 1;
      for (int t = delay; t < seen.size() && match; t++)
        match = seen[t][chain] === sent[t - delay][chain];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // memory self-test
  // Cycles from the first clk edge that sees mbist_en to the one that raises
  // mbist_done: two synchronizer stages, seven of lead-in, on each port 2,560
  // operations and three to drain the last read, and two to leave. The
  // synchronizer may take the pin a cycle early or late.
  localparam int MBIST_CYCLES = 5137;

  task automatic run_mbist();
    logic [31:0] words[$];
    longint      start;
    longint      took;

    harness.watchdog_ns = 1.0e6;
    harness.chip_reset(250.0);
    harness.expect_masked(STATUS, 32'h3 << ST_MBIST_DONE, 32'h0, "MBIST flags before the test");
    harness.check(!mbist_done && !mbist_fail, "mbist pins high before the test");
    @(posedge clk);
    #1.0;
    mbist_en = 1;
    start = harness.cycle;
    fork
      begin
        harness.spi.write_burst(MEM_SELECT, '{SEL_FITMEM, 32'h0});
        harness.spi.read_burst(MEM_DATA, 1, words);
        harness.check_value("FITMEM read during MBIST", words[0], 0);
        harness.expect_masked(STATUS, 32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, "refused during MBIST");
      end
      begin
        while (!mbist_done && harness.cycle - start < 20000)
          @(negedge clk);
        took = harness.cycle - start;
      end
    join
    harness.check(mbist_done, "mbist_done not raised within 20,000 cycles");
    harness.check(took >= MBIST_CYCLES - 1 && took <= MBIST_CYCLES + 1,
                  $sformatf("MBIST took %0d cycles, expected %0d", took, MBIST_CYCLES));
    harness.check(!mbist_fail, "mbist_fail raised");
    $display("MBIST done after %0d cycles", took);
    harness.expect_masked(MBIST_RESULT, 32'h1_07FF, 32'h1_0000, "MBIST_RESULT");
    harness.expect_masked(STATUS, 32'h3 << ST_MBIST_DONE, 32'h1 << ST_MBIST_DONE, "MBIST flags in STATUS");
    harness.check(mbist_done, "mbist_done fell with mbist_en high");
    mbist_en = 0;
    harness.clocks(20);
    harness.check(!mbist_done, "mbist_done still high after mbist_en fell");
  endtask

  // test modes: the memory self-test, then scan capture and shift
  task automatic run_test_modes();
    run_mbist();
    run_capture();
  endtask

  // SPI timing at the lowest clk for writes and at the nominal one

  localparam real WRITE_CLOCK_NS = 1000.0 / 110.0;

  // changed just after a falling edge, so that no high phase is cut
  task automatic set_clock(input real period_ns);
    @(negedge clk);
    harness.period_ns = period_ns;
    harness.clocks(4);
  endtask

  // start of the next transaction, step eighths of a clk period after a rising edge
  task automatic align_start(input int step);
    if ($realtime < harness.spi.last_rise_ns + harness.spi.gap_ns)
      #(harness.spi.last_rise_ns + harness.spi.gap_ns - $realtime);
    @(posedge clk);
    #(0.1 + (step % 8) * harness.period_ns / 8.0);
  endtask

  function automatic logic [31:0] with_lsb(input logic [31:0] value, input int lsb);
    return {value[31:1], 1'(lsb)};
  endfunction

  // R3-2: after every write the host goes on clocking spi_sck at 40 ns with
  // spi_csn high and spi_mosi changing, the first edge sampling the inverse
  // of the last bit. The last bits alternate over writes and rounds, and the
  // writes start in eight phases of clk.
  task automatic idle_bus(input real period_ns, input int rounds);
    logic [7:0]  address[$];
    logic [31:0] value[$];
    logic [31:0] words[$];
    logic [31:0] select;
    logic [31:0] mem_addr;
    logic [31:0] mem_word;
    int          step = 0;
    string       memory;
    string       when;

    set_clock(period_ns);
    when = $sformatf("after a write and a clocked idle bus, clk %0.1f MHz", 1000.0 / period_ns);
    harness.spi.idle_edges = 16;
    harness.spi.idle_first_ns = 40.0;
    address = '{MEM_SELECT, MEM_ADDR, MEM_DATA, INTERVAL_LEN, UPDATE_K, TEMP_BIN, LOOP_GAIN, COARSE_SLOPE, CONTROL};
    for (int round = 0; round < rounds; round++) begin
      if (!harness.control[0])
        harness.write(CONTROL, DP_RESET);
      select = (round % 2 == 0) ? SEL_CAL : SEL_FITMEM;
      mem_addr = with_lsb(((select == SEL_FITMEM) ? 32'hE0 : 32'h100) + ($urandom & 32'h1E), (round + 1) % 2);
      mem_word = with_lsb($urandom, round % 2);
      value = '{select, mem_addr, mem_word,
                with_lsb(256 + $urandom_range(0, 3838), (round + 1) % 2),
                with_lsb($urandom & 32'hFF, round % 2),
                with_lsb($urandom_range(0, harness.bin_count() - 2), (round + 1) % 2),
                with_lsb($urandom & 32'hFF, round % 2),
                with_lsb($urandom, (round + 1) % 2),
                with_lsb($urandom & 32'hF, round % 2)};
      foreach (address[i]) begin
        align_start(step++);
        harness.write(address[i], value[i]);
      end

      // read back
      harness.spi.read_burst(CONTROL, 6, words);
      harness.check_value($sformatf("CONTROL %s", when), words[0], value[8]);
      harness.check_value($sformatf("INTERVAL_LEN %s", when), words[1], value[3]);
      harness.check_value($sformatf("UPDATE_K %s", when), words[2], value[4]);
      harness.check_value($sformatf("TEMP_BIN %s", when), words[3], value[5]);
      harness.check_value($sformatf("LOOP_GAIN %s", when), words[4], value[6]);
      harness.check_value($sformatf("COARSE_SLOPE %s", when), words[5], value[7]);
      harness.spi.read_burst(MEM_SELECT, 2, words);
      harness.check_value($sformatf("MEM_SELECT %s", when), words[0], select);
      harness.check_value($sformatf("MEM_ADDR %s and a MEM_DATA write", when), words[1], mem_addr + 1);
      if (!harness.control[0])
        harness.write(CONTROL, DP_RESET);
      harness.write(MEM_ADDR, mem_addr);
      harness.spi.read_burst(MEM_DATA, 1, words);
      memory = (select == SEL_CAL) ? "CAL" : "FITMEM";
      harness.check_value($sformatf("%s word %03x %s", memory, mem_addr, when), words[0], mem_word);
    end
    harness.spi.idle_edges = 0;
    no_refusal(when);
  endtask

  // R3-13: the shortest time from a write's last rising edge of spi_sck to
  // the next one that still leaves the word intact, halved down to 0.5 ns
  // for four phases of clk. Below 40 ns the host breaks the pin timing on
  // purpose. The word is taken at the last clk edge before that time, and the
  // register changes one cycle later.
  localparam real HOLD_STEP_NS = 0.5;
  localparam real HOLD_SHORTEST_NS = 6.0;

  task automatic last_bit_hold(input real period_ns);
    real good_ns;
    real bad_ns;
    real middle_ns;
    real first_edge_ns;
    real measured_ns;
    real worst_ns = 0.0;
    int  taken_edge;
    bit  intact;

    set_clock(period_ns);
    for (int quarter = 0; quarter < 4; quarter++) begin
      hold_trial(40.0, 2 * quarter, intact, first_edge_ns, measured_ns);
      harness.check(intact, $sformatf("write lost with the next spi_sck edge 40 ns after the last, clk %0.1f MHz",
                                      1000.0 / period_ns));
      hold_trial(HOLD_SHORTEST_NS, 2 * quarter, intact, first_edge_ns, measured_ns);
      harness.check(!intact, $sformatf("last bit survived an spi_sck edge %0.1f ns after it", HOLD_SHORTEST_NS));
      good_ns = 40.0;
      bad_ns = HOLD_SHORTEST_NS;
      while (good_ns - bad_ns > HOLD_STEP_NS) begin
        middle_ns = (good_ns + bad_ns) / 2.0;
        hold_trial(middle_ns, 2 * quarter, intact, first_edge_ns, measured_ns);
        if (intact)
          good_ns = middle_ns;
        else
          bad_ns = middle_ns;
      end

      // clk edges from the first one after the last spi_sck edge up to the hold found
      taken_edge = int'($floor((good_ns - first_edge_ns) / measured_ns)) + 1;
      harness.note($sformatf("clk %0.1f MHz, first clk edge %0.2f ns after the last spi_sck edge: the last bit needs %0.2f to %0.2f ns, taken at clk edge %0d, register written at edge %0d",
                             1000.0 / period_ns, first_edge_ns, bad_ns, good_ns, taken_edge, taken_edge + 1));
      harness.check(taken_edge >= 3 && taken_edge <= 4,
                    $sformatf("write word taken at clk edge %0d after its last spi_sck edge, the manual gives 3 or 4", taken_edge));
      if (good_ns > worst_ns)
        worst_ns = good_ns;
    end
    harness.check(worst_ns <= 4 * measured_ns,
                  $sformatf("the last bit needs %0.2f ns, more than four clk cycles", worst_ns));
    harness.note($sformatf("clk %0.1f MHz: the last bit of a write needs at most %0.2f ns (%0.2f clk cycles)",
                           1000.0 / period_ns, worst_ns, worst_ns / measured_ns));
  endtask

  task automatic hold_trial(input real hold_ns, input int step, output bit intact,
                            output real first_edge_ns, output real period_ns);
    logic [31:0] value;
    logic [31:0] data;
    realtime     last_edge;
    realtime     edge_time;

    value = $urandom;
    harness.spi.idle_edges = 1;
    harness.spi.idle_first_ns = hold_ns;
    align_start(step);
    fork
      harness.write(COARSE_SLOPE, value);
      begin
        wait (harness.spi.busy);
        last_edge = harness.spi.final_rise_ns;
        #(last_edge - $realtime);
        @(posedge clk);
        edge_time = $realtime;
        @(posedge clk);
        period_ns = $realtime - edge_time;
        first_edge_ns = edge_time - last_edge;
      end
    join
    harness.spi.idle_edges = 0;
    harness.spi.idle_first_ns = 40.0;
    harness.read(COARSE_SLOPE, data);
    intact = (data == value);
  endtask

  // R3-7: a trig edge in each clk cycle around a restart, edge 1 being the
  // first clk edge after the write's last spi_sck edge. An edge after clk
  // edge TRIG_STAMPED comes after the write has taken effect, so interval 0
  // must stamp it with pair 0. Earlier ones meet the hold, on which the
  // manual does not rule: the run notes where stamping begins and requires
  // it to stay on from there.
  localparam int TRIG_FIRST = -5;
  localparam int TRIG_LAST = 9;
  localparam int TRIG_STAMPED = 5;

  task automatic trig_sweep(input logic [31:0] kind);
    logic [31:0] word;
    logic [31:0] status;
    int          first_stamped = TRIG_LAST + 1;
    bit          stamped;
    string       what;

    what = (kind == DP_RESET) ? "datapath reset" : "ADC capture reset";
    for (int offset = TRIG_FIRST; offset <= TRIG_LAST; offset++) begin
      harness.write(CONTROL, harness.control | kind);
      harness.write(STATUS, 32'h1 << ST_TRIG_IGNORED);
      fork
        harness.write(CONTROL, harness.control & ~kind);
        trig_near_write(offset);
      join
      harness.expect_masked(STATUS, 32'h1 << ST_TRIG_IGNORED, 32'h1 << ST_TRIG_IGNORED,
                            $sformatf("trig_ignored, trig at clk edge %0d, %s released", offset, what));
      harness.write(STATUS, 32'h1 << ST_TRIG_IGNORED);
      harness.clocks(200);
      restart_stream();
      harness.wait_records(base + 1, 20000);
      harness.adc.stop();
      wait_port_idle();
      if (harness.monitor.records() <= base)
        continue;

      // interval 0 as the case has it, but for the trigger
      harness.check_value($sformatf("length of the first record, %s released", what),
                          harness.monitor.record_length[base], 32);
      status = harness.monitor.word(base, 2);
      stamped = status[RS_TRIGGERED];
      for (int w = 0; w < 8; w++) begin
        word = harness.monitor.word(base, w);
        if (w == 2)
          word[RS_TRIGGERED] = 1'b0;
        if (w == 3)
          harness.check_value($sformatf("trigger word, trig at clk edge %0d, %s released", offset, what),
                              word, stamped ? 32'h0 : NO_TRIGGER);
        else
          harness.check_value($sformatf("summary word %0d, trig at clk edge %0d, %s released", w, offset, what),
                              word, harness.expected_word(0, w));
      end
      if (stamped && offset < first_stamped)
        first_stamped = offset;
      harness.check(stamped || offset < first_stamped,
                    $sformatf("trig at clk edge %0d not stamped and one at edge %0d stamped, %s released", offset, first_stamped, what));
      harness.check(stamped || offset < TRIG_STAMPED,
                    $sformatf("trig at clk edge %0d not stamped in interval 0, after the write took effect, %s released", offset, what));
    end
    harness.note($sformatf("%s released: trig edges from clk edge %0d after the write's last spi_sck edge are stamped in interval 0",
                           what, first_stamped));
  endtask

  // trig rises 1 ns after clk edge offset, counted from the last rising edge
  // of spi_sck of the write under way
  task automatic trig_near_write(input int offset);
    realtime last_edge;
    realtime edge_time;
    realtime period;
    realtime first_edge;

    wait (harness.spi.busy);
    last_edge = harness.spi.final_rise_ns;
    #(last_edge - $realtime - (10 - TRIG_FIRST) * harness.period_ns);
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    period = $realtime - edge_time;
    first_edge = $realtime + ($floor((last_edge - $realtime) / period) + 1) * period;
    #(first_edge + (offset - 1) * period + 1.0 - $realtime);
    trig = 1;
    #100.0 trig = 0;
  endtask

  // register map, as the interface manual gives it
  typedef enum {RW, RO, W1C, WC, WO, WINDOW} access_t;

  typedef struct {
    logic [7:0]  address;
    string       name;
    access_t     access;
    logic [31:0] reset_value;
    logic [31:0] field;
  } register_t;

  register_t registers[$];

  // STATUS after rst_n with adc_clk stopped: dp_in_reset and adc_in_reset
  localparam logic [31:0] STATUS_AT_RESET = (32'h1 << ST_DP_IN_RESET) | (32'h1 << ST_ADC_IN_RESET);

  function automatic void register_map();
    registers = {};
    registers.push_back('{ID,             "ID",             RO,     32'h4852_5800 | harness.modes, 32'h0});
    registers.push_back('{CONTROL,        "CONTROL",        RW,     32'h1,           32'hF});
    registers.push_back('{INTERVAL_LEN,   "INTERVAL_LEN",   RW,     32'd256,         32'h1FFF});
    registers.push_back('{UPDATE_K,       "UPDATE_K",       RW,     32'd96,          32'hFF});
    registers.push_back('{TEMP_BIN,       "TEMP_BIN",       RW,     32'd0,           32'hFF});
    registers.push_back('{LOOP_GAIN,      "LOOP_GAIN",      RW,     32'h47,          32'hFF});
    registers.push_back('{COARSE_SLOPE,   "COARSE_SLOPE",   RW,     32'h0,           32'hFFFF_FFFF});
    registers.push_back('{STATUS,         "STATUS",         W1C,    STATUS_AT_RESET, 32'h1F});
    registers.push_back('{LOST_SAMPLES,   "LOST_SAMPLES",   WC,     32'h0,           32'h0});
    registers.push_back('{SNAP_CONTROL,   "SNAP_CONTROL",   WO,     32'h0,           32'h3});
    registers.push_back('{MEM_SELECT,     "MEM_SELECT",     RW,     32'h0,           32'hF});
    registers.push_back('{MEM_ADDR,       "MEM_ADDR",       RW,     32'h0,           32'h3FF});
    registers.push_back('{MEM_DATA,       "MEM_DATA",       WINDOW, 32'h0,           32'hFFFF_FFFF});
    registers.push_back('{SNAP_INDEX,     "SNAP_INDEX",     RO,     32'h0,           32'h0});
    registers.push_back('{MBIST_RESULT,   "MBIST_RESULT",   RO,     32'h0,           32'h0});
    registers.push_back('{INTERVAL_COUNT, "INTERVAL_COUNT", RO,     32'h0,           32'h0});
  endfunction

  // what a register reads after a write of data, clamps included
  function automatic logic [31:0] written(input register_t entry, input logic [31:0] data);
    logic [31:0] value;
    value = data & entry.field;
    if (entry.address == INTERVAL_LEN)
      value = (value < 256) ? 256 : (value > 4096) ? 4096 : value;
    if (entry.address == TEMP_BIN && value > harness.bin_count() - 1)
      value = harness.bin_count() - 1;
    return value;
  endfunction

  // 0x00 to 0x0F but MEM_DATA, whose read would step MEM_ADDR
  task automatic read_map(output logic [31:0] value[16]);
    logic [31:0] words[$];
    harness.spi.read_burst(ID, 12, words);
    for (int a = 0; a < 12; a++)
      value[a] = words[a];
    harness.spi.read_burst(SNAP_INDEX, 3, words);
    for (int a = 0; a < 3; a++)
      value[13 + a] = words[a];
    value[12] = 32'h0;
  endtask

  task automatic check_map(input string when);
    logic [31:0] value[16];
    read_map(value);
    foreach (registers[r])
      if (registers[r].access != WINDOW)
        harness.check_value($sformatf("%s %s", registers[r].name, when), value[registers[r].address],
                            registers[r].reset_value);
  endtask

  localparam logic [7:0] RESERVED [6] = '{8'h10, 8'h1F, 8'h40, 8'h80, 8'hC0, 8'hFF};

  task automatic run_regmap();
    logic [31:0] patterns[$];
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] words[$];
    logic [31:0] map_before[16];
    logic [31:0] map_after[16];
    register_t   entry;

    harness.watchdog_ns = 1.5e6;
    register_map();
    harness.chip_reset(250.0);
    check_map("at reset");

    // each access type against the table
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (registers[r]) begin
      entry = registers[r];
      case (entry.access)
        RW: begin
          foreach (patterns[p]) begin
            harness.write(entry.address, patterns[p]);
            harness.expect_register(entry.address, written(entry, patterns[p]),
                                    $sformatf("%s after writing %08x", entry.name, patterns[p]));
          end
          harness.write(entry.address, entry.reset_value);
        end
        RO, WC, WO: begin
          // SNAP_CONTROL's own bits act, so they are left out here
          harness.read(entry.address, previous);
          for (int p = 0; p < 3; p += 2) begin
            data = (entry.access == WO) ? patterns[p] & ~entry.field : patterns[p];
            harness.write(entry.address, data);
            harness.expect_register(entry.address, (entry.access == RO) ? previous : 32'h0,
                                    $sformatf("%s after writing %08x", entry.name, data));
          end
        end
        default: ;
      endcase
    end
    harness.expect_masked(STATUS, 32'hFFFF_FFFF, STATUS_AT_RESET, "STATUS after writes to the other registers");

    // STATUS: level bits follow their sources, sticky bits clear only with a 1
    harness.spi.write_burst(MEM_SELECT, '{32'hF, 32'h10});
    harness.spi.read_burst(MEM_DATA, 1, words);
    harness.check_value("MEM_DATA read with no memory selected", words[0], 0);
    harness.expect_register(MEM_ADDR, 32'h11, "MEM_ADDR after a refused read");
    trig = 1;
    #100.0 trig = 0;
    data = STATUS_AT_RESET | (32'h1 << ST_REFUSED) | (32'h1 << ST_TRIG_IGNORED);
    harness.expect_register(STATUS, data, "STATUS with refused and trig_ignored set");
    harness.write(STATUS, 32'hFFFF_FFE0);
    harness.expect_register(STATUS, data, "STATUS after writing 1 to every bit but the sticky ones");
    harness.write(STATUS, 32'h1 << ST_TRIG_IGNORED);
    harness.expect_register(STATUS, STATUS_AT_RESET | (32'h1 << ST_REFUSED), "STATUS after clearing trig_ignored");
    harness.write(STATUS, 32'hFFFF_FFFF);
    harness.expect_register(STATUS, STATUS_AT_RESET, "STATUS after writing all ones");

    // SNAP_CONTROL: write only, its bits act on the snapshot
    harness.write(SNAP_CONTROL, 32'h0);
    harness.expect_register(STATUS, STATUS_AT_RESET, "STATUS after writing 0 to SNAP_CONTROL");
    harness.write(SNAP_CONTROL, 32'h2);
    harness.expect_register(STATUS, STATUS_AT_RESET | (32'h1 << ST_TRIG_IGNORED), "STATUS after a software trigger, not armed");
    harness.write(STATUS, 32'h1F);
    harness.write(SNAP_CONTROL, 32'h1);
    harness.expect_register(STATUS, STATUS_AT_RESET | (32'h1 << ST_SNAP_ARMED), "STATUS after arming in the datapath hold");
    harness.write(SNAP_CONTROL, 32'h2);
    harness.expect_register(STATUS, STATUS_AT_RESET | (32'h1 << ST_SNAP_ARMED) | (32'h1 << ST_TRIG_IGNORED),
                            "STATUS after a software trigger in the datapath hold, armed");
    harness.expect_register(SNAP_CONTROL, 32'h0, "SNAP_CONTROL read");
    harness.spi.write_burst(MEM_SELECT, '{SEL_SNAP_M, 32'h0});
    harness.spi.read_burst(MEM_DATA, 1, words);
    harness.check_value("SNAP_M read while armed", words[0], 0);
    harness.expect_masked(STATUS, 32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, "refused after a SNAP_M read while armed");
    harness.write(STATUS, 32'h1F);

    // selects with no memory behind them: the first absent table, and all tables for a read
    refused_read((harness.channels() + 3) / 4, 32'h0, "absent table");
    refused_read(SEL_TABLES, 32'h0, "all tables");

    // MEM_DATA: a window that steps MEM_ADDR, address bits above the memory ignored
    harness.spi.write_burst(MEM_SELECT, '{SEL_FITMEM, 32'hF0, 32'hF00D_00F0, 32'hF00D_00F1});
    harness.expect_register(MEM_ADDR, 32'hF2, "MEM_ADDR after two MEM_DATA writes");
    harness.write(MEM_ADDR, 32'h1F0);
    harness.spi.read_burst(MEM_DATA, 2, words);
    harness.check_value("FITMEM word 0x1F0, read as word 0xF0", words[0], 32'hF00D_00F0);
    harness.check_value("FITMEM word 0x1F1, read as word 0xF1", words[1], 32'hF00D_00F1);
    harness.expect_register(MEM_ADDR, 32'h1F2, "MEM_ADDR after two MEM_DATA reads");
    harness.write(MEM_ADDR, 32'h3FF);
    harness.spi.read_burst(MEM_DATA, 1, words);
    harness.expect_register(MEM_ADDR, 32'h0, "MEM_ADDR after an access at 0x3FF");
    no_refusal("after the MEM_DATA accesses");

    // unlisted addresses read 0 and change nothing
    read_map(map_before);
    foreach (RESERVED[a]) begin
      harness.write(RESERVED[a], 32'hFFFF_FFFF);
      harness.expect_register(RESERVED[a], 32'h0, $sformatf("unlisted address %02x", RESERVED[a]));
    end
    read_map(map_after);
    for (int a = 0; a < 16; a++)
      harness.check_value($sformatf("register %02x after writes to unlisted addresses", a), map_after[a], map_before[a]);

    // rst_n brings every register back, the snapshot disarmed
    harness.spi.write_burst(CONTROL, '{32'hE, 32'd4000, 32'd7, 32'd9, 32'h12, 32'hCAFE_0001});
    harness.spi.write_burst(MEM_SELECT, '{32'h8, 32'h155});
    harness.chip_reset(200.0);
    check_map("after rst_n");
  endtask

  // R3-8: the result port held off through its ready outputs, which only
  // tb/hrx_probes.sv can do, so this run belongs to the probe build. Loop off,
  // so that a restart computes the same records again. A reference pass
  // gives each interval's records, then a stalled pass from the same restart
  // fills FIFO_SUM with summaries alone and switches detail output on for
  // interval 32 (a kept detail whose summary drops), drains, and stalls
  // again until FIFO_DET is full (a kept summary whose detail drops).
  localparam int STALL_INTERVALS = 56;

  int reference_summary [STALL_INTERVALS];
  int reference_detail [STALL_INTERVALS];

  task automatic run_stall();
    int          first;
    int          interval;
    int          last_interval;
    int          sequence_number;
    int          summaries;
    int          details;
    int          dropped_with_detail = 0;
    int          detail_dropped = 0;
    int          summary_drops = 0;
    logic [31:0] status;
    logic [31:0] reference_status;
    bit          detail_on;

    harness.watchdog_ns = 3.0e6;
    harness.load_case("restart");
    harness.boot();
    harness.check_settings = 0;

    // reference pass
    harness.write(CONTROL, DP_RESET | DETAIL_EN);
    harness.release_datapath();
    harness.adc.wrap = 1;
    restart_stream();
    harness.adc.wait_launched(256 * STALL_INTERVALS + 8);
    harness.adc.stop();
    wait_port_idle();
    foreach (reference_summary[j]) begin
      reference_summary[j] = -1;
      reference_detail[j] = -1;
    end
    for (int r = base; r < harness.monitor.records(); r++) begin
      if (harness.monitor.record_length[r] != 32)
        continue;
      interval = harness.monitor.word(r, 1);
      if (interval < STALL_INTERVALS) begin
        reference_summary[interval] = r;
        if (r + 1 < harness.monitor.records() && harness.monitor.record_length[r + 1] == 8 * harness.channels())
          reference_detail[interval] = r + 1;
      end
    end
    foreach (reference_summary[j])
      harness.check(reference_summary[j] >= 0 && reference_detail[j] >= 0,
                    $sformatf("reference pass: no summary and detail record for interval %0d", j));

    // stalled pass
    harness.write(CONTROL, DP_RESET);
    harness.release_datapath();
    port_stall = 1;
    restart_stream();
    first = base;
    harness.adc.wait_launched(256 * 31 + 64);
    harness.write(CONTROL, DETAIL_EN);
    harness.adc.wait_launched(256 * 36);
    port_stall = 0;
    harness.adc.wait_launched(256 * 40);
    port_stall = 1;
    harness.adc.wait_launched(256 * 54);
    port_stall = 0;
    harness.adc.wait_launched(256 * STALL_INTERVALS);
    harness.adc.stop();
    wait_port_idle();
    harness.check(port_stalls > 0, "the result port was never stalled: this run needs tb/hrx_probes.sv");

    // every record against the manual and the reference pass
    last_interval = -1;
    sequence_number = 0;
    summaries = 0;
    details = 0;
    for (int r = first; r < harness.monitor.records(); r++) begin
      if (harness.monitor.record_length[r] != 32) begin
        harness.fail($sformatf("stall: record %0d of %0d bytes where a summary belongs", r - first, harness.monitor.record_length[r]));
        continue;
      end
      interval = harness.monitor.word(r, 1);
      status = harness.monitor.word(r, 2);
      detail_on = interval >= 32;
      harness.check_value($sformatf("stall: header of summary %0d", interval), harness.monitor.word(r, 0),
                          {24'hA50107, 8'(sequence_number)});
      sequence_number++;
      summaries++;
      if (interval <= last_interval || interval >= STALL_INTERVALS) begin
        harness.fail($sformatf("stall: summary of interval %0d after interval %0d", interval, last_interval));
        break;
      end

      // dropped summaries, and with them any detail record they had
      harness.check_value($sformatf("stall: summary_dropped of interval %0d after interval %0d", interval, last_interval),
                          status[RS_SUMMARY_DROPPED], interval != last_interval + 1);
      summary_drops += interval - last_interval - 1;
      for (int j = last_interval + 1; j < interval; j++)
        if (j >= 32)
          dropped_with_detail++;
      last_interval = interval;

      // the summary as the reference has it, but for the detail flags
      reference_status = harness.monitor.word(reference_summary[interval], 2);
      harness.check_value($sformatf("stall: status of interval %0d but the record flags", interval),
                          status & ~32'hE0, reference_status & ~32'hE0);
      for (int w = 3; w < 8; w++)
        harness.check_value($sformatf("stall: word %0d of summary %0d", w, interval), harness.monitor.word(r, w),
                            harness.monitor.word(reference_summary[interval], w));
      harness.check(!(status[RS_DETAIL_FOLLOWS] && status[RS_DETAIL_DROPPED]),
                    $sformatf("stall: summary %0d has both detail_follows and detail_dropped", interval));
      harness.check(detail_on || !(status[RS_DETAIL_FOLLOWS] || status[RS_DETAIL_DROPPED]),
                    $sformatf("stall: summary %0d flags a detail record with detail output off", interval));
      harness.check(!detail_on || status[RS_DETAIL_FOLLOWS] || status[RS_DETAIL_DROPPED],
                    $sformatf("stall: summary %0d has neither detail_follows nor detail_dropped", interval));
      if (status[RS_DETAIL_DROPPED])
        detail_dropped++;

      // a detail record follows exactly when the summary says so, and is its own
      if (status[RS_DETAIL_FOLLOWS]) begin
        r++;
        details++;
        if (r >= harness.monitor.records() || harness.monitor.record_length[r] != 8 * harness.channels()) begin
          harness.fail($sformatf("stall: no detail record after summary %0d", interval));
          r--;
          continue;
        end
        for (int w = 0; w < 2 * harness.channels(); w++)
          if (harness.monitor.word(r, w) != harness.monitor.word(reference_detail[interval], w)) begin
            harness.fail($sformatf("stall: detail record after summary %0d differs from that interval's at word %0d", interval, w));
            break;
          end
      end
    end
    harness.note($sformatf("stall: %0d summaries and %0d detail records sent, %0d summaries dropped (%0d with detail output on), %0d with detail_dropped",
                           summaries, details, summary_drops, dropped_with_detail, detail_dropped));
    harness.check(dropped_with_detail > 0, "stall: no summary dropped while its detail record had room");
    harness.check(detail_dropped > 0, "stall: no summary kept with its detail record dropped");
    harness.expect_masked(STATUS, 32'h1 << ST_SUMMARY_DROPPED, 32'h1 << ST_SUMMARY_DROPPED, "summary_dropped after the stall");
    harness.write(STATUS, 32'h1 << ST_SUMMARY_DROPPED);
    harness.expect_masked(STATUS, 32'h1 << ST_SUMMARY_DROPPED, 32'h0, "summary_dropped after writing 1 to it");
  endtask

  // R3-7, the other end of the hold: dp_reset and adc_reset in turn, landing
  // one clk cycle later at each step over the write of interval 0's summary.
  // The records at the pins must stay those of the case, and the probe
  // build's assertion sees the FIFO writes in the first cycles of the hold.
  localparam int HOLD_FIRST = 360;
  localparam int HOLD_STEPS = 32;

  task automatic run_hold_start();
    logic [31:0] kind;

    harness.watchdog_ns = 3.0e6;
    harness.load_case("restart");
    harness.boot();
    harness.release_datapath();
    harness.adc.wrap = 1;
    for (int step = 0; step < HOLD_STEPS; step++) begin
      kind = (step % 2 == 0) ? DP_RESET : ADC_RESET;
      restart_stream();
      harness.adc.wait_launched(257);
      harness.clocks(HOLD_FIRST + step);
      harness.write(CONTROL, harness.control | kind);
      harness.clocks(60);
      harness.adc.stop();
      if (kind == ADC_RESET)
        wait_port_idle();
      close_segment(0, kind == DP_RESET, 0, 1 << 30);
      harness.write(CONTROL, harness.control & ~kind);
      harness.clocks(300);
    end
  endtask

endmodule
