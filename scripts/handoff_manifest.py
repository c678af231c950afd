#!/usr/bin/env python3
"""Gather the IR reports into the hand-off, check every view against the final database, and write the manifest."""

import hashlib
import json
import os
import shutil
import subprocess
import sys

LEVELS = ("emt_part", "emt_pool")
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")
NETS = ("VDD", "VSS")

# Share of the 3% IR limit at 1.25 times workload power, as drop at workload power
IR_SHARE = {"emt_part": 0.6, "emt_pool": 1.8}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    sys.exit(f"handoff: {message}")


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        fail("not in a git checkout, so the manifest can't name its commit")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with uncommitted changes" if changed else "")


def ir_report(run, level, net):
    """Verdict text of sign-off's ir item for one net, from the run's report."""
    report_path = os.path.join(run, "report.json")
    if not os.path.exists(report_path):
        fail(f"no sign-off report {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    ir = checks.get("ir") if isinstance(checks, dict) else None
    if not ir or ir.get("status") not in ("pass", "fail", "open"):
        fail(f"{report_path}: no judged ir check")
    for item in ir.get("items", []):
        if item.get("name") == f"drop/{net}":
            return report, ir["status"], item["status"], item["text"]
    fail(f"{report_path}: no drop/{net} item")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_manifest.py HANDOFF FLOW_BUILD SIGNOFF_BUILD CHECK_BUILD")
    handoff, flow_build, signoff_build, check_build = sys.argv[1:5]
    rows = []

    def add(path, source, run):
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        rows.append((os.path.relpath(path, handoff), os.path.getsize(path), sha256(path), source, run))

    for level in LEVELS:
        final = os.path.join(flow_build, level, "final")
        abstract = os.path.join(flow_build, level, "abstract")
        out = os.path.join(handoff, level)
        database = os.path.join(final, f"{level}.odb")
        if not os.path.exists(database):
            fail(f"no final database {database}")
        built = os.path.getmtime(database)
        final_def = os.path.join(final, f"{level}.def")
        final_def_sha = sha256(final_def)

        # Copies of the final views must equal them
        copies = [f"{level}.gds", f"{level}.v"] + [f"{level}_{corner}.spef" for corner in CORNERS]
        for name in copies:
            source = os.path.join(final, name)
            if not os.path.exists(source):
                fail(f"no final view {source}")
            if not os.path.exists(os.path.join(out, name)) or sha256(os.path.join(out, name)) != sha256(source):
                fail(f"{out}/{name} differs from {source}")
            add(os.path.join(out, name), source, "layout flow with its ECO round")

        # Views written from the final database must not predate it
        written = [(f"{level}.lef", abstract, "abstract"), ] + \
            [(f"{level}_{corner}.lib", abstract, "abstract") for corner in CORNERS] + \
            [(f"{level}_{mode}.sdc", database, "constraints written on the final layout") for mode in MODES]
        if level == "emt_pool":
            written.append((f"{level}_pins.txt", final_def, "scripts/pin_order.py"))
        for name, source, run in written:
            path = os.path.join(out, name)
            if not os.path.exists(path):
                fail(f"{path} is missing")
            if os.path.getmtime(path) < built:
                fail(f"{path} is older than the final database {database}")
            add(path, source if source != abstract else os.path.join(abstract, name), run)

        # IR reports as sign-off wrote them, func from the whole run and shift from its variant
        ir_out = os.path.join(out, "ir")
        os.makedirs(ir_out, exist_ok=True)
        summary = []
        for mode, run in (("func", os.path.join(signoff_build, level)),
                          ("shift", os.path.join(check_build, f"shift-ir-{level}"))):
            for net in NETS:
                report, check_status, status, text = ir_report(run, level, net)
                read_def = [sha for path, sha in report.get("inputs", {}).items() if path.endswith(f"{level}.def")]
                if read_def != [final_def_sha]:
                    fail(f"{run} read another layout than {final_def}")
                for suffix in ("log", "voltage.csv"):
                    source = os.path.join(run, "ir", f"{net}.{suffix}")
                    if not os.path.exists(source):
                        fail(f"no IR report {source}")
                    target = os.path.join(ir_out, f"{level}_{mode}_{net}.{suffix}")
                    shutil.copyfile(source, target)
                    add(target, source, f"sign-off's ir check, {run}")
                power = report["figures"].get("power_mw")
                summary.append(f"{mode}\t{net}\t{status}\t{check_status}\t{power:.2f}\t{text}")
        summary_path = os.path.join(ir_out, f"{level}_ir_summary.txt")
        with open(summary_path, "w") as handle:
            handle.write(f"# Generated by scripts/handoff_manifest.py from sign-off's reports; do not edit.\n")
            handle.write("# Static IR drop at the power of the bench workload (func: the workload run, shift: the\n")
            handle.write("# shift_power run with every chain toggling). The 3% limit at 1.25 times that power is\n")
            handle.write(f"# 2.4% at it, of which {IR_SHARE[level]}% is this level's share (doc/spec.rst).\n")
            handle.write("# A net's current file (NET.current.csv) stays in the sign-off run's ir folder.\n")
            handle.write("mode\tnet\titem\tcheck\tpower_mw\tresult\n")
            handle.write("\n".join(summary) + "\n")
        add(summary_path, "sign-off reports", "scripts/handoff_manifest.py")

    # The integration notes, as committed
    notes = os.path.join(handoff, "INTEGRATION.rst")
    if not os.path.exists(notes) or sha256(notes) != sha256(os.path.join("doc", "integration.rst")):
        fail(f"{notes} differs from doc/integration.rst")
    add(notes, "doc/integration.rst", "integration notes")

    manifest = os.path.join(handoff, "MANIFEST.tsv")
    with open(manifest, "w") as handle:
        handle.write("# Generated by scripts/handoff_manifest.py; do not edit.\n")
        handle.write(f"# Commit: {commit()}\n")
        handle.write("file\tbytes\tsha256\tsource\trun\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"handoff: {len(rows)} files checked and listed in {manifest}")


if __name__ == "__main__":
    main()
