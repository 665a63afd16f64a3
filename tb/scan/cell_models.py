#!/usr/bin/env python3
"""Cell models for scan simulation of the final netlist."""

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
PRIMITIVE = re.compile(r"^primitive\s.*?^endprimitive\s*$", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", re.M | re.S)


def kit_text(stdcell):
    texts = []
    for name in KIT_FILES:
        path = os.path.join(stdcell, name)
        if not os.path.isfile(path):
            sys.exit(f"cell_models: FAIL {path} is missing")
        with open(path) as handle:
            texts.append(handle.read())
    return "\n".join(texts)


def sequential_fixes(body):
    # The kit's flops read their inputs through the delayed_ nets of their timing checks, which Icarus leaves
    # undriven without -gspecify, so the inputs are read directly.
    body = re.sub(r"\bdelayed_([A-Za-z]+)\b", r"\1", body)
    body = re.sub(r"^\s*wire\s+[A-Z]+(\s*,\s*[A-Z]+)*\s*;\s*$", "", body, flags=re.M)
    # Every clock edge reaches the flops in zero time, through a different number of buffers. Delay the outputs
    # by 10 ps so that no flop sees its neighbour's new state on the same edge.
    body = re.sub(r"^(\s*)buf \((QN?|GCLK), ", r"\1buf #0.01 (\2, ", body, flags=re.M)
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--stdcell", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    if not used:
        sys.exit(f"cell_models: FAIL {arguments.netlist} instantiates no ASAP7 cell")

    # Collect the primitives once and each module by name
    text = kit_text(arguments.stdcell)
    primitives = {}
    for match in PRIMITIVE.finditer(text):
        name = match.group(0).split()[1].split("(")[0]
        primitives.setdefault(name, match.group(0))
    modules = {match.group(1): match.group(0) for match in MODULE.finditer(text)}

    # Rename each RVT model to the flavour that the netlist uses
    written, missing = [], []
    for cell in sorted(used):
        if PHYSICAL.match(cell):
            written.append(f"module {cell};\nendmodule\n")
            continue
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        body = modules[base].replace(base, cell, 1)
        if re.match(r"^(SDF|DFF|ICG|DHL|DLL)", cell):
            body = sequential_fixes(body)
        written.append(body)
    if missing:
        sys.exit(f"cell_models: FAIL no kit model for {', '.join(missing)}")

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        handle.write("\n".join(written))
    print(f"cell_models: {len(used)} cell types, {len(primitives)} primitives to {arguments.output}")


if __name__ == "__main__":
    main()
