#!/usr/bin/env python3
"""Writes the kit's cell models under the LVT and SLVT names that our netlists use."""

import argparse
import glob
import os
import re
import sys

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FLAVOURS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--model-dir", default=MODEL_DIR)
    args = parser.parse_args()

    # The kit ships one flavour (_R), and every flavour has the same function.
    sources = sorted(glob.glob(os.path.join(args.model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print("FAIL  cell models: none in %s" % args.model_dir)
        return 1
    primitives = {}
    modules = []
    for path in sources:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_R\b.*?^endmodule", text, re.M | re.S):
            modules.append((match.group(1), match.group(0)))

    parts = ["`timescale 1ns/10ps", "`celldefine"]
    parts.extend(primitives.values())
    for base, body in modules:
        for flavour in FLAVOURS:
            parts.append(re.sub(r"\b%s_R\b" % re.escape(base), "%s_%s" % (base, flavour), body, count=1))
    parts.append("`endcelldefine")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    print("%d cell models in %d flavours, %d primitives, from %d files" % (
        len(modules), len(FLAVOURS), len(primitives), len(sources)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
