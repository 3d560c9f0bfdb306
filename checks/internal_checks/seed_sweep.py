"""Runs the bench's workload test over a range of seeds on a built bench and lists every run that misses.

usage: seed_sweep.py BENCH FIRST LAST OUT_DIR [JOBS]

Each run's verdict is its last BENCH line. A run without one (a crash, a time-out) is a miss of its own
kind, never a pass. The figures printed are the worst over the runs that reported them. The exit status
is 0 only when every run passes.
"""
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

bench, first, last, out = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
jobs = int(sys.argv[5]) if len(sys.argv) > 5 else 4
if not os.access(bench, os.X_OK):
    sys.exit(f"seed sweep: {bench} is not a built bench")
os.makedirs(out, exist_ok=True)
figure = re.compile(r"^FIGURE (\S+) (\S+)$")
# figures held here as well as in the bench, so that a run that stops printing one is a miss
limits = {"header_east_tx_cycles_per_flit": 2.0}
failure = re.compile(r"^\s*[\d.]+ ns FAIL (.*)$")


def run(seed):
    log = os.path.join(out, f"seed{seed}.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run([os.path.abspath(bench), "+test=workload", f"+seed={seed}"], cwd=out,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=300).returncode
    except subprocess.TimeoutExpired:
        return seed, "timed out after 300 s", {}
    figures, verdict, first_failure = {}, None, None
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        found = figure.match(line)
        if found:
            figures[found.group(1)] = float(found.group(2))
        found = failure.match(line)
        if found and first_failure is None:
            first_failure = found.group(1)
        if line.startswith("BENCH "):
            verdict = line
    if verdict is None:
        return seed, f"no BENCH verdict (exit status {status})", figures
    if verdict != "BENCH PASS":
        return seed, first_failure or verdict, figures
    if status != 0:
        return seed, f"BENCH PASS but exit status {status}", figures
    for name, limit in limits.items():
        if name not in figures:
            return seed, f"no FIGURE {name}", figures
        if figures[name] > limit:
            return seed, f"{name} {figures[name]:.3f} above {limit}", figures
    return seed, None, figures


with ThreadPoolExecutor(jobs) as pool:
    results = list(pool.map(run, range(first, last + 1)))

worst = {}
for seed, _, figures in results:
    for name, value in figures.items():
        if name not in worst or value > worst[name][0]:
            worst[name] = (value, seed)
misses = [(seed, miss) for seed, miss, _ in results if miss]
for seed, miss in misses:
    print(f"seed {seed}: {miss}")
for name, (value, seed) in sorted(worst.items()):
    print(f"worst {name} {value:.3f} (seed {seed})")
print(f"SEED SWEEP {'PASS' if not misses else 'FAIL'}, {len(results) - len(misses)} of {len(results)} runs pass "
      f"(workload, seeds {first} to {last})")
sys.exit(1 if misses else 0)
