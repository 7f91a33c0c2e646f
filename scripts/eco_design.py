#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched RTL copy
# ============================================================================

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    rtl = pathlib.Path(args.rtl)
    files = []
    for name in design["files"]:
        path = pathlib.Path(name)
        if path.parts[0] == "rtl":
            patched = rtl / path.name
            if not patched.is_file():
                raise SystemExit(f"eco_design.py: {patched} is missing")
            files.append(str(patched))
        else:
            files.append(name)
    design["files"] = files

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
