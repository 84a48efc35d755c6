"""Kit standard-cell models with 100 ps on every flop and latch output."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Icarus runs the kit's zero-delay flops in the same time step as the
    # clock buffers, so a flop deeper in the clock tree captures the new Q of
    # its neighbour and a shifted bit is lost. A delay on Q keeps every
    # capture ahead of the data. Nothing else in the models is changed.
    output_buffer = re.compile(r"^(\s*)buf \((Q|Q_N), ", re.M)
    chunks = re.split(r"(?=^module )", text, flags=re.M)
    delayed = 0
    for index, chunk in enumerate(chunks):
        name = re.match(r"module (\w+)", chunk)
        if not name:
            continue
        sequential = re.search(r"\bihp_(dff|latch)\w*\s*\(int_fwire_IQ", chunk)
        chunk, count = output_buffer.subn(r"\1buf #0.1 (\2, ", chunk)
        if sequential and count == 0:
            sys.exit(f"cells.py: no output buffer found in {name.group(1)}")
        chunks[index] = chunk
        delayed += bool(count)

    if delayed == 0:
        sys.exit(f"cells.py: no flop outputs found in {source}")
    with open(target, "w") as handle:
        handle.write("".join(chunks))
    print(f"cells.py: Q delayed in {delayed} sequential cells")


if __name__ == "__main__":
    main()
