#!/usr/bin/env python3
"""Design description of a patched copy of the sources: every source path is taken from the copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description inside the patched copy")
parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
root = args.root.rstrip("/")


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
