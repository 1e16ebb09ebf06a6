#!/usr/bin/env python3
"""Design descriptions of the patched sources, for the ECO's sign-off configurations"""
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="frozen design description")
    parser.add_argument("--patched", required=True, help="the patched copy of design.json, for the bench runs")
    parser.add_argument("--sources", required=True, help="folder of the patched sources")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.frozen) as handle:
        design = json.load(handle)
    with open(arguments.patched) as handle:
        patched = json.load(handle)

    def moved(path):
        if path.split("/")[0] in ("rtl", "tb", "models"):
            return f"{arguments.sources}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = patched["bench"]["plusargs"]

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
