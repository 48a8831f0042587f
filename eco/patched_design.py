#!/usr/bin/env python3
"""Apply an ECO's RTL and bench patch to a copy and write its design file."""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "design.json")


def copy_tree(out):
    tree = out / "tree"
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, tree / name)
        else:
            shutil.copy2(source, tree / name)
    return tree


def apply(tree, patch):
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                             "-d", str(tree), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"patched_design: {patch} does not apply to the frozen sources")


def place(tree, name, replaced):
    """The copy's path where the patch changed or added the file, else the frozen one."""
    if name in replaced:
        return replaced[name]
    copy = tree / name
    if not copy.is_file():
        sys.exit(f"patched_design: {name} is in the patched design file but not in the copy")
    original = Path(name)
    if original.is_file() and filecmp.cmp(original, copy, shallow=False):
        return name
    return str(copy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, action="append",
                        help="applied in the order given")
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="FILE=OTHER: OTHER stands for FILE of the patched copy")
    args = parser.parse_args()

    out = Path(args.out)
    tree = copy_tree(out)
    for patch in args.patch:
        apply(tree, patch)
    replaced = {}
    for entry in args.replace:
        name, _, other = entry.partition("=")
        if not Path(other).is_file():
            sys.exit(f"patched_design: {other} does not exist")
        replaced[name] = other

    design = json.loads((tree / "design.json").read_text())
    design["files"] = [place(tree, name, replaced) for name in design["files"]]
    design["bench"]["files"] = [place(tree, name, replaced) for name in design["bench"]["files"]]
    design["model"] = place(tree, design["model"], replaced)
    unused = set(replaced) - set(Path(name).as_posix() for name in json.loads(
        (tree / "design.json").read_text())["files"])
    if unused:
        sys.exit(f"patched_design: --replace names files the design does not hold: {sorted(unused)}")

    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    changed = [name for name in design["files"] + design["bench"]["files"] + [design["model"]]
               if name.startswith(str(tree)) or name in replaced.values()]
    (out / "rtl.txt").write_text(" ".join(name for name in design["files"]) + "\n")
    print(f"{out / 'design.json'}: {len(changed)} files from the patched copy")
    for name in changed:
        print(f"  {name}")


if __name__ == "__main__":
    main()
