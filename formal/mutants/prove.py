#!/usr/bin/env python3
"""Proof that a surviving mutant changes nothing that reaches the pins.

    python3 formal/mutants/prove.py NAME [--seconds N] [--out build/formal]

The mutated module is a run-time copy of its RTL file, renamed NAME_mutant,
beside the unchanged RTL in a wrapper that asserts their outputs agree. The
last line printed is "PROVED NAME" or "NOT PROVED NAME: reason", and the exit
status is 0 only for PROVED.

The lane mutants (survivors 10 and 28) are proved in hrx_core by k-induction:
the shadow lane's registers are asserted equal to the real lane's, but for
those the mutant sets apart, whose invariants are in a file here
(mixer_high_reset.svh, lane2_read_restart.svh).
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

PORT_FLUSH = ("rtl/hrx_result_port.sv",
              "      if (flush) begin\n        in_record_next   = 1'b0;",
              "      if (flush) begin\n        in_record_next   = 1'b1;")

# The shadow lane has its table's pins as ports: the real lane's table read
# data and self-test flag drive it, and its requests are compared.
LANE_PORTS = ("rtl/hrx_lane.sv",
              "  output logic                mbist_fail\n);",
              "  output logic                mbist_fail,\n"
              "  input  logic [31:0]         shadow_table_rdata,\n"
              "  input  logic                shadow_table_fail,\n"
              "  output logic                shadow_table_req,\n"
              "  output logic                shadow_table_we,\n"
              "  output logic [7:0]          shadow_table_addr\n);")

LANE_TABLE = ("rtl/hrx_lane.sv",
              "  hrx_sram_sp #(\n    .WIDTH(32)\n  ) u_table (\n    .clk(clk),\n    .rst_n(rst_n),\n"
              "    .req(table_req),\n    .we(table_we),\n    .addr(table_addr),\n    .wdata(host_wdata),\n"
              "    .wmask({32{1'b1}}),\n    .rdata(table_rdata),\n    .mbist(mbist),\n    .mbist_fail(mbist_fail)\n  );\n",
              "  assign table_rdata = shadow_table_rdata;\n  assign mbist_fail = shadow_table_fail;\n"
              "  assign shadow_table_req = table_req;\n  assign shadow_table_we = table_we;\n"
              "  assign shadow_table_addr = table_addr;\n")


# The shadow lane's mixers form their partial products and their sum from the
# real lane's mixer registers (sample_q, the table value, low and high), which
# the proofs assert equal to the shadow's own, so the solver meets the same
# product rows once and not twice. In every state where those assertions hold
# this is what the shadow's own registers give; a mutated register (survivor
# 10's high) is read from the shadow's own copy.
MIXER_PORTS = [(m, r, width) for m in "iq" for r, width in (("sample_q", "signed [11:0]"), ("value", "signed [15:0]"),
                                                              ("low", "signed [21:0]"), ("high", "signed [21:0]"))]

LANE_MIXERS = ("rtl/hrx_lane.sv",
               "  output logic [7:0]          shadow_table_addr\n);",
               "  output logic [7:0]          shadow_table_addr,\n"
               + ",\n".join(f"  input  logic {width:<15} real_mixer_{m}_{r}" for m, r, width in MIXER_PORTS) + "\n);")


def lane_mixer_edits(mutant_i):
    edits = [LANE_MIXERS]
    for m, negate in (("i", "1'b0"), ("q", "1'b1")):
        module = "hrx_mixer_mutant" if m == "i" and mutant_i else "hrx_mixer_shared"
        edits.append(("rtl/hrx_lane.sv",
                      f"  hrx_mixer #(\n    .NEGATE({negate})\n  ) u_mixer_{m} (",
                      f"  {module} #(\n    .NEGATE({negate})\n  ) u_mixer_{m} (\n"
                      + "".join(f"    .real_{r}(real_mixer_{m}_{r}),\n" for r in ("sample_q", "value", "low", "high"))))
    return edits


def mixer_shared(text, apart):
    """hrx_mixer's text with the real mixer's registers as ports, read in
    place of the copy's own but for the registers in apart"""
    ports = ("  output logic signed [26:0] product\n);",
             "  output logic signed [26:0] product,\n  input  logic signed [11:0] real_sample_q,\n"
             "  input  logic signed [15:0] real_value,\n  input  logic signed [21:0] real_low,\n"
             "  input  logic signed [21:0] real_high\n);")
    # the table value is read with sample_q, from the real lane's fine
    # correction, whose registers the proofs also assert equal
    reads = {"ports": (ports, 1), "sample_q": (("rows(value, sample_q[", "rows(real_value, real_sample_q["), 2),
             "low": (("27'(low)", "27'(real_low)"), 2), "high": (("27'(high)", "27'(real_high)"), 2)}
    for register, ((old, new), count) in reads.items():
        if register in apart:
            continue
        if text.count(old) != count:
            sys.exit(f"NOT PROVED: {old!r} is found {text.count(old)} times in hrx_mixer.sv, not {count}")
        text = text.replace(old, new)
    return text


def lane_shadow(lane, dumps):
    real = f"g_lane[{lane}].u_lane"
    text = f"""
  logic        shadow_late;
  logic        shadow_dump_ready;
  logic [39:0] shadow_dump_i;
  logic [39:0] shadow_dump_q;
  logic [31:0] shadow_dump_phase;
  logic        shadow_host_ack;
  logic [31:0] shadow_host_rdata;
  logic        shadow_mbist_fail;
  logic        shadow_table_req;
  logic        shadow_table_we;
  logic [7:0]  shadow_table_addr;

  hrx_lane_mutant #(
    .MODES (MODES),
    .LANE  ({lane})
  ) u_shadow (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .dp_hold            (dp_hold),
    .scan_en            (shift),
    .burst_valid        (burst_valid),
    .burst_slot         (burst_slot),
    .burst_meas         (burst_meas),
    .burst_ref          (burst_ref),
    .burst_first        (burst_first),
    .burst_last         (burst_last),
    .burst_at_k         (burst_at_k),
    .inc_write          (inc_write[{lane}]),
    .inc_slot           (inc_slot),
    .inc_value          (inc_value),
    .inc_now            (inc_now),
    .late               (shadow_late),
    .dump_ready         (shadow_dump_ready),
    .dump_slot          (dump_slot),
    .dump_i             (shadow_dump_i),
    .dump_q             (shadow_dump_q),
    .dump_phase         (shadow_dump_phase),
    .host_req           (table_req[{lane}]),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_ack           (shadow_host_ack),
    .host_rdata         (shadow_host_rdata),
    .mbist              (mbist),
    .mbist_fail         (shadow_mbist_fail),
    .shadow_table_rdata ({real}.table_rdata),
    .shadow_table_fail  (table_fail[{lane}]),
    .shadow_table_req   (shadow_table_req),
    .shadow_table_we    (shadow_table_we),
    .shadow_table_addr  (shadow_table_addr),
""" + ",\n".join(f"    .real_mixer_{m}_{r} ({real}.u_mixer_{m}.{r})" for m, r, _ in MIXER_PORTS) + f"""
  );

  logic shadow_pins_bad;
  logic shadow_dumps_bad;

  assign shadow_pins_bad = shadow_late != late[{lane}] || shadow_dump_ready != dump_ready[{lane}]
                        || shadow_host_ack != table_ack[{lane}] || shadow_host_rdata != table_rdata[{lane}]
                        || shadow_table_req != {real}.table_req || shadow_table_we != {real}.table_we
                        || shadow_table_addr != {real}.table_addr;
"""
    if dumps == "exact":
        text += f"""
  assign shadow_dumps_bad = shadow_dump_i != dump_i[{lane}] || shadow_dump_q != dump_q[{lane}]
                         || shadow_dump_phase != dump_phase[{lane}];
"""
    else:
        # as the tracking takes them: registered, picked, and read by the
        # cordic at fetch_at and into extended at post_at[5]
        text += f"""
  logic [31:0] shadow_lane_x;
  logic [31:0] shadow_lane_y;
  logic [31:0] shadow_lane_phase;

  always_ff @(posedge clk) begin
    shadow_lane_x     <= shadow_dump_i[39:8];
    shadow_lane_y     <= shadow_dump_q[39:8];
    shadow_lane_phase <= shadow_dump_phase;
  end

  assign shadow_dumps_bad = (u_tracking.fetch_at && u_tracking.pick_sums[{lane}]
                             && (shadow_lane_x != u_tracking.lane_x[{lane}] || shadow_lane_y != u_tracking.lane_y[{lane}]))
                         || (u_tracking.post_at[5] && u_tracking.pick_phase[{lane}]
                             && shadow_lane_phase != u_tracking.lane_phase[{lane}]);
"""
    return text + "\n  always_comb assert (!(shadow_pins_bad || shadow_dumps_bad));\n"


# Every register of hrx_lane at MODES=6, where all four slots of lanes 0 and 2
# are used, but for those of its table's wrapper, which the shadow lane shares
# with the real one. The induction proofs in the core assert the shadow lane
# equal to the real one in each register that the mutant leaves alone.
def lane_registers():
    names = ["hold", "burst_valid_q", "burst_slot_q", "sample_q", "burst_first_q", "burst_last_q",
             "burst_at_k_q", "inc_write_q", "inc_slot_q", "inc_value_q", "inc_now_q", "read_slot",
             "valid_pipe", "first_pipe", "last_pipe", "pending_valid", "restart_load", "waiting", "late",
             "low_cleared", "high_cleared", "read_restart", "low_before", "step", "carry_2", "step_sign_2",
             "high_before", "host_pipe", "eps_2", "base_low_i", "base_low_q", "base_high_i", "base_high_q",
             "upper_i", "upper_q", "carry_i", "carry_q", "phase_closed", "sums_closed", "dump_ready", "dump_pick"]
    names += [f"slot_pipe[{n}]" for n in range(1, 10)] + [f"sample_pipe[{n}]" for n in range(1, 6)]
    for array in ("increment", "pending", "phase_low", "phase_high", "sum_low_i", "sum_low_q", "sum_high_i",
                  "sum_high_q"):
        names += [f"{array}[{s}]" for s in range(4)]
    names += [f"u_fine.{r}" for r in ("digit_one", "digit_two", "digit_negative", "cosine_1", "sine_1",
                                      "negative_1", "cosine_2", "sine_2", "cosine_fine", "sine_fine")]
    names += [f"u_fine.{array}[{p}]" for array in ("sine_part_1", "cosine_part_1") for p in range(3)]
    names += [f"{m}.{r}" for m in ("u_mixer_i", "u_mixer_q") for r in ("sample_q", "low", "high", "product")]
    for s in range(4):
        names += [f"g_dump[{s}].g_used.{r}" for r in ("held_i", "held_q", "held_phase", "u_sums_gate.u_cell.state",
                                                     "u_phase_gate.u_cell.state")]
    return names


def lane_equal(lane, apart):
    """Assertions that the shadow lane's registers equal the real lane's, but
    for the registers in apart, which the mutant may set apart."""
    real = f"g_lane[{lane}].u_lane"
    lines = [f"    assert (u_shadow.{r} == {real}.{r});" for r in lane_registers() if r not in apart]
    return "\n  always_comb begin\n" + "\n".join(lines) + "\n  end\n"


# The two proofs in the core: a shadow lane beside the real one, its
# registers asserted equal to the real lane's but for those the mutant sets
# apart, and the proof's own invariants on those (a file here).
MIXER_HIGH = {
    "modules": ["hrx_lane", "hrx_mixer"], "shadow": lane_shadow(0, "tracked"), "lane": 0,
    "apart": ["u_mixer_i.high", "u_mixer_i.product", "upper_i", "carry_i"]
             + [f"g_dump[{s}].g_used.held_i" for s in range(4)],
    "invariants": "formal/mutants/mixer_high_reset.svh", "depth": 4}

LANE2_RESTART = {
    "modules": ["hrx_lane"], "shadow": lane_shadow(2, "exact"), "lane": 2,
    "apart": ["read_restart", "step", "carry_2", "step_sign_2"],
    "invariants": "formal/mutants/lane2_read_restart.svh", "depth": 4}

MIXER_HIGH_LINES = ("rtl/hrx_mixer.sv",
                    "      low <= '0;\n      high <= '0;\n    end else begin\n"
                    "      low <= rows(value, sample_q[5:0], 1'b0);\n      high <= rows(value, sample_q[11:6], 1'b1);\n"
                    "    end\n  end\n")

# Each mutant: its survivor number, the modules copied with its edits, the
# wrapper (a file here, or hrx_core with a shadow instance added), and the
# depth of its k-induction.
MUTANTS = {
    "fit_y1_resolve": {
        "survivor": 9, "modules": [], "resolve": "fire && (state == PREPARE_SUM || 1'b1)",
        "wrapper": "formal/mutants/fit_shadow.sv", "top": "fit_shadow", "depth": 28},
    "mixer_high_reset": dict(
        MIXER_HIGH, survivor=10,
        edits=[LANE_PORTS, LANE_TABLE] + lane_mixer_edits(True) + [
            MIXER_HIGH_LINES + ("      low <= '0;\n    end else begin\n      low <= rows(value, sample_q[5:0], 1'b0);\n"
                                "    end\n  end\n\n  always_ff @(posedge clk) begin\n"
                                "    high <= rows(value, sample_q[11:6], 1'b1);\n  end\n",)]),
    "port_flush_in_record": {
        "survivor": 18, "modules": ["hrx_result_port"], "edits": [PORT_FLUSH],
        "wrapper": "formal/mutants/port_flush_shadow.sv", "top": "port_flush_shadow"},
    "lane2_read_restart": dict(
        LANE2_RESTART, survivor=28,
        edits=[LANE_PORTS, LANE_TABLE] + lane_mixer_edits(False) + [
            ("rtl/hrx_lane.sv", "read_restart <= write_slot[burst_slot] && inc_now_q;",
             "read_restart <= write_slot[burst_slot] && 1'b0;")]),
    # bad inputs: y1 read unresolved after SUMS, the flush's idle byte 0x01,
    # which res_d shows, lane 0's in-phase high formed from the sample's low
    # half, which changes every sum of the lane, and lane 2's read_restart
    # set by every write of the slot read, so a slot read as the tracking
    # writes its next increment adds that increment a pair early
    "bad_fit_resolve": {
        "survivor": None, "modules": [], "resolve": "fire && (state == PREPARE_SUM)",
        "wrapper": "formal/mutants/fit_shadow.sv", "top": "fit_shadow", "depth": 28},
    "bad_port_flush_byte": {
        "survivor": None, "modules": ["hrx_result_port"],
        "edits": [("rtl/hrx_result_port.sv",
                   "      if (flush) begin\n        in_record_next   = 1'b0;",
                   "      if (flush) begin\n        byte_next        = 8'd1;\n        in_record_next   = 1'b0;")],
        "wrapper": "formal/mutants/port_flush_shadow.sv", "top": "port_flush_shadow"},
    "bad_mixer_high_half": dict(
        MIXER_HIGH, survivor=None,
        edits=[LANE_PORTS, LANE_TABLE] + lane_mixer_edits(True) + [
            ("rtl/hrx_mixer.sv", "high <= rows(value, sample_q[11:6], 1'b1);",
             "high <= rows(value, sample_q[5:0], 1'b1);")]),
    "bad_lane2_restart_any": dict(
        LANE2_RESTART, survivor=None,
        edits=[LANE_PORTS, LANE_TABLE] + lane_mixer_edits(False) + [
            ("rtl/hrx_lane.sv", "read_restart <= write_slot[burst_slot] && inc_now_q;",
             "read_restart <= write_slot[burst_slot];")]),
}

DEPTH = 10


def mutated(name, module, edits, folder, apart=()):
    file = f"rtl/{module}.sv"
    text = (ROOT / file).read_text()
    for where, old, new in edits:
        if where != file:
            continue
        count = text.count(old)
        if count != 1:
            sys.exit(f"NOT PROVED {name}: the text to change is found {count} times in {file}, not once")
        text = text.replace(old, new)
    if module == "hrx_mixer":
        text = mixer_shared(text, [r.split(".")[1] for r in apart if r.startswith("u_mixer_i.")])
    text = text.replace(f"module {module} #(", f"module {module}_mutant #(", 1)
    path = folder / f"{module}_mutant.sv"
    path.write_text(text)
    return path


def core_shadow(shadow, folder):
    core = (ROOT / "rtl/hrx_core.sv").read_text()
    core = core.replace("module hrx_core #(", "module hrx_core_shadow #(", 1)
    end = core.rindex("endmodule")
    path = folder / "hrx_core_shadow.sv"
    path.write_text(core[:end] + shadow + "\n" + core[end:])
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--seconds", type=int, default=240, help="time limit of the prover")
    parser.add_argument("--out", default="build/formal")
    args = parser.parse_args()
    spec = MUTANTS[args.name]
    folder = ROOT / args.out / args.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    files = [f for f in json.loads((ROOT / "design.json").read_text())["files"] if f != "rtl/hrx_chip.sv"]
    files = [str(ROOT / f) for f in files]
    files += [str(mutated(args.name, module, spec["edits"], folder, spec.get("apart", ())))
              for module in spec["modules"]]
    if "lane" in spec:
        # the shadow lane's unmutated mixers
        shared = folder / "hrx_mixer_shared.sv"
        text = mixer_shared((ROOT / "rtl/hrx_mixer.sv").read_text(), [])
        shared.write_text(text.replace("module hrx_mixer #(", "module hrx_mixer_shared #(", 1))
        files.append(str(shared))
    if "shadow" in spec:
        shadow = spec["shadow"]
        if "invariants" in spec:
            # the shadow lane's registers equal the real lane's, but for those
            # the mutant sets apart, and the proof's own invariants
            shadow += lane_equal(spec["lane"], spec["apart"]) + "\n" + (ROOT / spec["invariants"]).read_text()
        files.append(str(core_shadow(shadow, folder)))
        top = "hrx_core_shadow"
    else:
        wrapper = ROOT / spec["wrapper"]
        if "resolve" in spec:
            # the fit's mutated y1_resolve, in the wrapper's terms
            text = wrapper.read_text()
            resolve = re.sub(r"\b(fire|state|PREPARE_SUM|SUMS)\b", r"u_fit.\1", spec["resolve"])
            if text.count("resolve <= u_fit.fire;") != 1:
                sys.exit(f"NOT PROVED {args.name}: no single resolve line in {spec['wrapper']}")
            wrapper = folder / wrapper.name
            wrapper.write_text(text.replace("resolve <= u_fit.fire;", f"resolve <= {resolve};"))
        files.append(str(wrapper))
        top = spec["top"]

    # Assertions of the RTL are left out, the wrapper's are proved. Every clock
    # and reset is a signal (multiclock), and every register starts at zero.
    options = f"mode prove\ndepth {spec.get('depth', DEPTH)}\nmulticlock on\n"
    job = (f"[options]\n{options}timeout {args.seconds}\n\n[engines]\nsmtbmc yices\n\n[script]\n"
           f"read_verilog -sv -lib {HERE / 'macros.v'}\n"
           f"read_verilog -formal {HERE / 'clock.v'}\n"
           f"read_slang --top {top} -G MODES=6 -j 1 --single-unit --compat vcs --timescale 1ns/1ps "
           f"--ignore-timing --unroll-limit 100000 {HERE / 'cells.v'} {' '.join(files)}\n"
           f"hierarchy -top {top}\n"
           "chformal -remove a:src=*/rtl/* a:src=*_mutant.sv*\n"
           f"expose -evert {top}/t:RM_IHPSG13_*\n"
           "delete t:$print t:$scopeinfo\n"
           f"prep -top {top}\n"
           f"delete -output {top}/o:*\n"
           "setundef -zero -init\n")
    (folder / "proof.sby").write_text(job)

    done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
    log = done.stdout + done.stderr
    (folder / "sby.log").write_text(log)
    print("\n".join(line for line in log.splitlines() if "summary:" in line or "DONE" in line))
    if re.search(r"DONE \(PASS, rc=0\)", log):
        print(f"PROVED {args.name}")
        return 0
    if re.search(r"returned FAIL for basecase|DONE \(FAIL", log):
        print(f"NOT PROVED {args.name}: counterexample, {os.path.relpath(folder, ROOT)}/proof/engine_0")
    elif re.search(r"returned FAIL for induction", log):
        print(f"NOT PROVED {args.name}: the induction step fails, {os.path.relpath(folder, ROOT)}/proof/engine_0")
    elif re.search(r"DONE \(TIMEOUT", log):
        print(f"NOT PROVED {args.name}: undecided within {args.seconds} s")
    else:
        print(f"NOT PROVED {args.name}: no verdict, see {os.path.relpath(folder, ROOT)}/sby.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
