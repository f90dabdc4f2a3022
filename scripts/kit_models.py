# ============================================================================
# kit_models.py  Run-time cell models of every flavour the netlists use
# ============================================================================
# The kit's Verilog holds the RVT cells only. The LVT and SLVT cells have
# the same function, so their models are copies with the flavour's suffix,
# written outside the repository for one run. The user-defined primitives
# stay in the RVT files, which the file list names first.

import argparse
import re
import sys
from pathlib import Path

SUFFIX = "_ASAP7_75t_R"


def convert(text, flavour, excluded):
    if flavour != "R":
        text = re.sub(r"^primitive\b.*?^endprimitive\b[^\n]*\n", "", text, flags=re.S | re.M)
        text = re.sub(SUFFIX + r"\b", f"_ASAP7_75t_{flavour}", text)
    for name in excluded:
        text = re.sub(rf"^module\s+{re.escape(name)}\b.*?^endmodule\b[^\n]*\n", "", text, flags=re.S | re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description="Cell models of every flavour")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
    parser.add_argument("--exclude", nargs="*", default=[], help="cells that the project models itself")
    parser.add_argument("--output", required=True, help="folder of the copies and of models.f")
    arguments = parser.parse_args()

    kit    = Path(arguments.kit)
    output = Path(arguments.output)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        print(f"kit_models: the kit's cell models are missing in {kit} {' '.join(missing)}", file=sys.stderr)
        return 1

    output.mkdir(parents=True, exist_ok=True)
    listed = []
    for source in sources:
        text = source.read_text()
        excluded = [name for name in arguments.exclude if name.endswith(SUFFIX)]
        if excluded:
            copy = output / source.name
            copy.write_text(convert(text, "R", excluded))
            listed.append(copy)
        else:
            listed.append(source)
    for flavour in arguments.flavours:
        suffix    = f"_ASAP7_75t_{flavour}"
        excluded  = [name for name in arguments.exclude if name.endswith(suffix)]
        for source in sources:
            copy = output / f"{source.stem}_{flavour}.v"
            copy.write_text(convert(source.read_text(), flavour, excluded))
            listed.append(copy)

    (output / "models.f").write_text("".join(f"{path.resolve()}\n" for path in listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
