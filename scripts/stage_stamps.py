#!/usr/bin/env python3
# ============================================================================
# stage_stamps.py : content stamps of the flow stages
# ============================================================================

import argparse
import fnmatch
import glob
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CHECKOUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
PLATFORM = "asap7"


class Stage:
    def __init__(self, name, results, files="", settings="", tools=(), source=None):
        self.name = name
        self.results = results
        self.files = files.split()
        self.settings = settings.split()
        self.tools = list(tools)
        self.source = source


# Results kept in make order, the files that make a stage complete, and
# further files removed when it is redone
class Results:
    def __init__(self, touch, markers, clean=""):
        self.touch = touch.split()
        self.markers = markers.split()
        self.clean = clean.split()


# ============================================================================
# Stage results
# ============================================================================

# Kept results are touched in the order written here, which is the order of
# the ORFS make rules, so that every file is at least as new as those it is
# made from. The GDS merge of ORFS has a phony prerequisite and always runs.
SYNTH = Results(
    touch="{results}/clock_period.txt {results}/1_1_* {results}/1_2_* {results}/1_synth.* {results}/mem*.json",
    markers="{results}/1_synth.odb {results}/1_synth.sdc",
    clean="{logs}/1_* {reports}/synth_*")

FLOORPLAN = Results(
    touch="{results}/2_1_* {results}/2_2_* {results}/2_3_* {results}/2_4_* {results}/2_floorplan.*",
    markers="{results}/2_floorplan.odb {results}/2_floorplan.sdc",
    clean="{logs}/2_* {reports}/2_*")

GLOBAL_PLACE = Results(
    touch="{results}/3_1_* {results}/3_2_* {results}/3_3_*",
    markers="{results}/3_3_place_gp.odb",
    clean="{logs}/3_1_* {logs}/3_2_* {logs}/3_3_*")

PLACE = Results(
    touch="{results}/3_4_* {results}/3_5_* {results}/3_place.* {results}/3_6_*",
    markers="{results}/3_place.odb {results}/3_place.sdc",
    clean="{logs}/3_4_* {logs}/3_5_* {logs}/3_6_* {reports}/3_*")

CTS = Results(
    touch="{results}/4_1_* {results}/4_cts.*",
    markers="{results}/4_cts.odb {results}/4_cts.sdc",
    clean="{logs}/4_* {reports}/4_*")

ROUTE = Results(
    touch="{results}/5_1_* {results}/route.guide {results}/updated_clks.sdc {results}/5_2_* "
          "{results}/maze.log {results}/5_3_* {results}/5_route.*",
    markers="{results}/5_route.odb {results}/5_route.sdc",
    clean="{results}/output_guide.mod {logs}/5_* {reports}/5_*")

FINISH = Results(
    touch="{results}/6_1_fill.* {results}/6_final.sdc {logs}/6_report.log {results}/6_final.odb "
          "{results}/6_final.def {results}/6_final.v {results}/6_final.spef {results}/6_1_merged.gds "
          "{results}/6_final.gds",
    markers="{logs}/6_report.log {results}/6_final.odb {results}/6_final.v {results}/6_final.sdc "
            "{results}/6_final.spef {results}/6_final.gds",
    clean="{results}/6_* {logs}/6_* {reports}/6_*")

ECO = Results(
    touch="{eco_results}/5_route.sdc {eco_results}/6_1_fill.* {eco_logs}/6_0_eco.log {eco_logs}/6_report.log "
          "{eco_results}/6_final.odb {eco_results}/6_final.def {eco_results}/6_final.v "
          "{eco_results}/6_final.spef {eco_results}/6_1_merged.gds {eco_results}/6_final.gds",
    markers="{eco_results}/6_final.odb {eco_results}/6_final.spef {eco_results}/6_final.gds",
    clean="{eco_results}/* {eco_logs}/* {eco_reports}/*")

ABSTRACT = Results(
    touch="{views}/vce_lane.lef {views}/vce_lane_*.lib {views}/vce_lane_*.clock",
    markers="{views}/vce_lane.lef {views}/vce_lane_slow.lib {views}/vce_lane_typical.lib {views}/vce_lane_fast.lib "
            "{views}/vce_lane_slow.clock {views}/vce_lane_typical.clock {views}/vce_lane_fast.clock",
    clean="{work}/abstract_*.log")

# ============================================================================
# Stage inputs
# ============================================================================

# An upper-case word is an ORFS variable, read from the level's own ORFS
# command (files: every file it names, settings: its text). Anything else is
# a path, absolute or from the repository, where $(NAME) is an ORFS variable.
# Each input sits in the first stage that reads it, since a stage is redone
# with every stage that follows it. A stage follows the one above it, or
# with source= the stage whose results hold the file that variable names.
# Every variable that config.mk assigns must be listed, or named a helper
# when it only feeds other variables.
TOOLS = dict(
    files="$(FLOW_HOME)/Makefile $(SCRIPTS_DIR)/* $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/*.tcl "
          "$(PLATFORM_DIR)/yoSys/* $(PLATFORM_DIR)/openRoad/*",
    tools=["$(YOSYS_EXE) -V", "$(OPENROAD_EXE) -version"])

TABLES = {
    "vce_lane": dict(
        helpers="LANE_FLOW LANE_ROOT LANE_DESIGN_FILES LANE_WIDTH LANE_HEIGHT LANE_MARGIN",
        stages=[
            Stage("synth", SYNTH,
                  files="VERILOG_FILES SDC_FILE /opt/signoff/sdc.tcl LIB_FILES ADDITIONAL_LIBS SLOW_LIB_FILES "
                        "FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS ADDER_MAP_FILE LATCH_MAP_FILE " + TOOLS["files"],
                  settings="DESIGN_NAME DESIGN_NICKNAME PLATFORM ABC_CLOCK_PERIOD_IN_PS ASAP7_USE_VT CORNER "
                           "CORNERS SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE DONT_USE_CELLS NUM_CORES",
                  tools=TOOLS["tools"]),
            Stage("floorplan", FLOORPLAN,
                  files="POST_FLOORPLAN_TCL flow/common/scan_swap.tcl MACRO_PLACEMENT_TCL TAPCELL_TCL PDN_TCL "
                        "POST_PDN_TCL flow/common/bank_vias.tcl flow/common/grid_landings.tcl FASTROUTE_TCL",
                  settings="DIE_AREA CORE_AREA LANE_BANK_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y "
                           "MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER"),
            Stage("global_place", GLOBAL_PLACE,
                  files="POST_GLOBAL_PLACE_TCL flow/common/scan_stitch.tcl flow/common/spares.tcl",
                  settings="PLACE_DENSITY"),
            Stage("place", PLACE),
            Stage("cts", CTS,
                  files="PRE_CTS_TCL POST_CTS_TCL LANE_SDC",
                  settings="SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN"),
            Stage("route", ROUTE),
            Stage("finish", FINISH,
                  files="RCX_RULES GDSOAS_FILES KLAYOUT_TECH_FILE $(UTILS_DIR)/def2stream.py",
                  settings="KLAYOUT_VERSION"),
            Stage("eco", ECO,
                  files="flow/common/eco.tcl flow/common/landing_trim.tcl",
                  settings="ECO_HOLD_MARGIN"),
            Stage("abstract", ABSTRACT,
                  files="flow/vce_lane/abstract.tcl scripts/timing_model.tcl scripts/handoff/session.tcl "
                        "scripts/handoff/netlist.tcl scripts/handoff/sdc.tcl scripts/handoff/model.tcl "
                        "scripts/handoff/model_drive.tcl scripts/handoff/merge_views.py TYPICAL_LIB_FILES",
                  settings="ABSTRACT_SOURCE",
                  source="ABSTRACT_SOURCE"),
        ]),

    # The partition views enter through ADDITIONAL_LEFS, the Liberty lists
    # and ADDITIONAL_GDS.
    "coquimbo_vce": dict(
        helpers="PROJECT_ROOT TOP_FLOW_DIR LANE_VIEWS VCE_LANE_LEF VCE_LANE_LIB_SS VCE_LANE_LIB_FF VCE_LANE_GDS "
                "SRAM_LEF SRAM_LIB LANE_SIZE DIE_WIDTH DIE_HEIGHT CORE_EDGE",
        stages=[
            Stage("synth", SYNTH,
                  files="VERILOG_FILES SDC_FILE /opt/signoff/sdc.tcl LIB_FILES ADDITIONAL_LIBS SLOW_LIB_FILES "
                        "FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS ADDER_MAP_FILE LATCH_MAP_FILE " + TOOLS["files"],
                  settings="DESIGN_NAME DESIGN_NICKNAME PLATFORM SYNTH_HDL_FRONTEND ABC_CLOCK_PERIOD_IN_PS CORNER "
                           "CORNERS ASAP7_USE_VT SYNTH_HIERARCHICAL DONT_USE_CELLS NUM_CORES",
                  tools=TOOLS["tools"]),
            Stage("floorplan", FLOORPLAN,
                  files="FOOTPRINT_TCL POST_FLOORPLAN_TCL flow/common/scan_swap.tcl TAPCELL_TCL "
                        "POST_MACRO_PLACE_TCL PDN_TCL POST_PDN_TCL FASTROUTE_TCL",
                  settings="DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PLACE_HALO "
                           "MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SKIP_REPORT_METRICS"),
            Stage("global_place", GLOBAL_PLACE,
                  files="PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL flow/common/scan_stitch.tcl flow/common/spares.tcl",
                  settings="PLACE_DENSITY TOP_FENCE_HALO_Y"),
            Stage("place", PLACE,
                  files="POST_DETAIL_PLACE_TCL",
                  settings="TNS_END_PERCENT SETUP_SLACK_MARGIN"),
            Stage("cts", CTS,
                  files="PRE_CTS_TCL POST_CTS_TCL flow/coquimbo_vce/clock_common.tcl TOP_SDC_FILE TOP_LANE_LIB_SLOW "
                        "TOP_LANE_CLOCK_SLOW",
                  settings="SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN"),
            Stage("route", ROUTE,
                  files="PRE_GLOBAL_ROUTE_TCL"),
            Stage("finish", FINISH,
                  files="PRE_FINAL_REPORT_TCL RCX_RULES ADDITIONAL_GDS GDSOAS_FILES KLAYOUT_TECH_FILE "
                        "$(UTILS_DIR)/def2stream.py",
                  settings="GDS_ALLOW_EMPTY KLAYOUT_VERSION"),
            Stage("eco", ECO,
                  files="flow/common/eco.tcl flow/common/landing_trim.tcl flow/coquimbo_vce/eco.sdc flow/coquimbo_vce.mk ECO_AFTER_REPAIR "
                        "flow/coquimbo_vce/eco_budgets.tcl flow/coquimbo_vce/eco_slew_vt.tcl "
                        "constraints/vce_lane.sdc TOP_LANE_CLOCK_SLOW TOP_LANE_CLOCK_FAST",
                  settings="ECO_HOLD_MARGIN ECO_BUDGET_HOLD_MARGIN ECO_BUDGET_BUFFER"),
        ]),
}

VARIABLE = re.compile(r"^[A-Z][A-Z0-9_]*$")
REFERENCE = re.compile(r"\$\(([A-Z][A-Z0-9_]*)\)")
ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::::|::|:|\?|\+|!)?=")
EXPORT = re.compile(r"^\s*export\s+([A-Za-z_][A-Za-z0-9_ \t]*)$")
SOURCE = re.compile(r"^\s*source\s+(.*)$")


class StampError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def display(path):
    """A path as the stamps name it: from the repository where it lies
    inside it (build/ counts, though it may be a link), so that a checkout
    elsewhere beside the same build folder names its inputs alike."""
    path = Path(os.path.abspath(path))
    for base in (Path(os.path.abspath(CHECKOUT)), REPO):
        try:
            return str(path.relative_to(base))
        except ValueError:
            pass
    try:
        return str(path.resolve().relative_to(REPO))
    except ValueError:
        return str(path)


def plain_setting(text):
    """A setting's text with the checkout's own path taken out"""
    for base in {os.path.abspath(CHECKOUT), str(REPO)}:
        text = text.replace(base + "/", "")
    return text.replace("\t", " ")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def orfs_variables(command, names):
    # One goal prints them all, since each print-NAME goal of ORFS costs time
    rule = f"stamp-print: ; @: $(foreach name,{' '.join(sorted(names))},$(info $(name): $($(name))))"
    result = subprocess.run(f"{command} -s --no-print-directory --eval={shlex.quote(rule)} stamp-print",
                            shell=True, capture_output=True, text=True)
    if result.returncode != 0:
        tail = " | ".join(result.stderr.strip().splitlines()[-3:])
        raise StampError(f"ORFS variable query failed ({result.returncode}): {tail}")
    values = {}
    for line in result.stdout.splitlines():
        name, colon, value = line.partition(": ")
        if name in names and colon:
            if name in values:
                raise StampError(f"ORFS printed {name} twice")
            values[name] = value.strip()
    missing = sorted(set(names) - set(values))
    if missing:
        raise StampError(f"ORFS printed no value for {' '.join(missing)}")
    return values


def table_names(table):
    names = set(table["helpers"].split())
    for stage in table["stages"]:
        for entry in stage.files + stage.settings + stage.tools:
            if VARIABLE.match(entry):
                names.add(entry)
            names.update(REFERENCE.findall(entry))
    return names


def config_names(config):
    names = set()
    try:
        lines = Path(config).read_text().splitlines()
    except OSError as error:
        raise StampError(f"cannot read {config}: {error}")
    for line in lines:
        match = EXPORT.match(line)
        if match:
            names.update(match.group(1).split())
            continue
        match = ASSIGNMENT.match(line)
        if match:
            names.add(match.group(1))
    return names


def expand(entry, variables):
    def value(match):
        text = variables.get(match.group(1), "")
        if not text:
            raise StampError(f"{match.group(1)} is empty in {entry}")
        return text
    return REFERENCE.sub(value, entry)


def stage_inputs(stage, variables):
    """Inputs of a stage as (kind, name, value), a file by its sha256."""
    paths = []
    for entry in stage.files:
        if VARIABLE.match(entry):
            paths.extend(variables[entry].split())
            continue
        pattern = expand(entry, variables)
        if not os.path.isabs(pattern):
            pattern = str(REPO / pattern)
        if glob.has_magic(pattern):
            matches = sorted(path for path in glob.glob(pattern) if os.path.isfile(path))
            paths.extend(matches if matches else [pattern])
        else:
            paths.append(pattern)

    inputs = []
    seen = set()
    for path in paths:
        name = display(path)
        if name in seen:
            continue
        seen.add(name)
        if os.path.isfile(path):
            inputs.append(("file", name, file_digest(path)))
        else:
            inputs.append(("missing", name, "-"))
    for name in stage.settings:
        inputs.append(("setting", name, plain_setting(variables[name])))
    for entry in stage.tools:
        command = expand(entry, variables)
        try:
            result = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise StampError(f"cannot run '{command}': {error}")
        lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        if result.returncode != 0 or not lines:
            raise StampError(f"'{command}' gave no version (exit {result.returncode})")
        inputs.append(("tool", os.path.basename(shlex.split(command)[0]), lines[0]))
    return inputs


def manifest_text(inputs):
    return "".join(f"{kind}\t{name}\t{value}\n" for kind, name, value in inputs)


def parse_manifest(text):
    inputs = []
    for line in text.splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise StampError(f"unparsed manifest line: {line!r}")
        inputs.append(tuple(fields))
    return inputs


def stamp_of(manifest, previous):
    return hashlib.sha256(f"{manifest}previous\t{previous}\n".encode()).hexdigest()


# ============================================================================
# Guards
# ============================================================================

def check_table(level, table, variables, settings):
    """Fail on a config.mk variable that no stage lists, and on a listed
    variable that is set nowhere."""
    config = variables["DESIGN_CONFIG"]
    assigned = config_names(config)
    listed = table_names(table)
    problems = []
    for name in sorted(assigned - listed):
        problems.append(f"{display(config)} sets {name}, which no stage of {level} lists")
    for name in sorted(listed - assigned - set(settings)):
        if not variables.get(name):
            problems.append(f"{name} is listed for {level} but is empty and not set in {display(config)}")
    if problems:
        raise StampError("; ".join(problems))


def check_sources(level, stages, inputs, variables):
    """Every project file that a listed Tcl or SDC file sources must be an
    input of the same stage or of an earlier one. A file sourced by a
    config.mk setting ($::env(NAME)) is followed when a stage of the level
    lists that setting among its files; where the level sets it nowhere, the
    line does not run (config.mk cannot set a variable that no stage lists,
    check_table)."""
    known = set()
    listed = set()
    for stage in stages:
        listed.update(entry for entry in stage.files if VARIABLE.match(entry))
        names = [name for kind, name, value in inputs[stage.name] if kind in ("file", "missing")]
        known.update(os.path.basename(name) for name in names)
        for name in names:
            path = REPO / name
            if os.path.isabs(name) or not name.endswith((".tcl", ".sdc")) or not path.is_file():
                continue
            for number, line in enumerate(path.read_text().splitlines(), 1):
                match = SOURCE.match(line)
                if not match or re.search(r"SCRIPTS_DIR|PLATFORM_DIR|HANDOFF_PLATFORM", match.group(1)):
                    continue
                # The hand-off sessions source the level's SDC by a setting,
                # so the stage must hold an SDC among its inputs.
                if re.search(r"HANDOFF_SDC|\$constraints\b", match.group(1)):
                    if not any(known_name.endswith(".sdc") for known_name in known):
                        raise StampError(f"{name}:{number} sources an SDC, and no SDC is an input of "
                                         f"{level} {stage.name} or an earlier stage")
                    continue
                sourced = re.findall(r"[\w.-]+\.(?:tcl|sdc)", match.group(1))
                setting = re.fullmatch(r"\$::env\(([A-Z][A-Z0-9_]*)\)", match.group(1).strip())
                if not sourced and setting:
                    if setting.group(1) in listed or not variables.get(setting.group(1)):
                        continue
                    raise StampError(f"{name}:{number} sources the setting {setting.group(1)}, which no stage "
                                     f"of {level} up to {stage.name} lists among its files")
                if not sourced:
                    raise StampError(f"{name}:{number} sources a file that cannot be followed: {line.strip()}")
                if sourced[-1] not in known:
                    raise StampError(f"{name}:{number} sources {sourced[-1]}, which is no input of "
                                     f"{level} {stage.name} or an earlier stage")


# ============================================================================
# Results
# ============================================================================

def roots(level, work, views):
    result = {"work": work, "views": views}
    for variant, prefix in (("base", ""), ("eco", "eco_")):
        for kind in ("results", "logs", "reports"):
            result[prefix + kind] = os.path.join(work, kind, PLATFORM, level, variant)
    return result


def place(pattern, folders):
    if "{views}" in pattern and not folders["views"]:
        raise StampError("the abstract stage needs --views")
    return pattern.format(**folders)


def touch_list(stage, folders):
    files = []
    for pattern in stage.results.touch:
        files.extend(sorted(path for path in glob.glob(place(pattern, folders)) if os.path.isfile(path)))
    return list(dict.fromkeys(files))


def missing_markers(stage, folders):
    return [os.path.basename(place(marker, folders)) for marker in stage.results.markers
            if not os.path.isfile(place(marker, folders))]


def delete_results(stage, folders):
    for pattern in stage.results.touch + stage.results.clean:
        for path in glob.glob(place(pattern, folders)):
            if os.path.isfile(path) or os.path.islink(path):
                os.remove(path)


# ============================================================================
# Stamp files
# ============================================================================

def stamp_path(work, stage, suffix):
    return Path(work) / "stamps" / f"{stage}.{suffix}"


def pending_path(work, stage):
    return Path(work) / "stamps" / "pending" / f"{stage}.manifest"


def read(path):
    try:
        return Path(path).read_text()
    except FileNotFoundError:
        return None


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_suffix(path.suffix + ".new")
    temporary.write_text(text)
    os.replace(temporary, path)


def reason(old_text, new_inputs):
    if old_text is None:
        return "stamp differs and no manifest is kept"
    old = {name: (kind, value) for kind, name, value in parse_manifest(old_text)}
    new = {name: (kind, value) for kind, name, value in new_inputs}
    changes = []
    for name, (kind, value) in new.items():
        if kind == "after":
            before = [old_name for old_name, (old_kind, _) in old.items() if old_kind == "after"]
            if before != [name]:
                changes.append(f"now follows {name} instead of {' '.join(before) or 'nothing'}")
        elif name not in old:
            changes.append(f"{name} is new")
        elif old[name] != (kind, value):
            if kind == "setting":
                changes.append(f"{name} changed from '{old[name][1][:40]}' to '{value[:40]}'")
            elif kind == "missing" or old[name][0] == "missing":
                changes.append(f"{name} {'is missing' if kind == 'missing' else 'appeared'}")
            else:
                changes.append(f"{name} changed")
    changes.extend(f"{name} dropped" for name, (kind, _) in old.items() if name not in new and kind != "after")
    if not changes:
        return "order of inputs or previous stage changed"
    more = f" and {len(changes) - 3} more" if len(changes) > 3 else ""
    return ", ".join(changes[:3]) + more


def dry_run_requested():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "=" not in flags[0] \
        and any(letter in flags[0] for letter in "nqt")


def report(level, stage, text):
    print(f"stamps {level:<13} {stage:<13} {text}")


# ============================================================================
# Commands
# ============================================================================

def predecessors(stages, variables, folders):
    result = {}
    for index, stage in enumerate(stages):
        if stage.source is None:
            result[stage.name] = stages[index - 1].name if index else None
            continue
        path = os.path.realpath(variables[stage.source])
        owners = []
        for earlier in stages[:index]:
            for pattern in earlier.results.touch:
                pattern = place(pattern, folders)
                pattern = os.path.join(os.path.realpath(os.path.dirname(pattern)), os.path.basename(pattern))
                if fnmatch.fnmatchcase(path, pattern):
                    owners.append(earlier.name)
        if not owners:
            raise StampError(f"{stage.source} names {path}, which no stage before {stage.name} makes")
        result[stage.name] = owners[0]
    return result


def predecessor_of(manifest):
    for kind, name, value in parse_manifest(manifest):
        if kind == "after":
            return None if name == "-" else name
    raise StampError("manifest without a predecessor line")


def gather(arguments, table):
    settings = {}
    for item in arguments.settings:
        name, equals, value = item.partition("=")
        if not equals or not VARIABLE.match(name):
            raise StampError(f"setting '{item}' is not NAME=VALUE")
        settings[name] = value
    names = (table_names(table) | {"DESIGN_CONFIG"}) - set(settings)
    variables = orfs_variables(arguments.orfs, names)
    variables.update(settings)
    check_table(arguments.level, table, variables, settings)

    stages = table["stages"]
    folders = roots(arguments.level, arguments.work, arguments.views)
    before = predecessors(stages, variables, folders)
    inputs = {stage.name: [("after", before[stage.name] or "-", "-")] + stage_inputs(stage, variables)
              for stage in stages}
    check_sources(arguments.level, stages, inputs, variables)
    return stages, inputs, folders


def command_check(arguments, table):
    stages, inputs, folders = gather(arguments, table)
    dry = arguments.dry_run or dry_run_requested()

    # Decide stage by stage
    stamps = {}
    causes = {}
    lines = []
    kept_files = []
    for stage in stages:
        before = predecessor_of(manifest_text(inputs[stage.name]))
        if before and stamps[before] is None:
            stamps[stage.name] = None
            causes[stage.name] = causes[before]
            lines.append((stage.name, f"redone: follows {causes[before]}"))
            continue
        stamp = stamp_of(manifest_text(inputs[stage.name]), stamps[before] if before else "")
        stored = read(stamp_path(arguments.work, stage.name, "sha256"))
        missing = missing_markers(stage, folders)
        if stored is None:
            why = "no stamp"
        elif stored.strip() != stamp:
            why = reason(read(stamp_path(arguments.work, stage.name, "manifest")), inputs[stage.name])
        elif missing:
            why = f"results incomplete, no {' '.join(missing)}"
        else:
            stamps[stage.name] = stamp
            lines.append((stage.name, "kept"))
            kept_files.extend(touch_list(stage, folders))
            continue
        stamps[stage.name] = None
        causes[stage.name] = stage.name
        lines.append((stage.name, f"redone: {why}"))

    if dry:
        for name, text in lines:
            report(arguments.level, name, f"{text} (dry run, nothing changed)")
        return 0

    for stage in stages:
        write(pending_path(arguments.work, stage.name), manifest_text(inputs[stage.name]))

    # Dates of kept results in make order, each after the newest input
    newest = max((os.stat(REPO / name if not os.path.isabs(name) else name).st_mtime_ns
                  for stage in stages for kind, name, value in inputs[stage.name] if kind == "file"),
                 default=0)
    kept_files = list(dict.fromkeys(kept_files))
    start = max(time.time_ns() - 1000 * len(kept_files), newest + 1000)
    for offset, path in enumerate(kept_files):
        moment = start + 1000 * offset
        os.utime(path, ns=(moment, moment))

    for stage in stages:
        if stamps[stage.name] is None:
            delete_results(stage, folders)
            for suffix in ("sha256", "manifest"):
                stamp_path(arguments.work, stage.name, suffix).unlink(missing_ok=True)
    for name, text in lines:
        report(arguments.level, name, text)
    return 0


def stamp_complete(arguments, stages, folders, verb):
    """Stamp every stage whose results are complete and whose predecessor is
    stamped, from the inputs that the last check saw."""
    stamps = {}
    for stage in stages:
        manifest = read(pending_path(arguments.work, stage.name))
        if manifest is None:
            raise StampError(f"no inputs of {arguments.level} {stage.name} from a check")
        before = predecessor_of(manifest)
        missing = missing_markers(stage, folders)
        if missing or (before and stamps[before] is None):
            stamps[stage.name] = None
            if verb == "adopted":
                why = f"no {' '.join(missing)}" if missing else f"follows {before}"
                report(arguments.level, stage.name, f"not adopted, {why}")
            continue
        stamps[stage.name] = stamp_of(manifest, stamps[before] if before else "")
        write(stamp_path(arguments.work, stage.name, "manifest"), manifest)
        write(stamp_path(arguments.work, stage.name, "sha256"), stamps[stage.name] + "\n")
        report(arguments.level, stage.name, verb)
    return 0


def command_adopt(arguments, table):
    stages, inputs, folders = gather(arguments, table)
    for stage in stages:
        write(pending_path(arguments.work, stage.name), manifest_text(inputs[stage.name]))
    return stamp_complete(arguments, stages, folders, "adopted")


def command_record(arguments, table):
    stages = table["stages"]
    folders = roots(arguments.level, arguments.work, arguments.views)
    unknown = set(arguments.stages) - {stage.name for stage in stages}
    if unknown:
        raise StampError(f"no stage {' '.join(sorted(unknown))} in {arguments.level}")
    if not arguments.stages:
        return stamp_complete(arguments, stages, folders, "recorded")

    stamps = {}
    for stage in stages:
        stored = read(stamp_path(arguments.work, stage.name, "sha256"))
        if stage.name not in arguments.stages:
            stamps[stage.name] = stored.strip() if stored else None
            continue
        missing = missing_markers(stage, folders)
        if missing:
            raise StampError(f"{arguments.level} {stage.name} is not complete, no {' '.join(missing)}")
        manifest = read(pending_path(arguments.work, stage.name))
        if manifest is None:
            raise StampError(f"no inputs of {arguments.level} {stage.name} from a check")
        before = predecessor_of(manifest)
        if before and stamps[before] is None:
            raise StampError(f"{arguments.level} {before} has no stamp, so {stage.name} cannot be recorded")
        stamps[stage.name] = stamp_of(manifest, stamps[before] if before else "")
        write(stamp_path(arguments.work, stage.name, "manifest"), manifest)
        write(stamp_path(arguments.work, stage.name, "sha256"), stamps[stage.name] + "\n")
        report(arguments.level, stage.name, "recorded")
    return 0


def command_kept(arguments, table):
    folders = roots(arguments.level, arguments.work, arguments.views)
    stamps = {}
    for stage in table["stages"]:
        stored = read(stamp_path(arguments.work, stage.name, "sha256"))
        manifest = read(pending_path(arguments.work, stage.name))
        valid = False
        if stored is not None and manifest is not None:
            before = predecessor_of(manifest)
            if not before or stamps[before] is not None:
                valid = stored.strip() == stamp_of(manifest, stamps[before] if before else "")
        stamps[stage.name] = stored.strip() if valid else None
        if stage.name == arguments.stage:
            return 0 if valid and not missing_markers(stage, folders) else 1
    raise StampError(f"no stage {arguments.stage} in {arguments.level}")


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("level", choices=sorted(TABLES))
    common.add_argument("--work", required=True, help="WORK_HOME of the level")
    common.add_argument("--views", default="", help="folder of the partition views")

    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "adopt"):
        command = commands.add_parser(name, parents=[common])
        command.add_argument("settings", nargs="*", metavar="NAME=VALUE")
        command.add_argument("--orfs", required=True, help="ORFS make command of the level")
        command.add_argument("--dry-run", action="store_true")
    record = commands.add_parser("record", parents=[common])
    record.add_argument("stages", nargs="*")
    kept = commands.add_parser("kept", parents=[common])
    kept.add_argument("stage")
    arguments = parser.parse_args()

    arguments.work = os.path.abspath(arguments.work)
    arguments.views = os.path.abspath(arguments.views) if arguments.views else ""
    handler = {"check": command_check, "adopt": command_adopt, "record": command_record,
               "kept": command_kept}[arguments.command]
    try:
        return handler(arguments, TABLES[arguments.level])
    except StampError as error:
        print(f"stamps {arguments.level}: MISS {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
