#!/usr/bin/env python3
"""Power by component and by instance, in reStructuredText, from sign-off runs' power results."""

import argparse
import json
import math
import os
import re
import sys

FIGURES = [
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "pad_power_mw",
    "workload_ns",
]

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

PARTS_ABS_MW = 0.01       # parts against the total: 0.01 mW ...
PARTS_REL = 1e-4          # ... or 0.01 % of the total, whichever is larger
INSTANCES_REL = 0.005     # instance list against the total: 0.5 %
ROW_REL = 1e-4            # a row's parts against its total
ROW_ABS_W = 1e-15

TOP_N = 10

# Rules for instances flat at the top level: (group, what is tested, regular expression).
# The first that matches wins; "cell" tests the cell name, "name" the instance name.
FLAT_GROUPS = [
    ("(top) fill, decap, antenna, tie", "cell", r"^sg13g2_(fill|decap|antenna|tie|tap)"),
    ("(top) SRAM macros", "cell", r"^(?!sg13g2_)"),
    ("(top) clock tree", "name",
     r"^(clkbuf_|clone_\d+_(gate|channel)_clock_|gate_clock_|channel_clock_|ring_tree_delay)"),
    ("(top) hold buffers", "name", r"^hold"),
    ("(top) reset, scan-enable and test trees", "name",
     r"^(reset_\w*tree|scan_en_|scan_lockup_|test_mode_input)"),
    ("(top) port buffers", "name", r"^(input|output)\d"),
    ("(top) repair buffers", "name", r"^(fanout|load_slew|max_cap|rebuffer|wire|split|clone)\d"),
    ("(top) ECO cells", "name", r"^eco_"),
    ("(top) remapped logic", "name", r"^remap\d"),
    ("(top) synthesised logic", "name", r"^_\d+_$"),
    ("(top) other", "name", r""),
]
FLAT_COMPILED = [(group, what, re.compile(rule)) for group, what, rule in FLAT_GROUPS]

RULE_TEXT = (
    "Groups: the instance name up to the first '.' or '/'. Instances flat at the top level, by "
    "the first rule that matches: cell sg13g2_fill/decap/antenna/tie/tap: fill, decap, antenna, "
    "tie; cell not sg13g2_*: SRAM macros; name clkbuf_*, gate_clock_*, channel_clock_*, "
    "clone_N_gate_clock_*, clone_N_channel_clock_*, ring_tree_delay*: clock tree; hold*: hold "
    "buffers; reset_*tree*, scan_en_*, scan_lockup_*, test_mode_input*: reset, scan-enable and "
    "test trees; inputN, outputN: port buffers; fanoutN, load_slewN, max_capN, rebufferN, wireN, "
    "splitN, cloneN: repair buffers; eco_*: ECO cells; remapN: remapped logic; _N_: synthesised "
    "logic; anything else: other. SRAM: cells that are not sg13g2_* standard cells."
)


class InputError(Exception):
    """A file, figure or line that cannot be read: exit 2."""


def flat_group(name, cell):
    for group, what, rule in FLAT_COMPILED:
        if rule.search(cell if what == "cell" else name):
            return group
    return "(top) other"


def group_of(name, cell):
    cut = [i for i in (name.find("."), name.find("/")) if i > 0]
    if cut:
        return name[:min(cut)]
    return flat_group(name, cell)


def is_sram(cell):
    return not cell.startswith("sg13g2_")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path} cannot be read as JSON: {error}")
    if not isinstance(report, dict):
        raise InputError(f"{path} is not a JSON object")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no \"figures\"")
    values = {}
    for key in FIGURES:
        if key not in figures:
            raise InputError(f"{path}: figure {key} is absent")
        value = figures[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: figure {key} is not a finite number: {value!r}")
        values[key] = float(value)
    verdict = report.get("verdict")
    if not isinstance(verdict, str) or not verdict:
        raise InputError(f"{path} has no \"verdict\"")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise InputError(f"{path} has no \"inputs\"")
    defs = sorted(key for key in inputs if key.endswith(".def"))
    gds = sorted(key for key in inputs if key.endswith(".gds"))
    if not defs:
        raise InputError(f"{path}: \"inputs\" lists no DEF")
    # The judged DEF: the only one, or else the one beside the judged GDS (an ECO's report also
    # lists the base layout's DEF).
    judged = defs
    if len(defs) > 1:
        gds_dirs = {os.path.dirname(key) for key in gds}
        judged = [key for key in defs if os.path.dirname(key) in gds_dirs]
    if len(judged) != 1:
        raise InputError(f"{path}: cannot tell which of the DEFs {', '.join(defs)} was judged")
    for key in defs:
        if not isinstance(inputs[key], str) or not re.fullmatch(r"[0-9a-f]{64}", inputs[key]):
            raise InputError(f"{path}: input {key} has no sha256: {inputs[key]!r}")
    return {
        "figures": values,
        "verdict": verdict,
        "def": judged[0],
        "defs": {key: inputs[key] for key in defs},
    }


def parse_number(text, path, number, field, line):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{path} line {number}: {field} is not a number: {line!r}")
    return value


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    rows = []
    seen = set()
    row_errors = []
    try:
        with open(path, encoding="utf-8") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != HEADER:
                raise InputError(f"{path} line 1: header is {header!r}, not {HEADER!r}")
            for number, line in enumerate(handle, start=2):
                text = line.rstrip("\n")
                fields = text.split("\t")
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise InputError(f"{path} line {number}: expected 6 tab-separated fields with "
                                     f"an instance and a cell, found {len(fields)}: {text!r}")
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (
                    parse_number(fields[i], path, number, HEADER[i], text) for i in range(2, 6))
                if name in seen:
                    raise InputError(f"{path} line {number}: instance {name} is listed again")
                seen.add(name)
                parts = internal + switching + leakage
                if abs(parts - total) > max(ROW_ABS_W, ROW_REL * abs(total)):
                    row_errors.append(f"{path} line {number}: {name} has internal + switching + "
                                      f"leakage {parts:.6g} W against total {total:.6g} W")
                rows.append((name, cell, internal, switching, leakage, total))
    except UnicodeDecodeError as error:
        raise InputError(f"{path} is not UTF-8 text: {error}")
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows, row_errors


def load_run(name, folder):
    report = read_report(folder)
    rows, row_errors = read_instances(folder)
    figures = report["figures"]
    total = figures["power_mw"]
    failures = []
    tolerance = max(PARTS_ABS_MW, PARTS_REL * abs(total))
    kinds = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(kinds - total) > tolerance:
        failures.append(f"internal + switching + leakage = {kinds:.4f} mW, but power_mw is "
                        f"{total:.4f} mW (tolerance {tolerance:.4f} mW)")
    shares = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw",
                                          "combinational_power_mw", "macro_power_mw",
                                          "pad_power_mw"))
    if abs(shares - total) > tolerance:
        failures.append(f"clock + sequential + combinational + macro + pad = {shares:.4f} mW, but "
                        f"power_mw is {total:.4f} mW (tolerance {tolerance:.4f} mW)")
    listed = sum(row[5] for row in rows) * 1e3
    if total <= 0 or abs(listed - total) > INSTANCES_REL * abs(total):
        failures.append(f"the {len(rows)} instances of power/instances.tsv add up to {listed:.4f} mW, "
                        f"but power_mw is {total:.4f} mW "
                        f"({(listed - total) / total * 100 if total else math.inf:+.2f} %, "
                        f"at most {INSTANCES_REL * 100:g} % allowed)")
    if row_errors:
        failures.append(f"{len(row_errors)} rows' parts do not add up to their total, first: "
                        f"{row_errors[0]}")
    return {"name": name, "folder": folder, "report": report, "rows": rows, "listed_mw": listed,
            "failures": failures}


def literal(text):
    return f"``{text}``"


def table(header, rows, right):
    """A simple reStructuredText table; right[i] says whether column i is right-aligned."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join((str(cell).rjust(width) if align else str(cell).ljust(width))
                         for cell, width, align in zip(cells, widths, right)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def mw(value, places=3):
    return f"{value:.{places}f}"


def pct(value, total):
    return f"{value / total * 100:.2f}" if total else "n/a"


def summary(runs):
    lines = heading("Power figures", "-")
    lines.append("As report.json gives them, on the design's workload at the power corner "
                 "(typical); mW and % of the total.")
    lines.append("")
    items = [
        ("total", "power_mw"),
        ("internal", "internal_power_mw"),
        ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"),
        ("clock", "clock_power_mw"),
        ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"),
        ("SRAM (macro)", "macro_power_mw"),
    ]
    if any(run["report"]["figures"]["pad_power_mw"] != 0 for run in runs):
        items.append(("pad", "pad_power_mw"))
    header = ["figure"]
    for run in runs:
        header += [f"{run['name']} mW", f"{run['name']} %"]
    rows = []
    for label, key in items:
        row = [label]
        for run in runs:
            figures = run["report"]["figures"]
            row += [mw(figures[key], 4 if key == "leakage_power_mw" else 3),
                    pct(figures[key], figures["power_mw"])]
        rows.append(row)
    row = ["instance list"]
    for run in runs:
        row += [mw(run["listed_mw"]), pct(run["listed_mw"], run["report"]["figures"]["power_mw"])]
    rows.append(row)
    row = ["workload (us)"]
    for run in runs:
        row += [f"{run['report']['figures']['workload_ns'] / 1e3:.1f}", ""]
    rows.append(row)
    lines += table(header, rows, [False] + [True] * (len(header) - 1))
    lines.append("Internal, switching and leakage add up to the total; so do clock, sequential, "
                 "combinational, SRAM and pad, the report's split by kind of cell. The instance "
                 "list is the sum of power/instances.tsv.")
    lines.append("")
    return lines


def run_section(run):
    report = run["report"]
    figures = report["figures"]
    total = figures["power_mw"]
    rows = run["rows"]
    lines = heading(f"{run['name']}", "-")
    other = [f"{key} {sha[:16]}" for key, sha in report["defs"].items() if key != report["def"]]
    source = (f"Source: folder {run['folder']}, DEF {report['def']} sha256 "
              f"{report['defs'][report['def']][:16]}, verdict {report['verdict']}")
    if other:
        source += f" (report.json also lists {', '.join(other)})"
    lines += [source + ".", ""]

    sram = [row for row in rows if is_sram(row[1])]
    sram_mw = sum(row[5] for row in sram) * 1e3
    lines.append(f"{len(rows)} instances add up to {mw(run['listed_mw'])} mW against power_mw "
                 f"{mw(total)} mW; the {len(sram)} SRAM instances to {mw(sram_mw)} mW against "
                 f"macro_power_mw {mw(figures['macro_power_mw'])} mW.")
    lines.append("")
    flat = [row for row in rows if group_of(row[0], row[1]).startswith("(top)")]
    lines.append(f"{len(rows) - len(flat)} instances have a hierarchy in their name "
                 f"({mw(run['listed_mw'] - sum(row[5] for row in flat) * 1e3)} mW) and "
                 f"{len(flat)} are flat at the top level ({mw(sum(row[5] for row in flat) * 1e3)} mW).")
    lines.append("")

    lines += heading(f"{run['name']}: the {TOP_N} instances that draw most", "~")
    top = sorted(rows, key=lambda row: (-row[5], row[0]))[:TOP_N]
    table_rows = [[str(rank), literal(row[0]), literal(row[1]), mw(row[5] * 1e3), pct(row[5] * 1e3, total)]
                  for rank, row in enumerate(top, start=1)]
    lines += table(["rank", "instance", "cell", "total mW", "share %"], table_rows,
                   [True, False, False, True, True])

    groups = {}
    for name, cell, _, _, _, value in rows:
        entry = groups.setdefault(group_of(name, cell), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += value
        if is_sram(cell):
            entry[2] += value
    lines += heading(f"{run['name']}: the {TOP_N} groups that draw most", "~")
    ranked = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
    table_rows = []
    for rank, (group, (count, value, sram_value)) in enumerate(ranked[:TOP_N], start=1):
        table_rows.append([str(rank), literal(group) if not group.startswith("(top)") else group,
                           str(count), mw(value * 1e3), pct(value * 1e3, total),
                           mw(sram_value * 1e3), pct(sram_value, value)])
    lines += table(["rank", "group", "instances", "total mW", "share %", "SRAM mW", "SRAM % of group"],
                   table_rows, [True, False, True, True, True, True, True])
    rest = ranked[TOP_N:]
    if rest:
        lines.append(f"The other {len(rest)} groups draw "
                     f"{mw(sum(entry[1] for _, entry in rest) * 1e3)} mW.")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="a configuration's name and its sign-off folder; give it once a run")
    args = parser.parse_args()
    specs = []
    for spec in args.run:
        name, sep, folder = spec.partition("=")
        if not sep or not name or not folder:
            parser.error(f"--run {spec!r} is not NAME=FOLDER")
        if name in [known for known, _ in specs]:
            parser.error(f"--run {name} is given twice")
        specs.append((name, folder))

    try:
        runs = [load_run(name, folder) for name, folder in specs]
    except InputError as error:
        print(f"ERROR power_table: {error}", file=sys.stderr)
        return 2

    failed = False
    for run in runs:
        for failure in run["failures"]:
            print(f"FAIL power_table: run {run['name']} ({run['folder']}): {failure}", file=sys.stderr)
            failed = True
    if failed:
        return 1

    lines = heading("Sign-off power", "=")
    lines += summary(runs)
    lines += [RULE_TEXT, ""]
    for run in runs:
        lines += run_section(run)
    sys.stdout.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
