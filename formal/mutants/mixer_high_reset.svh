  // Invariants of the survivor 10 proof, which prove.py writes into its copy
  // of hrx_core after the shadow lane 0 (u_shadow, whose in-phase mixer's high
  // register has no reset). They are assertions, so k-induction proves them
  // with the comparison.
  //
  // The shadow's high differs from the real lane's only after a reset that
  // no clk edge has yet followed, with the lane and the tracking as the reset
  // left them. Each clk edge then moves the difference one register on: to
  // the mixer's product, then to upper_i and carry_i, then, only under
  // scan_en, into the dump registers held_i. There it stays until its slot's
  // sums are copied in again at a close. The tracking does not run before the
  // lane's dump_ready, which follows the close of slot 3, and the bursts of
  // the sequencer bring every slot of a pair through the pipeline in order,
  // so every slot is closed, and its dump written again, first.
  logic       differ_high;
  logic       differ_product;
  logic       differ_upper;
  logic [3:0] differ_held;
  logic       differ_x;
  logic       tracking_idle;

  // the real lane's pipeline
  logic [9:1] lane_valid;
  logic [8:1] lane_last;
  logic [1:0] lane_slot [1:9];
  logic [3:0] lane_closed;

  assign differ_high    = u_shadow.u_mixer_i.high != g_lane[0].u_lane.u_mixer_i.high;
  assign differ_product = u_shadow.u_mixer_i.product != g_lane[0].u_lane.u_mixer_i.product;
  assign differ_upper   = u_shadow.upper_i != g_lane[0].u_lane.upper_i || u_shadow.carry_i != g_lane[0].u_lane.carry_i;
  assign differ_held[0] = u_shadow.g_dump[0].g_used.held_i != g_lane[0].u_lane.g_dump[0].g_used.held_i;
  assign differ_held[1] = u_shadow.g_dump[1].g_used.held_i != g_lane[0].u_lane.g_dump[1].g_used.held_i;
  assign differ_held[2] = u_shadow.g_dump[2].g_used.held_i != g_lane[0].u_lane.g_dump[2].g_used.held_i;
  assign differ_held[3] = u_shadow.g_dump[3].g_used.held_i != g_lane[0].u_lane.g_dump[3].g_used.held_i;
  assign differ_x       = shadow_lane_x != u_tracking.lane_x[0];
  assign tracking_idle  = !u_tracking.running && !u_tracking.fetch_at && u_tracking.post_at == '0;

  assign lane_valid  = g_lane[0].u_lane.valid_pipe;
  assign lane_last   = g_lane[0].u_lane.last_pipe;
  assign lane_slot   = g_lane[0].u_lane.slot_pipe;
  assign lane_closed = g_lane[0].u_lane.sums_closed;

  always_comb begin
    // The tracking's registered dumps are a memory to the prover, whose
    // words start free, so they may differ from the shadow's registers up to
    // the first clk edge, while the tracking is idle.
    assert ((shadow_lane_y == u_tracking.lane_y[0] && shadow_lane_phase == u_tracking.lane_phase[0])
            || tracking_idle);

    // A burst's slots follow each other from slot 0 with one burst_last, and
    // go through the lane's pipeline together, since a hold clears it whole:
    // a slot k > 0 at a stage has slot k - 1 of its burst a stage ahead, or,
    // from stage 8, closed in sums_closed.
    assert (!(u_sequencer.burst_valid && u_sequencer.burst_slot != 2'd3) || !u_sequencer.burst_free);
    assert (!(u_sequencer.burst_valid && u_sequencer.burst_slot != 2'd0)
            || (g_lane[0].u_lane.burst_valid_q && g_lane[0].u_lane.burst_slot_q == u_sequencer.burst_slot - 2'd1
                && g_lane[0].u_lane.burst_last_q == u_sequencer.burst_last && !g_lane[0].u_lane.hold));
    assert (!(g_lane[0].u_lane.burst_valid_q && g_lane[0].u_lane.burst_slot_q != 2'd0)
            || (lane_valid[1] && lane_slot[1] == g_lane[0].u_lane.burst_slot_q - 2'd1
                && lane_last[1] == g_lane[0].u_lane.burst_last_q));
    for (int n = 1; n < 8; n++)
      assert (!(lane_valid[n] && lane_slot[n] != 2'd0)
              || (lane_valid[n + 1] && lane_slot[n + 1] == lane_slot[n] - 2'd1 && lane_last[n + 1] == lane_last[n]));
    assert (!(lane_valid[8] && lane_last[8] && lane_slot[8] != 2'd0) || lane_closed[lane_slot[8] - 2'd1]);

    // high apart: after a reset that no clk edge has followed
    assert (!differ_high || (!differ_product && !differ_upper && differ_held == '0
                             && g_lane[0].u_lane.u_mixer_i.sample_q == '0 && !g_lane[0].u_lane.burst_valid_q
                             && lane_valid == '0 && lane_closed == '0 && !g_lane[0].u_lane.dump_ready
                             && tracking_idle));
    // the product apart: one edge later
    assert (!differ_product || (!differ_high && !differ_upper && differ_held == '0
                                && lane_valid == '0 && lane_closed == '0 && !g_lane[0].u_lane.dump_ready
                                && tracking_idle));
    // upper_i or carry_i apart: two edges later
    assert (!differ_upper || (!differ_high && !differ_product && differ_held == '0
                              && lane_valid[9:2] == '0 && lane_closed == '0 && !g_lane[0].u_lane.dump_ready
                              && tracking_idle));
    // a dump apart: from three edges later until its slot closes, which comes
    // before the close of slot 3 of any burst_last now in the pipeline
    for (int s = 0; s < 4; s++) begin
      assert (!differ_held[s] || (!differ_high && !differ_product && !differ_upper && tracking_idle
                                  && !g_lane[0].u_lane.dump_ready && (!lane_closed[3] || s == 3)));
      for (int n = 1; n <= 8; n++)
        assert (!differ_held[s] || !(lane_valid[n] && lane_last[n] && lane_slot[n] == 2'd3) || n <= 6 + s);
    end
    // the tracking's registered dump apart: only while it is idle
    assert (!differ_x || tracking_idle);
  end
