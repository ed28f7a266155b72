# ============================================================================
# clock_gates.py  --  flip-flop libraries whose clock gates pass the clock in
#                     scan shift, for flat timing and the hand-off constraints
# ============================================================================
#
# The kit's ICG cells give their CLK to GCLK delay as two arcs, each under a
# 'when' condition on ENA and SE. With scan_en held at 1 by case analysis,
# OpenSTA passes no rising edge through such a gate, so the registers behind
# it go unclocked and their paths untimed in shift. This script writes a copy
# of each flip-flop library of the kit whose ICG arc for an open gate, the one
# under "(ENA) + (!ENA * SE)", has no condition, and a Tcl file that lists the
# kit's libraries by corner with those copies in place of the originals.
#
#   python3 flow/clock_gates.py KIT_TCL OUT_DIR
#
# It fails when a flip-flop library has no ICG cell, or when an ICG cell does
# not hold exactly one such arc.

import gzip
import re
import sys
from pathlib import Path

OPEN_GATE = 'when : "(ENA) + (!ENA * SE)";'
ROLES = ("slow", "typical", "fast")


def kit_lists(kit_tcl):
    """The kit_libs_<role> lists of the kit settings, by role."""
    text = Path(kit_tcl).read_text()
    lists = {}
    for role in ROLES:
        found = re.search(r"^set kit_libs_%s \[list \\\n(.*?)^\]" % role, text, re.MULTILINE | re.DOTALL)
        if not found:
            sys.exit(f"clock_gates: {kit_tcl} has no kit_libs_{role} list")
        lists[role] = [line.strip().rstrip("\\").strip() for line in found.group(1).splitlines()
                       if line.strip()]
    return lists


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def open_gate_arcs(text, name):
    """The text with the open-gate condition taken off each ICG cell's
    CLK to GCLK combinational arc, and the number of ICG cells."""
    lines = text.split("\n")
    out = []
    cell = None          # name of the ICG cell being read, or None
    cells = {}           # ICG cell -> arcs taken
    depth = 0            # brace depth
    timing_depth = None  # depth of the open timing group's body
    header = {}          # attributes of the open timing group read so far
    for line in lines:
        cell_match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
        if cell_match and depth == 1:
            cell = cell_match.group(1) if cell_match.group(1).startswith("ICG") else None
            if cell:
                cells[cell] = 0
        if cell and timing_depth is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing_depth = depth + 1
            header = {}
        elif cell and timing_depth is not None and depth == timing_depth:
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute:
                header[attribute.group(1)] = attribute.group(2)
            if (line.strip() == OPEN_GATE and header.get("related_pin") == "CLK"
                    and header.get("timing_type", "").startswith("combinational")):
                cells[cell] += 1
                continue
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth < timing_depth:
            timing_depth = None
        if depth <= 1:
            cell = None
        out.append(line)
    if not cells:
        sys.exit(f"clock_gates: {name} holds no ICG cell")
    wrong = {cell: count for cell, count in cells.items() if count != 1}
    if wrong:
        sys.exit(f"clock_gates: {name}: ICG cells without exactly one open-gate arc: {wrong}")
    return "\n".join(out), len(cells)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_gates.py KIT_TCL OUT_DIR")
    lists = kit_lists(sys.argv[1])
    out_dir = Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)

    written = {}
    tcl = ["# Written by flow/clock_gates.py from the kit settings, do not edit", ""]
    for role in ROLES:
        libraries = []
        for entry in lists[role]:
            path = Path(entry)
            if "_SEQ_" not in path.name:
                libraries.append(entry)
                continue
            if entry not in written:
                if not path.is_file():
                    sys.exit(f"clock_gates: {path} is missing")
                text, count = open_gate_arcs(read_text(path), path.name)
                target = out_dir / path.name.removesuffix(".gz")
                target.write_text(text)
                written[entry] = str(target)
                print(f"clock_gates: {target.name}: {count} ICG cells, open-gate arc without condition")
            libraries.append(written[entry])
        if not any("_SEQ_" in Path(entry).name for entry in lists[role]):
            sys.exit(f"clock_gates: kit_libs_{role} names no flip-flop library")
        tcl.append(f"set gate_libs_{role} [list \\")
        tcl += [f"  {library} \\" for library in libraries]
        tcl += ["]", ""]
    (out_dir / "libs.tcl").write_text("\n".join(tcl))


if __name__ == "__main__":
    main()
