#!/usr/bin/env python3
"""Write the recovery and removal report from the logs of scripts/recovery_removal.tcl."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
DOMAINS = ("core_clk", "reg_clk", "rx_clk0", "rx_clk1", "tx_clk0", "tx_clk1")

ROW = re.compile(r"^(\S+)\s+(func|shift)\s+(slow|typical|fast)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)$")
WORST = re.compile(r"^worst (recovery|removal) (\S+) (-?\d+\.\d+) at (\S+) from (\S+)(?: \((\S+)\))?$")
STAGE = re.compile(r"^stage (\S+) from (\S+) of (\S+) bound (\d+\.\d+) slack (-?\d+\.\d+) removal (\S+)$")
STAGES = re.compile(r"^synchronizer stages bounded from the reset pins: (\d+)")
CHECKED = re.compile(r"^reset pins checked: (\d+)$")
SPARES = re.compile(r"^spare flops left out: (\d+) free")


def fail(message):
    print(f"RECOVERY REPORT FAIL: {message}")
    sys.exit(1)


def read_log(path, mode, corner):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    result = {"rows": {}, "worst": {}, "stages": {}, "stage_count": None, "checked": None, "spares": None}
    passed = False
    for line in open(path, encoding="utf-8", errors="replace"):
        line = line.rstrip("\n")
        if line == f"RECOVERY REMOVAL PASS {mode} {corner}":
            passed = True
        elif match := ROW.match(line):
            if (match[2], match[3]) != (mode, corner):
                fail(f"{path}: row for {match[2]} {match[3]}")
            result["rows"][match[1]] = (float(match[4]), float(match[5]), int(match[6]))
        elif match := WORST.match(line):
            result["worst"][(match[2], match[1])] = (float(match[3]), match[4], match[5], match[6])
        elif match := STAGE.match(line):
            result["stages"][match[1]] = (match[2], match[3], float(match[4]), float(match[5]), match[6])
        elif match := STAGES.match(line):
            result["stage_count"] = int(match[1])
        elif match := CHECKED.match(line):
            result["checked"] = int(match[1])
        elif match := SPARES.match(line):
            result["spares"] = int(match[1])
    if not passed:
        fail(f"{path} has no pass line for {mode} {corner}")
    if sorted(result["rows"]) != sorted(DOMAINS):
        fail(f"{path}: domains {sorted(result['rows'])}")
    for domain in DOMAINS:
        for check in ("recovery", "removal"):
            if (domain, check) not in result["worst"]:
                fail(f"{path}: no worst {check} end for {domain}")
    if result["stage_count"] != len(result["stages"]) or result["checked"] is None or result["spares"] is None:
        fail(f"{path}: stage, pin or spare counts not read")
    if result["checked"] != sum(row[2] for row in result["rows"].values()):
        fail(f"{path}: reset pins checked do not add up")
    return result


def comment_above(lines, pattern):
    for number, line in enumerate(lines):
        if re.search(pattern, line):
            comment = []
            above = number - 1
            while above >= 0 and lines[above].lstrip().startswith("#"):
                comment.insert(0, lines[above].strip().lstrip("#").strip())
                above -= 1
            return line.strip(), " ".join(comment)
    fail(f"no line matching {pattern!r} in the constraints")


def literal(name):
    return f"``{name}``"


def table(widths, header, rows, title=None):
    text = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text + [""]


def identity(layout, out):
    database = os.path.join(layout, "6_final.odb")
    digest = hashlib.sha256()
    with open(database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                            check=True).stdout.splitlines()
    if [line for line in status if line[3:] != out]:
        commit += " with local changes"
    return digest.hexdigest()[:12], commit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Valance-IRT recovery and removal report")
    args = parser.parse_args()

    runs = {(mode, corner): read_log(os.path.join(args.logs, f"recovery_{mode}_{corner}.log"), mode, corner)
            for mode in MODES for corner in CORNERS}
    for mode in MODES:
        counts = {corner: {d: runs[mode, corner]["rows"][d][2] for d in DOMAINS} for corner in CORNERS}
        if counts["slow"] != counts["typical"] or counts["slow"] != counts["fast"]:
            fail(f"{mode}: reset pin counts differ between corners")
    spares = {run["spares"] for run in runs.values()}
    if len(spares) != 1:
        fail(f"free spare flops differ between the runs: {sorted(spares)}")
    spares = spares.pop()

    # Bound and reasons as the constraints give them
    lines = open(args.sdc, encoding="utf-8").read().splitlines()
    bound_line, bound_reason = comment_above(lines, r"^\s*set_max_delay .*-from \$raw_resets")
    _, hold_reason = comment_above(lines, r"^\s*set_false_path -hold .*-from \$raw_resets")
    sdc_bound = float(bound_line.split()[1])
    stage_names = sorted(runs["func", "slow"]["stages"])
    if not stage_names:
        fail("no synchronizer stage is bounded from the reset pins in func")
    for corner in CORNERS:
        stages = runs["func", corner]["stages"]
        if sorted(stages) != stage_names:
            fail(f"func {corner}: other synchronizer stages than at the slow corner")
        for name, (_, _, bound, _, removal) in stages.items():
            if abs(bound - sdc_bound) > 0.0005:
                fail(f"{name} is bounded by {bound} ns in the timer and {sdc_bound} ns in the constraints")
            if removal != "none":
                fail(f"{name} has a removal check ({removal} ns) beside its maximum delay")
    for corner in CORNERS:
        if runs["shift", corner]["stages"]:
            fail(f"shift {corner}: synchronizer stages under a maximum delay")

    digest, commit = identity(args.layout, args.out)
    text = [
        f".. Written by scripts/recovery_report.py (make recovery-report) from the routed block in "
        f"{os.path.abspath(args.layout)} (6_final.odb sha256 {digest}), sources at commit {commit}.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        "Every flip-flop of Valance-IRT has an asynchronous active-low reset. In the functional mode",
        "each reset is released by the release flip-flops of a ``reset_sync`` on the flip-flop's own",
        "clock, so every reset pin behind a synchronizer has a recovery and a removal check against",
        "that clock. The synchronizers' own stages are cleared straight from the block's reset inputs",
        "(``core_rst_n`` and the five others), and the constraints give them a maximum delay in place",
        "of those checks (section First stages of the synchronizers). In the shift mode ``test_mode`` is",
        "high, so the reset inputs clear every flip-flop directly, the synchronizer stages included. The",
        "tester drives them against all six shift clocks, and every reset pin then has recovery and",
        "removal checks from the inputs.",
        "",
        "The figures below come from the routed block with its own extracted parasitics, in one timer",
        "session for each mode and corner, with the clock tree propagated and the mode's constraints",
        "read as sign-off reads them. A reset pin counts as checked when it has both a recovery and a",
        "removal check. The reset of an end is the register or input that starts its worst path, with",
        "the reset inputs that clear that register in parentheses.",
        "",
        f"The {spares} free spare flip-flops are left out of every count. A spare is free while its",
        "inputs stay on its group's tie nets and its outputs have no load, so its reset is held low and",
        "has nothing to time. A spare flip-flop that an ECO has used is functional logic and is checked",
        "like any other.",
        "",
        "Corners",
        "-------",
        "",
    ]
    text += table([16, 42, 42], ["Corner", "Libraries", "Parasitics"], [
        ["slow", "1.08 V, 125 C", "extracted, wire capacitance times 1.12"],
        ["typical", "1.20 V, 25 C", "extracted, nominal"],
        ["fast", "1.32 V, -40 C (SRAM macros -55 C)", "extracted, wire capacitance times 0.88"],
    ])

    titles = {"func": "Functional mode", "shift": "Shift mode"}
    for mode in MODES:
        text += [titles[mode], "-" * len(titles[mode]), ""]
        if mode == "func":
            text += ["Every figure is met. The reset pins of the synchronizer stages are not counted here.", ""]
        else:
            text += ["Every figure is met. Each domain's count includes its synchronizer stages.", ""]
        rows = []
        for domain in DOMAINS:
            count = runs[mode, "slow"]["rows"][domain][2]
            recovery = [f"{runs[mode, corner]['rows'][domain][0]:+.3f}" for corner in CORNERS]
            removal = [f"{runs[mode, corner]['rows'][domain][1]:+.3f}" for corner in CORNERS]
            rows.append([literal(domain), str(count)] + recovery + removal)
        text += table([12, 10, 13, 13, 13, 13, 13, 13],
                      ["Domain", "Reset pins", "Recovery slow (ns)", "Recovery typical (ns)", "Recovery fast (ns)",
                       "Removal slow (ns)", "Removal typical (ns)", "Removal fast (ns)"], rows,
                      f"Worst slack per domain, {mode}")
        for check in ("recovery", "removal"):
            rows = []
            for domain in DOMAINS:
                for corner in CORNERS:
                    slack, end, start, resets = runs[mode, corner]["worst"][domain, check]
                    reset = literal(start) + (f" ({', '.join(literal(r) for r in resets.split('+'))})" if resets else "")
                    rows.append([literal(domain), corner, f"{slack:+.3f}", literal(end), reset])
            text += table([11, 9, 9, 41, 30], ["Domain", "Corner", "Slack (ns)", "Endpoint", "Reset"], rows,
                          f"Worst {check} ends, {mode}")

    text += ["First stages of the synchronizers", "---------------------------------", ""]
    text += [
        "In the functional mode the reset inputs clear the two stages and the release flip-flops of",
        "every ``reset_sync`` at once, and the port and host reset inputs also feed the first stage of",
        f"their ``bit_sync`` as data. The constraints bound each of these {len(stage_names)} pins by a maximum",
        f"delay of {sdc_bound:.1f} ns from the reset inputs and cut their hold relation. They give this reason",
        "for the bound:",
        "",
        f"   {bound_reason}",
        "",
        "and this one for the removal check that these stages lack:",
        "",
        f"   {hold_reason}",
        "",
        "The timer confirms that none of these pins has a removal check. The slack is the lesser of the",
        "assertion and the release edge, each against the bound less the library's recovery or setup",
        "time.",
        "In the shift mode these pins have ordinary recovery and removal checks and are counted above.",
        "",
    ]
    rows = []
    for name in stage_names:
        _, resets, bound, _, _ = runs["func", "slow"]["stages"][name]
        slacks = [f"{runs['func', corner]['stages'][name][3]:+.3f}" for corner in CORNERS]
        rows.append([literal(name), ", ".join(literal(r) for r in resets.split("+")), f"{bound:.1f}"] + slacks + ["none"])
    text += table([38, 18, 8, 9, 9, 9, 9],
                  ["Stage pin", "Reset inputs", "Bound (ns)", "Slack slow (ns)", "Slack typical (ns)", "Slack fast (ns)",
                   "Removal"], rows, "Synchronizer stages under the maximum delay, func")

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    print(f"RECOVERY REPORT written to {args.out} from {len(runs)} passing runs")


if __name__ == "__main__":
    main()
