#!/usr/bin/env python3
"""Copy of a routed DEF for streaming, without the detailed router's short tails.

The detailed router ends some wires at a pin with a tail of a few nm, written as a last path
point with extension 0 beside the point before it, for example

    ( 118845 7983 ) VIA23 ( 118560 * ) ( 118557 * 0 )

The database makes two shapes of it: the segment up to 118560 with its default extension of
half a width (to 118551) and the tail. KLayout's DEF reader makes one path whose end takes
the last point's extension 0, so the stream ends the metal at 118557 and the 6 nm that the
database holds past it are missing from the GDS (sign-off's lvs, gds/wires: 12 shapes on the
lane's release build). Dropping the tail point leaves the path ending at the pin with its
default extension, the same metal as the database's two shapes together.

Only a tail within MAX_TAIL_NM of the point before it, in line with it and ending its path,
is dropped. The script stops on a DEF without a NETS section, and prints how many tails it
dropped.
"""
import re
import sys

MAX_TAIL_NM = 5
# A path's last two points: the first given by one new coordinate, the tail in line with it
# and with extension 0, followed by the end of the path (';', 'NEW' or a new '+' keyword).
HORIZONTAL = re.compile(r"\( (\d+) \* \)(\s+)\( (\d+) \* 0 \)(?=\s*(?:;|NEW\b|\+))")
VERTICAL = re.compile(r"\( \* (\d+) \)(\s+)\( \* (\d+) 0 \)(?=\s*(?:;|NEW\b|\+))")


def drop_tails(nets):
    dropped = []

    def replace(match):
        near, far = int(match.group(1)), int(match.group(3))
        if abs(near - far) > MAX_TAIL_NM:
            return match.group(0)
        dropped.append(match.group(0))
        return match.group(0)[:match.start(2) - match.start(0)]

    nets = HORIZONTAL.sub(replace, nets)
    nets = VERTICAL.sub(replace, nets)
    return nets, dropped


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_tails.py IN.def OUT.def")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end or end.start() < start.end():
        sys.exit(f"def_tails: {sys.argv[1]} has no NETS section")
    nets, dropped = drop_tails(text[start.end():end.start()])
    with open(sys.argv[2], "w") as handle:
        handle.write(text[:start.end()] + nets + text[end.start():])
    for tail in dropped:
        print(f"def_tails: dropped the tail of {' '.join(tail.split())}")
    print(f"def_tails: {len(dropped)} tails of at most {MAX_TAIL_NM} nm dropped from {sys.argv[1]}")


if __name__ == "__main__":
    main()
