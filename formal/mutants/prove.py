#!/usr/bin/env python3
"""Proof that a surviving mutant changes nothing that reaches the pins.

    python3 formal/mutants/prove.py NAME [--seconds N] [--out build/formal]

The mutated module is a run-time copy of its RTL file, renamed NAME_mutant,
beside the unchanged RTL in a wrapper that asserts their outputs agree. The
last line printed is "PROVED NAME" or "NOT PROVED NAME: reason", and the exit
status is 0 only for PROVED.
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
    .shadow_table_addr  (shadow_table_addr)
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


# Each mutant: its survivor number, the modules copied with its edits, the
# wrapper (a file here, or hrx_core with a shadow instance added), and the
# engine: k-induction to a depth, or property-directed reachability.
MUTANTS = {
    "fit_y1_resolve": {
        "survivor": 9, "modules": [], "resolve": "fire && (state == PREPARE_SUM || 1'b1)",
        "wrapper": "formal/mutants/fit_shadow.sv", "top": "fit_shadow", "engine": "induction", "depth": 28},
    "mixer_high_reset": {
        "survivor": 10, "modules": ["hrx_lane", "hrx_mixer"],
        "edits": [LANE_PORTS, LANE_TABLE,
                  ("rtl/hrx_lane.sv", "  hrx_mixer #(\n    .NEGATE(1'b0)\n  ) u_mixer_i (",
                   "  hrx_mixer_mutant #(\n    .NEGATE(1'b0)\n  ) u_mixer_i ("),
                  ("rtl/hrx_mixer.sv",
                   "      low <= '0;\n      high <= '0;\n    end else begin\n"
                   "      low <= rows(value, sample_q[5:0], 1'b0);\n      high <= rows(value, sample_q[11:6], 1'b1);\n"
                   "    end\n  end\n",
                   "      low <= '0;\n    end else begin\n      low <= rows(value, sample_q[5:0], 1'b0);\n"
                   "    end\n  end\n\n  always_ff @(posedge clk) begin\n"
                   "    high <= rows(value, sample_q[11:6], 1'b1);\n  end\n")],
        "shadow": lane_shadow(0, "tracked"), "engine": "pdr"},
    "port_flush_in_record": {
        "survivor": 18, "modules": ["hrx_result_port"], "edits": [PORT_FLUSH],
        "wrapper": "formal/mutants/port_flush_shadow.sv", "top": "port_flush_shadow", "engine": "induction"},
    "lane2_read_restart": {
        "survivor": 28, "modules": ["hrx_lane"],
        "edits": [LANE_PORTS, LANE_TABLE,
                  ("rtl/hrx_lane.sv",
                   "read_restart <= write_slot[burst_slot] && inc_now_q;",
                   "read_restart <= write_slot[burst_slot] && 1'b0;")],
        "shadow": lane_shadow(2, "exact"), "engine": "pdr"},
    # bad inputs: y1 read unresolved after SUMS, and the flush's idle byte
    # 0x01, which res_d shows
    "bad_fit_resolve": {
        "survivor": None, "modules": [], "resolve": "fire && (state == PREPARE_SUM)",
        "wrapper": "formal/mutants/fit_shadow.sv", "top": "fit_shadow", "engine": "induction", "depth": 28},
    "bad_port_flush_byte": {
        "survivor": None, "modules": ["hrx_result_port"],
        "edits": [("rtl/hrx_result_port.sv",
                   "      if (flush) begin\n        in_record_next   = 1'b0;",
                   "      if (flush) begin\n        byte_next        = 8'd1;\n        in_record_next   = 1'b0;")],
        "wrapper": "formal/mutants/port_flush_shadow.sv", "top": "port_flush_shadow", "engine": "induction"},
}

DEPTH = 10


def mutated(name, module, edits, folder):
    file = f"rtl/{module}.sv"
    text = (ROOT / file).read_text()
    for where, old, new in edits:
        if where != file:
            continue
        count = text.count(old)
        if count != 1:
            sys.exit(f"NOT PROVED {name}: the text to change is found {count} times in {file}, not once")
        text = text.replace(old, new)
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
    files += [str(mutated(args.name, module, spec["edits"], folder)) for module in spec["modules"]]
    if "shadow" in spec:
        files.append(str(core_shadow(spec["shadow"], folder)))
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
    if spec["engine"] == "induction":
        engine = "smtbmc yices"
        options = f"mode prove\ndepth {spec.get('depth', DEPTH)}\nmulticlock on\n"
    else:
        engine = "abc pdr"
        options = "mode prove\nmulticlock on\n"
    job = (f"[options]\n{options}timeout {args.seconds}\n\n[engines]\n{engine}\n\n[script]\n"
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
