#!/usr/bin/env python3
"""Break a sign-off power run down by cell class and by unit, and rebuild its total."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01

CLASSES = ("assumed", "hardened blocks", "macro clock pins", "flops", "clock gates", "clock buffers",
           "other logic", "physical only")
CELL_CLASSES = ((re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)"), "flops"), (re.compile(r"ICG"), "clock gates"),
                (re.compile(r"(DECAP|FILLER|TAPCELL)"), "physical only"))
CLOCK_NAME = re.compile(r"(clkbuf_|clkload|trunk)|.*(_clock_root|_tap|_feed)$")
CLOCK_RULE = ("Clock buffers are the cells named clkbuf_*, clkload*, trunk* (trunk, "
              "trunk_step, trunk_sequencer), *_clock_root, *_tap and *_feed. Clock gates "
              "are ICG* cells, flops are DFF*, SDF*, DHL*, DLL* and ASYNC* cells.")
FLAT = "(top level and flattened)"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


# Sign-off configuration, with its include
def macro_power(config, read):
    merged = {}
    while config:
        try:
            with open(config, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {config}: {error}")
        read.append(config)
        for cell, mw in data.get("power", {}).get("macro_mw", {}).items():
            merged.setdefault(cell, float(mw))
        config = data.get("include")
    return merged


def unit_of(name):
    parts = name.split(".")[:-1]
    if not parts:
        return FLAT, FLAT
    parts = parts[:2]
    collapsed = [re.sub(r"\[\d+\]", "[N]", re.sub(r"(?<=[a-z])\d+$", "N", part)) for part in parts]
    return ".".join(collapsed), ".".join(parts)


def read_instances(path, macros, blocks, runs):
    totals = defaultdict(lambda: defaultdict(float))
    units = defaultdict(lambda: defaultdict(float))
    members = defaultdict(set)
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        lines = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[index[0]], fields[index[1]]
                internal, switching, leakage, total = (float(fields[i]) * 1e3 for i in index[2:])
            except (IndexError, ValueError):
                fail(f"{path} line {number} cannot be parsed: {line.rstrip()!r}")
            if not name or not cell or abs(internal + switching + leakage - total) > 1e-6:
                fail(f"{path} line {number} cannot be parsed: {line.rstrip()!r}")
            lines += 1

            kind = next((kind for pattern, kind in CELL_CLASSES if pattern.match(cell)), "other logic")
            if cell in blocks or cell in macros:
                kind = "hardened blocks" if cell in blocks else "macro clock pins"
            elif kind == "other logic" and CLOCK_NAME.match(name.split(".")[-1]):
                kind = "clock buffers"
            assumed = macros.get(cell, 0.0)

            if kind == "physical only":
                unit, instance = kind, kind
            elif kind == "hardened blocks":
                unit, instance = re.sub(r"\d+$", "N", name), name
            else:
                unit, instance = unit_of(name)
            members[unit].add(instance)
            for table, key in ((totals, kind), (units, unit)):
                row = table[key]
                for key, value in (("cells", 1), (kind, internal + switching), ("leakage", leakage),
                                   ("assumed", assumed), ("count " + cell, 1), ("internal", internal),
                                   ("switching", switching), ("flop count", kind == "flops")):
                    row[key] += value
    if not lines:
        fail(f"{path} has no instances")
    for cell in {key[6:] for row in totals.values() for key in row if key.startswith("count ")} - set(macros):
        if os.path.exists(os.path.join(runs, cell, "report.json")):
            fail(f"{cell} has a run of its own but no power.macro_mw, so its power cannot be told")
    return totals, units, members


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in cells[1:]:
        text.append("  ".join(v.ljust(w) if i == 0 else v.rjust(w)
                              for i, (v, w) in enumerate(zip(row, widths))))
    return "\n".join(text + [rule, ""])


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder of one level, e.g. build/signoff/emt_part")
    parser.add_argument("--config", help="sign-off configuration (default signoff/<level>.toml)")
    parser.add_argument("--out", help="write the tables here instead of stdout")
    parser.add_argument("--tsv", help="write the by-unit table here as TSV")
    args = parser.parse_args()

    level = os.path.basename(os.path.normpath(args.run))
    read = []
    macros = macro_power(args.config or os.path.join("signoff", f"{level}.toml"), read)

    report_path = os.path.join(args.run, "report.json")
    report = load_json(report_path)
    read.append(report_path)
    power = figure(report, "power_mw", report_path)

    # Hardened blocks: their own runs sit beside this one
    blocks = {}
    runs = os.path.dirname(os.path.normpath(args.run))
    for cell in sorted(macros):
        block_report = os.path.join(runs, cell, "report.json")
        if cell != level and os.path.exists(block_report):
            blocks[cell] = figure(load_json(block_report), "power_mw", block_report)
            read.append(block_report)

    tsv_path = os.path.join(args.run, "power", "instances.tsv")
    totals, units, members = read_instances(tsv_path, macros, blocks, runs)
    read.append(tsv_path)

    # Rebuild the report's figures
    whole = defaultdict(float)
    for row in totals.values():
        for key in ("internal", "switching", "leakage", "assumed"):
            whole[key] += row[key]
    rebuilt = whole["internal"] + whole["switching"] + whole["leakage"] + whole["assumed"]
    for key, value in (("internal_power_mw", whole["internal"]), ("switching_power_mw", whole["switching"]),
                       ("leakage_power_mw", whole["leakage"]), ("power_mw", rebuilt)):
        if abs(value - figure(report, key, report_path)) > TOLERANCE_MW:
            fail(f"{key} rebuilt as {value:.4f} mW, {report_path} gives {figure(report, key, report_path):.4f} mW")

    counts = {cell: int(sum(row["count " + cell] for row in totals.values())) for cell in sorted(macros)}
    counts = {cell: count for cell, count in counts.items() if count}
    out = ["Read " + ", ".join(f"``{path}``" for path in read) + ".\n", CLOCK_RULE + "\n"]

    rows = []
    for cell, count in counts.items():
        rows.append([f"assumed, {cell} ({macros[cell]:g} mW each)", count, mw(macros[cell] * count), "",
                     mw(macros[cell] * count)])
    for kind in CLASSES[2:]:
        row = totals.get(kind)
        if row:
            rows.append([kind, int(row["cells"]), mw(row[kind]), mw(row["leakage"]), mw(row[kind] + row["leakage"])])
    rows.append(["total", "", mw(rebuilt - whole["leakage"]), mw(whole["leakage"]), mw(rebuilt)])
    out.append(f"{level} by class (mW)\n")
    out.append(table(["class", "cells", "dynamic", "leakage", "total"], rows))
    groups = ("clock", "sequential", "combinational", "macro")
    out.append("The report's own groups are " + ", ".join(
        f"{group} {figure(report, group + '_power_mw', report_path):.3f}" for group in groups) + " mW.\n")

    header = ["unit", "copies", "cells", "assumed", "macro clock pins", "flops", "flops mW",
              "clock gates", "clock buffers", "other logic", "leakage", "total"]
    rows = []
    for unit in sorted(units, key=lambda name: (name in (FLAT, "physical only"), name)):
        row = units[unit]
        total = sum(row[key] for key in CLASSES) + row["leakage"]
        copies = len(members[unit]) if unit not in (FLAT, "physical only") else ""
        rows.append([unit, copies, int(row["cells"]), mw(row["assumed"]),
                     mw(row["macro clock pins"]), int(row["flop count"]), mw(row["flops"]), mw(row["clock gates"]),
                     mw(row["clock buffers"]), mw(row["other logic"]), mw(row["leakage"]), mw(total)])
    out.append(f"{level} by unit (mW, copies summed)\n")
    out.append(table(header, rows))
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("\t".join(header) + "\n")
            handle.writelines("\t".join(str(value) for value in row) + "\n" for row in rows)

    own = whole["internal"] + whole["switching"] + whole["leakage"]
    parts = [f"{own:.3f} mW of the level's own cells"]
    parts += [f"{count} x {macros[cell]:g} mW for {cell}" for cell, count in counts.items()]
    out.append(f"{level}: {' + '.join(parts)} = {rebuilt:.3f} mW, the report's power_mw {power:.3f} mW.\n")
    for cell, run_mw in blocks.items():
        out.append(f"The configuration counts {cell} at {macros[cell]:g} mW and its own run gives {run_mw:.3f} mW, "
                   f"so the {counts.get(cell, 0)} copies at their own run's power would add "
                   f"{counts.get(cell, 0) * (run_mw - macros[cell]):+.3f} mW.\n")

    with open(args.out, "w") if args.out else sys.stdout as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
