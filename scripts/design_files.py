#!/usr/bin/env python3
import json
import sys

design = json.load(open("design.json"))
part = sys.argv[1] if len(sys.argv) > 1 else "rtl"
if part == "rtl":
    print(" ".join(design["files"]))
elif part == "bench":
    print(" ".join(design["bench"]["files"]))
elif part == "runs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    sys.exit(f"unknown part {part}")
