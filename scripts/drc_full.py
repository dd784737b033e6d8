#!/usr/bin/env python3
"""Whole-die DRC with the flow's KLayout deck, window by window.

Sign-off runs the kit's DRC deck on a drawn fifth of the die's 10 um windows.
This script runs the flow's own deck (platforms/asap7/drc/asap7.lydrc, run-time
copy in the output folder, flat mode, one thread per window) on every window of
the die, each clipped with a halo, and counts a marker in the window that holds
the centre of its box, so that a marker in a halo is counted once, by its own
window.

Rules whose reach exceeds the halo are left out (WINDOW_EXCLUDED, printed on
every run): ACTIVE.LUP.1 looks 30 um for a tap.

It passes when every window ran, every report was read, and every rule with a
marker on the whole die is one that the sign-off record run counted as a stock
block's rule (that run's drc check passed, and its markers file names those
rules), or is named with its reason in the --accept file. Any missing file,
failed run or unread item fails.

    drc_full.py --gds build/flow/final.gds --out build/drc_full \
                --stock build/signoff/pea_tile [--accept FILE] [--jobs 6] \
                [--window 5,6] [--inject]

--window limits the run to the named windows (column,row; repeatable).
--inject adds a 10 nm wide M3 shape at the centre of each window run: the
negative test, which must fail.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb
import klayout.rdb as krdb

WINDOW_UM = 10.0
HALO_UM = 1.0
M3 = (30, 0)
# Rules whose reach exceeds the halo, left out of the window deck: in a clip they mark what the
# whole die does not break
WINDOW_EXCLUDED = {
    "ACTIVE.LUP.1": "its reach is 30 um, beyond the 1 um halo, so that every window whose clip "
                    "holds no tap is marked whole",
}


def fail(message):
    print(f"DRC FULL FAIL: {message}")
    sys.exit(1)


def flow_deck(out_dir):
    """Run-time copy of the flow's deck in flat mode, single thread."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    source = os.path.join(flow_home, "platforms", "asap7", "drc", "asap7.lydrc")
    if not os.path.isfile(source):
        fail(f"no deck at {source}")
    with open(source, encoding="utf-8") as handle:
        lines = handle.read().replace("\r", "").split("\n")
    changed = 0
    excluded = {rule: 0 for rule in WINDOW_EXCLUDED}
    kept = []
    for line in lines:
        # tiles, deep and threads set the engine's mode, not a rule
        if re.fullmatch(r"\s*(tiles\(.*\)|tile_borders\(.*\)|deep|threads\(.*\))\s*", line):
            kept.append("# flat mode: " + line)
            changed += 1
            continue
        rule = next((r for r in WINDOW_EXCLUDED if f'.output("{r}"' in line), None)
        if rule:
            kept.append("# beyond the halo: " + line)
            excluded[rule] += 1
        else:
            kept.append(line)
    if changed != 4:
        fail(f"expected 4 mode lines in {source}, found {changed}")
    for rule, count in excluded.items():
        if count == 0:
            fail(f"the deck has no line for {rule}")
    deck = os.path.join(out_dir, "deck.lydrc")
    with open(deck, "w", encoding="utf-8") as handle:
        handle.write("\n".join(kept))
    return deck


def stock_rules(stock_dir):
    """Rules that the sign-off record run counted as a stock block's."""
    report = os.path.join(stock_dir, "report.json")
    markers = os.path.join(stock_dir, "drc", "violations.txt")
    for path in (report, markers):
        if not os.path.isfile(path):
            fail(f"no {path}")
    with open(report, encoding="utf-8") as handle:
        data = json.load(handle)
    checks = data.get("checks")
    drc = None
    if isinstance(checks, dict):
        drc = checks.get("drc")
    elif isinstance(checks, list):
        drc = next((c for c in checks if c.get("name") == "drc"), None)
    if drc is None:
        fail(f"{report} has no drc check")
    if drc.get("status") != "pass":
        fail(f"the drc check in {report} is {drc.get('status')}, so its markers are not all stock")
    rules = set()
    with open(markers, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{markers}:{number}: unread line")
            rules.add(fields[0])
    return rules


def accepted_rules(path):
    """Rules beyond the record run's sample with a written reason: RULE | reason, one a line."""
    accepted = {}
    if path is None:
        return accepted
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            rule, bar, reason = text.partition("|")
            if not bar or not rule.strip() or not reason.strip():
                fail(f"{path}:{number}: unread line")
            accepted[rule.strip()] = reason.strip()
    return accepted


def clip_windows(gds, out_dir, windows, inject):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(round(die.width() / WINDOW_UM, 6))
    rows = math.ceil(round(die.height() / WINDOW_UM, 6))
    if windows is None:
        windows = [(c, r) for r in range(rows) for c in range(columns)]
    jobs = []
    for column, row in windows:
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"window {column},{row} is outside the die's {columns} x {rows}")
        core = kdb.DBox(die.left + column * WINDOW_UM, die.bottom + row * WINDOW_UM,
                        min(die.left + (column + 1) * WINDOW_UM, die.right),
                        min(die.bottom + (row + 1) * WINDOW_UM, die.top))
        clip = core.enlarged(HALO_UM, HALO_UM) & die
        index = layout.clip(top.cell_index(), clip.to_itype(layout.dbu))
        part = kdb.Layout()
        part.dbu = layout.dbu
        cell = part.create_cell(top.name)
        cell.copy_tree(layout.cell(index))
        cell.flatten(True)
        layout.prune_cell(index, -1)
        if inject:
            centre = core.center()
            shape = kdb.DBox(centre.x - 0.005, centre.y - 0.5, centre.x + 0.005, centre.y + 0.5)
            cell.shapes(part.layer(*M3)).insert(shape)
        name = f"w{column:02d}_{row:02d}"
        path = os.path.join(out_dir, name + ".gds")
        part.write(path)
        jobs.append((name, path, core))
    return jobs, columns * rows


def run_window(deck, out_dir, job):
    name, path, _ = job
    report = os.path.join(out_dir, name + ".lyrdb")
    log = os.path.join(out_dir, name + ".log")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w", encoding="utf-8") as handle:
        status = subprocess.run(
            ["klayout", "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
            stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
    return name, status, report


def rule_name(category):
    """The category's name, or for a blank name (the deck writes M1.S.2 so) its description's."""
    name = category.name().strip()
    if not name:
        name = category.description.split(" : ")[0].strip()
    # a missing comma in the deck joins name and description: "LIG.LISD.S.7LIG.LISD.S.7 : ..."
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not name:
        fail(f"a category with neither name nor description: {category.path()}")
    return name


def read_markers(report, core):
    """Markers per rule whose box centre lies in the window's core."""
    database = krdb.ReportDatabase("")
    database.load(report)
    counts = {}
    for item in database.each_item():
        category = rule_name(database.category_by_id(item.category_id()))
        centre = None
        for value in item.each_value():
            for kind, getter in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                                 ("is_edge", "edge"), ("is_box", "box")):
                if getattr(value, kind)():
                    centre = getattr(value, getter)().bbox().center()
                    break
            if centre is not None:
                break
        if centre is None:
            fail(f"{report}: an item of {category} has no geometry")
        inside = (core.left <= centre.x < core.right) and (core.bottom <= centre.y < core.top)
        if inside:
            counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stock", required=True, help="folder of the sign-off record run")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--window", action="append", default=None, help="column,row")
    parser.add_argument("--inject", action="store_true")
    parser.add_argument("--accept", help="file of rules beyond the record run's sample, with reasons")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no {args.gds}")
    # KLayout resolves a relative report path against the deck's folder
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    stock = stock_rules(args.stock)
    accepted = accepted_rules(args.accept)
    deck = flow_deck(args.out)
    windows = None
    if args.window:
        windows = [tuple(int(v) for v in w.split(",")) for w in args.window]
    jobs, total = clip_windows(args.gds, args.out, windows, args.inject)
    print(f"deck: {deck} (flow deck, flat mode); {len(jobs)} of {total} windows of "
          f"{WINDOW_UM:g} um, halo {HALO_UM:g} um; {args.jobs} at a time")
    sys.stdout.flush()

    cores = {name: core for name, _, core in jobs}
    totals = {}
    windows_with = {}
    failed = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, status, report in pool.map(lambda j: run_window(deck, args.out, j), jobs):
            if status != 0 or not os.path.isfile(report):
                failed.append(name)
                continue
            for rule, count in read_markers(report, cores[name]).items():
                totals[rule] = totals.get(rule, 0) + count
                windows_with.setdefault(rule, []).append(name)
    if failed:
        fail(f"{len(failed)} windows did not run: {' '.join(failed[:10])}")

    def kind(rule):
        if rule in stock:
            return "stock"
        return "accepted" if rule in accepted else "BEYOND STOCK"

    beyond = sorted(rule for rule in totals if kind(rule) == "BEYOND STOCK")
    with open(os.path.join(args.out, "rules.txt"), "w", encoding="utf-8") as handle:
        for rule in sorted(totals):
            handle.write(f"{rule} {totals[rule]} {len(windows_with[rule])} {kind(rule)}\n")
    print(f"markers: {sum(totals.values())} in {len(totals)} rules over {len(jobs)} windows; "
          f"stock rules from the sign-off record run: {len(stock)}")
    for rule in sorted(totals):
        print(f"  {rule:22s} {totals[rule]:7d} markers in {len(windows_with[rule]):3d} windows  {kind(rule)}")
    for rule in sorted(r for r in totals if kind(r) == "accepted"):
        print(f"  accepted {rule}: {accepted[rule]}")
    for rule in sorted(set(accepted) - set(totals)):
        print(f"  note: {rule} is accepted but has no marker")
    for rule, reason in WINDOW_EXCLUDED.items():
        print(f"  not run: {rule}, since {reason}")
    if beyond:
        for rule in beyond:
            print(f"  {rule}: windows {' '.join(windows_with[rule][:8])}")
        fail(f"{len(beyond)} rules beyond a stock block's: {' '.join(beyond)}")
    print(f"DRC FULL PASS: {len(jobs)} of {total} windows, no rule beyond a stock block's "
          f"({len(WINDOW_EXCLUDED)} rule not run)")

if __name__ == "__main__":
    main()
