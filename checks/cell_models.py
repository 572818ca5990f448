#!/usr/bin/env python3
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
FLAVORS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(
        description="Write one Verilog file of the kit's cell models for every threshold flavor.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                     "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = []
    for name in KIT_FILES:
        path = os.path.join(args.kit, name)
        if not os.path.exists(path):
            sys.exit(f"cell models: {path} is missing")
        with open(path) as handle:
            sources.append(handle.read())

    # The kit models only the RVT cells. The LVT and SLVT cells have the same function, so their
    # modules are renamed copies. The primitives are guarded by macros and are defined once.
    text = []
    for flavor in FLAVORS:
        for source in sources:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", source))

    # physical cells without a model in the kit's files
    for flavor in FLAVORS:
        for cell in ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6",
                     "DECAPx10", "DECAPx2b", "TAPCELL_WITH_FILLER"]:
            text.append(f"module {cell}_ASAP7_75t_{flavor};\nendmodule\n")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    main()
