"""Copy of a netlist with one scan flop cut out of a chain."""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def main():
    source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        text = handle.read()

    flops = {}
    by_scan_data = {}
    for match in INSTANCE.finditer(text):
        if not match.group(1).startswith("sg13g2_sdf"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        flops[match.group(2)] = (match, pins)
        by_scan_data.setdefault(pins.get("SCD"), []).append(match.group(2))

    # first links of the chain that run straight from Q to SCD
    walk = []
    net = f"scan_in[{chain}]"
    while len(walk) < 3:
        loads = by_scan_data.get(net, [])
        if len(loads) != 1:
            sys.exit(f"damage.py: chain {chain} has no three direct links from scan_in")
        walk.append(loads[0])
        net = flops[loads[0]][1]["Q"]
    first, middle, after = walk

    # The middle flop now shifts its own Q and the next one takes the data
    # a step early, so the chain is one flop shorter than the database says.
    edits = {
        middle: flops[middle][1]["Q"],
        after: flops[first][1]["Q"],
    }
    pieces = []
    position = 0
    for name in sorted(edits, key=lambda name: flops[name][0].start()):
        match = flops[name][0]
        body = re.sub(r"\.SCD\(\s*.*?\s*\)(?=\s*[,)])", lambda _: f".SCD({edits[name]} )",
                      match.group(0), count=1, flags=re.S)
        pieces += [text[position:match.start()], body]
        position = match.end()
    pieces.append(text[position:])

    with open(target, "w") as handle:
        handle.write("".join(pieces))
    skipped = middle.lstrip("\\")
    print(f"damage.py: chain {chain} now skips {skipped}")


if __name__ == "__main__":
    main()
