"""Detailed-route violations of the top by place"""
import collections
import re
import sys

# Usage: drc_places.py REPORT [STRAP_X_FILE]
# REPORT is one iteration's violation report of detailed_route, and
# STRAP_X_FILE lists the x centres of the M7 straps in um. Regions are those
# of the top's floorplan in um.
text = open(sys.argv[1]).read()
items = text.split("violation type:")[1:]
rows = []
for it in items:
    kind = it.strip().split("\n")[0].strip()
    m = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", it)
    if not m:
        sys.exit("FAIL: unparsed violation: " + it[:200])
    x1, y1, x2, y2 = map(float, m.groups()[:4])
    rows.append((kind, m.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
if not rows:
    sys.exit("FAIL: no violation read from " + sys.argv[1])
print(len(rows), "violations")
def region(x, y):
    if y > 260.82: return "strip"
    if 128.15 < y < 138.24: return "middle channel"
    if y < 5.568: return "south edge"
    for ex in (5.424, 128.064, 250.704, 373.344):
        if ex <= x <= ex + 112.32: return "over engine"
    return "side channels"
print(collections.Counter(region(x, y) for k, l, x, y in rows).most_common())
print(collections.Counter(l for k, l, x, y in rows).most_common())
xb = collections.Counter(int(x // 10) * 10 for k, l, x, y in rows if y > 260.82)
print("strip by 10 um in x:", sorted(xb.items()))
yb = collections.Counter(round(y - 260.82, 0) // 2 * 2 for k, l, x, y in rows if y > 260.82)
print("strip by 2 um in y above the engines:", sorted(yb.items()))
# distance in x to the nearest M7 strap centre, if given
if len(sys.argv) > 2:
    straps = [float(v) for v in open(sys.argv[2]).read().split()]
    dist = collections.Counter()
    for k, l, x, y in rows:
        if y > 260.82:
            d = min(abs(x - s) for s in straps)
            dist[min(int(d), 10)] += 1
    print("strip violations by distance to nearest M7 strap (um):", sorted(dist.items()))
