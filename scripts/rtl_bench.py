"""Builds a bench against the RTL of a design file with Verilator, with the
options that sign-off's bench check uses, and runs it."""

import json
import os
import subprocess

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The clock gate cell as sign-off models it from Liberty, a latch open while
# the clock is low
CLOCK_GATE_MODEL = """`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
"""


class BenchError(Exception):
    pass


def build(design, top, bench_files, out, jobs=2):
    """Verilates top with the design's RTL into out and returns the binary."""
    with open(os.path.join(REPOSITORY, design)) as f:
        sources = [os.path.join(REPOSITORY, name) for name in json.load(f)["files"]]
    missing = [name for name in sources if not os.path.exists(name)]
    if missing:
        raise BenchError(f"{design} names missing files: {' '.join(missing)}")
    out = os.path.abspath(out)
    os.makedirs(out, exist_ok=True)
    models = os.path.join(out, "models.sv")
    with open(models, "w") as f:
        f.write(f'`include "{os.path.join(REPOSITORY, "tb", "fakeregfile_64x64.sv")}"\n')
        f.write(CLOCK_GATE_MODEL)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--Mdir", os.path.join(out, "obj"), "--top-module", top, "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "-CFLAGS", "-O1", models] + sources + [os.path.join(REPOSITORY, name) for name in bench_files]
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(out, "obj", "bench")
    if status != 0 or not os.path.exists(binary):
        raise BenchError(f"build of {top} on {design} failed, see {os.path.join(out, 'build.log')}")
    return binary


def run(binary, plusargs, log_path, seconds):
    """Runs the bench from the repository's root. Returns its output, or
    raises BenchError on a crash or a time-out."""
    command = [binary, "+verilator+seed+1"] + plusargs
    try:
        result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise BenchError(f"{' '.join(plusargs)}: no end within {seconds} s")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise BenchError(f"{' '.join(plusargs)}: exit status {result.returncode}, see {log_path}")
    return result.stdout
