#!/usr/bin/env python3
"""Run OpenROAD-flow-scripts for one level up to a stage, redoing a stage only when the
content of its inputs has changed.

ORFS decides by file dates, and a new checkout dates every source after the results that a
kept build folder holds. Before make runs, the results of each stage whose input digest is
unchanged are touched in stage order, so make takes them as current; the first stage whose
digest differs, and every stage after it, is rebuilt.
"""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# result prefixes of each ORFS stage, and the project files that each stage adds to the inputs
STAGES = [
    ("synth", "1_", ["RTL", "flow/common.mk", "flow/LEVEL/config.mk",
                     "constraints/LEVEL.func.sdc", "scripts/make_platform.sh"]),
    ("floorplan", "2_", ["flow/LEVEL/*.tcl", "flow/scan_swap*.tcl", "flow/parasitics.tcl"]),
    ("place", "3_", ["flow/scan_stitch.tcl"]),
    ("cts", "4_", ["flow/pre_cts.tcl", "flow/post_cts.tcl", "flow/macro_clocks.tcl"]),
    ("route", "5_", []),
    ("eco", "5_4_", ["flow/eco_extract.tcl", "flow/eco.tcl", "flow/eco_reroute.tcl", "flow/eco_swap.tcl",
                     "flow/local_route.tcl"]),
    ("post_route", "5_5_", ["flow/LEVEL/post_route/repair.tcl"]),
    ("finish", "6_", ["flow/write_views.tcl"]),
]
RTL = {"mma_partition": ["rtl/common/*.sv", "rtl/partition/*.sv"],
       "tubeworm_mma": ["rtl/common/*.sv", "rtl/top/*.sv", "rtl/partition/mma_partition.sv"]}
# a stage that a level has no script for is left out of its chain
OPTIONAL = {"post_route"}
TARGETS = {"synth": "synth", "floorplan": "floorplan", "place_gp": None, "place": "place",
           "cts": "cts", "grt": "grt", "route": "route", "eco": "route", "post_route": "route",
           "finish": "finish"}


def digest(level, upto, extra):
    running = hashlib.sha256()
    for path in extra:
        running.update(Path(path).read_bytes())
    digests = []
    for name, _, patterns in STAGES:
        patterns = [item for pattern in patterns for item in (RTL[level] if pattern == "RTL" else [pattern])]
        files = sorted({path for pattern in patterns
                        for path in ROOT.glob(pattern.replace("LEVEL", level)) if path.is_file()})
        if name in OPTIONAL and not files:
            if name == upto:
                break
            continue
        for path in files:
            running.update(str(path.relative_to(ROOT)).encode())
            running.update(path.read_bytes())
        digests.append((name, running.hexdigest()))
        if name == upto:
            break
    return digests


def run(command):
    print(" ".join(command), flush=True)
    return subprocess.call(command)


def run_routing_step(command, blocked, attempts=6, earlier=None):
    """A step that routes nets on a routed database. When the router stops on pins without
    access point, the step has added them to the file blocked, and it runs again in a new
    session, which routes their nets too. The pins of an earlier step's file are routed from
    the first session on."""
    blocked.unlink(missing_ok=True)
    if earlier is not None and earlier.exists():
        shutil.copyfile(earlier, blocked)
    known = len(set(blocked.read_text().split())) if blocked.exists() else 0
    for _ in range(attempts):
        status = run(command)
        pins = len(set(blocked.read_text().split())) if blocked.exists() else 0
        if status == 0 or pins == known:
            return status
        print(f"stage: {pins - known} more pins without access point in {blocked.name}, step run again", flush=True)
        known = pins
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("target", choices=sorted(TARGETS))
    parser.add_argument("--work", required=True, help="ORFS WORK_HOME")
    parser.add_argument("--cores", default="4")
    parser.add_argument("--inputs", nargs="*", default=[], help="further files that every stage depends on")
    parser.add_argument("--make", nargs="*", default=[], help="further make variables")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    results = work / "results" / "asap7" / args.level / "base"
    record_path = work / "stage_digests.json"
    record = json.loads(record_path.read_text()) if record_path.exists() else {}

    stage_of_target = {"place_gp": "place", "grt": "route"}.get(args.target, args.target)
    digests = digest(args.level, stage_of_target, args.inputs)

    # results of unchanged stages become newer than every source, in stage order; from the
    # first changed stage on they are dated back, since ORFS does not depend on every input
    now = time.time()
    changed = False
    prefixes = dict((name, prefix) for name, prefix, _ in STAGES)
    for index, (name, value) in enumerate(digests):
        prefix = prefixes[name]
        outputs = sorted(results.glob(prefix + "*")) if results.exists() else []
        # Synthesis also writes the clock period that ORFS reads from the constraints. Left
        # older than a new checkout's constraints, it made one stage's make call redo every
        # stage from synthesis.
        if name == "synth" and (results / "clock_period.txt").exists():
            outputs.append(results / "clock_period.txt")
        changed = changed or record.get(name) != value or not outputs
        stamp = 0 if changed else now + index
        for path in outputs:
            os.utime(path, (stamp, stamp))

    make_target = TARGETS[args.target]
    if make_target is None:
        make_target = str(results / "3_3_place_gp.odb")
    command = ["make", "-C", os.environ["FLOW_HOME"],
               f"DESIGN_CONFIG={ROOT}/flow/{args.level}/config.mk",
               f"WORK_HOME={work}", f"NUM_CORES={args.cores}", *args.make]

    # The repairs on the routed database are no ORFS stage: after route, whenever their digest
    # changed, the router's wires are extracted for the electrical and hold repair, and its
    # result is extracted again for the threshold-voltage swaps; each rewrites 5_route.odb.
    names = [name for name, _ in digests]
    if "eco" in names:
        eco_digest = digests[names.index("eco")][1]
        if record.get("eco") != eco_digest or not (results / "5_4_swap.odb").exists():
            status = run(command + ["route"])
            if status != 0:
                return status
            steps = [("5_4_eco_extract", "flow/eco_extract.tcl", ["EXTRACT_ODB=5_3_fillcell.odb"]),
                     ("5_4_eco", "flow/eco.tcl", []),
                     ("5_4_eco_reroute", "flow/eco_reroute.tcl", []),
                     ("5_4_swap_extract", "flow/eco_extract.tcl", ["EXTRACT_ODB=5_route.odb"]),
                     ("5_4_swap", "flow/eco_swap.tcl", [])]
            unrouted = results / "5_4_eco_unrouted.odb"
            unrouted.unlink(missing_ok=True)
            for name, script, variables in steps:
                output = results / (name + (".spef" if name.endswith("extract") else ".odb"))
                output.unlink(missing_ok=True)
                # the full reroute runs only when the local route left violations
                if name == "5_4_eco_reroute" and not unrouted.exists():
                    continue
                if name.endswith("extract"):
                    variables = variables + [f"EXTRACT_SPEF={output.name}"]
                step = command + variables + [f"RUN_SCRIPT={ROOT}/{script}", f"RUN_LOG_NAME_STEM={name}", "run"]
                if name == "5_4_eco":
                    status = run_routing_step(step, results / f"{name}_blocked_pins.txt")
                    written = output.exists() or unrouted.exists()
                else:
                    status = run(step)
                    written = output.exists()
                if status != 0 or not written:
                    print(f"stage: {script} did not write {output.name}", flush=True)
                    return status or 1

    # a level's own repair after that, from the repair stage's result
    if "post_route" in names:
        post_digest = digests[names.index("post_route")][1]
        output = results / "5_5_post_route.odb"
        if record.get("post_route") != post_digest or not output.exists():
            output.unlink(missing_ok=True)
            script = ROOT / "flow" / args.level / "post_route" / "repair.tcl"
            # in run T32 the post-route step stopped on the repair stage's pin
            status = run_routing_step(command + [f"RUN_SCRIPT={script}", "RUN_LOG_NAME_STEM=5_5_post_route", "run"],
                                      results / "5_5_post_route_blocked_pins.txt",
                                      earlier=results / "5_4_eco_blocked_pins.txt")
            if status != 0 or not output.exists():
                print(f"stage: {script.relative_to(ROOT)} did not write {output.name}", flush=True)
                return status or 1

    status = run(command + [make_target])
    if status != 0:
        return status

    for name, value in digests:
        record[name] = value
    if args.target == "place_gp":
        record.pop("place", None)
    work.mkdir(parents=True, exist_ok=True)
    record_path.write_text(json.dumps(record, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
