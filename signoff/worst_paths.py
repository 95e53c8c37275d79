#!/usr/bin/env python3
"""Worst setup and hold paths of a finished sign-off run, as a table for the run records."""

import argparse
import json
import re
import sys
from pathlib import Path

# Stage of an instance path, by prefix once bus and generate indices are taken out. A prefix
# that ends in an underscore names signals of the block's own top module (ports and registers).
STAGES = {
    "wrp_top": [
        ("u_bank_field.g_port", "gather port"),
        ("u_bank_field.g_bank.u_bank.u_arbiter", "bank arbiter"),
        ("u_bank_field.g_bank.u_bank.u_sram", "bank SRAM"),
        ("u_bank_field.g_bank", "bank read"),
        ("u_bank_field.u_merge", "grant merge"),
        ("u_bank_field.u_crossbar", "return crossbar"),
        ("u_bank_field", "bank field"),
        ("u_source_writer", "writer"),
        ("u_reg_mcu", "register port, MCU side"),
        ("u_reg_core", "register port, core side"),
        ("u_reg_block", "register block"),
        ("u_line_sequencer", "line sequencer"),
        ("u_output_merge.u_line_buffer", "near line buffer"),
        ("u_output_merge", "merge"),
        ("u_core_reset", "core reset"),
        ("u_mcu_reset", "MCU reset"),
        ("u_lane0", "lane 0"),
        ("u_lane1", "lane 1"),
        ("u_lane2", "lane 2"),
        ("u_lane3", "lane 3"),
        ("far_wr_", "writer state to the far lanes"),
        ("near_wr_", "writer state to the near lanes"),
        ("overrun_seen", "overrun status"),
        ("vin_", "video in"),
        ("vout_", "video out"),
        ("reg_", "register port"),
        ("scan_", "scan"),
        ("rst_n", "core reset"),
        ("mcu_rst_n", "MCU reset"),
        ("spare_", "spare flop, a late change register on the ECO layout"),
        ("eco_", "late change cell"),
        ("ANTENNA_", "antenna diode"),
        ("edge_diode_", "antenna diode"),
        ("_", "unnamed synthesized cell"),
    ],
    "wrp_lane": [
        ("u_mesh.u_sram", "mesh SRAM"),
        ("u_mesh", "mesh"),
        ("u_position", "position"),
        ("u_request", "gather request"),
        ("u_horizontal", "horizontal filter"),
        ("u_vertical", "vertical filter"),
        ("u_clock_gate", "clock gate"),
        ("cfg_", "mesh load port"),
        ("ln_", "line control"),
        ("line_", "line control"),
        ("gq_", "gather request"),
        ("gr_", "gather return"),
        ("px_", "pixel output"),
        ("lane_", "lane number"),
        ("scan_", "scan"),
        ("rst_n", "reset"),
    ],
}

CHECKS = {"setup": "max", "hold": "min"}

HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+(?: \S+)*?)(?: \((.*)\))?$")
ROW = re.compile(r"\s[\^v] (\S+) \(([^()]*)\)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
TOOL_MESSAGE = re.compile(r"^\[(WARNING|INFO) ")


class ReportError(Exception):
    pass


def stage_of(design, point):
    name = re.sub(r"\[\d+\]", "", point)
    for prefix, stage in STAGES[design]:
        if prefix.endswith("_") and not prefix.startswith("u_"):
            if name.startswith(prefix):
                return stage
        elif name == prefix or (name.startswith(prefix) and name[len(prefix)] in "./$"):
            return stage
    raise ReportError(f"no stage in the prefix table for {point}")


def read_path(lines, report, first_line):
    """One path: its header lines, rows up to the arrival time, and its slack line."""
    where = f"{report}:{first_line}"
    header = {}
    rows = []
    slack = None
    arrived = False
    index = 0
    while index < len(lines):
        line = lines[index]
        match = HEADER.match(line)
        if match:
            key, name, description = match.groups()
            if description is None and index + 1 < len(lines):
                follow = re.match(r"^\s+\((.*)\)$", lines[index + 1])
                if follow:
                    description = follow.group(1)
                    index += 1
            header[key] = (name, description or "")
        elif "data arrival time" in line:
            arrived = True
        elif not arrived and ROW.search(line):
            rows.append(ROW.search(line).group(1))
        elif SLACK.match(line):
            if slack is not None:
                raise ReportError(f"{where}: two slack lines in one path")
            slack = float(SLACK.match(line).group(1))
        elif "slack" in line:
            raise ReportError(f"{where}: slack line not understood: {line.strip()}")
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise ReportError(f"{where}: path without a '{key}:' line")
    if slack is None:
        raise ReportError(f"{where}: path of {header['Startpoint'][0]} without a slack line")
    if not arrived:
        raise ReportError(f"{where}: path of {header['Startpoint'][0]} without its data arrival time")
    return header, rows, slack


def point_pin(point, rows, last, where):
    """The pin of a start or end point, taken from the path's rows; a port stays as named."""
    name, description = point
    if "port" in description:
        return name
    # an internal endpoint of a max_delay is named by its pin already
    if "internal path endpoint" in description:
        if name not in rows:
            raise ReportError(f"{where}: internal endpoint {name} not in the rows of its path")
        return name
    pins = [row for row in rows if row.startswith(name + "/")]
    if not pins:
        raise ReportError(f"{where}: no pin of {name} in the rows of its path")
    return pins[-1] if last else pins[0]


def read_report(design, report, path_type):
    if not report.is_file():
        raise ReportError(f"missing report {report}")
    lines = report.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise ReportError(f"{report}: no path in the report")
    for number, line in enumerate(lines[: starts[0]]):
        if line.strip() and not TOOL_MESSAGE.match(line):
            raise ReportError(f"{report}:{number + 1}: line outside any path: {line.strip()}")
    paths = []
    for start, end in zip(starts, starts[1:] + [len(lines)]):
        where = f"{report}:{start + 1}"
        header, rows, slack = read_path(lines[start:end], report, start + 1)
        if header["Path Type"][0] != path_type:
            raise ReportError(f"{where}: path type {header['Path Type'][0]}, expected {path_type}")
        start_pin = point_pin(header["Startpoint"], rows, True, where)
        end_pin = point_pin(header["Endpoint"], rows, True, where)
        start_stage = stage_of(design, start_pin)
        end_stage = stage_of(design, end_pin)
        stage = start_stage if start_stage == end_stage else f"{start_stage} to {end_stage}"
        paths.append((slack, start_pin, end_pin, stage))
    return paths


def scenes(run):
    """Mode and corner folders of the run, held against the slack figures in its report.json."""
    summary = run / "report.json"
    if not summary.is_file():
        raise ReportError(f"missing {summary}: not a finished sign-off run")
    report = json.loads(summary.read_text())
    design = report.get("top")
    if design not in STAGES:
        raise ReportError(f"{summary}: design {design!r} has no stage table")
    timing = run / "timing"
    found = sorted((mode.name, corner.name) for mode in timing.glob("*") if mode.is_dir()
                   for corner in mode.glob("*") if corner.is_dir())
    if not found:
        raise ReportError(f"missing timing reports under {timing}")
    named = {f"{mode}_{corner}" for mode, corner in found}
    for figure in report.get("figures", {}):
        match = re.fullmatch(r"(setup|hold)_slack_(.+)_ns", figure)
        if match and match.group(2) not in named:
            raise ReportError(f"{summary} has {figure}, but {timing} has no reports for it")
    return design, report.get("verdict", "?"), found


def table(rows, headings):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5, help="paths per mode, corner and check")
    arguments = parser.parse_args()

    corner_order = {"slow": 0, "typ": 1, "fast": 2}
    try:
        for run in arguments.runs:
            design, verdict, found = scenes(run)
            found.sort(key=lambda scene: (scene[0], corner_order.get(scene[1].split("_")[0], 9), scene[1]))
            rows = []
            for mode, corner in found:
                for check, path_type in CHECKS.items():
                    report = run / "timing" / mode / corner / f"{check}.rpt"
                    paths = sorted(read_report(design, report, path_type), key=lambda path: path[0])
                    for slack, start, end, stage in paths[: arguments.count]:
                        rows.append((mode, corner, check, f"{slack:+.3f}", f"``{start}``", f"``{end}``", stage))
            print(f"{design}: read from {run} (verdict {verdict})")
            print()
            print(table(rows, ("mode", "corner", "check", "slack, ns", "start point", "end point", "stage")))
            print()
    except (ReportError, OSError, json.JSONDecodeError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
