#!/usr/bin/env python3
# ============================================================================
# scan_cut_chain.py : Copy of a netlist with one scan chain cut
# ============================================================================

"""Tie the scan input of the middle flop of one chain low.

  scan_cut_chain.py NETLIST CHAIN OUT.v
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_chains import Netlist, trace  # noqa: E402


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    netlist = Netlist(argv[1])
    chain = int(argv[2])
    flops, _, fault = trace(netlist, chain)
    if fault is not None or len(flops) < 2:
        sys.exit(f"scan_cut_chain: chain {chain} cannot be cut ({fault or 'too short'})")
    victim = flops[len(flops) // 2]
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    patched, count = re.subn(r"\.SI\s*\([^)]*\)", lambda _: ".SI(1'b0)", statement)
    if count != 1:
        sys.exit(f"scan_cut_chain: no single SI pin on {victim}")
    with open(argv[3], "w") as out:
        out.write(netlist.text[:start] + patched + netlist.text[end:])
    print(f"scan_cut_chain: chain {chain} cut at flop {len(flops) // 2} of {len(flops)} ({victim})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
