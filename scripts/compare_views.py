#!/usr/bin/env python3
"""Compares the abstract LEF and the SPEF of each corner of two releases' views.

    compare_views.py BEFORE_VIEWS AFTER_VIEWS REPORT
    compare_views.py --expect-fail BEFORE_VIEWS AFTER_VIEWS REPORT

A SPEF's *DATE line and a LEF's comments are left out. A missing or empty file fails.
"""

import argparse
import os
import sys

FILES = ["eja.lef", "eja_SS.spef", "eja_TT.spef", "eja_FF.spef"]


class CompareError(Exception):
    pass


def content(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CompareError(f"{path} is missing or empty")
    with open(path) as source:
        lines = [line for line in source if not line.startswith("*DATE") and not line.lstrip().startswith("#")]
    if not lines:
        raise CompareError(f"{path} has no content")
    return lines


def compare(before_dir, after_dir):
    rows = []
    for name in FILES:
        before = content(os.path.join(before_dir, name))
        after = content(os.path.join(after_dir, name))
        differing = sum(1 for old, new in zip(before, after) if old != new) + abs(len(before) - len(after))
        verdict = "identical" if differing == 0 else f"differs in {differing} of {len(before)} lines"
        rows.append(f"{name:<14} {verdict}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        rows = compare(args.before, args.after)
    except (CompareError, OSError) as error:
        print(f"view comparison failed: {error}", file=sys.stderr)
        return 0 if args.expect_fail else 1
    if args.expect_fail:
        print("view comparison passed on an input that must fail", file=sys.stderr)
        return 1
    text = "\n".join([f"# views of {args.after} against {args.before} (scripts/compare_views.py)"] + rows) + "\n"
    with open(args.report, "w") as sink:
        sink.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
