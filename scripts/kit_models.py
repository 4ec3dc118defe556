#!/usr/bin/env python3
import argparse
import pathlib
import re

PHYSICAL_CELLS = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVORS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="model file to write")
    arguments = parser.parse_args()

    # The kit ships RVT models only. The other flavors have the same function,
    # so their models are the RVT text under the flavor's suffix.
    stdcell = pathlib.Path(arguments.platform) / "verilog" / "stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        raise SystemExit(f"kit_models: expected five RVT model files in {stdcell}, found {len(sources)}")
    texts = [path.read_text() for path in sources]

    suffix = re.compile(r"_ASAP7_75t_R\b")
    lines = []
    for flavor in FLAVORS:
        for text in texts:
            lines.append(suffix.sub(f"_ASAP7_75t_{flavor}", text))
        for cell in PHYSICAL_CELLS:
            lines.append(f"module {cell}_ASAP7_75t_{flavor};\nendmodule\n")

    output = pathlib.Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"kit_models: {len(sources)} files in {len(FLAVORS)} flavors written to {output}")


if __name__ == "__main__":
    main()
