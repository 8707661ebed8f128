"""Achieved core_clk arrivals against the skew schedule, with insertion delay and skew, at each corner given.

    python3 scripts/clock_report.py --schedule flow/skew_schedule.tsv --arrivals ss=SS.txt --arrivals ff=FF.txt \
        [--reasons doc/clock.rst]

The arrival files come from scripts/clock_arrivals.tcl. With --reasons each group's row ends with its reason from
the clock note's 'Schedule' table. Exits 1 on any miss or unreadable input.
"""
import argparse
import fnmatch
import math
import sys

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0


class InputError(Exception):
    pass


def read_schedule(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[1] not in ("macro", "registers", "ports", "rest"):
            raise InputError(f"{path}:{number}: unparsed schedule line")
        group, kind, match, ss, ff, tolerance = fields
        try:
            offsets = {"ss": float(ss), "ff": float(ff)}
            tolerance = None if tolerance == "-" else float(tolerance)
        except ValueError:
            raise InputError(f"{path}:{number}: offsets and tolerance must be numbers")
        if tolerance is None and kind != "rest":
            raise InputError(f"{path}:{number}: a scheduled group needs a tolerance")
        rows.append({"group": group, "kind": kind, "match": match.split(","), "offsets": offsets,
                     "tolerance": tolerance})
    if not rows:
        raise InputError(f"{path}: empty schedule")
    return rows


def read_reasons(path):
    lines = open(path).read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == ".. list-table:: Schedule"]
    if len(starts) != 1:
        raise InputError(f"{path}: no single list-table 'Schedule'")
    rows = []
    row_indent = None
    for line in lines[starts[0] + 1:]:
        text = line.strip()
        if not text or text.startswith(":"):
            continue
        indent = len(line) - len(line.lstrip())
        if indent == 0:
            break
        if text.startswith("* -"):
            row_indent = indent
            rows.append([text[3:].strip()])
        elif rows and indent == row_indent + 2 and (text == "-" or text.startswith("- ")):
            rows[-1].append(text[1:].strip())
        elif rows:
            rows[-1][-1] = f"{rows[-1][-1]} {text}".strip()
    if not rows or "Group" not in rows[0] or "Reason" not in rows[0]:
        raise InputError(f"{path}: the 'Schedule' table has no Group and Reason columns")
    group_column = rows[0].index("Group")
    reason_column = rows[0].index("Reason")
    reasons = {}
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise InputError(f"{path}: a row of the 'Schedule' table has {len(row)} cells, not {len(rows[0])}")
        reasons[row[group_column].strip("`")] = row[reason_column].replace("``", "")
    return reasons


def read_arrivals(path):
    sinks = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("macro", "register") or fields[2] not in ("0", "1"):
            raise InputError(f"{path}:{number}: unparsed arrival line")
        try:
            arrival = float(fields[3])
        except ValueError:
            raise InputError(f"{path}:{number}: arrival is not a number")
        if not math.isfinite(arrival) or abs(arrival) > 1e5:
            raise InputError(f"{path}:{number}: {fields[0]} has no clock arrival ({fields[3]})")
        sinks.append({"pin": fields[0], "instance": fields[0].rsplit("/", 1)[0], "kind": fields[1],
                      "port": fields[2] == "1", "arrival": arrival})
    if not any(sink["kind"] == "register" for sink in sinks):
        raise InputError(f"{path}: no register sink")
    return sinks


def group_of(sink, schedule):
    for row in schedule:
        if row["kind"] == "macro":
            hit = sink["kind"] == "macro" and any(fnmatch.fnmatchcase(sink["instance"], m) for m in row["match"])
        elif sink["kind"] == "macro":
            hit = False
        elif row["kind"] == "registers":
            hit = any(fnmatch.fnmatchcase(sink["instance"], m) for m in row["match"])
        elif row["kind"] == "ports":
            hit = sink["port"]
        else:
            hit = True
        if hit:
            return row
    return None


def report_corner(corner, sinks, schedule, reasons=None):
    misses = []
    registers = [sink["arrival"] for sink in sinks if sink["kind"] == "register"]
    mean = sum(registers) / len(registers)
    insertion = max(sink["arrival"] for sink in sinks)
    print(f"corner {corner}: {len(sinks)} sinks, mean register arrival {mean:.1f} ps")
    verdict = "ok" if insertion <= INSERTION_LIMIT else "MISS"
    print(f"  insertion delay {insertion:.1f} ps (limit {INSERTION_LIMIT:.0f})  {verdict}")
    if verdict != "ok":
        misses.append(f"{corner} insertion delay {insertion:.1f} ps")

    members = {row["group"]: [] for row in schedule}
    for sink in sinks:
        row = group_of(sink, schedule)
        if row is None:
            misses.append(f"{corner} {sink['pin']} is in no group of the schedule")
            continue
        members[row["group"]].append(sink)

    print(f"  {'group':<16}{'sinks':>7}{'target':>9}{'earliest':>10}{'latest':>9}{'mean':>8}{'worst':>8}  verdict"
          + ("  reason" if reasons is not None else ""))
    for row in schedule:
        group = members[row["group"]]
        if not group:
            misses.append(f"{corner} group {row['group']} has no sink")
            print(f"  {row['group']:<16}{0:>7}  MISS (no sink)")
            continue
        offsets = [sink["arrival"] - mean for sink in group]
        target = row["offsets"][corner] if corner in row["offsets"] else None
        if target is None:
            raise InputError(f"the schedule has no arrival for corner {corner}")
        if row["tolerance"] is None:
            spread = max(offsets) - min(offsets)
            verdict = "ok" if spread <= SKEW_LIMIT else "MISS"
            worst_text = f"skew {spread:.1f} (limit {SKEW_LIMIT:.0f})"
            if verdict != "ok":
                misses.append(f"{corner} skew of group {row['group']} {spread:.1f} ps")
        else:
            worst = max(offsets, key=lambda offset: abs(offset - target)) - target
            verdict = "ok" if abs(worst) <= row["tolerance"] else "MISS"
            worst_text = f"{worst:+.1f} (tolerance {row['tolerance']:.0f})"
            if verdict != "ok":
                misses.append(f"{corner} group {row['group']} off its arrival by {worst:+.1f} ps")
        print(f"  {row['group']:<16}{len(group):>7}{target:>+9.1f}{min(offsets):>+10.1f}{max(offsets):>+9.1f}"
              f"{sum(offsets) / len(offsets):>+8.1f}  {worst_text}  {verdict}"
              + (f"  {reasons.get(row['group']) or '-'}" if reasons is not None else ""))
        # Each macro pin on a line of its own, since each macro is hung and sized alone
        if row["kind"] == "macro":
            for sink in sorted(group, key=lambda sink: sink["pin"]):
                print(f"    {sink['pin']:<44}{sink['arrival'] - mean - target:>+8.1f}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--arrivals", action="append", required=True, help="CORNER=FILE, corner ss or ff")
    parser.add_argument("--reasons", help="the clock note, whose 'Schedule' table gives each group's reason")
    args = parser.parse_args()
    misses = []
    try:
        schedule = read_schedule(args.schedule)
        reasons = None
        if args.reasons:
            reasons = read_reasons(args.reasons)
            for row in schedule:
                if row["kind"] != "rest" and not reasons.get(row["group"]):
                    raise InputError(f"{args.reasons}: no reason for group {row['group']}")
        for item in args.arrivals:
            corner, _, path = item.partition("=")
            if corner not in ("ss", "ff") or not path:
                raise InputError(f"--arrivals {item}: give ss=FILE or ff=FILE")
            misses += report_corner(corner, read_arrivals(path), schedule, reasons)
    except (InputError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    for miss in misses:
        print(f"MISS: {miss}")
    print("clock report:", "PASS" if not misses else f"FAIL ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
