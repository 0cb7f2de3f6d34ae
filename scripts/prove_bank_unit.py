#!/usr/bin/env python3
"""Proof of the bank unit against its release 1.3 RTL at the ports of bank_unit_observed, from arbitrary register
values and two edges of rst_n low, with Yosys and SymbiYosys: a miter of both releases, proved by abc pdr after
ABC's signal correspondence, or checked to a bounded depth.
Exit 0 when the prover proves the two equal, 1 when it finds a difference, 2 for any other end."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RELEASE_DIR = os.path.join(ROOT, "tests", "cases", "release_1.3")
PROOF_DIR = os.path.join(ROOT, "tests", "cases", "unit_proofs")
TOP = "bank_unit_observed"
BOX = "sram_request_box"
PROOF_SOURCES = [os.path.join(PROOF_DIR, name) for name in
                 (f"{TOP}.sv", "sky130_sram_2kbyte_1rw1r_32x512_8.sv", f"{BOX}.sv", "clock_gate_cell.v")]


def fail(message):
    print(f"prove_bank_unit: {message}")
    sys.exit(2)


def read_design(files, bank, name):
    return f"""read_slang -D SYNTHESIS --top {TOP} -G BANK={bank} --blackboxed-module {BOX} {' '.join(files)}
hierarchy -top {TOP}
proc
flatten
chformal -remove
opt_clean
expose -evert t:{BOX}
rename {TOP} {name}
design -stash {name}
"""


def harness(ports):
    """The clock toggles at every step of the global clock, rst_n is held low for two rising edges and is free
    after them, and from the second edge on the miter's trigger must stay low."""
    declarations = []
    connections = []
    for name, port in ports.items():
        if port["direction"] != "input":
            continue
        if name == "in_clk":
            connections.append(".in_clk (clk)")
            continue
        if name == "in_rst_n":
            connections.append(".in_rst_n (rst_n)")
            continue
        local = name.removeprefix("in_")
        if "." in local:
            local = "box_" + local.split(".")[-1]
        width = len(port["bits"])
        declarations.append(f"  input logic {f'[{width - 1}:0] ' if width > 1 else ''}{local},")
        connections.append(f".\\{name} ({local})" if "." in name else f".{name} ({local})")
    connections.append(".trigger (trigger)")
    joined = ",\n    ".join(connections)
    return f"""module harness (
{chr(10).join(declarations)}
  input logic rst_later
);

  (* gclk *) logic global_clock;
  logic clk = 1'b0;
  logic [1:0] edges = 2'd0;
  logic rst_n;
  logic trigger;

  always_ff @(posedge global_clock) clk <= !clk;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  assign rst_n = (edges == 2'd2) ? rst_later : 1'b0;

  miter u_miter (
    {joined}
  );

  always @* begin
    if (edges == 2'd2) begin
      assert (!trigger);
    end
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="work folder, emptied first")
    parser.add_argument("--patch", action="append", default=[],
                        help="patch for patch -p1 from the repository root, applied to the copy of the present RTL")
    parser.add_argument("--bank", type=int, default=0, help="BANK parameter of the unit")
    parser.add_argument("--depth", type=int,
                        help="bounded check to this many steps of the global clock (two a clk cycle) in place of "
                             "the proof")
    parser.add_argument("--timeout", type=int, default=280, help="prover time-out in seconds")
    options = parser.parse_args()

    for tool in ("yosys", "sby", "patch"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    with open(os.path.join(ROOT, "designs", "abingdon_corr.json")) as handle:
        files = json.load(handle)["files"]
    release = [os.path.join(RELEASE_DIR, path) for path in files]
    for path in release + PROOF_SOURCES + options.patch:
        if not os.path.isfile(path):
            fail(f"no such file: {path}")
    work = os.path.abspath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.monotonic()

    # present RTL as a copy, changed by the patches with no fuzz
    present_root = os.path.join(work, "present")
    present = []
    for path in files:
        copy = os.path.join(present_root, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, path), copy)
        present.append(copy)
    for patch in options.patch:
        status = subprocess.call(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d",
                                  present_root, "--input", os.path.abspath(patch)], stdin=subprocess.DEVNULL,
                                 stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if status != 0:
            fail(f"{patch} does not apply to the present RTL")

    # miter
    # The box keeps the macro's requests as outputs of both designs, which the miter compares, and gives both
    # the same read data as free inputs.
    script = (read_design(release + PROOF_SOURCES, options.bank, "gold")
              + read_design(present + PROOF_SOURCES, options.bank, "gate")
              + """design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
hierarchy -top miter
write_rtlil miter.il
write_json miter.json
""")
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write(script)
    status = subprocess.call(["yosys", "-q", "-l", "yosys.log", "miter.ys"], cwd=work,
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if status != 0 or not os.path.isfile(os.path.join(work, "miter.il")):
        fail(f"no miter (yosys exit {status}, {work}/yosys.log)")
    with open(os.path.join(work, "miter.json")) as handle:
        ports = json.load(handle)["modules"]["miter"]["ports"]
    if "trigger" not in ports or not any("." in name for name in ports):
        fail(f"the miter lacks its trigger or the box's read data ({work}/miter.json)")
    with open(os.path.join(work, "harness.sv"), "w") as handle:
        handle.write(harness(ports))

    # prover
    if options.depth:
        mode = f"mode bmc\ndepth {options.depth}"
        engine = "smtbmc yices"
    else:
        mode = "mode prove"
        # Signal correspondence (scorr) first merges the signals of both designs that induction from the initial
        # state shows equal, and leaves PDR the registers that differ. PDR alone took 99 s for bank 0 and 676 s
        # for bank 7 on one run and ran past 900 s for bank 7 on another.
        engine = "abc scorr; pdr"
    with open(os.path.join(work, "bank_unit.sby"), "w") as handle:
        handle.write(f"""[options]
{mode}
multiclock on
timeout {options.timeout}

[engines]
{engine}

[script]
read_rtlil miter.il
read -formal harness.sv
prep -top harness

[files]
miter.il
harness.sv
""")
    with open(os.path.join(work, "sby.log"), "w") as log:
        code = subprocess.call(["sby", "-f", "bank_unit.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    status_path = os.path.join(work, "bank_unit", "status")
    verdict = open(status_path).read().split()[0] if os.path.isfile(status_path) else "no status"
    with open(os.path.join(work, "sby.log")) as handle:
        summary = [line.split("summary:", 1)[1].strip() for line in handle if "summary:" in line]
    for line in summary:
        print(f"prove_bank_unit: {line}")
    check = f"bounded check to {options.depth} steps" if options.depth else "proof"
    print(f"prove_bank_unit: bank_unit {options.bank}: {check} {verdict} (sby exit {code}), {seconds:.0f} s in all")

    if verdict == "PASS" and code == 0 and not options.depth:
        sys.exit(0)
    if verdict == "FAIL" and code == 2:
        sys.exit(1)
    sys.exit(2)


if __name__ == "__main__":
    main()
