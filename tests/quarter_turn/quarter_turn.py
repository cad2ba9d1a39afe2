#!/usr/bin/env python3
# ============================================================================
# quarter_turn.py  Quarter-turn step runs on the release 1.2 model
# ============================================================================

import argparse
import collections
import concurrent.futures
import itertools
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "quarter_turn", "quarter_turn_tb.sv")
sys.path.insert(0, os.path.join(ROOT, "tests", "level_range"))
import level_range  # noqa: E402

MODULATIONS = {0: "QPSK", 1: "16-QAM", 2: "64-QAM", 3: "256-QAM", 4: "1024-QAM"}
BUILDS = {"base": ("base_eco2", "build/xpic_eco2"), "final": ("final_eco2", "build/xpic_final_eco2")}


def simulator_command(seed, files, plusargs):
    values = level_range.make_variables(["tools/tools.mk", "tools/sim.mk"])
    for name in ("SIM", "SIM_OPTIONS", "sim_run"):
        if name not in values:
            raise SystemExit("quarter_turn: %s is not set in tools/" % name)
    values["SIM_THREADS"] = "1"
    arguments = {1: "quarter_turn_tb", 2: str(seed), 3: "", 4: " ".join(files), 5: "",
                 6: " ".join(plusargs)}
    return shlex.split(level_range.expand(values["sim_run"], values, arguments))


def revision_model(revision, logs):
    """The release 1.2 model of a revision, as make assembles it, copied into
    the run's folder so that a later make cannot change it under the run."""
    target, build = BUILDS[revision]
    result = subprocess.run(["make", "--no-print-directory", "REVISION=" + target, "sources"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("quarter_turn: make sources failed for %s\n%s" % (target, result.stdout + result.stderr))
    copy = os.path.join(logs, "xpic_model_pkg_%s.sv" % revision)
    shutil.copyfile(os.path.join(ROOT, build, "src", "model", "xpic_model_pkg.sv"), copy)
    return os.path.abspath(copy)


def run_case(case, model, logs):
    plusargs = ["+%s=%s" % (key, value) for key, value in case.items() if key != "revision"]
    command = simulator_command(case["seed"], [model, BENCH], plusargs)
    result = subprocess.run(command, capture_output=True, text=True, cwd=logs)
    text = result.stdout + result.stderr
    lines = [line for line in text.splitlines() if line.startswith("QUARTER ")]
    if len(lines) != 1 or "QUARTER ERROR" in text or result.returncode != 0:
        name = "_".join(str(value) for value in case.values())
        with open(os.path.join(logs, "failed_%s.log" % name), "w") as handle:
            handle.write(" ".join(command) + "\n" + text)
        return dict(case=case, error=lines[0] if lines else "no result line, exit %d" % result.returncode)
    fields = dict(item.split("=", 1) for item in lines[0].split()[1:])
    for key, value in fields.items():
        if re.fullmatch(r"-?\d+", value):
            fields[key] = int(value)
    return dict(case=case, result=fields)


# ----------------------------------------------------------------------------
# Run sets
# ----------------------------------------------------------------------------


def recovery_cases(revision, seeds, scenario="recover"):
    """One branch locked 1, 2 or 3 quarter turns off, the other at 0."""
    for modulation, level, branch, turn, seed in itertools.product(
            range(5), (0.5, 0.73), (0, 1), (1, 2, 3), seeds):
        yield dict(revision=revision, scenario=scenario, modulation=modulation, level=level,
                   turn_h=turn if branch == 0 else 0, turn_v=turn if branch == 1 else 0, seed=seed)


def decoder_cases(seeds):
    """Both carriers near 45 degrees, where the loop locks at either of two
    quarter turns; the count written is the turn that the decisions show."""
    for modulation, level, seed in itertools.product(range(5), (0.5, 0.73), seeds):
        yield dict(revision="base", scenario="decoder", modulation=modulation, level=level,
                   turn_h=0, turn_v=0, offset_h=44.0 + (seed % 3), offset_v=-44.0 - (seed % 3), seed=seed)


def planted_cases(seeds):
    """A command one quarter turn short, which must leave the branch off."""
    for modulation, level, turn, seed in itertools.product((0, 4), (0.5, 0.73), (1, 2, 3), seeds):
        yield dict(revision="base", scenario="planted", modulation=modulation, level=level,
                   turn_h=turn, turn_v=0, command_h=turn - 1, command_v=0, seed=seed)


def behaviour_cases(revision, seeds):
    """Resets, flushes, a clear PLL_EN and two writes beside a pending step."""
    for scenario, modulation, level, turn, seed in itertools.product(
            ("twice", "flush", "restart", "pll_off", "reset"), (0, 4), (0.5, 0.73), (1, 2, 3), seeds):
        yield dict(revision=revision, scenario=scenario, modulation=modulation, level=level,
                   turn_h=turn, turn_v=0, seed=seed)


def pilot_cases(seeds):
    """Final revision: with pilots on they end the lock themselves and the
    command is ignored; a command written after PILOT.EN is cleared, in a
    frame that still has pilots, takes effect; with the joint bit and pilots
    off the command recovers."""
    for scenario, modulation, level, turn, seed in itertools.product(
            ("pilots", "pilots_cleared"), (0, 4), (0.5, 0.73), (1, 2, 3), seeds):
        yield dict(revision="final", scenario=scenario, modulation=modulation, level=level,
                   turn_h=turn, turn_v=0, command_h=1, command_v=0, seed=seed)
    for modulation, level, turn, seed in itertools.product(range(5), (0.5, 0.73), (1, 2, 3), seeds):
        yield dict(revision="final", scenario="joint", modulation=modulation, level=level,
                   turn_h=turn, turn_v=0, seed=seed)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def recovery_table(results, scenario, revision):
    rows = collections.OrderedDict()
    for entry in results:
        case = entry["case"]
        if case["scenario"] != scenario or case["revision"] != revision:
            continue
        key = (case["modulation"], case["level"])
        row = rows.setdefault(key, dict(runs=0, off=0, worst=-1, isolated=0, unrecovered=0, errors=0))
        row["runs"] += 1
        if "error" in entry:
            row["errors"] += 1
            continue
        result = entry["result"]
        wanted = (case["turn_h"], case["turn_v"])
        if (result["before_h"], result["before_v"]) != wanted:
            row["off"] += 1
        if (result["after_h"], result["after_v"]) != (0, 0):
            row["unrecovered"] += 1
        else:
            row["worst"] = max(row["worst"], result["turned"])
        row["isolated"] += result["isolated"]
    lines = ["%-9s %-5s %5s %14s %11s %11s %14s %6s" % ("Modulation", "Level", "Runs", "Not locked off",
                                                         "Unrecovered", "Worst count", "Isolated wrong", "Failed")]
    for (modulation, level), row in sorted(rows.items()):
        lines.append("%-9s %-5s %5d %14d %11d %11s %14d %6d" % (
            MODULATIONS[modulation], level, row["runs"], row["off"], row["unrecovered"],
            row["worst"] if row["worst"] >= 0 else "-", row["isolated"], row["errors"]))
    return lines


def decoder_table(results):
    rows = collections.OrderedDict()
    for entry in results:
        case = entry["case"]
        if case["scenario"] != "decoder":
            continue
        row = rows.setdefault((case["modulation"], case["level"]), collections.Counter())
        row["runs"] += 1
        if "error" in entry:
            row["failed"] += 1
            continue
        result = entry["result"]
        for branch in ("h", "v"):
            turn = result["before_" + branch]
            row["turn %s" % (turn if turn >= 0 else "none")] += 1
        if (result["after_h"], result["after_v"]) != (0, 0):
            row["unrecovered"] += 1
        else:
            row["worst"] = max(row["worst"], result["turned"])
        row["isolated"] += result["isolated"]
    lines = ["%-9s %-5s %5s %-40s %11s %11s %14s %6s" % ("Modulation", "Level", "Runs", "Branch locks by quarter turn",
                                                          "Unrecovered", "Worst count", "Isolated wrong", "Failed")]
    for (modulation, level), row in sorted(rows.items()):
        turns = " ".join("%s:%d" % (key[5:], value) for key, value in sorted(row.items()) if key.startswith("turn "))
        lines.append("%-9s %-5s %5d %-40s %11d %11d %14d %6d" % (
            MODULATIONS[modulation], level, row["runs"], turns, row["unrecovered"], row["worst"], row["isolated"],
            row["failed"]))
    return lines


def behaviour_table(results):
    rows = collections.OrderedDict()
    for entry in results:
        case = entry["case"]
        if case["scenario"] in ("recover", "joint", "decoder"):
            continue
        key = (case["revision"], case["scenario"], case["modulation"], case["level"])
        row = rows.setdefault(key, collections.Counter())
        row["runs"] += 1
        if "error" in entry:
            row["failed"] += 1
            continue
        result = entry["result"]
        row["before %d,%d" % (result["before_h"], result["before_v"])] += 1
        row["after %d,%d" % (result["after_h"], result["after_v"])] += 1
        if result["recovery"] >= 0:
            row["worst"] = max(row["worst"], result["turned"])
            row["best"] = min(row.get("best", 10 ** 9), result["turned"])
        else:
            row["unsettled"] += 1
        row["isolated"] += result["isolated"]
    lines = []
    for (revision, scenario, modulation, level), row in rows.items():
        states = " ".join("%s:%d" % (key, value) for key, value in sorted(row.items())
                          if key.startswith("before") or key.startswith("after"))
        lines.append("%-5s %-8s %-9s %-5s runs=%d failed=%d %s turned=%s..%s unsettled=%d isolated=%d" % (
            revision, scenario, MODULATIONS[modulation], level, row["runs"], row["failed"], states,
            row.get("best", "-"), row["worst"] if "worst" in row else "-", row["unsettled"], row["isolated"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="quarter_turn_model_1", help="name of the run's folder")
    parser.add_argument("--seeds", type=int, default=10, help="seeds of each recovery case")
    parser.add_argument("--behaviour-seeds", type=int, default=3, help="seeds of each behaviour case")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sets", default="recover,behaviour,pilots,final_recover,planted,decoder")
    arguments = parser.parse_args()

    logs = os.path.join(ROOT, "build", "quarter_turn", arguments.run)
    os.makedirs(logs, exist_ok=True)
    models = {revision: revision_model(revision, logs) for revision in BUILDS}

    sets = arguments.sets.split(",")
    seeds = range(1, arguments.seeds + 1)
    behaviour_seeds = range(1, arguments.behaviour_seeds + 1)
    cases = []
    if "recover" in sets:
        cases += list(recovery_cases("base", seeds))
    if "final_recover" in sets:
        cases += list(recovery_cases("final", behaviour_seeds))
    if "behaviour" in sets:
        cases += list(behaviour_cases("base", behaviour_seeds))
    if "pilots" in sets:
        cases += list(pilot_cases(behaviour_seeds))
    if "planted" in sets:
        cases += list(planted_cases(behaviour_seeds))
    if "decoder" in sets:
        cases += list(decoder_cases(seeds))

    start = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, case, models[case["revision"]], logs) for case in cases]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
    elapsed = time.time() - start

    lines = []
    for revision, scenario in (("base", "recover"), ("final", "recover"), ("final", "joint")):
        table = recovery_table(results, scenario, revision)
        if len(table) > 1:
            lines += ["", "Recovery, %s revision, scenario %s" % (revision, scenario)] + table
    decoder = decoder_table(results)
    if len(decoder) > 1:
        lines += ["", "Carriers near 45 degrees, count from the decisions"] + decoder
    behaviour = behaviour_table(results)
    if behaviour:
        lines += ["", "Behaviour beside a pending step"] + behaviour
    planted = [entry for entry in results if entry["case"]["scenario"] == "planted" and "result" in entry]
    caught = [entry for entry in planted if (entry["result"]["after_h"], entry["result"]["after_v"]) != (0, 0)]
    if planted:
        lines += ["", "Planted short command: %d of %d runs left the branch off" % (len(caught), len(planted))]
    failed = [entry for entry in results if "error" in entry]
    if len(caught) != len(planted):
        failed += [entry for entry in planted if entry not in caught]
    lines += ["", "QUARTER_TURN DONE %d runs, %d failed, %.0f s at %d jobs" % (
        len(results), len(failed), elapsed, arguments.jobs)]
    with open(os.path.join(logs, "tables.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(logs, "results.txt"), "w") as handle:
        for entry in results:
            handle.write("%s %s\n" % (entry["case"], entry.get("result", entry.get("error"))))
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
