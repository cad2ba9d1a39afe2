#!/usr/bin/env python3
# ============================================================================
# sram_figures.py  Tables of the figures that rest on SRAM models
# ============================================================================

import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys
import tomllib

ROLES   = {"u_deskew": "deskew buffer", "u_packer": "codeword store"}
SLOW    = "ss_100C_1v60"
FAST    = "ff_n40C_1v95"
SUMMARY = {("setup", SLOW): ("func", "slow", 2), ("hold", FAST): ("func", "fast", 4)}
AGREE   = 0.002

MACRO_LINE  = re.compile(r"^macro (\S+) (\S+) ports ([01](?:,[01])?) read ([01])$")
PATH_LINE   = re.compile(r"^path (\S+) (into|out_of) (setup|hold) (?:none|(-?\d+\.\d+) (\S+) (\S+))$")
ARC_LINE    = re.compile(r"^arc (\S+) out_of setup (-?\d+\.\d+)$")
TIMED_LINE  = re.compile(r"^read (\S+) timed (\d+) (\d+)$")
READ_LINE   = re.compile(r"^read (\S+) (late|early) (-?\d+\.\d+) (-?\d+\.\d+)$")
PORTS_LINE  = re.compile(r"^ports (\S+) (\d+) (\d+)$")
WORST_LINE  = re.compile(r"^worst (setup|hold) (-?\d+\.\d+)$")
CORNER_LINE = re.compile(r"^corner (\S+)$")
DROP_TEXT   = re.compile(r"^(\d+\.\d+) % \(at most (\d+(?:\.\d+)?)\), (\d+\.\d+) mV at (\S+) \((\d+\.\d+), (\d+\.\d+)\)$")
DERATE_LINE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+(\d+\.\d+)\s+-cell_delay\s+\[get_lib_cells\s+\*/\$master\]")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_corner(path, corner):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {"macros": {}, "in_use": {}, "read_port": {}, "paths": {}, "arcs": {}, "timed": {}, "reads": {},
               "ports": {}, "worst": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := CORNER_LINE.match(line):
            if match.group(1) != corner:
                raise Unreadable(f"{path} is for corner {match.group(1)}, not {corner}")
        elif match := MACRO_LINE.match(line):
            macro, master, in_use, read = match.groups()
            if read not in in_use.split(","):
                raise Unreadable(f"{path}:{number}: {macro} reads on port {read}, which is not in use")
            figures["macros"][macro] = master
            figures["in_use"][macro] = in_use
            figures["read_port"][macro] = int(read)
        elif match := PATH_LINE.match(line):
            macro, way, check, slack, start, end = match.groups()
            figures["paths"][(macro, way, check)] = None if slack is None else (float(slack), start, end)
        elif match := ARC_LINE.match(line):
            figures["arcs"][match.group(1)] = float(match.group(2))
        elif match := TIMED_LINE.match(line):
            figures["timed"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := READ_LINE.match(line):
            macro, side, low, high = match.groups()
            figures["reads"][(macro, side)] = (float(low), float(high))
        elif match := PORTS_LINE.match(line):
            figures["ports"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := WORST_LINE.match(line):
            figures["worst"][match.group(1)] = float(match.group(2))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if len(figures["macros"]) != 6:
        raise Unreadable(f"{path} names {len(figures['macros'])} macros, not six")
    for macro in figures["macros"]:
        for key in [(macro, way, check) for way in ("into", "out_of") for check in ("setup", "hold")]:
            if key not in figures["paths"]:
                raise Unreadable(f"{path} has no {key[1]} {key[2]} figure for {macro}")
        for side in ("late", "early"):
            if (macro, side) not in figures["reads"]:
                raise Unreadable(f"{path} has no {side} read time for {macro}")
        if macro not in figures["ports"]:
            raise Unreadable(f"{path} has no count of port paths for {macro}")
        if macro not in figures["arcs"]:
            raise Unreadable(f"{path} has no read arc of the worst path out of {macro}")
    if set(figures["worst"]) != {"setup", "hold"}:
        raise Unreadable(f"{path} lacks the session's worst slacks")
    return figures


def read_summary(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]:
        raise Unreadable(f"{path}: unexpected heading")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        rows[(words[0], words[1])] = words
    return rows


def read_derates(path):
    derates = {}
    for line in path.read_text().splitlines():
        if match := DERATE_LINE.match(line):
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Unreadable(f"{path} sets no early and late cell derate on the SRAM masters")
    return derates


def read_report(path, routed_def, limits):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    report = json.loads(path.read_text())
    digest = hashlib.sha256(routed_def.read_bytes()).hexdigest()
    recorded = report.get("inputs", {}).get(str(routed_def))
    if recorded != digest:
        raise Unreadable(f"{path} was not made on {routed_def} (recorded {recorded}, now {digest})")

    figures = report.get("figures", {})
    for name in ("macro_power_mw", "power_mw", "ir_drop_pct"):
        if name not in figures:
            raise Unreadable(f"{path} has no figure {name}")

    # Each macro's Liberty power under the workload, from the run's table
    table = path.parent / "power" / "instances.tsv"
    if not table.is_file():
        raise Unreadable(f"{table} is missing")
    liberty = {}
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("sky130_sram_"):
                liberty[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    if len(liberty) != 6:
        raise Unreadable(f"{table} lists {len(liberty)} SRAM instances, not six")

    # The analysis figure that the configuration adds for each macro
    allowance = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    added = sum(allowance.get(cell, 0.0) for cell, _ in liberty.values())
    total = sum(power for _, power in liberty.values())
    if abs(total + added - figures["macro_power_mw"]) > 0.01:
        raise Unreadable(f"macro power {figures['macro_power_mw']:.3f} mW is not the Liberty's {total:.3f} mW "
                         f"and the configuration's {added:.3f} mW")

    drops = {}
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name", "").startswith("drop/"):
            match = DROP_TEXT.match(item.get("text", ""))
            if not match:
                raise Unreadable(f"{path}: unparsed IR item {item}")
            drops[item["name"][5:]] = (item["status"],) + match.groups()
    if set(drops) != {"vccd1", "vssd1"}:
        raise Unreadable(f"{path} has no IR drop of both rails")

    failed = sorted(name for name, check in report.get("checks", {}).items() if check.get("status") == "fail")
    return {"name": report.get("name"), "verdict": report.get("verdict"), "failed": failed,
            "liberty": liberty, "allowance": allowance, "added": added, "macro_mw": figures["macro_power_mw"],
            "power_mw": figures["power_mw"], "drops": drops}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(headers, rows):
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def role_of(macro):
    role = ROLES.get(macro.split(".")[0])
    if role is None:
        raise Unreadable(f"no role known for macro {macro}")
    return role


def slack_text(path):
    return "none" if path is None else f"{path[0]:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures_dir", type=pathlib.Path)
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--report", type=pathlib.Path, required=True, help="report.json of the last whole sign-off run")
    parser.add_argument("--def", dest="routed_def", type=pathlib.Path, required=True, help="routed DEF that the report must name")
    parser.add_argument("--limits", type=pathlib.Path, required=True, help="limits file with the power allowance of each macro")
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="constraints that derate the macros")
    parser.add_argument("--summary", type=pathlib.Path, required=True, help="the flow's timing summary")
    args = parser.parse_args()

    failures = []
    try:
        corners = {corner: read_corner(args.figures_dir / f"figures_{corner}.txt", corner) for corner in args.corners}
        if SLOW not in corners or FAST not in corners:
            raise Unreadable(f"the corners must include {SLOW} and {FAST}")
        derates = read_derates(args.sdc)
        report = read_report(args.report, args.routed_def, args.limits)
        summary = read_summary(args.summary)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    slow = corners[SLOW]
    fast = corners[FAST]
    macros = sorted(slow["macros"])
    if sorted(fast["macros"]) != macros or any(sorted(figures["macros"]) != macros for figures in corners.values()):
        print("FAIL the corners name different macros")
        sys.exit(1)
    if any(figures["in_use"] != slow["in_use"] or figures["read_port"] != slow["read_port"] for figures in corners.values()):
        print("FAIL the corners give different ports in use")
        sys.exit(1)

    lines = [f".. Made by make sram-figures from {args.figures_dir} and {args.report}",
             f".. SRAM derate of the constraints: early {derates['early']:.2f}, late {derates['late']:.2f}; "
             "every figure below is an estimate", ""]

    # Slacks
    rows = []
    for macro in macros:
        rows.append((f"``{macro}``", role_of(macro),
                     slack_text(slow["paths"][(macro, "into", "setup")]),
                     slack_text(slow["paths"][(macro, "out_of", "setup")]),
                     slack_text(fast["paths"][(macro, "into", "hold")]),
                     slack_text(fast["paths"][(macro, "out_of", "hold")])))
    lines += [f"Slacks at the SRAM pins in ns, setup at {SLOW} and hold at {FAST} (estimates)", ""]
    lines += rst_table(("Macro", "Role", "Setup into", "Setup out of", "Hold into", "Hold out of"), rows) + [""]

    # Worst paths, and the read time that would use up the worst slack out of each role
    for way, check, figures in (("into", "setup", slow), ("out_of", "setup", slow), ("into", "hold", fast), ("out_of", "hold", fast)):
        timed = [(figures["paths"][(macro, way, check)], macro) for macro in macros if figures["paths"][(macro, way, check)]]
        if not timed:
            failures.append(f"no {check} path {way.replace('_', ' ')} any macro")
            continue
        (slack, start, end), macro = min(timed)
        lines.append(f".. worst {check} {way.replace('_', ' ')} the macros: {slack:+.4f} ns, {start} to {end}")
    for role in sorted(set(ROLES.values())):
        members = [macro for macro in macros if role_of(macro) == role]
        slack, macro = min((slow["paths"][(macro, "out_of", "setup")][0], macro) for macro in members)
        arc = slow["arcs"][macro]
        lines.append(f".. {role}: the worst read path at {SLOW} ({macro}) would reach zero slack at a clock-to-output of "
                     f"{arc + slack:.3f} ns, {(arc + slack) / arc:.1f} times its derated {arc:.3f} ns")
    lines.append("")

    # Ports in use, then read times by role and corner
    rows = []
    for role in sorted(set(ROLES.values())):
        members = [macro for macro in macros if role_of(macro) == role]
        uses = sorted({(slow["in_use"][macro], slow["read_port"][macro]) for macro in members})
        if len(uses) != 1:
            failures.append(f"the {role} macros use different ports: {uses}")
        for in_use, read in uses:
            inputs = ", ".join(f"port {port}" for port in in_use.split(","))
            rows.append((role, inputs, f"``clk{read}`` to ``dout{read}``"))
    lines += ["Ports in use and the read port of each role, as the routed netlist connects them", ""]
    lines += rst_table(("Role", "Inputs timed", "Read"), rows) + [""]

    rows = []
    for role in sorted(set(ROLES.values())):
        members = [macro for macro in macros if role_of(macro) == role]
        masters = sorted({slow["macros"][macro] for macro in members})
        read = "/".join(sorted({f"clk{slow['read_port'][macro]} to dout{slow['read_port'][macro]}" for macro in members}))
        for corner, figures in corners.items():
            late = max(figures["reads"][(macro, "late")][1] for macro in members)
            late_low = min(figures["reads"][(macro, "late")][0] for macro in members)
            early = min(figures["reads"][(macro, "early")][0] for macro in members)
            timed = sum(figures["timed"][macro][0] for macro in members)
            bits = sum(figures["timed"][macro][1] for macro in members)
            rows.append((role, ", ".join(masters), read, corner, f"{late_low:.3f} to {late:.3f}", f"{early:.3f}",
                         f"{timed} of {bits}"))
    lines += ["Read time from the falling clock edge at the read port's clock pin to its read data, with the "
              "constraints' derate, in ns (estimates)", ""]
    lines += rst_table(("Role", "Macro", "Port", "Corner", "Late", "Early, least", "Bits timed"), rows) + [""]

    # Power and IR drop
    rows = []
    for instance, (cell, power) in sorted(report["liberty"].items()):
        rows.append((f"``{instance}``", f"{power:.3f}", f"{report['allowance'].get(cell, 0.0):.3f}"))
    liberty_total = sum(power for _, power in report["liberty"].values())
    rows.append(("all six", f"{liberty_total:.3f}", f"{report['added']:.3f}"))
    lines += [f"SRAM power in mW from sign-off report {args.report} ({report['name']}, verdict {report['verdict']}"
              + (f", failed: {', '.join(report['failed'])}" if report["failed"] else "") + ") (estimates)", ""]
    lines += rst_table(("Macro", "Liberty, workload", "Added for analysis"), rows) + [""]
    lines.append(f".. macro power {report['macro_mw']:.3f} mW of {report['power_mw']:.3f} mW in all")
    rows = []
    for rail, (status, percent, limit, millivolts, where, x, y) in sorted(report["drops"].items()):
        rows.append((f"``{rail}``", f"{float(percent):.3f}", limit, millivolts, f"``{where}`` ({x}, {y})", status))
    lines += ["", "Static IR drop from the same report (estimates)", ""]
    lines += rst_table(("Rail", "Drop, %", "Limit, %", "mV", "Worst at", "Status"), rows) + [""]

    # Port paths through a macro would put the SRAM model into the timing models' port arcs
    for corner, figures in corners.items():
        into = sum(count for count, _ in figures["ports"].values())
        out = sum(count for _, count in figures["ports"].values())
        lines.append(f".. {corner}: {into} path groups from input ports into the macros, {out} from the macros to output ports")
    lines.append("")

    # Whether the block's worst setup path at each corner runs into or out of a macro
    for corner, figures in corners.items():
        through = min((figures["paths"][(macro, way, "setup")][0], way, macro) for macro in macros
                      for way in ("into", "out_of") if figures["paths"][(macro, way, "setup")])
        block = figures["worst"]["setup"]
        verdict = "is" if abs(through[0] - block) < 0.0005 else "is not"
        lines.append(f".. {corner}: the block's worst setup slack {block:+.4f} ns {verdict} on a path through an SRAM "
                     f"(worst through one {through[0]:+.4f} ns, {through[1].replace('_', ' ')} {through[2]})")

    # The one-corner sessions against the flow's own timing
    for (check, corner), (mode, flow_corner, column) in SUMMARY.items():
        row = summary.get((mode, flow_corner))
        if row is None:
            failures.append(f"the flow's summary has no {mode} {flow_corner} row")
            continue
        flow = float(row[column])
        session = corners[corner]["worst"][check]
        verdict = "agrees" if abs(flow - session) <= AGREE else "differs"
        lines.append(f".. worst {check} slack at {corner}: {session:+.4f} ns in this session, {flow:+.3f} ns in the flow's timing ({verdict})")
        if verdict == "differs":
            failures.append(f"worst {check} slack at {corner} {session:.4f} ns against the flow's {flow:.3f} ns")

    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
