import os
import signal
import subprocess
import sys
import time

limit_gb, record_path = float(sys.argv[1]), sys.argv[2]
command = sys.argv[3:]
interval = 5


def resident_kb(group):
    total = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            if os.getpgid(int(entry)) != group:
                continue
            with open(f"/proc/{entry}/status") as status:
                for line in status:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
        except (OSError, ProcessLookupError):
            continue
    return total


# The stage runs in a process group of its own, which is stopped as a whole once its memory passes the limit.
start = time.time()
peak = 0
process = subprocess.Popen(command, start_new_session=True)


def record(note):
    with open(record_path, "w") as file:
        file.write(f"wall {time.time() - start:.0f} s, peak {peak / 1048576:.2f} GB sampled every {interval} s, {note}\n")


def stop(number, frame):
    os.killpg(process.pid, signal.SIGTERM)
    record("stopped from outside")
    sys.exit(1)


signal.signal(signal.SIGTERM, stop)
signal.signal(signal.SIGINT, stop)
stopped = False
while process.poll() is None:
    peak = max(peak, resident_kb(process.pid))
    if peak > limit_gb * 1024 * 1024:
        print(f"run_limited: {peak / 1048576:.1f} GB passes the limit of {limit_gb:g} GB, stopping the stage", flush=True)
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        stopped = True
        break
    time.sleep(interval)

record(f"exit {process.returncode}{', stopped at the memory limit' if stopped else ''}")
sys.exit(1 if stopped else process.returncode)
