// Scope of the proof for the fit's y1_resolve mutant (survivor 9). The
// mutant only adds resolves of the y1 unit, so a second y1 unit takes the
// mutant's resolve and every other input of u_mac_y1. Its busy and value must
// agree with the real unit's wherever the fit reads them: busy in the ready of
// the four states that wait for it, and value at a t load that selects it, at
// the copy into s2_q and at the unwrap step that subtracts product_shift.
module fit_shadow #(
  parameter int MODES = 6
) (
  input  logic               rst_n,
  input  logic               dp_hold,
  input  logic               init_done,
  input  logic               fit_start,
  input  hrx_pkg::interval_t fit_interval,
  input  logic               fit_mem_ack,
  input  logic [31:0]        fit_mem_rdata
);

  logic clk;

  formal_clock u_clock (.clk(clk));

  logic               fit_mem_req;
  logic [7:0]         fit_mem_addr;
  logic               fit_done;
  logic [31:0]        fit_slope;
  logic [31:0]        fit_intercept;
  logic [31:0]        fit_residual;
  logic               fit_singular;
  hrx_pkg::interval_t fit_done_interval;

  hrx_fit #(.MODES(MODES)) u_fit (
    .clk               (clk),
    .rst_n             (rst_n),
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

  localparam int WIDTH = $bits(u_fit.y1_value);

  // the mutant's y1_resolve, which prove.py writes in from the mutated line
  logic resolve;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      resolve <= 1'b0;
    else if (dp_hold)
      resolve <= 1'b0;
    else
      resolve <= u_fit.fire;
  end

  logic             busy;
  logic [WIDTH-1:0] value;

  hrx_fit_mac #(.WIDTH(WIDTH), .BWIDTH(24), .CHUNKS(2)) u_shadow (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (dp_hold),
    .load          (u_fit.y1_load),
    .accumulate    (u_fit.y1_accumulate),
    .subtract      (1'b0),
    .resolve_after (u_fit.second),
    .multiplicand  (u_fit.y1_multiplicand),
    .multiplier    (u_fit.y1_multiplier),
    .digits        (u_fit.y1_digits),
    .resolve       (resolve),
    .invert        (1'b0),
    .busy          (busy),
    .value         (value)
  );

  logic waits;
  logic reads;
  logic bad;

  assign waits = u_fit.state == u_fit.PREPARE_SUM || u_fit.state == u_fit.DET_A
              || ((u_fit.state == u_fit.SUMS || u_fit.state == u_fit.SLOPE_A) && !u_fit.y0_busy);
  assign reads = (u_fit.t_load && (u_fit.t_y1_low || u_fit.t_y1))
              || (u_fit.state == u_fit.DET_A && u_fit.step_go) || u_fit.chain_at[5];
  assign bad   = (waits && busy != u_fit.y1_busy) || (reads && value != u_fit.y1_value);

  always_comb assert (!bad);

  // Invariants for the induction. Outside the states that wait for it the
  // real unit is idle and resolved, so an extra resolve only turns the value
  // round once and back, and the shadow differs only while it turns.
  localparam int CHUNK = WIDTH / 2;

  logic turning;
  logic [WIDTH-1:0] swapped;
  logic in_sums;
  logic in_wait;
  logic after;

  assign turning = u_shadow.rotate_q != u_fit.u_mac_y1.rotate_q;
  assign swapped = {u_fit.u_mac_y1.sum_q[CHUNK-1:0], u_fit.u_mac_y1.sum_q[WIDTH-1:CHUNK]};
  assign in_sums = u_fit.state == u_fit.PREPARE_SUM || u_fit.state == u_fit.SUMS;
  assign in_wait = u_fit.state == u_fit.DET_A || u_fit.state == u_fit.SLOPE_A;
  assign after   = u_fit.state inside {u_fit.DET_B, u_fit.DET_END, u_fit.SLOPE_B, u_fit.SLOPE_ABS, u_fit.INTER_A,
                                       u_fit.INTER_B, u_fit.INTER_ABS, u_fit.DIVIDE, u_fit.DIVIDE_END,
                                       u_fit.RESIDUAL, u_fit.RESIDUAL_END};

  // A hold or reset in a turn leaves the shadow's sum apart until the next
  // fresh load, and nothing reads it before that load.
  logic stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stale <= 1'b1;
    else if (dp_hold)
      stale <= 1'b1;
    else if (u_shadow.fresh && u_shadow.counting)
      stale <= 1'b0;
  end

  always_comb begin
    assert (!stale || (!turning && (u_fit.state == u_fit.IDLE
                                    || (u_fit.state == u_fit.PASS0 && u_fit.period == '0 && u_fit.offset <= 13)
                                    || (u_fit.state == u_fit.PASS1
                                        && (u_fit.period == '0 || (u_fit.period == 1 && u_fit.offset <= 5))))));
    assert (u_shadow.count_q == u_fit.u_mac_y1.count_q && u_shadow.counting == u_fit.u_mac_y1.counting
            && u_shadow.resolve_pending == u_fit.u_mac_y1.resolve_pending && u_shadow.fresh == u_fit.u_mac_y1.fresh
            && u_shadow.shifted == u_fit.u_mac_y1.shifted && u_shadow.bits_q == u_fit.u_mac_y1.bits_q
            && u_shadow.one == u_fit.u_mac_y1.one && u_shadow.two == u_fit.u_mac_y1.two
            && u_shadow.flip == u_fit.u_mac_y1.flip && u_shadow.subtract_q == u_fit.u_mac_y1.subtract_q
            && !u_shadow.invert_q && !u_fit.u_mac_y1.invert_q);
    assert (u_shadow.rotating == (u_shadow.rotate_q != '0 && u_shadow.count_q == '0));
    assert (u_fit.u_mac_y1.rotating == (u_fit.u_mac_y1.rotate_q != '0 && u_fit.u_mac_y1.count_q == '0));
    assert (u_shadow.busy == (u_shadow.count_q != '0 || u_shadow.resolve_pending || u_shadow.rotate_q != '0));
    assert (u_fit.u_mac_y1.busy == (u_fit.u_mac_y1.count_q != '0 || u_fit.u_mac_y1.resolve_pending
                                    || u_fit.u_mac_y1.rotate_q != '0));
    assert (u_shadow.counting == (u_shadow.count_q != '0));
    assert (!u_shadow.resolve_pending || u_shadow.count_q != '0);
    assert (u_shadow.count_q == '0 || (!u_shadow.chunk_carry && !u_fit.u_mac_y1.chunk_carry));
    assert (u_shadow.rotate_q != 2'd3 && u_fit.u_mac_y1.rotate_q != 2'd3);
    assert (u_fit.u_mac_y1.rotate_q == '0 || u_fit.u_mac_y1.count_q == '0);
    assert (u_fit.u_mac_y1.count_q != '0 || u_fit.u_mac_y1.rotate_q != 2'd1
            || u_fit.u_mac_y1.carry_q[WIDTH-1:CHUNK] == '0);

    assert (turning || stale || (u_shadow.sum_q == u_fit.u_mac_y1.sum_q && u_shadow.carry_q == u_fit.u_mac_y1.carry_q
                                 && (u_fit.u_mac_y1.rotate_q == '0
                                     || u_shadow.chunk_carry == u_fit.u_mac_y1.chunk_carry)));
    assert (!turning || (u_fit.u_mac_y1.rotate_q == '0 && u_fit.u_mac_y1.count_q == '0
                         && !u_fit.u_mac_y1.resolve_pending && u_fit.u_mac_y1.carry_q == '0
                         && u_shadow.carry_q == '0 && !u_shadow.chunk_carry && u_shadow.count_q == '0
                         && (u_shadow.rotate_q != 2'd2 || u_shadow.sum_q == u_fit.u_mac_y1.sum_q)
                         && (u_shadow.rotate_q != 2'd1 || u_shadow.sum_q == swapped)
                         && !u_fit.y1_load && !u_fit.y1_resolve && !in_sums && !in_wait
                         && !(u_fit.t_load && (u_fit.t_y1_low || u_fit.t_y1)) && !u_fit.chain_at[5]));
    assert (!(resolve && !u_fit.y1_resolve) || (u_fit.u_mac_y1.rotate_q == '0 && u_fit.u_mac_y1.count_q == '0
                                                && !u_fit.u_mac_y1.resolve_pending && u_fit.u_mac_y1.carry_q == '0
                                                && !u_fit.y1_load));
    assert (!after || (u_fit.u_mac_y1.rotate_q == '0 && u_fit.u_mac_y1.count_q == '0
                       && !u_fit.u_mac_y1.resolve_pending && u_fit.u_mac_y1.carry_q == '0));
    assert (u_fit.state != u_fit.PASS2 || u_fit.offset == '0
            || (u_fit.offset <= 6 || u_fit.period == MODES ? (u_fit.u_mac_y1.count_q == '0
                                                             && !u_fit.u_mac_y1.resolve_pending
                                                             && u_fit.u_mac_y1.rotate_q == '0
                                                             && u_fit.u_mac_y1.carry_q == '0)
               : u_fit.offset <= 14 ? (u_fit.u_mac_y1.count_q == 5'(15 - u_fit.offset)
                                       && u_fit.u_mac_y1.resolve_pending && u_fit.u_mac_y1.rotate_q == '0)
               : (u_fit.u_mac_y1.count_q == '0 && !u_fit.u_mac_y1.resolve_pending
                  && u_fit.u_mac_y1.rotate_q == 2'd2)));
    assert (u_fit.state != u_fit.PASS2 || u_fit.offset != '0
            || (u_fit.u_mac_y1.count_q == '0 && !u_fit.u_mac_y1.resolve_pending
                && (u_fit.period == '0 ? u_fit.u_mac_y1.rotate_q == '0 && u_fit.u_mac_y1.carry_q == '0
                                       : u_fit.u_mac_y1.rotate_q == 2'd1)));
    assert (!(u_fit.state == u_fit.PASS0 || u_fit.state == u_fit.PASS1) || (u_fit.period == '0 && u_fit.offset < 11)
            || (u_fit.u_mac_y1.rotate_q == '0 && !u_fit.u_mac_y1.resolve_pending));
    assert (!(u_fit.state == u_fit.PASS0 || u_fit.state == u_fit.PASS1) || u_fit.period != '0
            || ((!u_fit.u_mac_y1.resolve_pending || 6'(u_fit.u_mac_y1.count_q) + 6'(u_fit.offset) <= 9)
                && (u_fit.u_mac_y1.count_q != '0 || u_fit.u_mac_y1.rotate_q == '0
                    || 5'(u_fit.u_mac_y1.rotate_q) + 5'(u_fit.offset) <= 11)));
    assert (u_fit.state <= u_fit.RESIDUAL_END && u_fit.u_mac_y1.count_q <= 12);
    assert (u_fit.state != u_fit.IDLE
            || (u_fit.u_mac_y1.count_q == '0 && !u_fit.u_mac_y1.resolve_pending && u_fit.u_mac_y1.rotate_q == '0));
    assert (!in_wait || (u_fit.u_mac_y1.count_q == '0 && !u_fit.u_mac_y1.resolve_pending
                         && (u_fit.u_mac_y1.rotate_q != '0 || u_fit.u_mac_y1.carry_q == '0)));
  end

endmodule
