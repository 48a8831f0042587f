#!/usr/bin/env python3
"""Put the clock gates' test enables on scan_en and hold the SLVT share of a netlist."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def read_instances(lines):
    """Yield (first line, last line, cell, name, {pin: net}) of each instance."""
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group(2) in ("module", "input", "output", "wire"):
            index += 1
            continue
        first = index
        pins = {}
        index += 1
        while index < len(lines) and not lines[index].strip().startswith(");"):
            pin = PIN.match(lines[index])
            if pin:
                pins[pin.group(1)] = (index, pin.group(2).strip())
            index += 1
        yield first, index, match.group(2), match.group(3), pins
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--test-enable", default="scan_en")
    parser.add_argument("--slvt-percent", type=float, default=25.0)
    arguments = parser.parse_args()
    source, target, port = arguments.source, arguments.target, arguments.test_enable
    lines = open(source).read().split("\n")
    if not any(re.search(r"\binput\b.*\b%s\b" % re.escape(port), line) for line in lines):
        sys.exit("synth_hook.py: %s has no input %s" % (source, port))

    # Synthesis ties the SE pin of the gates that it infers low, but in shift
    # mode every gate must pass the scan clock.
    freed = set()
    gates = 0
    moved = 0
    for first, last, cell, name, pins in read_instances(lines):
        if not cell.startswith("ICG") or "SE" not in pins:
            continue
        gates += 1
        line, net = pins["SE"]
        if net != port:
            lines[line] = lines[line].replace(".SE(%s)" % net, ".SE(%s)" % port)
            freed.add(net)
            moved += 1

    # Tie cells whose output now drives nothing
    text = "\n".join(lines)
    dropped = []
    for first, last, cell, name, pins in read_instances(lines):
        if not cell.startswith("TIE"):
            continue
        outputs = [net for pin, (line, net) in pins.items() if pin in ("H", "L")]
        if len(outputs) != 1 or outputs[0] not in freed:
            continue
        net = outputs[0]
        uses = len(re.findall(r"\(%s\)" % re.escape(net), text))
        if uses == 1:
            dropped.append((first, last, net))

    for first, last, net in sorted(dropped, reverse=True):
        del lines[first:last + 1]
    dropped_nets = {net for first, last, net in dropped}
    lines = [line for line in lines
             if not (line.strip().startswith("wire ") and line.strip()[5:].rstrip(";").strip() in dropped_nets)]

    # Threshold voltage share
    cells = [cell for first, last, cell, name, pins in read_instances(lines) if "_ASAP7_75t_" in cell]
    slvt = sum(1 for cell in cells if cell.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)

    print("synth_hook.py: %d clock gates, %d moved to %s, %d tie cells removed"
          % (gates, moved, port, len(dropped)))
    print("synth_hook.py: %d cells, %d SLVT (%.1f%%, at most %.0f%%)"
          % (len(cells), slvt, share, arguments.slvt_percent))
    if share > arguments.slvt_percent:
        sys.exit("synth_hook.py: SLVT share %.1f%% is above %.0f%%" % (share, arguments.slvt_percent))
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
