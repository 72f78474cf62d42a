#!/usr/bin/env python3
"""Cell model tracing to the pins."""

import re
import sys

# Turn Verilator tracing off from the first internal signal of each cell model to its end,
# so that a trace holds every cell pin and no cell internals.
HEADER = re.compile(r"^module\s+\w+\s*\(([^)]*)\);")
DECLARATION = re.compile(r"^\s*(?:wire|reg)\s+(?:\[[^\]]*\]\s*)?(\\?\S+)\s*;")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_trace.py MODELS_IN MODELS_OUT")
    modules = 0
    output = []
    ports = None
    hidden = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            header = HEADER.match(line)
            if header:
                ports = {name.strip() for name in header.group(1).split(",") if name.strip()}
                hidden = False
                modules += 1
            elif ports is not None and line.startswith("endmodule"):
                if hidden:
                    output.append("  /*verilator tracing_on*/\n")
                ports = None
            elif ports is not None and not hidden:
                declaration = DECLARATION.match(line)
                if declaration and declaration.group(1) not in ports:
                    output.append("  /*verilator tracing_off*/\n")
                    hidden = True
            output.append(line)
    if modules == 0:
        sys.exit(f"cell_trace.py: no module in {sys.argv[1]}")
    with open(sys.argv[2], "w") as handle:
        handle.writelines(output)
    print(f"cell_trace.py: {modules} cell models traced to their pins")


if __name__ == "__main__":
    main()
