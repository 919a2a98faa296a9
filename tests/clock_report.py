#!/usr/bin/env python3
"""Clock tree report of hearnet against the specification's clock targets."""

import argparse
import fnmatch
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import targets as design_targets  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Ports with a budget in each mode, and the register pins that carry it. In shift the scan flops
# take SCD, so functional D inputs carry no timed path there.
PORT_RULES = {
    "func": (("sb_*", "coef_*", "ring_*"), {"D", "Q"}),
    "shift": (("rst_*", "sb_*", "coef_*", "ring_*", "scan_in*", "scan_out*"), {"SCD", "Q"}),
}


class Unmeasurable(Exception):
    pass


def read_records(path):
    arrivals = []
    ports = []
    interfaces = []
    means = []
    slacks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "arrival" and len(fields) == 9:
                scene, clock, tree, levels, cell, early, late, pin = fields[1:]
                mode, _, corner = scene.partition("_")
                if mode not in MODES or corner not in CORNERS:
                    raise Unmeasurable(f"{path}:{number}: unknown scene {scene}")
                try:
                    late = float(late)
                except ValueError:
                    raise Unmeasurable(f"{path}:{number}: no arrival at {pin} in {scene}")
                arrivals.append(dict(mode=mode, corner=corner, clock=clock, tree=tree,
                                     levels=levels, kind=cell, late=late, pin=pin))
            elif kind == "port" and len(fields) == 4:
                ports.append(dict(port=fields[1], data=fields[2], pin=fields[3]))
            elif kind == "interface" and len(fields) == 3:
                interfaces.append(dict(sram=fields[1], pin=fields[2]))
            elif kind == "mean" and len(fields) == 4:
                means.append(dict(scene=fields[1], clock=fields[2], mean=number_of(fields[3], path, number)))
            elif kind == "slack" and len(fields) == 5 and fields[2] in ("input", "output") and fields[3] in ("max", "min"):
                slacks.append(dict(scene=fields[1], direction=fields[2], check=fields[3],
                                   slack=number_of(fields[4], path, number)))
            else:
                raise Unmeasurable(f"{path}:{number}: unreadable line: {line.strip()}")
    return arrivals, ports, interfaces, means, slacks


def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise Unmeasurable(f"{path}:{number}: {text} is no number")


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def measure(arrivals, ports, interfaces):
    """One row per mode, corner and clock or tree, with what the checks need."""
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            scene = [a for a in arrivals if a["mode"] == mode and a["corner"] == corner]
            if not scene:
                raise Unmeasurable(f"no arrivals in {mode} at the {corner} corner")
            clocks = sorted({a["clock"] for a in scene})
            for clock in clocks:
                sinks = [a for a in scene if a["clock"] == clock]
                groups = [(clock, sinks)]
                # One clock drives both trees in shift, so each tree gets its own row as well.
                trees = sorted({a["tree"] for a in sinks if a["kind"] in ("flop", "sram")})
                if len(trees) > 1:
                    groups += [(f"{clock} {tree} tree", [a for a in sinks if a["tree"] == tree])
                               for tree in trees]
                for name, members in groups:
                    rows.append(measure_group(mode, corner, clock, name, members, sinks,
                                              ports, interfaces))
    return rows


def measure_group(mode, corner, clock, name, members, clock_sinks, ports, interfaces):
    flops = {a["pin"]: a["late"] for a in members if a["kind"] == "flop"}
    srams = {a["pin"]: a["late"] for a in members if a["kind"] == "sram"}
    if not flops:
        raise Unmeasurable(f"{name} reaches no flop in {mode} at the {corner} corner")
    trees = {a["tree"] for a in members if a["kind"] in ("flop", "sram")}
    if "none" in trees:
        raise Unmeasurable(f"{name}: a register hangs from neither clock mux in {mode}")
    bare = [a["pin"] for a in members if a["kind"] in ("flop", "sram") and a["levels"] == "0"]
    if bare:
        raise Unmeasurable(f"{name} has no clock tree: {len(bare)} clock pins hang straight from "
                           f"the clock mux, such as {bare[0]}")
    row = dict(mode=mode, corner=corner, clock=clock, name=name, tree=trees.pop() if len(trees) == 1 else None,
               flops=len(flops), flop_spread=spread(list(flops.values())), srams=len(srams))
    sinks = list(flops.values()) + list(srams.values())
    row["insertion"] = max(sinks)
    row["skew"] = max(sinks) - min(sinks)
    if srams:
        row["sram_spread"] = spread(list(srams.values()))

    # SRAM advance over the mean of its own interface registers
    advances = []
    for pin, arrival in srams.items():
        sram = pin.rsplit("/", 1)[0]
        own = [flops[i["pin"]] for i in interfaces if i["sram"] == sram and i["pin"] in flops]
        if not own:
            raise Unmeasurable(f"SRAM {sram} has no interface register on {name}")
        advances.append(statistics.fmean(own) - arrival)
    if advances:
        row["advance"] = spread(advances)

    # Port registers against the mean of the whole clock, SRAMs left out
    clock_flops = [a["late"] for a in clock_sinks if a["kind"] == "flop"]
    mean = statistics.fmean(clock_flops)
    patterns, data_pins = PORT_RULES[mode]
    offsets = {}
    for item in ports:
        if item["data"] in data_pins and item["pin"] in flops and \
                any(fnmatch.fnmatchcase(item["port"], pattern) for pattern in patterns):
            offsets[item["pin"]] = (flops[item["pin"]] - mean, item["port"])
    row["clock_mean"] = mean
    row["ports"] = len(offsets)
    if offsets:
        row["port_worst"] = max(offsets.items(), key=lambda entry: abs(entry[1][0]))
    return row


def checks(rows, limits):
    """(passed, text) for each target of the specification."""
    results = []

    def check(value, limit, text):
        results.append((value <= limit + 1e-9, f"{text}: {value:.3f} ns, limit {limit:.3f} ns"))

    def row_of(mode, corner, name):
        found = [r for r in rows if r["mode"] == mode and r["corner"] == corner and r["name"] == name]
        if not found:
            raise Unmeasurable(f"no {name} in {mode} at the {corner} corner")
        return found[0]

    line = row_of("func", "slow", "clk_line")
    figures = dict(line_insertion=line["insertion"], line_skew=line["skew"])
    check(line["insertion"], limits.line_insertion, "clk_line insertion, func slow")
    check(line["skew"], limits.line_skew, "clk_line skew with SRAMs, func slow")
    for corner in CORNERS:
        ring = row_of("func", corner, "clk_ring")
        check(ring["skew"], limits.ring_skew, f"clk_ring skew, func {corner}")
        line = row_of("func", corner, "clk_line")
        check(abs(ring["flop_spread"][1] - line["flop_spread"][1]), limits.tree_match,
              f"clk_ring mean insertion against clk_line, func {corner}")

        # Both trees hang from clk_scan in shift
        trees = {r["tree"]: r for r in rows if r["mode"] == "shift" and r["corner"] == corner
                 and r["name"].endswith(" tree")}
        if set(trees) != {"line", "ring"}:
            raise Unmeasurable(f"shift at the {corner} corner: trees found {sorted(trees)}, not line and ring")
        check(abs(trees["ring"]["flop_spread"][1] - trees["line"]["flop_spread"][1]), limits.tree_match,
              f"ring tree mean insertion against line tree, shift {corner}")

    for row in rows:
        if row["name"] != row["clock"]:
            continue
        if not row["ports"]:
            raise Unmeasurable(f"{row['clock']} has no port register in {row['mode']}")
        pin, (offset, port) = row["port_worst"]
        check(abs(offset), limits.port_offset,
              f"{row['clock']} port register {pin} ({port}) from the mean, {row['mode']} {row['corner']}")
    return results, figures


def sign_off_figures(means, slacks):
    """Mean arrivals and worst port slacks, one line each, for the views' summary to compare."""
    lines = []
    for item in means:
        lines.append(f"  mean arrival {item['clock']:9s} {item['scene']:11s} {item['mean']:7.3f}")
    for item in slacks:
        check = "setup" if item["check"] == "max" else "hold"
        lines.append(f"  worst {item['direction']:6s} {check:5s} slack {item['scene']:11s} {item['slack']:7.3f}")
    return "\n".join(lines)


def table(rows):
    lines = []
    head = ("mode", "corner", "clock or tree", "flops", "min", "mean", "max", "skew",
            "SRAMs", "min", "mean", "max", "all skew", "advance", "ports", "worst")
    widths = (6, 6, 20, 6, 7, 7, 7, 7, 6, 7, 7, 7, 8, 15, 6, 7)
    lines.append(" ".join(f"{h:>{w}}" if i > 2 else f"{h:<{w}}" for i, (h, w) in enumerate(zip(head, widths))))
    for row in rows:
        sram = row.get("sram_spread")
        advance = row.get("advance")
        worst = row.get("port_worst")
        flops = row["flop_spread"]
        cells = [row["mode"], row["corner"], row["name"], str(row["flops"]),
                 *(f"{v:.3f}" for v in flops), f"{flops[2] - flops[0]:.3f}", str(row["srams"]),
                 *((f"{v:.3f}" for v in sram) if sram else ("-", "-", "-")), f"{row['skew']:.3f}",
                 f"{advance[0]:.2f}/{advance[1]:.2f}/{advance[2]:.2f}" if advance else "-",
                 str(row["ports"]) if row["name"] == row["clock"] else "-",
                 f"{worst[1][0]:+.3f}" if worst and row["name"] == row["clock"] else "-"]
        lines.append(" ".join(f"{c:>{w}}" if i > 2 else f"{c:<{w}}" for i, (c, w) in enumerate(zip(cells, widths))))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="arrival records written by clock_report.tcl")
    parser.add_argument("--line-insertion", type=float, default=3.0)
    parser.add_argument("--line-skew", type=float, default=0.6)
    parser.add_argument("--ring-skew", type=float, default=0.8)
    parser.add_argument("--tree-match", type=float, default=0.3)
    parser.add_argument("--port-offset", type=float, default=0.5)
    parser.add_argument("--config", help="configuration whose design targets are judged")
    parser.add_argument("--target", action="append", default=[], metavar="NAME=VALUE",
                        help="a design target of the configuration: line_insertion or line_skew, in ns")
    parser.add_argument("--pending", help="list of open items, whose rows CONFIG.NAME list missed targets")
    limits = parser.parse_args()

    try:
        targets = dict(design_targets.parse_target(text) for text in limits.target)
        if targets and not (limits.config and limits.pending):
            raise Unmeasurable("a design target needs --config and --pending")
        arrivals, ports, interfaces, means, slacks = read_records(limits.arrivals)
        rows = measure(arrivals, ports, interfaces)
        results, figures = checks(rows, limits)
        if limits.config:
            judged = design_targets.judge(limits.config, figures, targets, limits.pending,
                                          ("line_insertion", "line_skew"))
        else:
            judged = []
    except (OSError, Unmeasurable, design_targets.Unreadable) as error:
        print(f"clock report: cannot measure: {error}")
        return 2

    print("Late arrival of the rising clock edge in ns, derates included. The first skew is over the flops,")
    print("the second over flops and SRAM clock pins, which the clk_line limits and insertion take in.")
    print("Advance is the mean arrival at an SRAM's interface flops less that at its clock pin (min/mean/max")
    print("over SRAMs), and worst is the port flop farthest from the mean arrival at its clock's flops.")
    print("Routed wires carry sign-off's capacitance: nominal extraction times 1.12 slow and 0.88 fast.")
    print()
    print(table(rows))
    print()
    if means or slacks:
        print("Mean arrival at the registers, sign-off's figure, and worst slack of any path from an input or")
        print("to an output, in ns:")
        print(sign_off_figures(means, slacks))
        print()
    print("Bars of the specification:")
    for passed, text in results:
        print(f"{'ok  ' if passed else 'MISS'} {text}")
    misses = sum(not passed for passed, _ in results)
    if limits.config:
        print()
        print(f"Design targets of {limits.config}, against the misses listed in {limits.pending}:")
        for passed, text in judged:
            print(text)
        if not judged:
            print("none given, and no row listed")
    failed = sum(not passed for passed, _ in judged)
    listed = sum(text.startswith("LISTED") for _, text in judged)
    met = sum(text.startswith("ok") or "meets the target" in text for _, text in judged)
    print()
    print(f"clock report: {len(results) - misses} of {len(results)} bars met"
          + (f", {met} of {len(targets)} design targets met and {listed} listed as missed"
             if limits.config else "")
          + (f", {failed} target rows failed" if failed else ""))
    return 1 if misses or failed else 0


if __name__ == "__main__":
    sys.exit(main())
