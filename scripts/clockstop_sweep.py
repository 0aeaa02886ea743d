#!/usr/bin/env python3
"""Run the testbench's stop-point run once for every clock stop point and summarize the verdicts.

    clockstop_sweep.py --points FILE --misses FILE --out DIR [--jobs N] [--timeout S] [--only REGEX]
                       [--args PLUSARGS] -- SIMULATOR COMMAND ...

A point passes when its run exits 0, ends with BENCH PASS and prints a STOPPOINT line with no
errors. A point listed in the misses file must fail, and one that passes is reported so that its row
can be removed. The last line is CLOCKSTOP PASS or CLOCKSTOP FAIL.
"""
import argparse
import concurrent.futures
import os
import re
import shlex
import signal
import subprocess
import sys
import time

CLOCKS = ("rx0", "rx1", "reg")


def read_points(path):
    """Point name, plusargs and purpose from the points file; '@spread CLOCK FIRST STEP COUNT' expands."""
    points = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line, _, purpose = raw.partition("#")
            words = line.split()
            if not words:
                continue
            if words[0] == "@spread":
                if len(words) != 5 or words[1] not in CLOCKS:
                    sys.exit(f"CLOCKSTOP FAIL: {path}:{number}: bad spread line")
                clock = words[1]
                first, step, count = (int(word) for word in words[2:])
                for k in range(count):
                    at = first + k * step
                    points.append((f"{clock}_t{at:05d}", [f"+stop_clock={clock}", f"+stop_ns={at}"],
                                   "spread over the bus cycle"))
                continue
            if not all(word.startswith("+") for word in words[1:]) or len(words) < 2:
                sys.exit(f"CLOCKSTOP FAIL: {path}:{number}: a point is a name and plusargs")
            points.append((words[0], words[1:], purpose.strip()))
    names = [name for name, _, _ in points]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        sys.exit(f"CLOCKSTOP FAIL: points named twice: {' '.join(twice)}")
    return points


def read_misses(path):
    misses = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for raw in handle:
                line = raw.split("#", 1)[0].strip()
                if line:
                    name, _, reason = line.partition(" ")
                    misses[name] = reason.strip()
    return misses


def field(line, name):
    match = re.search(rf'\b{name}=("([^"]*)"|\S+)', line)
    if not match:
        return ""
    return match.group(2) if match.group(2) is not None else match.group(1)


def run_point(point, command, out, timeout):
    name, plusargs, purpose = point
    log_path = os.path.join(out, f"{name}.log")
    full = command + ["+test=stoppoint"] + plusargs
    started = time.time()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in full) + "\n")
        log.flush()
        process = subprocess.Popen(full, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.time() - started
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    stoppoint = next((line for line in lines if line.startswith("STOPPOINT ")), "")
    errors = [line.split("ERROR ", 1)[1] for line in lines if " ERROR " in line]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    last = verdicts[-1] if verdicts else "no BENCH line"
    result = {"name": name, "purpose": purpose, "seconds": seconds, "log": log_path,
              "clock": field(stoppoint, "clock") or plusargs[0].split("=", 1)[1],
              "cycle": field(stoppoint, "cycle"), "at": field(stoppoint, "at"),
              "inflight": field(stoppoint, "inflight"), "lost": field(stoppoint, "lost"),
              "slipped": field(stoppoint, "slipped"), "first": field(stoppoint, "first"),
              "first_error": errors[0] if errors else ""}
    if code is None:
        result["reason"] = f"timeout after {timeout} s"
    elif not stoppoint:
        result["reason"] = errors[0] if errors else f"no STOPPOINT line (exit {code}, {last})"
    elif code != 0 or last != "BENCH PASS" or "BENCH FAIL" in verdicts:
        result["reason"] = errors[0] if errors else f"exit {code}, {last}"
    else:
        result["reason"] = ""
    result["passed"] = result["reason"] == ""
    return result


def rst_table(results, misses):
    rows = [".. list-table::", "   :header-rows: 1", "   :widths: 14 8 10 40 6 6 24 8", "",
            "   * - Point", "     - Clock", "     - Stop (cycle, ns)", "     - In flight",
            "     - Lost", "     - Slipped", "     - First after restart", "     - Verdict"]
    for result in results:
        verdict = "pass" if result["passed"] else ("listed miss" if result["name"] in misses else "FAIL")
        stop = f"c{result['cycle']} {result['at']}" if result["at"] else ""
        cells = [result["name"], result["clock"], stop, result["inflight"], result["lost"] or "-",
                 result["slipped"] or "-", result["first"] or "-", verdict]
        rows.append("   * - " + cells[0])
        rows.extend("     - " + cell for cell in cells[1:])
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True)
    parser.add_argument("--misses")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", default="")
    parser.add_argument("--args", default="")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        sys.exit("CLOCKSTOP FAIL: no simulator command")
    points = read_points(options.points)
    misses = read_misses(options.misses)
    unknown = sorted(set(misses) - {name for name, _, _ in points})
    if unknown:
        sys.exit(f"CLOCKSTOP FAIL: listed misses with no point: {' '.join(unknown)}")
    if options.only:
        points = [point for point in points if re.search(options.only, point[0])]
    extra = shlex.split(options.args)
    points = [(name, plusargs + extra, purpose) for name, plusargs, purpose in points]
    if not points:
        sys.exit("CLOCKSTOP FAIL: no stop point selected")
    os.makedirs(options.out, exist_ok=True)

    # The first run builds the simulation image that the others share
    started = time.time()
    results = [run_point(points[0], command, options.out, options.timeout)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results += list(pool.map(lambda point: run_point(point, command, options.out, options.timeout), points[1:]))
    wall = time.time() - started

    # Per clock and per point
    print(f"{'point':22} {'stop':>12}  {'lost':>4} {'slip':>4}  verdict")
    failures = []
    for result in results:
        listed = result["name"] in misses
        if result["passed"] and listed:
            verdict = "PASS, listed as a miss: remove its row"
            failures.append(f"{result['name']} passes but is listed as a miss")
        elif result["passed"]:
            verdict = "pass"
        elif listed:
            verdict = f"listed miss: {result['reason']}"
        else:
            verdict = f"FAIL: {result['reason']}"
            failures.append(f"{result['name']} ({result['reason']})")
        stop = f"c{result['cycle']} {result['at']}" if result["at"] else "-"
        print(f"{result['name']:22} {stop:>12}  {result['lost'] or '-':>4} {result['slipped'] or '-':>4}  {verdict}")
    print()
    for clock in CLOCKS:
        mine = [result for result in results if result["clock"] == clock]
        if mine:
            passed = sum(result["passed"] for result in mine)
            listed = sum(not result["passed"] and result["name"] in misses for result in mine)
            print(f"{clock}: {len(mine)} points, {passed} passed, {listed} listed misses, "
                  f"{len(mine) - passed - listed} failed")
    print(f"{len(results)} points in {wall:.0f} s with {options.jobs} at once")
    with open(os.path.join(options.out, "points.rst"), "w") as handle:
        handle.write(rst_table(results, misses))
    if failures:
        print(f"CLOCKSTOP FAIL: {len(failures)} of {len(results)} points: " + "; ".join(failures[:8]))
        sys.exit(1)
    print(f"CLOCKSTOP PASS: {len(results)} points, {sum(not r['passed'] for r in results)} listed misses")


if __name__ == "__main__":
    main()
