#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
from pathlib import Path


def run(command, log, echo=True):
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            if echo:
                sys.stdout.write(line)
            handle.write(line)
        process.wait()
    if not echo:
        sys.stdout.write("".join(open(log).readlines()[-3:]) if process.returncode else "")
    return process.returncode, time.time() - start


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def failing_items(report):
    lines = []
    for check, result in report.get("checks", {}).items():
        if result.get("status") in ("pass", "n/a"):
            continue
        failed = [item for item in result.get("items", []) if item.get("status") not in ("pass", "n/a")]
        if not failed:
            lines.append(f"  {check}: {result.get('status')}")
        for item in failed:
            lines.append(f"  {check}:{item['name']}: {item.get('status')}, {item.get('text', '')}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="make")
    parser.add_argument("--config", help="sign-off configuration; without it the run only builds")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--out")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--build", nargs="*", default=[])
    parser.add_argument("--chains", nargs="*", default=[],
                        help="after --build, chains of targets (comma-separated) that build side by side")
    parser.add_argument("--shared", nargs="*", default=[],
                        help="files that --build made and that the chains read but must not remake")
    parser.add_argument("--scripts", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--record", action="store_true")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--loop-slack", default="build/views/loop_slack.txt")
    arguments = parser.parse_args()

    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    pending = pending_keys(Path(arguments.pending))
    summary = []
    counts = {"passed": 0, "open": 0, "failed": 0}

    def record(step, status, seconds, detail=""):
        counts[status] += 1
        summary.append(f"{step:<12} {status:<7} {seconds:7.0f} s  {detail}".rstrip())

    # layout to GDS and the views
    for target in arguments.build:
        print(f"== {target}", flush=True)
        code, seconds = run([arguments.make, "--no-print-directory", target], logs / f"{target}.log")
        record(target, "passed" if code == 0 else "failed", seconds)
        if code:
            lines = ["== summary", *summary, f"make signoff: stopped, {target} failed"]
            print("\n".join(lines))
            (logs / "summary.txt").write_text("\n".join(lines) + "\n")
            return 1

    # Chains build side by side, each target after the one before it in its chain. The files that
    # several chains read were built above and are held, so that no two makes rebuild one file.
    if arguments.chains:
        shared = [option for path in arguments.shared for option in ("-o", path)]

        def build_chain(chain):
            results = []
            for target in chain.split(","):
                print(f"== {target} (chain {chain})", flush=True)
                code, seconds = run([arguments.make, "--no-print-directory", *shared, target],
                                    logs / f"{target}.log", echo=False)
                results.append((target, code, seconds))
                if code:
                    break
            return results

        start = time.time()
        with concurrent.futures.ThreadPoolExecutor(len(arguments.chains)) as pool:
            chains = list(pool.map(build_chain, arguments.chains))
        failed = None
        for results in chains:
            for target, code, seconds in results:
                record(target, "passed" if code == 0 else "failed", seconds)
                if code and failed is None:
                    failed = target
        summary.append(f"{'chains':<12} {len(arguments.chains)} side by side in {time.time() - start:.0f} s")
        if failed:
            lines = ["== summary", *summary, f"make signoff: stopped, {failed} failed"]
            print("\n".join(lines))
            (logs / "summary.txt").write_text("\n".join(lines) + "\n")
            return 1

    if not arguments.config:
        built = len(arguments.build) + sum(len(chain.split(",")) for chain in arguments.chains)
        lines = ["== summary", *summary, f"make signoff: {built} built"]
        print("\n".join(lines))
        (logs / "summary.txt").write_text("\n".join(lines) + "\n")
        return 0

    # the sign-off command
    print("== signoff run", flush=True)
    command = ["signoff", "run", arguments.config, "-j", str(arguments.cores), "--out", arguments.out]
    if arguments.record:
        command.append("--record")
    code, seconds = run(command, logs / "signoff_run.log")
    lines = [line for line in (logs / "signoff_run.log").read_text().splitlines() if line.startswith("SIGNOFF ")]
    verdict = lines[-1] if lines else f"no verdict (exit {code})"
    record("signoff", "passed" if verdict.startswith("SIGNOFF PASS") else
           "open" if verdict.startswith("SIGNOFF OPEN") else "failed", seconds, verdict)
    report_path = Path(arguments.out) / "report.json"
    items = failing_items(json.loads(report_path.read_text())) if report_path.exists() else []

    # the project's own scripts
    for target in arguments.scripts:
        print(f"== {target}", flush=True)
        log = logs / f"{target}.log"
        held = [option for path in arguments.hold for option in ("-o", path)]
        code, seconds = run([arguments.make, "--no-print-directory", *held, target], log)
        detail = ""
        if code == 0:
            status = "passed"
        elif re.search(rf"No rule to make target '{re.escape(target)}'", log.read_text()):
            status, detail = "failed", "missing target"
        elif target in pending:
            status, detail = "open", f"exit {code}, in {arguments.pending}"
        else:
            status, detail = "failed", f"exit {code}, see {log}"
        if target.startswith("loop-slack") and code == 0:
            figures = Path(arguments.loop_slack).read_text().splitlines()
            detail = "; ".join(" ".join(line.split()) for line in figures if "worst" in line)
        record(target, status, seconds, detail)

    lines = ["== summary", *summary]
    if items:
        lines += ["signoff items not passed:", *items]
    lines.append(f"make signoff: {counts['passed']} passed, {counts['open']} open, {counts['failed']} failed")
    print("\n".join(lines))
    (logs / "summary.txt").write_text("\n".join(lines) + "\n")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
