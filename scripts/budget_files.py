"""Readers shared by scripts/budget_split.py and scripts/budget_table.py: the generated budget
section of the partition's SDC and the margins that make check-budgets writes."""

import re
import sys

LINE = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) "
                  r"\[get_ports \{([^}]+)\}\]$")


def fail(tool, message):
    sys.exit(f"{tool}: {message}")


def read_budgets(path, tool):
    """Per-pin budgets of the generated section: {port: {"dir": ..., "max": ..., "min": ...}}.

    The section's first lines give whole groups a first budget and name patterns; the lines
    after them name one pin each. Only the pins with a line of their own are taken, since the
    patterns' ports are not known here.
    """
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\n# begin generated budgets\n(.*)\n# end generated budgets\n", text, re.S)
    if not found:
        fail(tool, f"{path}: no generated budget section")
    budgets = {}
    for line in found.group(1).split("\n"):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            fail(tool, f"{path}: budget line not understood: {line}")
        kind, side, delay, patterns = match.groups()
        for port in patterns.split():
            if any(char in port for char in "*?"):
                continue
            entry = budgets.setdefault(port, {"dir": kind})
            if entry["dir"] != kind:
                fail(tool, f"{path}: {port} is both an input and an output")
            entry[side] = float(delay)
    if not budgets:
        fail(tool, f"{path}: the generated section names no pin")
    return budgets


def read_margins(path, tool):
    """Worst margin of each port over the four copies: {port: {"setup": ..., "hold": ...}}."""
    margins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("setup", "hold"):
                fail(tool, f"{path}: line not understood: {line.rstrip()}")
            pin, check, value = fields
            port = pin.split("/", 1)[-1]
            try:
                value = float(value)
            except ValueError:
                fail(tool, f"{path}: line not understood: {line.rstrip()}")
            worst = margins.setdefault(port, {})
            worst[check] = min(value, worst.get(check, value))
    if not margins:
        fail(tool, f"{path}: no margin")
    return margins
