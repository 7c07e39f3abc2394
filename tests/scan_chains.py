#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : Scan chains traced in a gate netlist
# ============================================================================

"""Trace the scan chains of a flat gate netlist.

  scan_chains.py trace NETLIST CHAINS OUT.svh
"""

import re
import sys

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER    = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER  = re.compile(r"^(INV\w+|CKINVDC\w+)_ASAP7_75t_(R|L|SL)$")
LATCH     = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

STATEMENT  = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN     = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS   = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "supply0", "supply1"}


def net_name(text):
    """One spelling for a net: escaped names lose the backslash and blank."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        if re.search(r"\\\S*[;()]", self.text):
            sys.exit(f"scan_chains: {path} has escaped names with ';' or parentheses")
        self.cells = {}       # instance -> master
        self.pins = {}        # instance -> {pin: net}
        self.spans = {}       # instance -> (start, end) of its statement
        self.driver = {}      # net -> (instance, pin), or (None, source net) for an assign
        self.parse()

    def parse(self):
        start = 0
        for match in re.finditer(r";", self.text):
            end = match.start()
            statement = self.text[start:end]
            span = (start, end)
            start = match.end()
            head = statement.split(None, 1)
            if not head:
                continue
            if head[0] in KEYWORDS or head[0].startswith("endmodule"):
                continue
            if head[0] == "assign":
                assign = ASSIGN.match(statement)
                if assign:
                    self.driver[net_name(assign.group(1))] = (None, net_name(assign.group(2)))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                continue
            master, name = instance.group(1), net_name(instance.group(2))
            pins = {}
            for pin, net in CONNECTION.findall(instance.group(3)):
                pins[pin] = net_name(net) if not net.startswith("{") else net
                if pin in OUTPUT_PINS and not net.startswith("{"):
                    self.driver[pins[pin]] = (name, pin)
            self.cells[name] = master
            self.pins[name] = pins
            self.spans[name] = span

    def scan_flops(self):
        return [name for name, master in self.cells.items() if SCAN_FLOP.match(master)]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace(netlist, chain):
    """Walk from scan_out[chain] back to a scan input.

    Returns (flops from scan_in to scan_out, inversions, fault or None).
    """
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inversions, None
        if net.startswith("scan_in["):
            return list(reversed(flops)), inversions, f"starts at {net}"
        if net in seen:
            return list(reversed(flops)), inversions, f"closes on itself at net {net}"
        seen.add(net)
        if net not in netlist.driver:
            return list(reversed(flops)), inversions, f"net {net} has no driver"
        instance, pin = netlist.driver[net]
        if instance is None:
            net = pin
            continue
        master = netlist.cells[instance]
        pins = netlist.pins[instance]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = pins.get("SI", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
        elif LATCH.match(master):
            net = pins.get("D", "")
        else:
            return list(reversed(flops)), inversions, f"net {net} is driven by {master} {instance}"


def write_trace(netlist, count, path):
    chains = [trace(netlist, chain) for chain in range(count)]
    on_chains = sum(len(flops) for flops, _, _ in chains)
    total = len(netlist.scan_flops())
    with open(path, "w") as out:
        out.write(f"localparam int SCAN_CHAINS = {count};\n")
        lengths = ", ".join(str(len(flops)) for flops, _, _ in chains)
        inverts = ", ".join(str(inv % 2) for _, inv, _ in chains)
        out.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n")
    faults = 0
    for chain, (flops, inversions, fault) in enumerate(chains):
        state = "traced" if fault is None else f"BROKEN, {fault}"
        print(f"scan: chain {chain:2d}  {len(flops):6d} flops  {inversions:6d} inversions  {state}")
        faults += fault is not None
    print(f"scan: {on_chains} of {total} scan flops on the chains")
    if on_chains != total:
        print(f"scan: {total - on_chains} scan flops are on no chain")
    return faults


def main(argv):
    if len(argv) == 5 and argv[1] == "trace":
        faults = write_trace(Netlist(argv[2]), int(argv[3]), argv[4])
        return 0 if faults == 0 else 1
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
