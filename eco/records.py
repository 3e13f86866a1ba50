#!/usr/bin/env python3
"""Record of the ECO: cells added, removed, moved and resized against the
release, nets routed again, the timing of the repair and each stage's time
and peak memory.

    python3 eco/records.py RELEASE_DEF ECO_DEF ECO_BUILD

Writes ECO_BUILD/records.txt and ECO_BUILD/records.tsv, and fails when a
cell of the release moved or was removed. Filler cells are counted apart,
since the ECO places them again.
"""

import hashlib
import os
import re
import sys

release_def, eco_def, build = sys.argv[1:4]
FILLER = re.compile(r"^FILLER")
STAGES = ["src", "synth", "delta", "logic", "place", "route", "repair", "final", "gds", "picture"]


def read_def(path):
    """Components (master, status, x, y, orientation) and a hash of each net's routing."""
    components = {}
    routes = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-" and section == "COMPONENTS":
                name, master = statement[1:3]
                placement = ("UNPLACED",)
                for status in ("PLACED", "FIXED", "COVER"):
                    if "+" in statement and status in statement:
                        at = statement.index(status)
                        placement = (status, statement[at + 2], statement[at + 3], statement[at + 5])
                        break
                components[name] = (master,) + placement
            elif statement[0] == "-" and section == "NETS":
                name = statement[1]
                text = " ".join(statement)
                start = text.find("+ ROUTED")
                wiring = text[start:] if start >= 0 else ""
                routes[name] = hashlib.sha1(wiring.encode()).hexdigest()
            statement = []
    return components, routes


release_cells, release_routes = read_def(release_def)
eco_cells, eco_routes = read_def(eco_def)


def is_filler(master):
    return bool(FILLER.match(master))


rows = []
counts = {"added": 0, "removed": 0, "moved": 0, "resized": 0, "fillers_before": 0, "fillers_after": 0}
for name, before in sorted(release_cells.items()):
    if is_filler(before[0]):
        counts["fillers_before"] += 1
        continue
    after = eco_cells.get(name)
    if after is None:
        counts["removed"] += 1
        rows.append(("removed", name, before[0], ""))
        continue
    if after[1:] != before[1:]:
        counts["moved"] += 1
        rows.append(("moved", name, " ".join(before[1:]), " ".join(after[1:])))
    if after[0] != before[0]:
        counts["resized"] += 1
        rows.append(("resized", name, before[0], after[0]))
for name, after in sorted(eco_cells.items()):
    if is_filler(after[0]):
        counts["fillers_after"] += 1
    elif name not in release_cells:
        counts["added"] += 1
        rows.append(("added", name, "", after[0]))

touched = set()
touched_list = os.path.join(build, "route_nets.txt")
for listing in (touched_list, os.path.join(build, "repair_nets.txt")):
    if os.path.exists(listing):
        with open(listing) as source:
            touched.update(line.strip() for line in source if line.strip())
new_nets = sorted(set(eco_routes) - set(release_routes))
removed_nets = sorted(set(release_routes) - set(eco_routes))
rerouted = sorted(name for name in eco_routes if name in release_routes and eco_routes[name] != release_routes[name])
by_router = [name for name in rerouted if name not in touched]
for name in new_nets:
    rows.append(("net added", name, "", ""))
for name in removed_nets:
    rows.append(("net removed", name, "", ""))
for name in rerouted:
    rows.append(("net rerouted", name, "touched" if name in touched else "router", ""))

# Stage time and peak memory from the stage macro's usage files
usage = []
for stage in STAGES:
    path = os.path.join(build, "logs", f"{stage}.usage")
    if os.path.exists(path):
        with open(path) as source:
            seconds, kilobytes = source.read().split()[:2]
        usage.append((stage, float(seconds), int(kilobytes) // 1024))
    else:
        usage.append((stage, None, None))

# Worst slack by mode and corner before the repair and on the repaired
# database, whole design and changed logic
TIMING = re.compile(r"^ECO timing (\w+) (\w+) (\w+), setup (\S+) ps, changed logic (\S+) ps, \d+ endpoints under 0, "
                    r"hold (\S+) ps, changed logic (\S+) ps")
timing = {}
repair_log = os.path.join(build, "logs", "repair.log")
if os.path.exists(repair_log):
    with open(repair_log) as source:
        for line in source:
            match = TIMING.match(line)
            if match:
                mode, label, corner = match.group(1, 2, 3)
                timing[(mode, corner, label)] = match.group(4, 5, 6, 7)

with open(os.path.join(build, "records.tsv"), "w") as table:
    table.write("change\tname\tbefore\tafter\n")
    for row in rows:
        table.write("\t".join(row) + "\n")

with open(os.path.join(build, "records.txt"), "w") as text:
    text.write(f"Release database: {release_def}\nECO database: {eco_def}\n\n")
    text.write("| change | count |\n|---|---|\n")
    text.write(f"| cells added | {counts['added']} |\n")
    text.write(f"| cells removed | {counts['removed']} |\n")
    text.write(f"| cells moved | {counts['moved']} |\n")
    text.write(f"| cells resized or swapped to another Vt | {counts['resized']} |\n")
    text.write(f"| filler cells, release / ECO | {counts['fillers_before']} / {counts['fillers_after']} |\n")
    text.write(f"| nets added | {len(new_nets)} |\n")
    text.write(f"| nets removed | {len(removed_nets)} |\n")
    text.write(f"| nets of the release routed again, touched by the change | {len(rerouted) - len(by_router)} |\n")
    text.write(f"| nets of the release whose wires the router changed, not touched | {len(by_router)} |\n\n")
    text.write("| stage | time (s) | peak memory (MiB) |\n|---|---|---|\n")
    for stage, seconds, mebibytes in usage:
        if seconds is None:
            text.write(f"| {stage} | not run | |\n")
        else:
            text.write(f"| {stage} | {seconds:.1f} | {mebibytes} |\n")
    if timing:
        text.write("\nWorst slack in ps, whole design (changed logic), before the repair and on the repaired database:\n\n")
        text.write("| mode | corner | setup before | setup repaired | hold before | hold repaired |\n|---|---|---|---|---|---|\n")
        for mode in ("func", "shift"):
            for corner in ("slow", "typical", "fast"):
                before = timing.get((mode, corner, "before"))
                after = timing.get((mode, corner, "repair"))
                if not before or not after:
                    continue
                text.write(f"| {mode} | {corner} | {before[0]} ({before[1]}) | {after[0]} ({after[1]}) "
                           f"| {before[2]} ({before[3]}) | {after[2]} ({after[3]}) |\n")
    if by_router:
        text.write("\nNets changed by the router without being touched: " + " ".join(by_router[:50]))
        text.write(" ..." if len(by_router) > 50 else "")
        text.write("\n")

print(f"ECO records: {counts['added']} cells added, {counts['removed']} removed, {counts['moved']} moved, "
      f"{counts['resized']} resized; {len(new_nets)} nets added, {len(rerouted)} routed again "
      f"({len(by_router)} of them not touched)")
if counts["moved"] or counts["removed"]:
    sys.exit(f"{counts['moved']} cells of the release moved and {counts['removed']} removed")
