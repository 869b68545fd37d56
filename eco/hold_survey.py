#!/usr/bin/env python3
"""Summarise the hold buffer survey of the start and final databases

Reads the tables that eco/hold_survey.tcl writes for each database and mode, and the removal
stage's report, and writes the counts and slack distributions that the recovery record quotes.
"""
import argparse
import collections
import csv
import os
import sys

BINS = [(None, 0), (0, 5), (5, 10), (10, 15), (15, 20), (20, 25), (25, 30), (30, 40), (40, None)]


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"hold_survey: FAIL no table at {path}")
    with open(path) as table:
        rows = {row["name"]: row for row in csv.DictReader(table, delimiter="\t")}
    if not rows:
        sys.exit(f"hold_survey: FAIL {path} holds no hold buffer")
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def leftover(row):
    """Hold slack at FF that removing the buffer alone would leave, or None where untimed"""
    slack, delay = number(row["hold_ps"]), number(row["delay_ps"])
    if slack is None:
        return None
    return slack - (delay or 0.0)


def bin_label(low, high):
    if low is None:
        return f"under {high}"
    if high is None:
        return f"{low} and over"
    return f"{low} to {high}"


def count_table(title, counter, total, limit=None):
    lines = [title, ""]
    items = counter.most_common()
    shown = items[:limit] if limit else items
    width = max([len(str(key)) for key, _ in shown] + [10])
    for key, count in shown:
        lines.append(f"  {str(key):<{width}}  {count:6d}  {100.0 * count / total:5.1f}%")
    rest = sum(count for _, count in items[len(shown):])
    if rest:
        lines.append(f"  {'other (' + str(len(items) - len(shown)) + ' groups)':<{width}}  {rest:6d}  {100.0 * rest / total:5.1f}%")
    lines.append("")
    return lines


def describe(label, func, shift):
    total = len(func)
    lines = [f"{label}: {total} hold buffers", "=" * (len(label) + 20), ""]
    lines += count_table("By the stage that added them", collections.Counter(row["stage"] for row in func.values()), total)
    lines += count_table("By cell", collections.Counter(row["master"] for row in func.values()), total)
    lines += count_table("By the unit of the register or macro that they end on",
                         collections.Counter(row["end_unit"] for row in func.values()), total)
    lines += count_table("By endpoint group (register bus and pin)",
                         collections.Counter(row["end_group"] for row in func.values()), total, limit=20)
    kinds = collections.Counter()
    for row in func.values():
        for kind in row["end_kinds"].split(","):
            kinds[kind] += 1
    lines += count_table("By what they end on (a buffer may end on several kinds)", kinds, total)
    chained = sum(1 for row in func.values() if row["upstream"] != "-")
    lines.append(f"Behind another hold buffer in a chain: {chained}")

    # Scan paths: the chain's first driver is a flop's QN and the buffer ends on an SI pin
    def root_driver(row):
        while row["upstream"] in func:
            row = func[row["upstream"]]
        return row["driver"]
    scan_paths = sum(1 for row in func.values()
                     if root_driver(row).endswith("/QN") and "scan" in row["end_kinds"].split(","))
    macro_pins = sum(1 for row in func.values() if "macro" in row["end_kinds"].split(","))
    lines.append(f"On scan paths, from a flop's QN to an SI pin: {scan_paths}")
    lines.append(f"Ending on macro data pins, whose views are typical only: {macro_pins}")
    lines.append("")

    # Leftover slack of each buffer removed alone, in each mode and the worse of the two
    header = f"  {'leftover hold at FF (ps)':<26} {'func':>7} {'shift':>7} {'worse':>7}"
    lines += ["Hold slack at FF that removing each buffer alone would leave", "", header]
    counts = {mode: collections.Counter() for mode in ("func", "shift", "worse")}
    for name, row in func.items():
        values = {"func": leftover(row), "shift": leftover(shift[name]) if name in shift else None}
        timed = [value for value in values.values() if value is not None]
        values["worse"] = min(timed) if timed else None
        for mode, value in values.items():
            if value is None:
                counts[mode]["untimed"] += 1
                continue
            for low, high in BINS:
                if (low is None or value >= low) and (high is None or value < high):
                    counts[mode][bin_label(low, high)] += 1
    for low, high in BINS + [("untimed", None)]:
        key = "untimed" if low == "untimed" else bin_label(low, high)
        lines.append(f"  {key:<26} {counts['func'][key]:7d} {counts['shift'][key]:7d} {counts['worse'][key]:7d}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("survey", help="folder of the survey tables")
    parser.add_argument("removal", help="the removal stage's report")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = {mode: read_table(os.path.join(args.survey, f"start_{mode}.tsv")) for mode in ("func", "shift")}
    final = {mode: read_table(os.path.join(args.survey, f"final_{mode}.tsv")) for mode in ("func", "shift")}
    if not os.path.exists(args.removal):
        sys.exit(f"hold_survey: FAIL no removal report at {args.removal}")

    kept_reasons = collections.Counter()
    removed = set()
    with open(args.removal) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] == "kept":
                kept_reasons[fields[2]] += 1
            elif fields and fields[0] == "removed":
                removed.add(fields[1])

    lines = describe("Start database", start["func"], start["shift"])
    lines += describe("Final database", final["func"], final["shift"])

    # Removed and kept by unit
    units = collections.Counter(row["end_unit"] for row in start["func"].values())
    removed_units = collections.Counter(start["func"][name]["end_unit"] for name in removed if name in start["func"])
    kept_units = collections.Counter(row["end_unit"] for row in final["func"].values())
    lines += ["Removed and kept by unit", "", f"  {'unit':<14} {'before':>7} {'removed':>8} {'kept':>6}"]
    for unit, count in units.most_common():
        lines.append(f"  {unit:<14} {count:7d} {removed_units[unit]:8d} {kept_units[unit]:6d}")
    lines.append(f"  {'total':<14} {sum(units.values()):7d} {len(removed):8d} {len(final['func']):6d}")
    lines.append("")
    lines += ["Reasons of the removal stage for the buffers that it kept", ""]
    for reason, count in kept_reasons.most_common():
        lines.append(f"  {reason:<12} {count:6d}")
    lines.append("")

    # Every hold buffer left in the final database must have its reason
    missing = [name for name in final["func"] if name in removed]
    unexplained = len(final["func"]) - sum(kept_reasons.values())
    lines.append(f"Removed buffers still in the final database: {len(missing)}")
    lines.append(f"Final hold buffers without a reason in the removal report: {max(unexplained, 0)}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"hold_survey: {len(start['func'])} hold buffers before, {len(removed)} removed, "
          f"{len(final['func'])} in the final database; wrote {args.report}")
    if missing or unexplained > 0:
        print("hold_survey: FAIL the final database and the removal report disagree")
        sys.exit(1)


if __name__ == "__main__":
    main()
