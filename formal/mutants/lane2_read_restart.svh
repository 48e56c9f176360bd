  // Invariants of the survivor 28 proof, which prove.py writes into its copy
  // of hrx_core after the shadow lane 2 (u_shadow, read_restart never set).
  // They are assertions, so k-induction proves them with the comparison.
  //
  // A restart write (inc_write with inc_now) comes only from the tracking's
  // restart loads, and those run only while the sequencer waits in LOADING
  // for init_done, which no burst leaves. So a slot read in the cycle after a
  // restart write never has its step added: the real lane's step may differ
  // from the shadow's there, and its carry and sign a cycle later, but no
  // phase register takes them.
  logic restart_write;

  assign restart_write = g_lane[2].u_lane.inc_write_q && g_lane[2].u_lane.inc_now_q;

  always_comb begin
    assert (!u_shadow.read_restart);
    // the sequencer bursts only in RUNNING
    assert (!u_sequencer.burst_valid || u_sequencer.state == u_sequencer.RUNNING);
    // the restart loads come between START and init_done, in LOADING
    assert (!u_tracking.init_busy || (u_sequencer.state == u_sequencer.LOADING && !u_tracking.init_done));
    assert (!u_tracking.init_add || (u_sequencer.state == u_sequencer.LOADING && !u_tracking.init_done
                                     && u_tracking.init_count[1:0] == 2'd0 && u_tracking.init_count != '0));
    assert (!(u_tracking.inc_write[2] && u_tracking.inc_now)
            || (u_sequencer.state == u_sequencer.LOADING && !u_tracking.init_done));
    // so the lane's registered restart write never meets a burst
    assert (!restart_write || !u_sequencer.burst_valid);
    assert (!g_lane[2].u_lane.read_restart || !g_lane[2].u_lane.burst_valid_q);
    // and what read_restart changes is never added into a phase
    assert (u_shadow.step == g_lane[2].u_lane.step || !g_lane[2].u_lane.valid_pipe[1]);
    assert ((u_shadow.carry_2 == g_lane[2].u_lane.carry_2 && u_shadow.step_sign_2 == g_lane[2].u_lane.step_sign_2)
            || !g_lane[2].u_lane.valid_pipe[2]);
  end
