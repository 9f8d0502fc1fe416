"""The cells that ECO 3 removes from release 1.2, as the [frozen] exceptions of signoff/eja_eco3.toml.

    python3 scripts/eco3_frozen_except.py REMOVED TOML           writes the list into TOML
    python3 scripts/eco3_frozen_except.py --check REMOVED TOML   fails unless TOML holds it

REMOVED is the stage's reports/eco3_removed.txt (name master per line). The list stands in TOML
between the two marker lines, one quoted name a line, and the check fails on any difference, on
a missing marker or on an empty list.
"""

import sys

BEGIN = "  # removed cells, written by scripts/eco3_frozen_except.py from the stage's eco3_removed.txt\n"
END = "  # end of removed cells\n"


def removed(path):
    names = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}: unreadable line {line!r}")
            names.append(fields[0])
    if not names:
        sys.exit(f"{path}: no removed cell")
    return names


def block(names):
    return BEGIN + "".join(f'  "{name}",\n' for name in sorted(names)) + END


def main():
    args = sys.argv[1:]
    check = args[:1] == ["--check"]
    if check:
        args = args[1:]
    if len(args) != 2:
        sys.exit(__doc__)
    names = removed(args[0])
    with open(args[1]) as source:
        text = source.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        sys.exit(f"{args[1]}: the markers of the removed cells are missing")
    start, end = text.index(BEGIN), text.index(END) + len(END)
    wanted = text[:start] + block(names) + text[end:]
    if check:
        if wanted != text:
            sys.exit(f"{args[1]} does not list the {len(names)} cells of {args[0]}: run"
                     f" python3 scripts/eco3_frozen_except.py {args[0]} {args[1]}")
        print(f"{args[1]} lists the {len(names)} removed cells of {args[0]}")
        return
    with open(args[1], "w") as target:
        target.write(wanted)
    print(f"{args[1]}: {len(names)} removed cells written")


main()
