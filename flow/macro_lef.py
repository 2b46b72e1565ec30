#!/usr/bin/env python3
# ==============================================================================
# macro_lef.py
# Run-time macro abstract with full M4 obstruction
# ==============================================================================
"""Writes a copy of a macro's LEF whose M4 obstruction covers the whole
macro. The register file's abstract leaves a 0.1 um strip at its edge open
on M4, where its supply rails end 24 nm from the signal pins, and the router
then reaches pins from inside the macro and breaks spacing at every pin."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.M | re.S)
    layers = re.split(r"(?=^\s*LAYER )", obstruction.group(1), flags=re.M)
    for index, layer in enumerate(layers):
        if re.match(r"\s*LAYER M4 ;", layer):
            name = layer.split("\n")[0]
            layers[index] = f"{name}\n    RECT 0 0 {width} {height} ;\n"
    text = text[:obstruction.start(1)] + "".join(layers) + text[obstruction.end(1):]
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
