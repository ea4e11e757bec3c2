"""Dorado-OFM testbench runs in Verilator."""

import argparse
import glob
import json
import os
import subprocess
import sys
import time


def read_file_list(path):
    files = []
    for line in open(path):
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            files.extend(line.split())
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--runs", nargs="+", help="plusargs of each run, in place of the design's list")
    options = parser.parse_args()

    design = json.load(open("design.json"))
    bench = design["bench"]
    if not os.path.exists("tb/bench.f"):
        sys.exit("Bench: tb/bench.f is missing")
    sources = design["files"] + read_file_list("tb/bench.f") + sorted(glob.glob("tb/models/*.v"))
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        sys.exit("Bench: missing sources: " + " ".join(missing))
    period_ns = design["clocks"][0]["period_ns"]

    # Build
    os.makedirs(options.build, exist_ok=True)
    build_command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-j", str(options.threads), "--top-module", bench["top"],
                     "-Mdir", options.build, "-o", "bench"]
    build_command += ["-I" + folder for folder in design.get("inc", []) + bench.get("inc", [])]
    build_command += sources
    print(f"Bench: building {bench['top']} from {len(sources)} files")
    started = time.time()
    result = subprocess.run(build_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(options.build, "build.log"), "w").write(result.stdout)
    if result.returncode:
        print(result.stdout[-3000:])
        sys.exit("Bench: build failed")
    print(f"Bench: built in {time.time() - started:.0f} s")

    # Run
    passed = 0
    failed = 0
    for plusargs in options.runs or bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [os.path.join(options.build, "bench")] + plusargs.split() + [f"+period_ns={period_ns}"]
        started = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
            output = result.stdout
            status = result.returncode
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
            status = "timeout"
        open(os.path.join(options.build, name + ".log"), "w").write(output)
        # Verilator's own closing messages begin with "- "
        lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        good = status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
        verdict = "pass" if good else "FAIL"
        print(f"Bench: {name} {verdict} in {time.time() - started:.1f} s")
        if good:
            passed += 1
        else:
            failed += 1
            print("\n".join(lines[-10:]))
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
