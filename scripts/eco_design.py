#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="design.json of the patched copy, naming the copy's own sources.")
parser.add_argument("--design", default="design.json")
parser.add_argument("--copy", required=True, help="folder of the copy, as a path from the project's root")
parser.add_argument("--folders", nargs="+", default=["rtl", "tb"], help="folders that the copy holds")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def into_copy(paths):
    return [f"{arguments.copy}/{path}" if path.split("/")[0] in arguments.folders else path for path in paths]


# Sign-off reads every path of a design.json from the project's root, wherever the file lies.
design = json.load(open(arguments.design))
design["files"] = into_copy(design["files"])
design["inc"] = into_copy(design["inc"])
design["bench"]["files"] = into_copy(design["bench"]["files"])
design["bench"]["inc"] = into_copy(design["bench"]["inc"])
with open(arguments.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

moved = sum(path.startswith(f"{arguments.copy}/") for key in ("files", "inc") for path in design[key] + design["bench"][key])
print(f"eco design: {moved} paths point into {arguments.copy}")
