#!/usr/bin/env python3
"""Run the sign-off of each level, at most --jobs of them at once, and report the memory peak."""

import argparse
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path


def memory_used_gb():
    fields = {}
    for line in Path("/proc/meminfo").read_text().splitlines():
        name, value = line.split(":", 1)
        fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) / 1024 / 1024


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "COMMAND"))
    arguments = parser.parse_args()
    logs = Path(arguments.logs)

    # memory in use on the whole machine, sampled while the levels run
    peak = {"gb": memory_used_gb(), "at": 0.0}
    start = time.time()
    done = threading.Event()

    def sample():
        while not done.wait(5):
            used = memory_used_gb()
            if used > peak["gb"]:
                peak["gb"], peak["at"] = used, time.time() - start

    sampler = threading.Thread(target=sample, daemon=True)
    sampler.start()

    waiting = list(arguments.level)
    running = {}
    finished = []
    while waiting or running:
        while waiting and len(running) < arguments.jobs:
            name, command = waiting.pop(0)
            log = open(logs / f"{name}.out", "w")
            running[name] = (subprocess.Popen(shlex.split(command), stdout=log, stderr=subprocess.STDOUT),
                             time.time(), log)
            print(f"level {name}: started at {time.time() - start:.0f} s", flush=True)
        time.sleep(2)
        for name, (process, began, log) in list(running.items()):
            if process.poll() is not None:
                log.close()
                finished.append((name, process.returncode, began - start, time.time() - began))
                print(f"level {name}: exit {process.returncode} after {time.time() - began:.0f} s", flush=True)
                del running[name]
    done.set()
    sampler.join()

    total = time.time() - start
    for name, code, began, seconds in finished:
        print(f"level {name:<4} exit {code}  from {began:5.0f} s for {seconds:5.0f} s")
    print(f"sign-off levels: {len(finished)} in {total:.0f} s, {arguments.jobs} at a time; "
          f"memory in use peaked at {peak['gb']:.1f} GB at {peak['at']:.0f} s")
    return 1 if any(code for _, code, _, _ in finished) else 0


if __name__ == "__main__":
    sys.exit(main())
