"""Clock-to-output and clock latency of the block's timing models, slowest corner first.

Each later corner must come out faster than the one before it, or a corner's model carries
another corner's delays.
"""
import re
import sys


def groups(text, head):
    """Bodies of the groups that start with head, such as 'pin("app_time_ns[0]")'."""
    for match in re.finditer(head, text):
        depth = 0
        start = text.index("{", match.end())
        for index in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                yield match.group(0), text[start + 1:index]
                break


def late_delay(text, pins, clock):
    """Largest late delay from the clock to the pins, at the smallest slew and load."""
    worst = 0.0
    for _, pin in groups(text, r'pin\("%s\[\d+\]"\)' % pins):
        for _, timing in groups(pin, r"timing\(\)"):
            if f'related_pin : "{clock}"' not in timing or "sdf_cond" in timing:
                continue
            for _, table in groups(timing, r"cell_(rise|fall)\(\w+\)"):
                worst = max(worst, float(re.search(r'values\("([-\d.]+)', table).group(1)))
    return worst


def latency(text, clock):
    """Late clock tree delay of the clock pin."""
    for _, pin in groups(text, r'pin\("?%s"?\)' % clock):
        for _, timing in groups(pin, r"timing\(\)"):
            if "max_clock_tree_path" in timing and "sdf_cond" not in timing:
                tables = " ".join(re.findall(r"values\(([^)]*)\)", timing))
                return max(float(value) for value in re.findall(r"[-\d.]+", tables))
    return 0.0


def insertion(text, clock, kind, pick):
    """Early or late clock tree delay of the clock pin for an ideal edge at the pin."""
    for _, pin in groups(text, r'pin\("?%s"?\)' % clock):
        for _, timing in groups(pin, r"timing\(\)"):
            if f"{kind}_clock_tree_path" in timing and "sdf_cond" not in timing:
                return pick(float(value) for value in re.findall(r'values\("([-\d.]+)', timing))
    return None


CLOCKS = ["core_clk", "reg_clk", "rx_clk0", "rx_clk1", "tx_clk0", "tx_clk1"]

rows = []
for path in sys.argv[1:]:
    text = open(path).read()
    rows.append((path.rsplit("/", 1)[-1],
                 late_delay(text, "app_time_ns", "core_clk"),
                 late_delay(text, "host_rdata", "reg_clk"),
                 latency(text, "core_clk")))

print(f"{'model':34} {'core_clk to app_time_ns':>24} {'reg_clk to host_rdata':>22} {'core_clk latency':>17}")
for name, app, host, clock in rows:
    print(f"{name:34} {app:24.3f} {host:22.3f} {clock:17.3f}")

print()
print(f"{'insertion, min to max (ns)':34} " + " ".join(f"{clock:>13}" for clock in CLOCKS))
for path in sys.argv[1:]:
    text = open(path).read()
    ranges = [(insertion(text, clock, "min", min), insertion(text, clock, "max", max)) for clock in CLOCKS]
    print(f"{path.rsplit('/', 1)[-1]:34} " + " ".join(
        f"{early:6.3f}-{late:6.3f}" if early is not None and late is not None else f"{'-':>13}"
        for early, late in ranges))

failed = any(later[col] >= earlier[col] or later[col] <= 0
             for earlier, later in zip(rows, rows[1:]) for col in (1, 2, 3))
print("CORNERS", "FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
