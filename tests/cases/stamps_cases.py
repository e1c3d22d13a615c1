#!/usr/bin/env python3
# ============================================================================
# stamps_cases.py : stage stamps on scratch trees with dummy results
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
STAGES = {
    "vce_lane": ["synth", "floorplan", "global_place", "place", "cts", "route", "finish", "eco", "abstract"],
    "coquimbo_vce": ["synth", "floorplan", "global_place", "place", "cts", "route", "finish", "eco"],
}

# Dummy results, as results/, logs/ and eco/ files of each stage
OUTPUTS = {
    "synth": "clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb "
             "1_synth.sdc mem.json logs/1_2_yosys.log",
    "floorplan": "2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb "
                 "2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc",
    "global_place": "3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb",
    "place": "3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc",
    "cts": "4_1_cts.odb 4_cts.odb 4_cts.sdc",
    "route": "5_1_grt.odb 5_1_grt.sdc route.guide 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc",
    "finish": "6_1_fill.odb 6_1_fill.sdc 6_final.sdc logs/6_report.log 6_final.odb 6_final.def 6_final.v "
              "6_final.spef 6_1_merged.gds 6_final.gds",
    "eco": "eco/5_route.sdc eco/6_1_fill.odb eco/6_1_fill.sdc ecologs/6_report.log eco/6_final.odb "
           "eco/6_final.def eco/6_final.v eco/6_final.spef eco/6_1_merged.gds eco/6_final.gds",
    "abstract": "views/vce_lane.lef views/vce_lane_slow.lib views/vce_lane_typical.lib views/vce_lane_fast.lib "
                "views/vce_lane_slow.clock views/vce_lane_typical.clock views/vce_lane_fast.clock",
}

# Files that ORFS must find up to date after a stage was kept. The GDS is
# left out because its merge rule has a phony prerequisite.
MADE = {
    "place": "3_place.odb 3_place.sdc",
    "finish": "logs/6_report.log 6_final.v 6_final.sdc",
}

HARNESS = """\
BUILD := build
include flow/stamps.mk
include flow/vce_lane.mk
include flow/coquimbo_vce.mk

stamp-check-%:
\t$(call STAMP_CHECK,$*)

# Run also under make -n, as it is when the line calls make itself
stamp-check-forced-%:
\t+$(call STAMP_CHECK,$*)

stamp-record-%:
\t$(call STAMP_RECORD,$*,$(STAGES))

stamp-kept-%:
\t$(call STAMP_KEPT,$*,$(STAGE))

orfs-question-vce_lane:
\t$(LANE_FLOW) -q $(FILES)

orfs-question-coquimbo_vce:
\t$(TOP_ORFS) -q $(FILES)
"""

# The post-CTS hook of the lane listed as a helper instead of a cts input
BREAKS = {
    "post-cts-helper": [
        ('helpers="LANE_FLOW LANE_ROOT ', 'helpers="POST_CTS_TCL LANE_FLOW LANE_ROOT '),
        ('files="PRE_CTS_TCL POST_CTS_TCL LANE_SDC"', 'files="PRE_CTS_TCL LANE_SDC"'),
    ],
}


class Tree:
    def __init__(self, work):
        self.work = Path(work).resolve()
        self.repo = self.work / "repo"

    # ---------------------------------------------------------------- setup
    def build(self, breaking):
        shutil.rmtree(self.work, ignore_errors=True)
        self.repo.mkdir(parents=True)
        for folder in ("rtl", "constraints", "flow", "designs"):
            shutil.copytree(REPO / folder, self.repo / folder)
        (self.repo / "scripts").mkdir()
        shutil.copy(REPO / "scripts" / "stage_stamps.py", self.repo / "scripts")
        (self.repo / "harness.mk").write_text(HARNESS)
        if breaking:
            script = self.repo / "scripts" / "stage_stamps.py"
            text = script.read_text()
            for old, new in BREAKS[breaking]:
                if old not in text:
                    raise SystemExit(f"stamps_cases: cannot break the table, no '{old}'")
                text = text.replace(old, new, 1)
            script.write_text(text)

    def level_work(self, level):
        return self.repo / "build" / "flow" / level

    def path(self, level, name):
        base = self.level_work(level)
        folder, _, file = name.rpartition("/")
        return {
            "": base / "results" / "asap7" / level / "base",
            "logs": base / "logs" / "asap7" / level / "base",
            "eco": base / "results" / "asap7" / level / "eco",
            "ecologs": base / "logs" / "asap7" / level / "eco",
            "views": base / "views",
        }[folder] / file

    # ---------------------------------------------------------------- make
    def make(self, target, *settings):
        command = ["make", "--no-print-directory", "-C", str(self.repo), "-f", "harness.mk", target, *settings]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def check(self, level, *settings):
        status, output = self.make(f"stamp-check-{level}", *settings)
        lines = {}
        for line in output.splitlines():
            match = re.match(rf"^stamps {level}\s+(\w+)\s+(.*)$", line)
            if match:
                lines[match.group(1)] = match.group(2)
        return status, lines, output

    def record(self, level, stages=""):
        return self.make(f"stamp-record-{level}", f"STAGES={stages}")

    def up_to_date(self, level, stage):
        files = " ".join(str(self.path(level, name)) for name in MADE[stage].split())
        status, _ = self.make(f"orfs-question-{level}", f"FILES={files}")
        return status == 0

    # ---------------------------------------------------------------- files
    def make_results(self, level, stages):
        for stage in stages:
            for name in OUTPUTS[stage].split():
                path = self.path(level, name)
                path.parent.mkdir(parents=True, exist_ok=True)
                text = f"{level} {stage} {name}\n"
                if name.endswith(".lef"):
                    text += "MACRO vce_lane\n  SIZE 137 BY 85.05 ;\nEND vce_lane\n"
                path.write_text(text)

    def present(self, level, stage):
        return [name for name in OUTPUTS[stage].split() if self.path(level, name).exists()]

    def stamped(self, level, stage):
        return (self.level_work(level) / "stamps" / f"{stage}.sha256").exists()

    def age(self, level):
        moment = time.time() - 2 * 86400
        for path in self.level_work(level).rglob("*"):
            if path.is_file() and "stamps" not in path.parts:
                os.utime(path, (moment, moment))

    def checkout(self):
        for path in self.repo.rglob("*"):
            if path.is_file() and "build" not in path.relative_to(self.repo).parts:
                os.utime(path)

    def newest_input(self):
        return max(path.stat().st_mtime_ns for path in self.repo.rglob("*")
                   if path.is_file() and "build" not in path.relative_to(self.repo).parts)

    def edit(self, name, line="# edited\n"):
        with open(self.repo / name, "a") as handle:
            handle.write(line)


class Cases:
    def __init__(self):
        self.misses = 0
        self.count = 0

    def expect(self, name, condition, detail, output=""):
        self.count += 1
        if condition:
            print(f"PASS  {name}")
            return
        self.misses += 1
        print(f"FAIL  {name}: {detail}")
        for line in output.strip().splitlines()[-12:]:
            print(f"      {line}")


def since(stages, first):
    return stages[stages.index(first):]


def before(stages, first):
    return stages[:stages.index(first)]


def kept_upto(lines, stages, last):
    """True when every stage up to last is kept and every later one redone."""
    index = stages.index(last) + 1 if last else 0
    return all(lines.get(stage) == "kept" for stage in stages[:index]) and \
        all(str(lines.get(stage, "")).startswith("redone") for stage in stages[index:])


def lane_cases(tree, cases):
    level = "vce_lane"
    stages = STAGES[level]

    # Clean tree
    status, lines, output = tree.check(level)
    cases.expect("vce_lane clean tree proceeds",
                 status == 0 and kept_upto(lines, stages, None) and "no stamp" in lines.get("synth", ""),
                 f"exit {status}, {lines}", output)

    tree.make_results(level, stages)
    status, output = tree.record(level)
    cases.expect("vce_lane record after a whole run",
                 status == 0 and all(tree.stamped(level, stage) for stage in stages),
                 f"exit {status}", output)

    # New checkout beside the kept results
    tree.age(level)
    tree.checkout()
    stale = not tree.up_to_date(level, "finish")
    status, lines, output = tree.check(level)
    oldest = min(tree.path(level, name).stat().st_mtime_ns
                 for stage in stages for name in OUTPUTS[stage].split() if name != "logs/1_2_yosys.log")
    cases.expect("vce_lane new checkout keeps every stage",
                 status == 0 and kept_upto(lines, stages, "abstract") and stale,
                 f"exit {status}, ORFS saw stale results before the check: {stale}, {lines}", output)
    cases.expect("vce_lane kept results are newer than every input",
                 oldest >= tree.newest_input(), f"oldest result {oldest}, newest input {tree.newest_input()}")
    cases.expect("vce_lane ORFS finds the kept results up to date",
                 tree.up_to_date(level, "finish"), "make -q of 6_report.log, 6_final.v, 6_final.sdc failed")

    status, lines, output = tree.check(level)
    cases.expect("vce_lane unchanged inputs keep every stage",
                 status == 0 and kept_upto(lines, stages, "abstract"), f"exit {status}, {lines}", output)

    # Hook of the clock tree stage
    tree.edit("flow/vce_lane/post_cts.tcl")
    status, lines, output = tree.check(level)
    cases.expect("vce_lane cts hook changed redoes cts and later only",
                 status == 0 and kept_upto(lines, stages, "place")
                 and "flow/vce_lane/post_cts.tcl changed" in lines.get("cts", "")
                 and all(tree.present(level, stage) for stage in before(stages, "cts"))
                 and not any(tree.present(level, stage) for stage in since(stages, "cts"))
                 and not any(tree.stamped(level, stage) for stage in since(stages, "cts"))
                 and tree.up_to_date(level, "place"),
                 f"exit {status}, {lines}", output)
    tree.make_results(level, since(stages, "cts"))
    tree.record(level)

    # Source file
    tree.edit("rtl/vce_lane_input.v", "// edited\n")
    status, lines, output = tree.check(level)
    cases.expect("vce_lane RTL changed redoes every stage",
                 status == 0 and kept_upto(lines, stages, None)
                 and "rtl/vce_lane_input.v changed" in lines.get("synth", "")
                 and not any(tree.present(level, stage) for stage in stages),
                 f"exit {status}, {lines}", output)
    tree.make_results(level, stages)
    tree.record(level)

    # Missing stamp
    (tree.level_work(level) / "stamps" / "route.sha256").unlink(missing_ok=True)
    status, lines, output = tree.check(level)
    cases.expect("vce_lane missing stamp redoes its stage",
                 status == 0 and kept_upto(lines, stages, "cts") and lines.get("route") == "redone: no stamp"
                 and tree.present(level, "cts") and not tree.present(level, "route"),
                 f"exit {status}, {lines}", output)
    tree.make_results(level, since(stages, "route"))
    tree.record(level)

    # Incomplete results
    tree.path(level, "4_cts.sdc").unlink(missing_ok=True)
    status, lines, output = tree.check(level)
    cases.expect("vce_lane incomplete results redo their stage",
                 status == 0 and kept_upto(lines, stages, "place") and "no 4_cts.sdc" in lines.get("cts", ""),
                 f"exit {status}, {lines}", output)
    tree.make_results(level, since(stages, "cts"))
    tree.record(level)

    # Settings outside config.mk
    status, lines, output = tree.check(level, "LANE_ECO_HOLD_MARGIN=12")
    cases.expect("vce_lane ECO hold margin changed redoes eco and abstract",
                 status == 0 and kept_upto(lines, stages, "finish") and "ECO_HOLD_MARGIN" in lines.get("eco", ""),
                 f"exit {status}, {lines}", output)
    tree.make_results(level, since(stages, "eco"))
    tree.record(level)
    status, output = tree.make(f"stamp-kept-{level}", "STAGE=eco", "LANE_ECO_HOLD_MARGIN=12")
    cases.expect("vce_lane kept eco after its run", status == 0, f"exit {status}", output)

    status, lines, output = tree.check(level, "LANE_CORES=2", "LANE_ECO_HOLD_MARGIN=12")
    cases.expect("vce_lane thread count changed redoes every stage",
                 status == 0 and kept_upto(lines, stages, None) and "NUM_CORES" in lines.get("synth", ""),
                 f"exit {status}, {lines}", output)
    status, output = tree.make(f"stamp-kept-{level}", "STAGE=eco", "LANE_CORES=2")
    cases.expect("vce_lane eco not kept after a change", status != 0, f"exit {status}", output)
    tree.make_results(level, stages)
    tree.record(level)

    # Dry run leaves everything
    tree.edit("flow/vce_lane/pdn.tcl")
    for target, flag in ((f"stamp-check-{level}", "-n"), (f"stamp-check-forced-{level}", "-n"),
                         (f"stamps-status-{level}", "-s")):
        status, output = tree.make(target, flag, "LANE_CORES=2", "LANE_ECO_HOLD_MARGIN=12")
        cases.expect(f"vce_lane {target} {flag} changes nothing",
                     status == 0 and all(tree.present(level, stage) == OUTPUTS[stage].split() for stage in stages)
                     and all(tree.stamped(level, stage) for stage in stages)
                     and (target.startswith("stamp-check-vce") or "dry run, nothing changed" in output),
                     f"exit {status}", output)
    status, lines, output = tree.check(level, "LANE_CORES=2", "LANE_ECO_HOLD_MARGIN=12")
    cases.expect("vce_lane grid script changed redoes floorplan and later",
                 status == 0 and kept_upto(lines, stages, "synth") and "pdn.tcl" in lines.get("floorplan", ""),
                 f"exit {status}, {lines}", output)
    tree.make_results(level, since(stages, "floorplan"))
    tree.record(level)

    # Guards
    config = tree.repo / "flow" / "vce_lane" / "config.mk"
    original = config.read_text()
    config.write_text(original + "export STAMP_PROBE = 1\n")
    status, lines, output = tree.check(level, "LANE_CORES=2", "LANE_ECO_HOLD_MARGIN=12")
    cases.expect("vce_lane unlisted config.mk variable fails the check",
                 status != 0 and "sets STAMP_PROBE, which no stage" in output
                 and all(tree.present(level, stage) for stage in stages),
                 f"exit {status}", output)
    config.write_text(original)

    hook = tree.repo / "flow" / "vce_lane" / "global_place.tcl"
    original = hook.read_text()
    hook.write_text(original + "source $::env(LANE_ROOT)/flow/common/stamp_probe.tcl\n")
    status, lines, output = tree.check(level, "LANE_CORES=2", "LANE_ECO_HOLD_MARGIN=12")
    cases.expect("vce_lane unlisted sourced script fails the check",
                 status != 0 and "sources stamp_probe.tcl" in output, f"exit {status}", output)
    hook.write_text(original)

    tree.path(level, "5_route.odb").unlink(missing_ok=True)
    status, output = tree.record(level, "route")
    cases.expect("vce_lane record refuses an incomplete stage",
                 status != 0 and "not complete, no 5_route.odb" in output, f"exit {status}", output)
    tree.make_results(level, ["route"])

    # Adoption of results without stamps
    shutil.rmtree(tree.level_work(level) / "stamps")
    tree.path(level, "eco/6_final.gds").unlink()
    status, output = tree.make(f"stamps-adopt-{level}", "LANE_CORES=2", "LANE_ECO_HOLD_MARGIN=12")
    adopted = [stage for stage in stages if tree.stamped(level, stage)]
    status, lines, output = tree.check(level, "LANE_CORES=2", "LANE_ECO_HOLD_MARGIN=12")
    cases.expect("vce_lane adoption stamps the complete stages before the first incomplete one",
                 adopted == before(stages, "eco") and kept_upto(lines, stages, "finish")
                 and lines.get("eco") == "redone: no stamp",
                 f"adopted {adopted}, {lines}", output)
    tree.make_results(level, since(stages, "eco"))
    tree.record(level)


def top_cases(tree, cases):
    level = "coquimbo_vce"
    stages = STAGES[level]

    status, lines, output = tree.check(level)
    cases.expect("coquimbo_vce clean tree proceeds",
                 status == 0 and kept_upto(lines, stages, None), f"exit {status}, {lines}", output)
    tree.make_results(level, stages)
    tree.record(level)

    tree.age(level)
    tree.checkout()
    status, lines, output = tree.check(level)
    cases.expect("coquimbo_vce new checkout keeps every stage",
                 status == 0 and kept_upto(lines, stages, "eco") and tree.up_to_date(level, "finish"),
                 f"exit {status}, {lines}", output)

    tree.edit("build/flow/vce_lane/views/vce_lane_slow.lib", "/* edited */\n")
    status, lines, output = tree.check(level)
    cases.expect("coquimbo_vce partition timing view changed redoes every stage",
                 status == 0 and kept_upto(lines, stages, None) and "vce_lane_slow.lib" in lines.get("synth", ""),
                 f"exit {status}, {lines}", output)
    tree.make_results(level, stages)
    tree.record(level)

    tree.edit("build/flow/vce_lane/results/asap7/vce_lane/eco/6_final.gds", "edited\n")
    status, lines, output = tree.check(level)
    cases.expect("coquimbo_vce partition GDS changed redoes finish and eco",
                 status == 0 and kept_upto(lines, stages, "route") and "6_final.gds" in lines.get("finish", ""),
                 f"exit {status}, {lines}", output)


def ci_cases(tree, cases):
    level = "vce_lane"
    stages = STAGES[level]
    source = "LANE_ABSTRACT_SOURCE=3_3_place_gp"

    # Global placement, then views from it, as CI runs them
    shutil.rmtree(tree.level_work(level))
    tree.check(level)
    tree.make_results(level, before(stages, "place"))
    tree.record(level)
    status, lines, output = tree.check(level, source)
    cases.expect("vce_lane views from global placement keep that placement",
                 status == 0 and kept_upto(lines, stages, "global_place")
                 and tree.path(level, "3_3_place_gp.odb").exists(),
                 f"exit {status}, {lines}", output)
    tree.make_results(level, ["abstract"])
    status, output = tree.record(level, "abstract")
    cases.expect("vce_lane views from global placement are recorded", status == 0, f"exit {status}", output)

    tree.make_results(level, before(stages, "eco"))
    tree.record(level)
    tree.edit("flow/vce_lane/pre_cts.tcl")
    status, lines, output = tree.check(level, source)
    cases.expect("vce_lane views from global placement stay after a cts change",
                 status == 0 and lines.get("abstract") == "kept" and "pre_cts.tcl" in lines.get("cts", "")
                 and lines.get("eco") == "redone: follows cts",
                 f"exit {status}, {lines}", output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    parser.add_argument("--break", dest="breaking", choices=sorted(BREAKS))
    arguments = parser.parse_args()

    tree = Tree(arguments.work)
    tree.build(arguments.breaking)
    cases = Cases()
    lane_cases(tree, cases)
    top_cases(tree, cases)
    ci_cases(tree, cases)
    print(f"stamps_cases: {cases.count} case(s), {cases.misses} miss(es)")
    return 1 if cases.misses else 0


if __name__ == "__main__":
    sys.exit(main())
