#!/usr/bin/env python3
"""RECT patches of the held nets, for the trial of the ECO route with held wiring.

    eco_held_patches.py DEF CLEARED OUT

Reads the NETS section of the patched block's DEF and writes, for every net
not named in the file CLEARED, each RECT patch of its routing as one Tcl
list a line: net layer x0 y0 x1 y1, in database units. OpenROAD's wire path
iterator gives a net's segments and vias but not these patches. A routing
word that is not understood stops the script, and so does a DEF whose NETS
section does not end.
"""
import sys


def net_entries(path):
    with open(path) as f:
        inside = False
        entry = []
        for line in f:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            entry.extend(line.split())
            if entry and entry[-1] == ";":
                yield entry
                entry = []
    raise SystemExit(f"eco_held_patches: no NETS section ended in {path}")


def patches(name, words):
    """Yield (layer, x0, y0, x1, y1) for each RECT of one net's routing."""
    n = len(words)
    i = 0
    while i < n and not (words[i] == "+" and i + 1 < n and words[i + 1] in ("ROUTED", "FIXED", "COVER")):
        i += 1
    i += 2
    while i < n:
        layer = words[i]
        i += 1
        last = None
        while i < n and words[i] not in ("NEW", "+", ";"):
            w = words[i]
            if w == "TAPER":
                i += 1
            elif w == "TAPERRULE":
                i += 2
            elif w == "(":
                close = words.index(")", i)
                values = words[i + 1:close]
                if len(values) not in (2, 3):
                    raise SystemExit(f"eco_held_patches: net {name}: point {' '.join(values)} not understood")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                i = close + 1
            elif w == "RECT":
                if i + 6 >= n or words[i + 1] != "(" or words[i + 6] != ")" or last is None:
                    raise SystemExit(f"eco_held_patches: net {name}: RECT not understood")
                dx0, dy0, dx1, dy1 = (int(v) for v in words[i + 2:i + 6])
                yield layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1
                i += 7
            elif w in ("MASK", "VIRTUAL", "STYLE", "SHAPE"):
                raise SystemExit(f"eco_held_patches: net {name}: {w} not handled")
            else:
                i += 1  # a via name
        if i < n and words[i] == "NEW":
            i += 1
        else:
            break


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, cleared_path, out_path = sys.argv[1:]
    cleared = set(open(cleared_path).read().split())
    nets = 0
    count = 0
    with open(out_path, "w") as out:
        for words in net_entries(def_path):
            nets += 1
            name = words[1]
            if name in cleared:
                continue
            for layer, x0, y0, x1, y1 in patches(name, words):
                out.write(f"{{{name}}} {layer} {x0} {y0} {x1} {y1}\n")
                count += 1
    print(f"eco_held_patches: {nets} nets read, {count} patches of held nets written to {out_path}")


if __name__ == "__main__":
    main()
