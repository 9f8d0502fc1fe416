#!/usr/bin/env python3
"""The ECO's detailed route in rounds, each checked by the router's rule checker.

Round 1 routes the nets that the ECO left without wires, and those near its new cells, with every
other wire held (flow/eco_route.py). A session of its own then runs the router's rule checker
on the area of each net routed so far (flow/eco_check.tcl). The nets named in its markers on a
rerouted net, held ones included, are routed again together in the next round, for at most
ECO_CHECK_ROUNDS rounds. The stage stops on a marker that is left. The last round's database
becomes 5_eco.odb, and flow/eco_timing.tcl extracts and times it.

Run by make with FLOW_OUT, ECO_CHECK_ROUNDS, ECO_ROUTE_PYTHON (the command that runs OpenROAD's
Python), ECO_ROUTE_OPENROAD and ECO_OPENROAD (OpenROAD for the check and for the timing) and
ECO_CHECK_SCRIPT and ECO_TIMING_SCRIPT (copies of the two Tcl scripts).
"""

import os
import shlex
import shutil
import subprocess
import sys

out = os.environ["FLOW_OUT"]
logs = f"{out}/logs"
reports = f"{out}/reports"


def run(command, log, env):
    with open(log, "w") as sink:
        result = subprocess.run(command, stdout=sink, stderr=subprocess.STDOUT, env={**os.environ, **env})
    if result.returncode:
        with open(log) as source:
            sys.stdout.write("".join(source.readlines()[-30:]))
        sys.exit(f"eco_rounds: {' '.join(command)} failed, see {log}")


def markers_of(report):
    """(text, nets) of every marker in a report of the rule checker."""
    with open(report) as source:
        text = source.read()
    found = []
    for block in text.split("violation type:")[1:]:
        nets = []
        for line in block.splitlines():
            if line.strip().startswith("srcs:"):
                nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
        found.append((" ".join(block.split()), nets))
    # Areas overlap, so a marker can be reported once for each area that holds it.
    return list(dict.fromkeys((text, tuple(nets)) for text, nets in found))


def merged(boxes):
    """With ECO_CHECK_MERGE_UM set, overlapping areas are joined into their bounding boxes, up
    to that size a side, until none can be joined. Each area costs the checker about 4 s of
    setup, which a large ECO's thousands of nets would multiply into hours, and one area over
    most of the die ran out of memory."""
    if not os.environ.get("ECO_CHECK_MERGE_UM"):
        return boxes
    limit = float(os.environ["ECO_CHECK_MERGE_UM"]) * 1000
    areas = [tuple(int(value) for value in box.split()) for box in boxes]
    joined = True
    while joined:
        joined = False
        result = []
        for area in areas:
            for index, other in enumerate(result):
                union = (min(area[0], other[0]), min(area[1], other[1]), max(area[2], other[2]), max(area[3], other[3]))
                overlap = area[0] <= other[2] and area[2] >= other[0] and area[1] <= other[3] and area[3] >= other[1]
                small = union[2] - union[0] <= limit and union[3] - union[1] <= limit
                if overlap and (small or union in (area, other)):
                    result[index] = union
                    joined = True
                    break
            else:
                result.append(area)
        areas = result
    return [" ".join(str(value) for value in area) for area in areas]


rounds = int(os.environ["ECO_CHECK_ROUNDS"])
database = f"{out}/5_eco_placed.odb"
release = []
boxes = []
markers = []
routed_so_far = set()
for number in range(1, rounds + 1):
    routed = f"{out}/5_eco_round{number}.odb"
    release_file = f"{logs}/5_eco_release{number}.txt"
    with open(release_file, "w") as sink:
        sink.write("".join(name + "\n" for name in release))
    nets_file = f"{logs}/5_eco_nets{number}.txt"
    boxes_file = f"{logs}/5_eco_boxes{number}.txt"
    run(shlex.split(os.environ["ECO_ROUTE_PYTHON"]) + ["flow/eco_route.py"], f"{logs}/5_eco_route{number}.log",
        {"ECO_ROUTE_ROUND": str(number), "ECO_ROUTE_IN": database, "ECO_ROUTE_OUT": routed,
         "ECO_ROUTE_RELEASE": release_file, "ECO_ROUTE_NETS": nets_file, "ECO_ROUTE_BOXES": boxes_file})
    database = routed
    with open(nets_file) as source:
        routed_nets = [line.strip() for line in source if line.strip()]
    routed_so_far |= set(routed_nets)
    with open(boxes_file) as source:
        boxes += [line.strip() for line in source if line.strip()]
    if not boxes:
        print(f"round {number}: no net routed, nothing to check")
        break
    all_boxes = f"{logs}/5_eco_check_boxes{number}.txt"
    with open(all_boxes, "w") as sink:
        sink.write("".join(box + "\n" for box in merged(boxes)))
    report = f"{reports}/5_eco_check.rpt"
    run(shlex.split(os.environ["ECO_ROUTE_OPENROAD"]) + [os.environ["ECO_CHECK_SCRIPT"]], f"{logs}/5_eco_check{number}.log",
        {"ECO_CHECK_DB": database, "ECO_CHECK_BOXES": all_boxes, "ECO_CHECK_REPORT": report})
    # The checker reads only the shapes inside each area, so a wire cut at an area's edge can
    # look too narrow or too close to its end there. Every area reaches ECO_CHECK_MARGIN_UM
    # beyond its net's wire, so a rule that a rerouted net breaks names that net; markers that
    # name no net routed by the ECO are edge effects and are listed, not acted on.
    found = markers_of(report)
    markers = [(text, nets) for text, nets in found if set(nets) & routed_so_far]
    print(f"round {number}: {len(found) - len(markers)} markers name no rerouted net")
    print(f"round {number}: {len(routed_nets)} nets routed, rule check of {len(boxes)} areas, {len(markers)} markers")
    for text, _ in markers:
        print(f"  {text}")
    if not markers:
        break
    release = sorted({net for _, nets in markers for net in nets})
    if not release:
        break

if markers:
    sys.exit(f"eco_rounds: {len(markers)} markers of the rule check left after {number} rounds"
             f" ({reports}/5_eco_check.rpt)")
shutil.copyfile(database, f"{out}/5_eco.odb")
run(shlex.split(os.environ["ECO_OPENROAD"]) + [os.environ["ECO_TIMING_SCRIPT"]], f"{logs}/5_eco_timing.log", {})
