#!/usr/bin/env python3
import argparse
import collections
import os
import sys

from cell_census import END_CLASSES, LEVELS

CORNERS = ("ss", "ff")


class CensusError(Exception):
    pass


def tcl_words(text, path, number):
    """Split one line of a Tcl list into words; braces nest, backslashes are kept."""
    words = []
    index = 0
    while index < len(text):
        if text[index] == " ":
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise CensusError(f"{path}:{number}: unbalanced braces")
            words.append(text[start:index - 1])
        else:
            end = text.find(" ", index)
            end = len(text) if end < 0 else end
            words.append(text[index:end])
            index = end
    return words


def read_session(path, with_cells):
    if not os.path.isfile(path):
        raise CensusError(f"missing {path}")
    session = {"hold": {}, "from_inputs": set(), "cells": {}, "walks": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            # a backslash would be Tcl quoting that this reader does not undo
            if "\\" in line:
                raise CensusError(f"{path}:{number}: line not parsed")
            words = tcl_words(line, path, number)
            try:
                kind = words[0]
                if kind == "census":
                    session["period"] = float(words[2])
                elif kind == "hold":
                    session["hold"][words[1]] = float(words[2])
                    if words[3] == "1":
                        session["from_inputs"].add(words[1])
                elif kind == "cell":
                    ends = tcl_words(words[4], path, number)
                    session["cells"][words[1]] = (float(words[2]), words[3] != "0", ends)
                elif kind == "walk":
                    session["walks"][words[1]] = tcl_words(words[2], path, number)
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise CensusError(f"{path}:{number}: line not parsed")
    if "period" not in session or not session["hold"]:
        raise CensusError(f"{path}: no census line or no hold ends")
    if with_cells and not session["cells"]:
        raise CensusError(f"{path}: no hold cells")
    return session


def read_cells(path):
    if not os.path.isfile(path):
        raise CensusError(f"missing {path}")
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "stage", "end", "area_um2"]:
            raise CensusError(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[3] not in END_CLASSES:
                raise CensusError(f"{path}:{number}: line not parsed")
            try:
                cells[fields[0]] = (fields[2], fields[3], float(fields[4]))
            except ValueError:
                raise CensusError(f"{path}:{number}: line not parsed")
    if not cells:
        raise CensusError(f"{path}: no rows")
    return cells


def dry_run(margins, sessions, limit, cushion, candidates):
    """Hold cells that can go, largest FF delay first, while every end in a
    cell's fanout keeps its margin at both corners after all removals so far."""
    from_inputs = sessions["ss"]["from_inputs"] | sessions["ff"]["from_inputs"]

    def margin(pin):
        if "/" not in pin:
            return margins["output"]
        if pin in from_inputs:
            return margins["input"]
        return margins["end"]

    lost = {corner: collections.defaultdict(float) for corner in CORNERS}
    removed = []
    order = sorted(candidates, key=lambda name: (-sessions["ff"]["cells"][name][0], name))
    for name in order:
        ends = set(sessions["ss"]["cells"][name][2]) | set(sessions["ff"]["cells"][name][2])
        fits = bool(ends)
        for end in ends:
            for corner in CORNERS:
                delay = sessions[corner]["cells"][name][0]
                slack = sessions[corner]["hold"].get(end, limit)
                if lost[corner][end] + delay > slack - margin(end) - cushion:
                    fits = False
        if not fits:
            continue
        for end in ends:
            for corner in CORNERS:
                lost[corner][end] += sessions[corner]["cells"][name][0]
        removed.append(name)
    return removed


def main():
    parser = argparse.ArgumentParser(description="hold cells that no one-corner check at a stated margin needs, dry run")
    parser.add_argument("--tables", required=True)
    parser.add_argument("--period", type=int, default=943)
    parser.add_argument("--periods", type=int, nargs="+", default=[943, 980])
    parser.add_argument("--end-margin", type=float, default=8.0)
    parser.add_argument("--top-output-margin", type=float, default=19.0)
    parser.add_argument("--top-input-margin", type=float, default=10.0)
    parser.add_argument("--low-margin", type=float, default=4.0)
    parser.add_argument("--cushion", type=float, default=3.0)
    parser.add_argument("--limit", type=float, default=1000.0)
    arguments = parser.parse_args()
    tables = arguments.tables

    rows = ["level\tclass\thold_cells\tarea_um2\tremovable_stated\tarea_stated_um2\tremovable_low\tarea_low_um2"]
    worst = ["level\tperiod_ps\tcorner\tends\tworst_hold_ps\tworst_end"]
    notes = ["level\titem\tcount"]
    removable_lines = ["level\tmargins\tinstance\tstage\tend\tdelay_ss_ps\tdelay_ff_ps"]
    for level in LEVELS:
        cells = read_cells(os.path.join(tables, f"hold_cells_{level}.tsv"))
        for period in arguments.periods:
            for corner in CORNERS:
                session = read_session(os.path.join(tables, f"{level}_{corner}_{period}.txt"), period == arguments.period)
                if int(session["period"]) != period:
                    raise CensusError(f"{level}_{corner}_{period}.txt was timed at {session['period']} ps")
                pin, slack = min(session["hold"].items(), key=lambda item: item[1])
                worst.append(f"{level}\t{period}\t{corner}\t{len(session['hold'])}\t{slack:.2f}\t{pin}")
        sessions = {corner: read_session(os.path.join(tables, f"{level}_{corner}_{arguments.period}.txt"), True)
                    for corner in CORNERS}
        for corner in CORNERS:
            missing = cells.keys() - sessions[corner]["cells"].keys()
            if missing:
                raise CensusError(f"{level} at {corner}: {len(missing)} hold cells not timed, such as {min(missing)}")

        reached = set()
        for corner in CORNERS:
            for chain in sessions[corner]["walks"].values():
                reached.update(chain)
        port_drivers = {name for name in reached
                        if sessions["ss"]["cells"][name][1] or sessions["ff"]["cells"][name][1]}
        candidates = reached - port_drivers
        unreached = cells.keys() - reached
        ends_missing = set()
        for name in candidates:
            for end in sessions["ff"]["cells"][name][2]:
                if end not in sessions["ff"]["hold"] or end not in sessions["ss"]["hold"]:
                    ends_missing.add(end)
        notes.append(f"{level}\thold cells reached from an end\t{len(reached)}")
        notes.append(f"{level}\thold cells not reached\t{len(unreached)}")
        notes.append(f"{level}\thold cells driving a port, kept\t{len(port_drivers)}")
        notes.append(f"{level}\tfanout ends without a hold figure under {arguments.limit:.0f} ps\t{len(ends_missing)}")
        for name in sorted(unreached):
            notes.append(f"{level}\tnot reached: {name} ({cells[name][1]})\t1")

        stated = {"end": arguments.end_margin, "output": arguments.end_margin, "input": arguments.end_margin}
        if level == "top":
            stated = {"end": arguments.end_margin, "output": arguments.top_output_margin,
                      "input": arguments.top_input_margin}
        low = dict.fromkeys(("end", "output", "input"), arguments.low_margin)
        results = {}
        for label, margins in (("stated", stated), ("low", low)):
            results[label] = set(dry_run(margins, sessions, arguments.limit, arguments.cushion, candidates))
            for name in sorted(results[label]):
                removable_lines.append(f"{level}\t{label}\t{name}\t{cells[name][0]}\t{cells[name][1]}\t"
                                       f"{sessions['ss']['cells'][name][0]:.3f}\t{sessions['ff']['cells'][name][0]:.3f}")

        totals = [0, 0.0, 0, 0.0, 0, 0.0]
        for end_class in END_CLASSES:
            members = [name for name in cells if cells[name][1] == end_class]
            row = [len(members), sum(cells[name][2] for name in members)]
            for label in ("stated", "low"):
                chosen = [name for name in members if name in results[label]]
                row += [len(chosen), sum(cells[name][2] for name in chosen)]
            totals = [total + value for total, value in zip(totals, row)]
            rows.append(f"{level}\t{end_class}\t{row[0]}\t{row[1]:.2f}\t{row[2]}\t{row[3]:.2f}\t{row[4]}\t{row[5]:.2f}")
        rows.append(f"{level}\tall\t{totals[0]}\t{totals[1]:.2f}\t{totals[2]}\t{totals[3]:.2f}\t{totals[4]}\t{totals[5]:.2f}")
        print(f"{level}: {totals[0]} hold cells, {totals[2]} removable at the stated margins, "
              f"{totals[4]} at {arguments.low_margin:g} ps; {len(unreached)} not reached from an end")

    for name, lines in (("removable.tsv", rows), ("worst_hold.tsv", worst), ("notes.tsv", notes),
                        ("removable_cells.tsv", removable_lines)):
        with open(os.path.join(tables, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"HOLD CENSUS FAIL: {error}", file=sys.stderr)
        sys.exit(1)
