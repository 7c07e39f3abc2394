#!/usr/bin/env python3
# ============================================================================
# slack_list.py : Sign-off setup paths under a threshold, by unit
# ============================================================================

# usage: slack_list.py [--period PS] [--drift PS] [--paths] STA_TSV ...
#
# STA_TSV are the sign-off's per-corner timing tables (OUT/timing/MODE/CORNER/
# sta.tsv), slacks and periods in ns. Each endpoint keeps its worst setup
# slack over the files of the modes whose clk_core runs at the old period.
# Its projected slack is that slack less the loss of its setup relation at
# the new period. An endpoint is listed when the projection is under the
# drift, which for a path within clk_core is a slack under the loss plus the
# drift.

import argparse
import re
import sys
from collections import defaultdict

KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin",
         "nearest", "origin", "port", "reference", "register", "sdc", "sink",
         "slack", "width", "worst"}
UNIT = re.compile(r"^(g_\w+\[\d+\]\.)?[^./]+")


def fail(message):
    sys.exit(f"slack_list: {message}")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit_of(pin):
    name = instance_of(pin)
    if name is None:
        return "(ports)"
    if "." not in name:
        return "(top)"
    return UNIT.match(name).group(0)


# ----------------------------------------------------------------------------
# Reading one table
# ----------------------------------------------------------------------------

def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    periods, clocks, setups = {}, {}, []
    ports = set()
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if fields[0] not in KINDS:
                fail(f"{where}: unknown record {fields[0]!r}")
            try:
                if fields[0] == "clock":
                    periods[fields[1]] = float(fields[2]) * 1000
                elif fields[0] == "sink":
                    clocks[instance_of(fields[2])] = {fields[1]}
                elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                    clock = next(f[7:] for f in fields if f.startswith("clocks:"))
                    port = next(f[6:] for f in fields if f.startswith("ports:"))
                    clocks.setdefault(port, set()).add(clock)
                    ports.add(port)
                elif fields[0] == "slack" and fields[1] == "max":
                    if len(fields) != 7:
                        raise ValueError
                    setups.append((fields[5], fields[6], float(fields[4]) * 1000))
            except (ValueError, IndexError, StopIteration):
                fail(f"{where}: cannot parse {line.strip()[:120]!r}")
    if "clk_core" not in periods:
        fail(f"{path}: no clk_core clock")
    if not setups:
        fail(f"{path}: no setup slack")

    # Clock gates and SRAM macros are not in the sink list. They take the
    # clock of their unit's registers, where the unit has exactly one.
    by_unit = defaultdict(set)
    for name, clock in clocks.items():
        if "/" not in name and name not in ports:
            by_unit[unit_of(name + "/")] |= clock
    return periods, clocks, by_unit, setups


def clocks_of(pin, clocks, by_unit):
    name = instance_of(pin)
    found = clocks.get(name if name is not None else pin)
    if not found and name is not None:
        found = by_unit.get(unit_of(pin))
        if found and len(found) > 1:
            found = None
    if not found:
        fail(f"no clock for {pin}")
    return found


# ----------------------------------------------------------------------------
# Worst slack of each endpoint
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="sign-off setup paths under a threshold, by unit")
parser.add_argument("--period", type=float, default=800.0, help="new clk_core period, ps")
parser.add_argument("--drift", type=float, default=0.0, help="placement to sign-off drift, ps")
parser.add_argument("--paths", action="store_true", help="list every endpoint")
parser.add_argument("tables", nargs="+")
options = parser.parse_args()

tables = [(path, *read_table(path)) for path in options.tables]
old_period = min(table[1]["clk_core"] for table in tables)
scale = 1 - options.period / old_period

worst = {}
for path, periods, clocks, by_unit, setups in tables:
    corner = "/".join(path.split("/")[-3:-1])

    # A mode whose clk_core keeps its own period (the shift mode) loses nothing.
    if abs(periods["clk_core"] - old_period) > 0.05:
        slack = min(s for _, _, s in setups)
        print(f"{corner}: clk_core {periods['clk_core']:.1f} ps, worst setup {slack:+.1f} ps, not projected")
        continue

    for end, start, slack in setups:
        involved = clocks_of(end, clocks, by_unit) | clocks_of(start, clocks, by_unit)
        loss = scale * min(periods[c] for c in involved)
        projected = slack - loss
        if end not in worst or projected < worst[end]["projected"]:
            crossing = {"clk_core", "clk_csr"} <= involved
            worst[end] = dict(slack=slack, projected=projected, start=start,
                              corner=corner, crossing=crossing)

# ----------------------------------------------------------------------------
# Grouping by unit
# ----------------------------------------------------------------------------

listed = {end: entry for end, entry in worst.items() if entry["projected"] < options.drift}
if not listed:
    fail(f"no endpoint under the threshold in {len(worst)} endpoints")

groups = defaultdict(list)
for end, entry in listed.items():
    groups[unit_of(end)].append((entry["projected"], end, entry))

crossings = [(e["projected"], end, e) for end, e in worst.items() if e["crossing"]]
loss_core = old_period - options.period
print(f"clk_core {old_period:.1f} -> {options.period:.1f} ps, drift {options.drift:.1f} ps, "
      f"threshold {loss_core + options.drift:.1f} ps within clk_core")
print(f"{len(listed)} of {len(worst)} endpoints under the threshold, "
      f"{sum(e['crossing'] for e in listed.values())} between clk_core and clk_csr\n")

if crossings:
    projected, end, entry = min(crossings)
    print(f"worst of {len(crossings)} clk_core-clk_csr endpoints: {entry['slack']:.1f} ps, "
          f"{projected:.1f} ps at {options.period:.1f} ps, {end} <- {entry['start']}\n")

print(f"{'unit':<30} {'count':>6} {'atc':>8} {'800 ps':>8} {'cross':>6}  worst endpoint <- startpoint")
for unit, entries in sorted(groups.items(), key=lambda item: min(item[1])[0]):
    entries.sort()
    projected, end, entry = entries[0]
    crossing = sum(e["crossing"] for _, _, e in entries)
    print(f"{unit:<30} {len(entries):>6} {entry['slack']:>8.1f} {projected:>8.1f} {crossing:>6}  "
          f"{end} <- {entry['start']}")

if options.paths:
    print()
    for unit, entries in sorted(groups.items()):
        for projected, end, entry in sorted(entries):
            mark = "cross" if entry["crossing"] else ""
            print(f"{unit:<30} {entry['slack']:>8.1f} {projected:>8.1f} {entry['corner']:<9} {mark:<5} "
                  f"{end} <- {entry['start']}")
