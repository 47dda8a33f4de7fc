"""Lock losses after a late enable (run acq-study-15 in runs/acquisition.rst).

Columns 0 to 3 are enabled at power-up and columns 4 to 7 seven pilots
later, as in the late enable of model/acquisition_study.py (same cases and
seeds 30 to 2029), at the reset and the common-only weighting and at 0.3
and 0.4 degrees per symbol either way, in release 1.3, in release 1.1, and
in release 1.3 with columns 0 to 3 alone (no late enable). For each column
it records the first pilot in sequence lock, the pilot from which it holds
lock to the end of the watch, and whether it lost lock after its first
lock.

    python3 model/loss_probe.py run OUT.jsonl     # 48,000 model runs, 14 processes
    python3 model/loss_probe.py summary OUT.jsonl # the tables of the run record
"""
import json
import sys
from collections import Counter
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import acquisition_study as a  # noqa: E402

LINES = [(7, weighting, offset) for weighting in ("reset", "common") for offset in (0.4, -0.4, 0.3, -0.3)]
SEEDS = range(30, 2030)
VARIANTS = (("1.3", True), ("1.1", True), ("1.3", False))


def run(argument):
    (delay, weighting, offset), seed, release, late = argument
    case = a.make_case("late_enable", release, weighting, seed, offset, gain=a.RESET_GAIN, delay=delay)
    bench = a.Bench(case)
    rng = bench.rng
    bench.configure(a.FIRST_SET)
    bench.frame()
    for s in range(8):
        if (a.FIRST_SET >> s) & 1:
            bench.place(s, rng.uniform(0, 360), offset)
    for _ in range(delay):
        bench.frame()
    columns = range(8) if late else [s for s in range(8) if (a.FIRST_SET >> s) & 1]
    if late:
        bench.configure(0xFF)
        for s in range(8):
            if not (a.FIRST_SET >> s) & 1:
                bench.place(s, rng.uniform(0, 360), offset)
    a.watch_columns(bench, {s: 0 for s in columns}, a.CAP)
    result = {}
    for s in columns:
        trace = bench.lock_trace[s]
        first = trace.index(True) + 1 if True in trace else None
        held = None
        if trace and trace[-1]:
            k = len(trace)
            while k > 0 and trace[k - 1]:
                k -= 1
            held = k + 1
        lost = first is not None and not all(trace[first - 1:])
        result[s] = (first, held, lost)
    return [delay, weighting, offset], seed, release, late, result


def summary(path):
    rows = {}
    for line in open(path):
        key, seed, release, late, result = json.loads(line)
        rows.setdefault((tuple(key), release, late), []).append(result)
    if len(rows) != len(LINES) * len(VARIANTS) or any(len(runs) != len(SEEDS) for runs in rows.values()):
        raise SystemExit(f"{path}: expected {len(LINES) * len(VARIANTS)} rows of {len(SEEDS)} runs")
    print("delay weighting offset release late-enable | runs, runs with a loss, worst first and worst held of "
          "columns 0-3, worst first and worst held of columns 4-7 (999: none), runs with a column 0-3 held from "
          "beyond 20, runs with a column never held")
    for (key, release, late), runs in sorted(rows.items()):
        def column_values(low, index):
            return [value[index] or 999 for result in runs for column, value in result.items()
                    if (int(column) < 4) == low]
        print(key, release, late, "|", len(runs), sum(any(v[2] for v in r.values()) for r in runs),
              max(column_values(True, 0)), max(column_values(True, 1)),
              max(column_values(False, 0), default="-"), max(column_values(False, 1), default="-"),
              sum(any((v[1] or 999) > a.BOUND for c, v in r.items() if int(c) < 4) for r in runs),
              sum(any(v[1] is None for v in r.values()) for r in runs))
    lost = Counter()
    for (key, release, late), runs in rows.items():
        for result in runs:
            for column, (first, held, was_lost) in result.items():
                if was_lost:
                    # release 1.1's late columns load F = 0 and lose lock at every pilot count
                    lost[(release, late, "columns 0-3" if int(column) < 4 else "columns 4-7",
                          first if release == "1.3" else "any")] += 1
    print("columns that lost lock, by release, late enable, group and first pilot in lock (1.3):")
    for name, count in sorted(lost.items()):
        print(" ", name, count)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("run", "summary"):
        raise SystemExit(__doc__)
    if sys.argv[1] == "summary":
        summary(sys.argv[2])
        return 0
    arguments = [(line, seed, release, late) for line in LINES for seed in SEEDS for release, late in VARIANTS]
    with Pool(14) as pool:
        out = pool.map(run, arguments, chunksize=16)
    with open(sys.argv[2], "w") as handle:
        for item in out:
            handle.write(json.dumps(item) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
