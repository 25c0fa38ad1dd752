"""Copies the RTL, testbench and design description, applies the ECO's patches to the copy, and has the
copy's design.json name the copied files."""
import argparse
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the patched copy")
parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in this order")
args = parser.parse_args()

folders = ["rtl", "tb", "tests"]
for name in folders + ["design.json", "files.f", "bench.f"]:
    path = os.path.join(args.out, name)
    if os.path.isdir(path):
        shutil.rmtree(path)
    elif os.path.exists(path):
        os.remove(path)
os.makedirs(args.out, exist_ok=True)
for folder in folders:
    shutil.copytree(folder, os.path.join(args.out, folder))
shutil.copy("design.json", args.out)

for patch in args.patches:
    with open(patch) as file:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", args.out],
                                stdin=file, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"eco source: FAIL, {patch} does not apply")
    print(f"eco source: applied {patch}")

# paths in the copy's design.json are read from the project's root
design_path = os.path.join(args.out, "design.json")
with open(design_path) as file:
    design = json.load(file)


def moved(paths):
    return [os.path.join(args.out, path) for path in paths] if paths else paths


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
# the testbench opens its data files by their paths from the root, which the patches leave alone
for key in ("files", "inc"):
    design["bench"][key] = moved(design["bench"].get(key))
for path in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(path):
        sys.exit(f"eco source: FAIL, design.json names {path}, which the copy lacks")
with open(design_path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
with open(os.path.join(args.out, "files.f"), "w") as file:
    file.write("\n".join(design["files"]) + "\n")
print(f"eco source: {len(args.patches)} patches, {len(design['files'])} RTL files in {args.out}")
