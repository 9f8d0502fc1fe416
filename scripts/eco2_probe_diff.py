#!/usr/bin/env python3
"""Puts each path of the leakage ECO's unexplained misses beside the same path in release 1.1.

    eco2_probe_diff.py UNEXPLAINED RELEASE_1_1 SWAPPED OUT

UNEXPLAINED is reports/eco2_unexplained.txt of flow/eco2_swaps.tcl (the path during the swaps),
RELEASE_1_1 the report of flow/eco2_probe.tcl (the same paths on release 1.1's database, in the
same order), and
SWAPPED reports/eco2_swapped_cells.txt. For each path it lists every point whose fanout,
capacitance, slew or delay differs by more than 0.0005 (ps or fF), the points that release
1.1's path lacks (its worst path to the endpoint may start elsewhere), and the points whose cell
is among the swaps that the stage kept. Two files with different paths, or an unparsed entry,
stop it.
"""

import re
import sys

ENTRY = re.compile(r"^pass (\d+) batch (\d+), (setup|hold) slack (\S+) ps at (\S+)")
NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"^((?:\s*{NUMBER})+)\s+(?:[\^v]\s+)?(\S.*\S)\s*$")
TOLERANCE = 0.0005


class ProbeError(Exception):
    pass


def entries(path):
    """[(key, [(description, numbers, width_columns)])] of each path in a report file."""
    found = []
    current = None
    for line in open(path):
        line = line.rstrip("\n")
        match = ENTRY.match(line)
        if match:
            current = (match.group(1, 2, 3, 5), [])
            found.append(current)
            continue
        if current is None or not line.strip() or line.startswith("#"):
            continue
        point = POINT.match(line)
        if point and ("(" in point.group(2) or "time" in point.group(2) or "slack" in point.group(2)):
            numbers = [float(value) for value in point.group(1).split()]
            # numbers right-aligned under Fanout, Cap, Slew, Delay, Time: keep their end columns
            ends = [m.end() for m in re.finditer(NUMBER, point.group(1))]
            current[1].append((point.group(2), numbers, ends))
    return found


def instance(description):
    name = description.split(" (")[0]
    return name.rsplit("/", 1)[0] if "/" in name else ""


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    during = entries(sys.argv[1])
    # The same endpoint is listed once for each round of undo, so the two files pair by order.
    before = entries(sys.argv[2])
    if len(before) != len(during):
        raise ProbeError(f"{len(during)} paths in {sys.argv[1]} against {len(before)} in {sys.argv[2]}")
    swapped = {}
    for line in open(sys.argv[3]):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ProbeError(f"{sys.argv[3]}: unparsed line {line.strip()}")
        swapped[fields[0]] = fields[1:]
    if not during:
        raise ProbeError(f"{sys.argv[1]}: no path")
    lines = [f"# paths of {sys.argv[1]} against release 1.1 (scripts/eco2_probe_diff.py)"]
    for (key, points), (old_key, old) in zip(during, before):
        if key != old_key:
            raise ProbeError(f"pass {key[0]} batch {key[1]} stands beside pass {old_key[0]} batch {old_key[1]}")
        lines.append(f"pass {key[0]} batch {key[1]}, {key[2]} at {key[3]}: {len(points)} points")
        old_points = {}
        for description, numbers, ends in old:
            old_points.setdefault(description, []).append((numbers, ends))
        seen = {}
        for description, numbers, ends in points:
            index = seen.get(description, 0)
            seen[description] = index + 1
            if description not in old_points or index >= len(old_points[description]):
                lines.append(f"  not in release 1.1's path: {description}")
                continue
            old_numbers, old_ends = old_points[description][index]
            note = ""
            cell = instance(description)
            if cell and cell.replace("\\", "") in swapped:
                note = f"   [swapped in the end: {' '.join(swapped[cell.replace(chr(92), '')])}]"
            if ends != old_ends or len(numbers) != len(old_numbers):
                lines.append(f"  columns differ: {description}: {numbers} against {old_numbers}{note}")
                continue
            differences = [f"{new:.3f} (1.1: {was:.3f})" for new, was in zip(numbers, old_numbers)
                           if abs(new - was) > TOLERANCE]
            if differences or note:
                lines.append(f"  {description}: {', '.join(differences) or 'same'}{note}")
    text = "\n".join(lines) + "\n"
    with open(sys.argv[4], "w") as sink:
        sink.write(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except (ProbeError, OSError, ValueError) as error:
        sys.exit(f"eco2_probe_diff.py: {error}")
