#!/usr/bin/env python3
# ============================================================================
# make_shadow.py : Renamed reference copy and lock-step checker
# ============================================================================

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(?://.*)?$")

# The bench's own files are left out, because the copy stands beside the
# block under test and never drives the testbench.
BENCH_FILES = re.compile(r"^tb/atc_")


def read_list(path):
    entries = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line and not line.startswith(("+", "-")):
            entries.append(line)
    return entries


def top_ports(text, top):
    match = re.search(r"^\s*module\s+%s\b(.*?)\);" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"make_shadow: module {top} not found")
    ports = []
    for line in match.group(1).splitlines():
        port = PORT.match(line)
        if port:
            direction, width, name = port.groups()
            if direction == "inout":
                sys.exit(f"make_shadow: inout port {name} cannot be compared")
            ports.append((direction, width or "", name))
    if not ports:
        sys.exit(f"make_shadow: no ports found in module {top}")
    return ports


def checker(prefix, top, ports, label, reference):
    inputs = [p for p in ports if p[0] == "input"]
    outputs = [p for p in ports if p[0] == "output"]
    width = max(len(w) for _, w, _ in ports)
    name_width = max(len(n) for _, _, n in ports)
    lines = []
    out = lines.append

    out("// " + "=" * 76)
    out(f"// {top}_lockstep.sv : {reference} beside the block, compared every cycle")
    out("// " + "=" * 76)
    out("")
    out(f"module {top}_lockstep (")
    for index, (_, w, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        out(f"  input logic {w.ljust(width)} {name}{comma}")
    out(");")
    out("")

    out("  // " + "=" * 72)
    out(f"  // {reference}")
    out("  // " + "=" * 72)
    out("")
    for _, w, name in outputs:
        out(f"  logic {w.ljust(width)} shadow_{name};")
    out("")
    out(f"  {prefix}{top} u_shadow (")
    for index, (direction, _, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        signal = name if direction == "input" else "shadow_" + name
        out(f"    .{name.ljust(name_width)} ({signal}){comma}")
    out("  );")
    out("")

    out("  // " + "=" * 72)
    out("  // Comparison")
    out("  // " + "=" * 72)
    out("")
    out("  localparam int MAX_REPORTED = 40;")
    out("")
    out("  longint cycle      = 0;")
    out("  longint compared   = 0;")
    out("  longint mismatches = 0;")
    out("  longint port_fails [string];")
    out("")
    out("  function automatic void mismatch(string port, string phase, logic [1023:0] block, logic [1023:0] shadow);")
    out("    mismatches++;")
    out("    if (!port_fails.exists(port)) begin")
    out("      port_fails[port] = 0;")
    out("    end")
    out("    port_fails[port]++;")
    out("    if (mismatches <= MAX_REPORTED) begin")
    out(f"      $display(\"LOCKSTEP FAIL %s cycle %0d %s: {label} 0x%0h, {reference.lower()} 0x%0h\",")
    out("               port, cycle, phase, block, shadow);")
    out("    end")
    out("  endfunction")
    out("")
    out("  // Each cycle is compared twice: at the rising edge, before any register")
    out("  // moves, which is what a neighbour samples, and at the falling edge,")
    out("  // before the testbench drives the next inputs. The operator !== also")
    out("  // counts an x on one side alone when the simulator has four states.")
    out("  task automatic compare(string phase);")
    for _, _, name in outputs:
        out(f"    if ({name} !== shadow_{name}) mismatch(\"{name}\", phase, 1024'({name}), 1024'(shadow_{name}));")
    out("  endtask")
    out("")
    out("  always @(posedge clk_core) begin")
    out("    cycle++;")
    out("    compare(\"rise\");")
    out("  end")
    out("")
    out("  always @(negedge clk_core) begin")
    out("    if (cycle > 0) begin")
    out("      compare(\"fall\");")
    out("      compared++;")
    out("    end")
    out("  end")
    out("")
    out("  final begin")
    out("    foreach (port_fails[port]) begin")
    out("      $display(\"LOCKSTEP PORT %s %0d mismatches\", port, port_fails[port]);")
    out("    end")
    out(f"    $display(\"LOCKSTEP SUMMARY cycles %0d ports %0d inputs %0d mismatches %0d\",")
    out(f"             compared, {len(outputs)}, {len(inputs)}, mismatches);")
    out("  end")
    out("")
    out("endmodule")
    out("")
    out(f"bind {top} {top}_lockstep u_lockstep (")
    for index, (_, _, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        out(f"  .{name.ljust(name_width)} ({name}){comma}")
    out(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="renamed reference copy and lock-step checker")
    parser.add_argument("--source", required=True, help="root of the reference sources")
    parser.add_argument("--list", default="tb/atc_tb.f", help="file list, from the source root")
    parser.add_argument("--prefix", default="rev2_")
    parser.add_argument("--top", default="atc")
    parser.add_argument("--label", default="atc1g25", help="name of the block under test in messages")
    parser.add_argument("--reference", default="Revision 2", help="name of the reference in messages")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    source = pathlib.Path(options.source).resolve()
    out = pathlib.Path(options.out).resolve()
    files = [f for f in read_list(source / options.list) if not BENCH_FILES.match(f)]

    # declared names
    texts = {f: (source / f).read_text() for f in files}
    names = set()
    for text in texts.values():
        names.update(DECLARATION.findall(text))
    if options.top not in names:
        sys.exit(f"make_shadow: {options.top} is declared in none of {len(files)} files")
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")

    # renamed copy
    written = []
    for f, text in texts.items():
        target = out / "src" / f
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pattern.sub(lambda m: options.prefix + m.group(1), text))
        written.append(target)

    ports = top_ports(texts[next(f for f in files if re.search(r"^\s*module\s+%s\b" % options.top,
                                                                texts[f], re.M))], options.top)
    checker_file = out / f"{options.top}_lockstep.sv"
    checker_file.write_text(checker(options.prefix, options.top, ports, options.label, options.reference))
    written.append(checker_file)

    (out / "shadow.f").write_text("".join(f"{path}\n" for path in written))
    outputs = sum(1 for p in ports if p[0] == "output")
    print(f"make_shadow: {len(files)} files, {len(names)} names given the prefix {options.prefix}, "
          f"{outputs} outputs compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
