#!/usr/bin/env python3
# ============================================================================
# def_stubs.py  Drops short zero-extension stubs from a DEF's routed nets
# ============================================================================
"""usage: def_stubs.py IN.def OUT.def HALF_WIDTH

A routed path that ends in a point with a zero extension no farther than
HALF_WIDTH (database units) from the point before it loses that point, so
that the path ends at the point before with its default extension.
"""

import re
import sys

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)(\s*)\(\s*(\S+)\s+(\S+)\s+0\s*\)(?=\s*(?:;|NEW\b|\+))")


def stub_length(qx, qy, px, py):
    if px in ("*", qx) and py not in ("*", qy):
        return abs(int(py) - int(qy)) if qy != "*" else None
    if py in ("*", qy) and px not in ("*", qx):
        return abs(int(px) - int(qx)) if qx != "*" else None
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, half_width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"def_stubs.py: {source} has no NETS section")

    dropped = 0

    def drop(match):
        nonlocal dropped
        qx, qy, _, px, py = match.groups()
        length = stub_length(qx, qy, px, py)
        if length is None or length > half_width:
            return match.group(0)
        dropped += 1
        return f"( {qx} {qy} )"

    nets = PAIR.sub(drop, text[start:end])
    with open(target, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"def_stubs.py: {dropped} zero-extension stubs of at most {half_width} units dropped")


if __name__ == "__main__":
    main()
