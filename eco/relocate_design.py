#!/usr/bin/env python3
"""Point a copied design file at the patched sources beside it."""

import argparse
import json
import os


def relocate(path, folder):
    moved = os.path.join(folder, path)
    return moved if os.path.exists(moved) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file inside the copy, rewritten in place")
    parser.add_argument("--folder", required=True, help="the copy, relative to the project")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # Move the sources, the bench and the model; the specification stays
    design["files"] = [relocate(path, args.folder) for path in design["files"]]
    design["bench"]["files"] = [relocate(path, args.folder) for path in design["bench"]["files"]]
    design["model"] = relocate(design["model"], args.folder)
    moved = sum(path.startswith(args.folder) for path in design["files"] + design["bench"]["files"])
    print(f"eco: design file points at {moved} patched-copy sources")

    with open(args.design, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
