#!/usr/bin/env python3
"""Net routing from a DEF, for the trial of the ECO route with held wiring.

    eco_held_def.py patches DEF CLEARED OUT
    eco_held_def.py routes DEF CLEARED OUT

Both read the NETS section of a DEF and the file CLEARED, which names the
nets that the ECO cleared, one a line.

patches: for every net not in CLEARED, each RECT patch of its routing, one
    Tcl list a line: net layer x0 y0 x1 y1 in database units. OpenROAD's wire
    path iterator gives a net's segments and vias but not these patches.
routes: for every net in CLEARED, its routing, one Tcl list a line: net
    {path ...}, each path {layer {element ...}}, each element {P x y} or
    {P x y ext} for a point, {V name} for a via, {R dx0 dy0 dx1 dy1} for a
    patch. Every net in CLEARED must be found.

A routing word that is not understood stops the script, and so does a DEF
whose NETS section does not end.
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
    raise SystemExit(f"eco_held_def: no NETS section ended in {path}")


def paths(name, words):
    """Yield (layer, elements) for each path of one net's routing."""
    n = len(words)
    i = 0
    while i < n and not (words[i] == "+" and i + 1 < n and words[i + 1] in ("ROUTED", "FIXED", "COVER")):
        i += 1
    i += 2
    while i < n:
        layer = words[i]
        i += 1
        elements = []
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
                    raise SystemExit(f"eco_held_def: net {name}: point {' '.join(values)} not understood")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                elements.append(("P", x, y) + tuple(int(v) for v in values[2:]))
                i = close + 1
            elif w == "RECT":
                if i + 6 >= n or words[i + 1] != "(" or words[i + 6] != ")" or last is None:
                    raise SystemExit(f"eco_held_def: net {name}: RECT not understood")
                elements.append(("R",) + tuple(int(v) for v in words[i + 2:i + 6]))
                i += 7
            elif w in ("MASK", "VIRTUAL", "STYLE", "SHAPE"):
                raise SystemExit(f"eco_held_def: net {name}: {w} not handled")
            else:
                elements.append(("V", w))
                i += 1
        yield layer, elements
        if i < n and words[i] == "NEW":
            i += 1
        else:
            break


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("patches", "routes"):
        raise SystemExit(__doc__)
    mode, def_path, cleared_path, out_path = sys.argv[1:]
    cleared = set(open(cleared_path).read().split())
    nets = 0
    count = 0
    found = set()
    with open(out_path, "w") as out:
        for words in net_entries(def_path):
            nets += 1
            name = words[1]
            if mode == "patches" and name not in cleared:
                for layer, elements in paths(name, words):
                    point = None
                    for e in elements:
                        if e[0] == "P":
                            point = e[1:3]
                        elif e[0] == "R":
                            x, y = point
                            out.write(f"{{{name}}} {layer} {x + e[1]} {y + e[2]} {x + e[3]} {y + e[4]}\n")
                            count += 1
            elif mode == "routes" and name in cleared:
                found.add(name)
                text = []
                for layer, elements in paths(name, words):
                    items = " ".join("{" + " ".join(str(v) for v in e) + "}" for e in elements)
                    text.append("{" + layer + " {" + items + "}}")
                out.write(f"{{{name}}} {{{' '.join(text)}}}\n")
                count += 1
    if mode == "routes" and found != cleared:
        missing = sorted(cleared - found)
        raise SystemExit(f"eco_held_def: {len(missing)} cleared nets not in {def_path}, first {missing[0]}")
    what = "patches of held nets" if mode == "patches" else "routed cleared nets"
    print(f"eco_held_def: {nets} nets read, {count} {what} written to {out_path}")


if __name__ == "__main__":
    main()
