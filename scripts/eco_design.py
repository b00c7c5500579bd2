"""Write the design description of the patched copy that make eco-src lays out.

The copy holds rtl/, tb/, model/, tests/cases/ and design.json with every patch of eco/
applied. This script reads the copy's design.json and points its sources, bench, bench
data and model at the copy, so that the sign-off command and the flow read the patched
files from the project's root.

    python3 scripts/eco_design.py COPY_FOLDER
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_design.py COPY_FOLDER")
    copy = sys.argv[1].rstrip("/")
    path = os.path.join(copy, "design.json")
    design = json.load(open(path))

    def moved(name):
        target = os.path.join(copy, name)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} does not exist in the copy")
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    json.dump(design, open(path, "w"), indent=2)
    open(path, "a").write("\n")
    print(f"eco_design: {path} names {len(design['files'])} RTL files in {copy}")


if __name__ == "__main__":
    main()
