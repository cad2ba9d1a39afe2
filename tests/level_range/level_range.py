#!/usr/bin/env python3
# ============================================================================
# level_range.py  Start gain, capture range and level range runs
# ============================================================================

import argparse
import concurrent.futures
import itertools
import math
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "level_range", "level_range_tb.sv")
ECO_PATCH = os.path.join(ROOT, "eco", "base_eco1.patch")

MODULATIONS = {0: "QPSK", 1: "16-QAM", 2: "64-QAM", 3: "256-QAM", 4: "1024-QAM"}
RESET_STEP = 10

# ----------------------------------------------------------------------------
# Simulator command from the tool settings
# ----------------------------------------------------------------------------


def make_variables(paths):
    values = {}
    for path in paths:
        with open(os.path.join(ROOT, path)) as handle:
            for line in handle:
                match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
                if match and "$(shell" not in match.group(2):
                    values[match.group(1)] = match.group(2)
    return values


def expand(text, values, arguments):
    for _ in range(20):
        text = re.sub(r"\$\(addprefix ([^,]*),([^)]*)\)",
                      lambda m: " ".join(m.group(1) + word for word in m.group(2).split()), text)
        previous = text
        text = re.sub(r"\$\((\d)\)", lambda m: arguments.get(int(m.group(1)), ""), text)
        text = re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", lambda m: values.get(m.group(1), ""), text)
        if text == previous and "$(" not in text:
            return text
    raise SystemExit("level_range: cannot expand the simulator command: " + text)


def simulator_command(seed, files, plusargs):
    values = make_variables(["tools/tools.mk", "tools/sim.mk"])
    for name in ("SIM", "SIM_OPTIONS", "sim_run"):
        if name not in values:
            raise SystemExit("level_range: %s is not set in tools/" % name)
    # One simulator thread a run; runs go in parallel instead
    values["SIM_THREADS"] = "1"
    arguments = {1: "level_range_tb", 2: str(seed), 3: "", 4: " ".join(files), 5: "",
                 6: " ".join(plusargs)}
    return shlex.split(expand(values["sim_run"], values, arguments))


# ----------------------------------------------------------------------------
# Model of the change
# ----------------------------------------------------------------------------


def eco_model(build):
    """Copy model/ and apply the model part of the ECO patch to it."""
    source = os.path.join(build, "src")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    shutil.copytree(os.path.join(ROOT, "model"), os.path.join(source, "model"))
    with open(ECO_PATCH) as handle:
        sections = re.split(r"(?m)^(?=diff --git )", handle.read())
    model_part = "".join(part for part in sections if part.startswith("diff --git a/model/"))
    if not model_part:
        raise SystemExit("level_range: %s holds no change of model/" % os.path.relpath(ECO_PATCH, ROOT))
    result = subprocess.run(["patch", "-s", "-p1", "-d", source], input=model_part, text=True,
                            capture_output=True)
    if result.returncode != 0:
        raise SystemExit("level_range: the model part of the ECO patch does not apply\n" + result.stdout
                         + result.stderr)
    return os.path.join(source, "model", "xpic_model_pkg.sv")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def step_rule(level):
    """LMS_STEP at level 1.0 less round(2 log2 g), g = 1 / level."""
    return RESET_STEP - int(math.floor(2.0 * math.log2(1.0 / level) + 0.5))


def run_case(case, model, logs):
    plusargs = ["+%s=%s" % (key, value) for key, value in case["args"].items()]
    plusargs += ["+" + flag for flag in case.get("flags", [])]
    command = simulator_command(case["args"]["seed"], [model, BENCH], plusargs)
    result = subprocess.run(command, capture_output=True, text=True, cwd=logs)
    text = result.stdout + result.stderr
    lines = [line for line in text.splitlines() if line.startswith("LEVEL ")]
    if len(lines) != 1 or "LEVEL ERROR" in text:
        name = "_".join("%s" % value for value in case["args"].values())
        with open(os.path.join(logs, "failed_%s.log" % name), "w") as handle:
            handle.write(" ".join(command) + "\n" + text)
        return dict(case, error=(lines[0] if lines else "no result line, exit %d" % result.returncode))
    fields = dict(item.split("=", 1) for item in lines[0].split()[1:])
    for key, value in fields.items():
        if re.fullmatch(r"-?\d+", value):
            fields[key] = int(value)
    return dict(case, result=fields, line=lines[0])


def clean(result):
    """Both branches decide every symbol as sent from a clean run of 1,000
    outputs that starts in the first half of the run."""
    fields = result["result"]
    for branch in "hv":
        acquired = fields["acquired_" + branch]
        if acquired < 0 or acquired > fields["outputs"] // 2 or fields["wrong_after_" + branch] != 0:
            return False
    return True


def describe(result):
    fields = result["result"]
    words = []
    for branch in "hv":
        acquired = fields["acquired_" + branch]
        if acquired < 0:
            share = 100.0 * fields["tail_wrong_" + branch] / max(fields["tail"], 1)
            turn = fields["tail_turn_" + branch]
            words.append("%s no lock, %.1f%% wrong%s" % (branch.upper(), share,
                         "" if turn in (0, 4) else ", %d quarter turn%s" % (turn, "s" if turn > 1 else "")))
        elif acquired > fields["outputs"] // 2:
            words.append("%s late (%d)" % (branch.upper(), acquired))
        elif fields["wrong_after_" + branch]:
            words.append("%s %d wrong" % (branch.upper(), fields["wrong_after_" + branch]))
    return ", ".join(words) if words else "clean"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Sets
# ----------------------------------------------------------------------------

E2_VARIANTS = [
    ("start gain only", lambda level: {"step": RESET_STEP, "nco": "floor"}),
    ("LMS_STEP rule", lambda level: {"step": step_rule(level), "nco": "floor"}),
    ("NCO ties to even", lambda level: {"step": RESET_STEP, "nco": "even"}),
    ("NCO ties up", lambda level: {"step": RESET_STEP, "nco": "up"}),
    ("NCO as the model", lambda level: {"step": RESET_STEP, "nco": "commit"}),
]


def e2_cases(options):
    cases = []
    for modulation in (4, 3):
        for name, settings in E2_VARIANTS:
            for seed in range(1, options.e2_seeds + 1):
                args = {"seed": seed, "modulation": modulation, "level": 0.5, "symbols": options.e2_symbols}
                args.update(settings(0.5))
                cases.append({"set": "e2", "variant": name, "args": args})
    return cases


def e2_report(results):
    text = []
    for modulation in (4, 3):
        rows = []
        for name, _ in E2_VARIANTS:
            chosen = [r for r in results if r["variant"] == name and r["args"]["modulation"] == modulation]
            chosen.sort(key=lambda r: r["args"]["seed"])
            wrong = ["%d" % (r["result"]["wrong_after_h"] + r["result"]["wrong_after_v"]) for r in chosen]
            acquired = max(max(r["result"]["acquired_h"], r["result"]["acquired_v"]) for r in chosen)
            clean_count = sum(1 for r in chosen if clean(r))
            rows.append([name, chosen[0]["args"]["step"], " ".join(wrong), acquired,
                         "%d of %d" % (clean_count, len(chosen))])
        text.append("E2, %s at level 0.5, g = 2.0 (0x1000), %d symbols a run; wrong decisions after "
                    "acquisition, H + V, by seed:" % (MODULATIONS[modulation], results[0]["args"]["symbols"]))
        text.append(table(["Remedy", "LMS_STEP", "Wrong by seed", "Latest acq.", "Clean"], rows))
    return "\n\n".join(text)


CAPTURE_VARIANTS = [("cold", {}), ("ladder", {"ladder": 2})]


def capture_cases(options):
    cases = []
    steps = int(round(options.sweep / options.sweep_step))
    for name, settings in CAPTURE_VARIANTS:
        for modulation in range(5):
            for level in (0.5, 0.73):
                for index in range(-steps, steps + 1):
                    for seed in range(1, options.capture_seeds + 1):
                        args = {"seed": seed, "modulation": modulation, "level": level,
                                "gain_db": "%.2f" % (options.sweep_step * index),
                                "symbols": options.capture_symbols, "step": RESET_STEP, "nco": options.nco}
                        args.update(settings)
                        cases.append({"set": "capture", "variant": name, "offset": index, "args": args})
    return cases


def capture_report(results, options):
    rows = []
    steps = int(round(options.sweep / options.sweep_step))
    for (variant, _), modulation, level in itertools.product(CAPTURE_VARIANTS, range(5), (0.5, 0.73)):
        passed = {}
        outside = {}
        for index in range(-steps, steps + 1):
            chosen = [r for r in results if r["args"]["modulation"] == modulation and r["variant"] == variant
                      and r["args"]["level"] == level and r["offset"] == index]
            passed[index] = all(clean(r) for r in chosen)
            outside[index] = "%d of %d clean, %s" % (
                sum(1 for r in chosen if clean(r)), len(chosen),
                "; ".join(sorted(set(describe(r) for r in chosen if not clean(r)))))
        if not passed[0]:
            rows.append([variant, MODULATIONS[modulation], level, "fails at 0", "", outside[0], ""])
            continue
        low = 0
        while low - 1 >= -steps and passed[low - 1]:
            low -= 1
        high = 0
        while high + 1 <= steps and passed[high + 1]:
            high += 1
        edge = lambda index: "%+.2f" % (options.sweep_step * index)
        rows.append([variant, MODULATIONS[modulation], level,
                     edge(low) if low > -steps else "<= " + edge(low),
                     edge(high) if high < steps else ">= " + edge(high),
                     outside[low - 1] if low > -steps else "not reached",
                     outside[high + 1] if high < steps else "not reached"])
    return ("Capture range of g in dB from 1 / level (cold: the target modulation from the first frame; ladder: "
            "QPSK first, one step up every two frames), NCO rounding %s, "
            "%d seeds of %d symbols at each %.2f dB step; each edge is the last step that every seed passes, "
            "counted outward from 0 dB:\n"
            % (options.nco, options.capture_seeds, options.capture_symbols, options.sweep_step)
            + table(["Start", "Modulation", "Level", "Low edge", "High edge", "Just below", "Just above"], rows))


PHASES = (0, 2, 4, 6, 8, 10, 12, 15, 20, 30, 40, 45)


def phase_cases(options):
    cases = []
    for modulation in range(5):
        for level in (0.5, 0.73):
            for phase in PHASES:
                for seed in range(1, options.level_seeds + 1):
                    args = {"seed": seed, "modulation": modulation, "level": level, "phase": phase,
                            "symbols": options.capture_symbols, "step": RESET_STEP, "nco": options.nco}
                    cases.append({"set": "phase", "args": args})
    return cases


def phase_report(results, options):
    rows = []
    for modulation in range(5):
        for level in (0.5, 0.73):
            row = [MODULATIONS[modulation], level]
            for phase in PHASES:
                chosen = [r for r in results if r["args"]["modulation"] == modulation
                          and r["args"]["level"] == level and r["args"]["phase"] == phase]
                row.append("%d/%d" % (sum(1 for r in chosen if clean(r)), len(chosen)))
            rows.append(row)
    return ("Cold start against the start phase (H at +phase, V at -phase), exact g, NCO rounding %s, %d seeds "
            "of %d symbols; runs clean:\n" % (options.nco, options.level_seeds, options.capture_symbols)
            + table(["Modulation", "Level"] + ["%d deg" % phase for phase in PHASES], rows))


# Cold start: the far end sends the target modulation from the first frame.
# Ladder: it starts at QPSK and steps up every two frames (4,096 symbols).
# Turning: the carrier turns 2e-5 rad a symbol (H up, V down), so the
# constellation passes 45 degrees of rotation after about 39,000 symbols.
LEVELS = (0.5, 0.6, 0.73, 0.78, 1.0)
LEVEL_VARIANTS = [
    ("1.0 (g = 1.0, NCO floor), cold, 0 deg", {"nco": "floor", "phase": 0}, ["unity_gain"]),
    ("exact g, NCO floor, cold, 0 deg", {"nco": "floor", "phase": 0}, []),
    ("exact g, NCO ties to even, cold, 0 deg", {"nco": "even", "phase": 0}, []),
    ("cold, 0 deg", {"phase": 0}, []),
    ("cold, 20 deg", {"phase": 20}, []),
    ("cold, 45 deg", {"phase": 45}, []),
    ("ladder, 0 deg", {"phase": 0, "ladder": 2}, []),
    ("ladder, 20 deg", {"phase": 20, "ladder": 2}, []),
    ("ladder, 40 deg", {"phase": 40, "ladder": 2}, []),
    ("ladder, 45 deg", {"phase": 45, "ladder": 2}, []),
    ("turning", {"phase": 0, "drift": "2e-5"}, []),
]


def level_cases(options):
    cases = []
    for name, settings, flags in LEVEL_VARIANTS:
        for modulation in range(5):
            for level in LEVELS:
                for seed in range(1, options.level_seeds + 1):
                    args = {"seed": seed, "modulation": modulation, "level": level,
                            "symbols": options.level_symbols, "step": RESET_STEP, "nco": options.nco}
                    args.update(settings)
                    cases.append({"set": "levels", "variant": name, "args": args, "flags": flags})
    return cases


def short(result):
    fields = result["result"]
    words = []
    for branch in "hv":
        acquired = fields["acquired_" + branch]
        if acquired < 0:
            words.append("turn" if fields["tail_turn_" + branch] in (1, 2, 3) else "lock")
        elif acquired > fields["outputs"] // 2:
            words.append("late")
        elif fields["wrong_after_" + branch]:
            words.append("err")
    return words


def level_report(results, options):
    rows = []
    details = []
    for modulation in range(5):
        for level in LEVELS:
            row = [MODULATIONS[modulation], level]
            for name, _, _ in LEVEL_VARIANTS:
                chosen = [r for r in results if r["variant"] == name and r["args"]["modulation"] == modulation
                          and r["args"]["level"] == level]
                good = sum(1 for r in chosen if clean(r))
                kinds = sorted(set(word for r in chosen for word in short(r)))
                row.append("%d/%d%s" % (good, len(chosen), (" " + ",".join(kinds)) if kinds else ""))
                for r in chosen:
                    if not clean(r):
                        details.append("%s, %s, level %s, seed %d: %s" % (
                            name, MODULATIONS[modulation], level, r["args"]["seed"], describe(r)))
            rows.append(row)
    headers = ["Modulation", "Level"] + ["(%d)" % (index + 1) for index in range(len(LEVEL_VARIANTS))]
    legend = "\n".join("(%d) %s" % (index + 1, name) for index, (name, _, _) in enumerate(LEVEL_VARIANTS))
    return ("Level range, %d seeds of %d symbols, runs clean of all (lock: no lock, turn: locked a quarter turn "
            "off, err: wrong decisions after acquisition, late: acquired after half the run); exact g and NCO "
            "rounding %s unless named:\n%s\n%s\n\nRuns that are not clean:\n%s"
            % (options.level_seeds, options.level_symbols, options.nco, legend, table(headers, rows),
               "\n".join(details)))


# Capture range of specification section 11.3 (12 seeds, run level_model_2):
# (modulation, level) -> (low, high) in dB, +-2 where it reaches beyond the
# sweep. The rate set starts many seeds at these edges.
SPEC_COLD = {(0, 0.5): (-2.0, 2.0), (0, 0.73): (-2.0, 2.0),
             (1, 0.5): (-1.05, 2.0), (1, 0.73): (-2.0, 2.0),
             (2, 0.5): (-0.50, 1.50), (2, 0.73): (-1.10, 2.0),
             (3, 0.5): (-0.35, 1.45), (3, 0.73): (-0.40, 2.0),
             (4, 0.5): (-0.05, 0.15), (4, 0.73): (-0.05, 0.80)}
SPEC_LADDER = {(4, 0.5): (-1.55, 2.0)}
RATE_FINE = (-0.30, 1.00)


def rate_cases(options):
    """Many seeds at each stated edge and at exact g, cold and ladder, and a
    fine cold 1024-QAM sweep; both branches take the same error of g."""
    points = []
    for (modulation, level), (low, high) in sorted(SPEC_COLD.items()):
        for offset in (low, 0.0, high):
            points.append(("cold", modulation, level, offset))
        ladder_low, ladder_high = SPEC_LADDER.get((modulation, level), (-2.0, 2.0))
        for offset in (ladder_low, 0.0, ladder_high):
            points.append(("ladder", modulation, level, offset))
    for level in (0.5, 0.73):
        steps = int(round((RATE_FINE[1] - RATE_FINE[0]) / options.sweep_step))
        for index in range(steps + 1):
            offset = round(RATE_FINE[0] + index * options.sweep_step, 2)
            if ("cold", 4, level, offset) not in points:
                points.append(("cold", 4, level, offset))
    cases = []
    for start, modulation, level, offset in points:
        for seed in range(options.rate_first_seed, options.rate_first_seed + options.rate_seeds):
            args = {"seed": seed, "modulation": modulation, "level": level, "gain_db": "%.2f" % offset,
                    "symbols": options.capture_symbols, "step": RESET_STEP, "nco": options.nco}
            if start == "ladder":
                args["ladder"] = 2
            cases.append({"set": "rates", "variant": start, "offset": offset, "args": args})
    return cases


def upper_bound(failures, runs, confidence=0.95):
    """One-sided upper confidence bound of a binomial rate (Clopper-Pearson)."""
    if failures >= runs:
        return 1.0

    def at_most(rate):
        total = 0.0
        for count in range(failures + 1):
            total += math.comb(runs, count) * rate ** count * (1.0 - rate) ** (runs - count)
        return total

    low, high = failures / runs, 1.0
    for _ in range(60):
        middle = (low + high) / 2.0
        if at_most(middle) > 1.0 - confidence:
            low = middle
        else:
            high = middle
    return high


def rate_report(results, options):
    groups = {}
    for r in results:
        key = (r["variant"], r["args"]["modulation"], r["args"]["level"], r["offset"])
        groups.setdefault(key, []).append(r)
    rows = []
    for key in sorted(groups, key=lambda k: (k[0] != "cold", k[1], k[2], k[3])):
        chosen = groups[key]
        lock = [r for r in chosen if any(word in ("lock", "turn", "late") for word in short(r))]
        turn = [r for r in chosen if "turn" in short(r)]
        noisy = [r for r in chosen if r not in lock and not clean(r)]
        most = max([r["result"]["wrong_after_h"] + r["result"]["wrong_after_v"] for r in noisy] or [0])
        rows.append([key[0], MODULATIONS[key[1]], key[2], "%+.2f" % key[3], len(chosen),
                     sum(1 for r in chosen if clean(r)), len(lock),
                     "%.2f%%" % (100.0 * upper_bound(len(lock), len(chosen))), len(turn), len(noisy), most])
    return ("Lock failures at the stated capture-range edges, seeds %d to %d of %d symbols, both branches at the "
            "same error of g, NCO rounding %s; a run fails to lock when a branch never decides 1,000 outputs in a "
            "row as sent or does so only after half the run (of which a quarter turn off), and otherwise has "
            "isolated wrong decisions when it decides an output wrongly after that; the bound is the one-sided "
            "95%% upper bound of the rate of lock failures:\n"
            % (options.rate_first_seed, options.rate_first_seed + options.rate_seeds - 1, options.capture_symbols,
               options.nco)
            + table(["Start", "Modulation", "Level", "dB", "Runs", "Clean", "No lock", "Bound", "Quarter",
                     "Isolated", "Most wrong"], rows))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Start gain and level range runs on the model")
    parser.add_argument("--run", default="level_model", help="name of the run, for the output folder")
    parser.add_argument("--sets", default="e2,capture,phase,levels")
    parser.add_argument("--model", help="model package to use in place of model/ with the ECO patch")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--nco", default="commit", choices=["floor", "even", "up", "commit"],
                        help="NCO rounding of the capture and level runs")
    parser.add_argument("--e2-seeds", type=int, default=8)
    parser.add_argument("--e2-symbols", type=int, default=200000)
    parser.add_argument("--capture-seeds", type=int, default=3)
    parser.add_argument("--capture-symbols", type=int, default=40000)
    parser.add_argument("--sweep", type=float, default=2.0, help="dB on each side of the exact g")
    parser.add_argument("--sweep-step", type=float, default=0.05)
    parser.add_argument("--level-seeds", type=int, default=3)
    parser.add_argument("--level-symbols", type=int, default=100000)
    parser.add_argument("--rate-seeds", type=int, default=1000)
    parser.add_argument("--rate-first-seed", type=int, default=1)
    options = parser.parse_args()

    build = os.path.join(ROOT, "build", "level_range", options.run)
    logs = os.path.join(build, "logs")
    os.makedirs(logs, exist_ok=True)
    model = os.path.abspath(options.model) if options.model else eco_model(build)

    sets = options.sets.split(",")
    makers = {"e2": e2_cases, "capture": capture_cases, "phase": phase_cases, "levels": level_cases,
              "rates": rate_cases}
    cases = []
    for name in sets:
        if name not in makers:
            raise SystemExit("level_range: unknown set " + name)
        cases += makers[name](options)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, model, logs), cases))

    failures = [r for r in results if "error" in r]
    with open(os.path.join(build, "results.txt"), "w") as handle:
        for r in results:
            handle.write((r.get("line") or "FAILED %s %s" % (r["args"], r["error"])) + "\n")
    if failures:
        for r in failures[:20]:
            print("level_range: run %s failed: %s" % (r["args"], r["error"]))
        print("LEVEL_RANGE FAIL %d of %d runs did not complete" % (len(failures), len(results)))
        return 1

    reports = []
    if "e2" in sets:
        reports.append(e2_report([r for r in results if r["set"] == "e2"]))
    if "capture" in sets:
        reports.append(capture_report([r for r in results if r["set"] == "capture"], options))
    if "phase" in sets:
        reports.append(phase_report([r for r in results if r["set"] == "phase"], options))
    if "levels" in sets:
        reports.append(level_report([r for r in results if r["set"] == "levels"], options))
    if "rates" in sets:
        reports.append(rate_report([r for r in results if r["set"] == "rates"], options))
    text = "\n\n".join(reports)
    with open(os.path.join(build, "tables.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)
    print("\nLEVEL_RANGE DONE %d runs, model %s, results in %s" % (len(results), os.path.relpath(model, ROOT),
                                                                 os.path.relpath(build, ROOT)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
