# ==============================================================================
# congestion_map.py : routing demand per gcell from global-route guides
# ==============================================================================
# Usage: python3 scripts/congestion_map.py GUIDES.txt OUT.tsv [LAYERS]
# GUIDES.txt comes from scripts/dump_guides.tcl. OUT.tsv feeds
# scripts/layout_picture.py. Demand is the number of nets whose guide
# crosses a gcell on a layer, over the layer's tracks in the gcell, and the
# map shows the highest layer figure of each gcell. The router's own layer
# adjustments are not applied, so the capacity is the raw track count.

import sys

import numpy as np

BINS = [(0.50, "demand 0 to 50%"), (0.70, "demand 50 to 70%"), (0.85, "demand 70 to 85%"),
        (1.00, "demand 85 to 100%"), (float("inf"), "demand over 100%")]

def main():
    if len(sys.argv) < 3:
        sys.exit("usage: congestion_map.py GUIDES.txt OUT.tsv [LAYERS]")
    wanted = sys.argv[3].split(",") if len(sys.argv) > 3 else None

    layers = {}
    guides = []
    with open(sys.argv[1]) as text:
        for line in text:
            fields = line.split()
            if fields[0] == "die":
                die = [int(v) for v in fields[1:5]]
                gcell = int(fields[6])
            elif fields[0] == "layer":
                layers[fields[1]] = (fields[2], int(fields[3]))
            elif fields[0] == "guide":
                guides.append((int(fields[1]), fields[2], *[int(v) for v in fields[3:7]]))
            else:
                sys.exit("congestion_map: unparsed line: " + line.strip())
    if not guides:
        sys.exit("congestion_map: no guides")
    names = wanted or sorted({guide[1] for guide in guides})

    # Nets per gcell and layer, each net counted once per gcell
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = {}
    for name in names:
        seen = np.zeros((rows, columns), dtype=np.int32)
        last = np.full((rows, columns), -1, dtype=np.int64)
        for net, layer, x0, y0, x1, y1 in guides:
            if layer != name:
                continue
            c0 = (x0 - die[0]) // gcell
            c1 = max(c0 + 1, (x1 - die[0] + gcell - 1) // gcell)
            r0 = (y0 - die[1]) // gcell
            r1 = max(r0 + 1, (y1 - die[1] + gcell - 1) // gcell)
            window = last[r0:r1, c0:c1] != net
            seen[r0:r1, c0:c1] += window
            last[r0:r1, c0:c1] = net
        tracks = gcell / layers[name][1]
        demand[name] = seen / tracks
    worst = np.maximum.reduce([demand[name] for name in names])

    # Boxes by demand bin
    with open(sys.argv[2], "w") as out:
        out.write("die\t%.3f\t%.3f\t%.3f\t%.3f\n" % tuple(v / 1000.0 for v in die))
        for row in range(rows):
            for column in range(columns):
                value = worst[row, column]
                label = next(text for limit, text in BINS if value <= limit)
                x0 = (die[0] + column * gcell) / 1000.0
                y0 = (die[1] + row * gcell) / 1000.0
                out.write("%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % (label, x0, y0, x0 + gcell / 1000.0, y0 + gcell / 1000.0))

    for name in names:
        print("%-4s mean %.0f%%  worst gcell %.0f%%  gcells over 100%%: %d" % (
            name, 100 * demand[name].mean(), 100 * demand[name].max(), int((demand[name] > 1.0).sum())))

if __name__ == "__main__":
    main()
