"""Copy of a netlist with one scan flop cut out of a chain."""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
REPEATER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def main():
    source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        text = handle.read()

    # flops, and the buffers, delay cells and inverters a link may pass
    flops = {}
    flop_on = {}
    repeaters = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = dict(PIN.findall(match.group(3)))
        if cell.startswith("sg13g2_sdf"):
            flops[name] = (match, pins)
            flop_on[pins.get("Q")] = name
        elif REPEATER.match(cell):
            repeaters[pins.get("X")] = (pins.get("A"), 0)
        elif INVERTER.match(cell):
            repeaters[pins.get("Y")] = (pins.get("A"), 1)

    # scan source of every flop, back from SCD as in export.tcl
    next_flops = {}
    for name, (_, pins) in flops.items():
        net, parity = pins.get("SCD"), 0
        for _ in range(len(repeaters)):
            if net not in repeaters:
                break
            net, flip = repeaters[net]
            parity ^= flip
        next_flops.setdefault(flop_on.get(net, net), []).append((name, parity))

    # Walk in from scan_in, at least three flops and on past any link that
    # inverts, since cutting out an inverting link would flip the whole chain.
    walk = []
    position = f"scan_in[{chain}]"
    while len(walk) < 3 or walk[-1][1]:
        loads = next_flops.get(position, [])
        if len(loads) != 1 or len(walk) > 64:
            sys.exit(f"damage.py: chain {chain} cannot be followed from scan_in")
        walk.append(loads[0])
        position = loads[0][0]
    middle, after = walk[-2][0], walk[-1][0]

    # The middle flop now shifts its own Q, and the next one takes the net
    # that fed the middle one, behind the same buffers. The chain is one flop
    # shorter than the database says.
    edits = {
        middle: flops[middle][1]["Q"],
        after: flops[middle][1]["SCD"],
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
    print(f"damage.py: chain {chain} now skips flop {len(walk) - 1}, {skipped}")


if __name__ == "__main__":
    main()
