#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
MODULE = re.compile(r"^module\s+([A-Za-z0-9_]+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^primitive.*?^endprimitive\s*^`endif", re.M | re.S)


def kit_library(folder):
    modules = {}
    primitives = {}
    # empty.v holds the physical cells, and dff.v (a simplified copy of the flops) is left out
    for path in sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]:
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            name = re.search(r"^primitive\s+(\w+)", match.group(0), re.M).group(1)
            primitives.setdefault(name, match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for the cells that some Verilog files use.")
    parser.add_argument("sources", nargs="+", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    arguments = parser.parse_args()

    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    modules, primitives = kit_library(folder)
    if not modules:
        sys.exit(f"kit_models: no cell models in {folder}")

    # The kit ships RVT models only, and the L and SL cells have the same function.
    used = set()
    for source in arguments.sources:
        used.update(CELL.findall(source.read_text()))
    missing = sorted(f"{base}_ASAP7_75t_{vt}" for base, vt in used if base not in modules)
    if missing:
        sys.exit(f"kit_models: no model for {' '.join(missing)}")

    lines = ["`timescale 1ns/10ps"]
    lines.extend(primitives[name] for name in sorted(primitives))
    lines.append("`celldefine")
    for base, vt in sorted(used):
        lines.append(modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{vt}", 1))
    lines.append("`endcelldefine")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"kit_models: {len(used)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
