"""A configuration's own design targets, judged against the misses that signoff/pending lists."""

import re

# Targets that a check can judge: label, unit, and whether the figure must stay at or below the
# target or strictly below it
KNOWN = {
    "line_insertion": ("clk_line insertion, func slow", "ns", "at most"),
    "line_skew": ("clk_line skew with SRAMs, func slow", "ns", "at most"),
    "hold_cells": ("hold-only cells of the standard-cell area", "%", "below"),
}

# A listed miss, for example
# hearnet_b.line_skew  figure 0.523 ns, target 0.50 ns, best 0.523 ns in layout run 57, cause ...
ROW = re.compile(r"^figure (?P<figure>\d+(?:\.\d+)?) (?P<unit>ns|%), target (?P<target>\d+(?:\.\d+)?) (?P=unit), "
                 r"best (?P<best>\d+(?:\.\d+)?) (?P=unit) in layout run (?P<run>\d+), cause (?P<cause>\S.*)$")
TOLERANCE = 0.0005


class Unreadable(Exception):
    pass


def parse_target(text):
    """NAME=VALUE from the command line."""
    name, _, value = text.partition("=")
    if name not in KNOWN:
        raise Unreadable(f"unknown target {name}, known: {' '.join(sorted(KNOWN))}")
    try:
        return name, float(value)
    except ValueError:
        raise Unreadable(f"target {text} has no number")


def read_listed(path, config):
    """{target: row} of the configuration's listed misses. Rows whose key holds a colon are
    sign-off's own, and rows of other configurations are left to their own checks."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            if ":" in key or not key.startswith(f"{config}."):
                continue
            name = key[len(config) + 1:]
            if name not in KNOWN:
                raise Unreadable(f"{path}:{number}: {key} names no known target")
            match = ROW.match(reason.strip())
            if not match:
                raise Unreadable(f"{path}:{number}: {key} is not in the form "
                                 "'figure F UNIT, target T UNIT, best B UNIT in layout run N, cause TEXT'")
            if match["unit"] != KNOWN[name][1]:
                raise Unreadable(f"{path}:{number}: {key} is given in {match['unit']}, not {KNOWN[name][1]}")
            if name in listed:
                raise Unreadable(f"{path}:{number}: {key} is listed twice")
            listed[name] = dict(figure=float(match["figure"]), target=float(match["target"]),
                                best=float(match["best"]), run=int(match["run"]), cause=match["cause"], line=number)
    return listed


def judge(config, figures, targets, pending, owned):
    """(passed, text) for each target. A missed target passes only when listed with the figure
    measured now, and a listed row fails once its target is met or no longer judged."""
    listed = read_listed(pending, config)
    results = []
    for name in sorted(set(listed) & set(owned) - set(targets)):
        results.append((False, f"STALE target {config} {KNOWN[name][0]}: the row {config}.{name} in {pending} "
                               "names a target that this check is not given"))
    for name, target in targets.items():
        label, unit, rule = KNOWN[name]
        if name not in figures:
            raise Unreadable(f"no figure for target {name}")
        value = figures[name]
        met = value <= target + 1e-9 if rule == "at most" else value < target
        row = listed.pop(name, None)
        figure = f"{value:.3f} {unit}"
        if met and row is None:
            results.append((True, f"ok   target {config} {label}: {figure}, target {target:.2f} {unit}"))
        elif met:
            results.append((False, f"STALE target {config} {label}: {figure} meets the target {target:.2f} {unit}, "
                                   f"so the row {config}.{name} in {pending} must go"))
        elif row is None:
            results.append((False, f"MISS target {config} {label}: {figure}, target {target:.2f} {unit}, "
                                   f"and {pending} lists no row {config}.{name}"))
        elif abs(row["target"] - target) > TOLERANCE:
            results.append((False, f"MISS target {config} {label}: the row {config}.{name} gives the target "
                                   f"{row['target']:.2f} {unit}, the check {target:.2f} {unit}"))
        elif abs(row["figure"] - value) > TOLERANCE:
            results.append((False, f"MISS target {config} {label}: {figure} measured, the row {config}.{name} "
                                   f"gives {row['figure']:.3f} {unit}"))
        else:
            results.append((True, f"LISTED MISS target {config} {label}: {figure}, target {target:.2f} {unit}, "
                                  f"best {row['best']:.3f} {unit} in layout run {row['run']}, cause {row['cause']}"))
    return results
