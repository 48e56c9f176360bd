// One records unit feeds the result port and its mutant (survivor 18) with
// the same words and takes the real port's readies. The readies are compared
// only while a word is offered, because the records unit reads a ready only
// then (read_req and the clearing of out_valid both need the word valid).
module port_flush_shadow #(
  parameter int MODES = 6
) (
  input  logic                rst_n,
  input  logic                dp_hold,
  input  logic                flush_request,
  input  logic                fit_done,
  input  logic [31:0]         fit_slope,
  input  logic [31:0]         fit_intercept,
  input  logic [31:0]         fit_residual,
  input  logic                fit_singular,
  input  hrx_pkg::interval_t  fit_interval,
  input  logic                det_begin,
  input  logic                det_enable,
  input  logic                det_write,
  input  logic [31:0]         det_phase,
  input  logic [31:0]         det_mag,
  input  hrx_pkg::mbist_bus_t mbist,
  output logic                bad
);

  logic clk;

  formal_clock u_clock (.clk(clk));

  logic        sum_valid;
  logic [31:0] sum_data;
  logic        det_valid;
  logic [31:0] det_data;
  logic        sum_ready;
  logic        det_ready;
  logic        summary_dropped;
  logic [1:0]  mbist_fail;

  hrx_records #(.MODES(MODES)) u_records (
    .clk             (clk),
    .rst_n           (rst_n),
    .dp_hold         (dp_hold),
    .flush_request   (flush_request),
    .fit_done        (fit_done),
    .fit_slope       (fit_slope),
    .fit_intercept   (fit_intercept),
    .fit_residual    (fit_residual),
    .fit_singular    (fit_singular),
    .fit_interval    (fit_interval),
    .det_begin       (det_begin),
    .det_enable      (det_enable),
    .det_write       (det_write),
    .det_phase       (det_phase),
    .det_mag         (det_mag),
    .summary_dropped (summary_dropped),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_ready       (sum_ready),
    .det_valid       (det_valid),
    .det_data        (det_data),
    .det_ready       (det_ready),
    .mbist           (mbist),
    .mbist_fail      (mbist_fail)
  );

  logic       res_clk_a, res_frame_a, res_clk_b, res_frame_b;
  logic [7:0] res_d_a, res_d_b;
  logic       sum_ready_b, det_ready_b;

  hrx_result_port #(.MODES(MODES)) u_original (
    .clk (clk), .rst_n (rst_n), .flush_request (flush_request),
    .sum_valid (sum_valid), .sum_data (sum_data), .sum_ready (sum_ready),
    .det_valid (det_valid), .det_data (det_data), .det_ready (det_ready),
    .res_clk (res_clk_a), .res_frame (res_frame_a), .res_d (res_d_a)
  );

  hrx_result_port_mutant #(.MODES(MODES)) u_mutant (
    .clk (clk), .rst_n (rst_n), .flush_request (flush_request),
    .sum_valid (sum_valid), .sum_data (sum_data), .sum_ready (sum_ready_b),
    .det_valid (det_valid), .det_data (det_data), .det_ready (det_ready_b),
    .res_clk (res_clk_b), .res_frame (res_frame_b), .res_d (res_d_b)
  );

  assign bad = res_clk_a != res_clk_b || res_frame_a != res_frame_b || res_d_a != res_d_b
            || (sum_valid && sum_ready != sum_ready_b) || (det_valid && det_ready != det_ready_b);

  // Invariants for the induction. The ports differ only in in_record, from a
  // slot with the flush up to the next slot without it, and in that time the
  // records unit has no word to offer at a slot.
  logic differ;
  logic [1:0] phase;

  assign differ = u_original.in_record != u_mutant.in_record;
  assign phase  = u_original.phase;

  always_comb begin
    assert (!bad);
    assert (u_original.phase == u_mutant.phase && u_original.flush == u_mutant.flush
            && u_original.from_detail == u_mutant.from_detail
            && u_original.detail_next == u_mutant.detail_next
            && u_original.bytes_left == u_mutant.bytes_left && u_original.words_left == u_mutant.words_left
            && u_original.rest == u_mutant.rest && u_original.res_frame == u_mutant.res_frame
            && u_original.res_d == u_mutant.res_d && u_original.res_clk == u_mutant.res_clk);
    assert (u_original.flush == u_records.flush);
    assert (!differ || (u_mutant.in_record && u_original.words_left == '0 && u_original.bytes_left == '0
                        && !u_original.from_detail && !u_original.detail_next));
    assert (!differ || phase != 2'd1 || u_records.read_flush);
    assert (!differ || phase == 2'd1 || (!u_records.out_valid[0] && !u_records.out_valid[1]));
    assert (!differ || phase != 2'd2 || (u_records.g_reader[0].in_flight == '0
                                         && u_records.g_reader[1].in_flight == '0));
    assert (!differ || phase != 2'd3 || (!u_records.g_reader[0].in_flight[1]
                                         && !u_records.g_reader[1].in_flight[1]));
  end

endmodule
