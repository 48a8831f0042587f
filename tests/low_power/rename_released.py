#!/usr/bin/env python3
"""Copy the released partition's RTL with every module name prefixed."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", default="released_")
    parser.add_argument("--out", required=True, help="folder of the renamed copies")
    parser.add_argument("--list", required=True, help="file list to write")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    texts = {Path(name): Path(name).read_text() for name in args.sources}
    modules = sorted({name for text in texts.values() for name in MODULE.findall(text)})
    if not modules:
        sys.exit("rename_released: no module in " + " ".join(args.sources))
    # Longest first, so that no name is taken for the start of a longer one
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in texts.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        left = [name for name in MODULE.findall(renamed) if not name.startswith(args.prefix)]
        if left:
            sys.exit(f"rename_released: {path} still declares {', '.join(left)}")
        target = out / (args.prefix + path.name)
        target.write_text(renamed)
        written.append(target.resolve())

    Path(args.list).write_text("".join(f"{path}\n" for path in written))
    print(f"rename_released: {len(modules)} modules in {len(written)} files as {args.prefix}*")


if __name__ == "__main__":
    main()
