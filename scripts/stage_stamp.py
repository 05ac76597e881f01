#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

# flow stages in order
# inputs are the checkout's files that a stage reads beyond those of the
# stages before it. Results are the names of its files in its folders,
# needed are those the next stage reads, and own are those of its own
# checks. A dated stage runs nothing but the flow's date rules and its checks.
KIT_SCRIPTS = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts"
SEAL_AND_FILL = ["flow/chip_fill.py", KIT_SCRIPTS + "/sealring.py", KIT_SCRIPTS + "/filler.py"]
FINAL = ["results/6_final.odb", "results/6_final.def", "results/6_final.spef", "results/6_final.sdc",
         "results/6_final.gds"]

STAGES = [
    dict(name="synth", inputs=["rtl/*", "constraints/*", "flow/config.mk"],
         results=["1_*", "clock_period.txt", "mem*.json", "synth_*"],
         needed=["results/1_synth.odb", "results/1_synth.sdc", "results/1_2_yosys.v"],
         own=["reports/synth_count.txt"], dated=True),
    dict(name="floorplan",
         inputs=["flow/setup.tcl", "flow/clock_root.tcl", "flow/pads.tcl", "flow/tracks.tcl",
                 "flow/routing_layers.tcl", "flow/macros.tcl", "flow/rows.tcl", "flow/pdn.tcl"],
         results=["2_*"], needed=["results/2_floorplan.odb", "results/2_floorplan.sdc"], dated=True),
    dict(name="place", inputs=["flow/placed.tcl", "flow/diodes.tcl", "flow/scan_chains.tcl", "flow/check_place.tcl"],
         results=["3_[123]_*", "check_place_*"], needed=["results/3_3_place_gp.odb"],
         own=["logs/check_place_%s.log" % mode for mode in ("flow", "func", "shift", "bist")], dated=True),
    dict(name="cts",
         inputs=["flow/clock_trunk.tcl", "flow/cts.tcl", "flow/clock_rows.tcl", "flow/hold.tcl", "flow/delay_cell.tcl",
                 "flow/diodes.tcl"],
         results=["3_[!123]*", "4_*"], needed=["results/3_place.odb", "results/4_cts.sdc", "results/4_cts.odb"],
         dated=True),
    dict(name="grt", inputs=["flow/routing_layers.tcl", "flow/hold.tcl", "flow/delay_cell.tcl", "flow/diodes.tcl"],
         results=["5_1_*", "congestion*", "grt_*", "route.guide"],
         needed=["results/5_1_grt.sdc", "results/5_1_grt.odb", "results/5_1_grt_held"], dated=True),
    dict(name="route", inputs=[], results=["5_[!1]*", "maze.log", "drt_*"],
         needed=["results/5_route.odb", "results/5_route.sdc"], dated=True),
    dict(name="gds", inputs=[], results=["6_*", "final_*", "cts_*"], needed=FINAL + ["logs/6_report.log"]),
    dict(name="post-route", variant="post_route",
         inputs=["flow/post_route_shift.tcl", "flow/post_route.tcl", "flow/route_changes.tcl",
                 "flow/routing_layers.tcl", "flow/delay_cell.tcl", "flow/diodes.tcl"],
         needed=FINAL),
    dict(name="eco", variant="eco",
         inputs=["flow/eco.tcl", "flow/routed_session.tcl", "flow/route_changes.tcl", "flow/routing_layers.tcl",
                 "flow/diodes.tcl"]
         + SEAL_AND_FILL, needed=FINAL + ["results/6_2_sealed.gds"]),
    dict(name="ir-before",
         inputs=["design.json", "signoff/*.toml", "signoff/pending", "tb/*", "rtl/*", "model/*", "constraints/*"],
         needed=["ir/VDD.voltage.csv", "ir/VSS.voltage.csv"]),
    dict(name="hotspot", variant="hotspot",
         inputs=["flow/hotspot.tcl", "flow/hotspot_grid.tcl", "flow/routed_session.tcl", "flow/route_changes.tcl",
                 "flow/routing_layers.tcl", "flow/narrow_gaps.tcl", "flow/diodes.tcl"]
         + SEAL_AND_FILL, needed=FINAL + ["results/6_2_sealed.gds"]),
]
NAMES = [stage["name"] for stage in STAGES]
# stages whose folders every flow variant shares
SHARED = [stage["name"] for stage in STAGES if "variant" in stage or stage["name"] == "ir-before"]
STAMP = re.compile(r"[0-9a-f]{64}")

TOOLS = [["{FLOW_HOME}/../tools/install/OpenROAD/bin/openroad", "-version"],
         ["{FLOW_HOME}/../tools/install/yosys/bin/yosys", "-V"],
         ["{OPENROAD}", "-version"], ["klayout", "-v"], ["signoff", "--version"]]


class Failure(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand(pattern, settings):
    pattern = pattern.replace("$PDK_ROOT", settings.get("PDK_ROOT", ""))
    found = sorted(path for path in glob.glob(pattern) if os.path.isfile(path))
    return found or [pattern]


# makefile text of each stage
# a stage's rules, and every variable and rule that they name, taken as
# the blocks of lines between blank lines that hold them, without comments.
# A variable exported reaches every command, so its blocks count for every
# stage.
ASSIGNMENT = re.compile(r"^(?:override\s+|export\s+)?([A-Za-z_][\w.-]*)\s*(?::=|::=|\?=|\+=|=)")
RULE = re.compile(r"^([^\t#:=][^:=#]*?)\s*::?(?!=)(.*)$")
REFERENCE = re.compile(r"\$[({](?:call\s+)?([A-Za-z_][\w-]*)")
EXPORT = re.compile(r"^export\s+([^:?+=]*?)\s*(?:(?::=|::=|\?=|\+=|=).*)?$")
SUB_MAKE = re.compile(r"\$\(MAKE\)((?:\s+[^\s;|&]+)+)")
FLOW_CALL = re.compile(r"\$\(MAKE\)\s+-f\s+\$\(FLOW_HOME\)/Makefile\s(.*)")
GIVEN = re.compile(r"([A-Za-z_][\w.-]*)(?::=|::=|\+=|=)")


def makefile_blocks(paths):
    blocks = []
    for path in paths:
        lines = []
        for line in open(path):
            line = line.rstrip()
            if lines and lines[-1].endswith("\\"):
                lines[-1] = lines[-1][:-1] + " " + line.strip()
            else:
                lines.append(line)
        block = []
        inside = False
        for line in lines + [""]:
            if line.startswith("define "):
                inside = True
            elif line == "endef":
                inside = False
            if line or inside:
                if not line.lstrip().startswith("#") and not line.startswith("."):
                    block.append(line)
                continue
            if block and block[0].startswith("\t") and blocks:
                blocks[-1].extend(block)
            elif block:
                blocks.append(block)
            block = []
    return blocks


def makefile_text(name, paths):
    blocks = makefile_blocks(paths)
    defines = {}
    targets = {}
    exports = set()
    exported = set()
    for index, block in enumerate(blocks):
        inside = False
        for line in block:
            if inside:
                inside = line != "endef"
                continue
            if line.startswith("define "):
                defines.setdefault(line.split()[1], set()).add(index)
                inside = True
                continue
            export = EXPORT.match(line)
            if export:
                exports.add(index)
                exported.update(export.group(1).split())
            assignment = ASSIGNMENT.match(line)
            if assignment:
                defines.setdefault(assignment.group(1), set()).add(index)
                continue
            rule = RULE.match(line)
            if rule and not line.startswith("\t"):
                for target in rule.group(1).split():
                    targets.setdefault(target, set()).add(index)

    # stages before this one count through their stamps
    chosen = set(targets.get(name, set()) | targets.get(name + "-stage", set()))
    chosen |= exports
    for word in exported:
        chosen |= defines.get(word, set())
    queue = list(chosen)
    while queue:
        found = set()
        for line in blocks[queue.pop()]:
            for word in REFERENCE.findall(line):
                found |= defines.get(word, set())
            rule = RULE.match(line)
            named = rule.group(2).split() if rule and not line.startswith("\t") else []
            for called in SUB_MAKE.findall(line) if line.startswith("\t") else []:
                named += called.split()
            for word in named:
                if word not in NAMES:
                    found |= targets.get(word, set())
        queue.extend(found - chosen)
        chosen |= found
    return "\n".join("\n".join(blocks[index]) for index in sorted(chosen))


# the variables that the makefiles pass to the flow themselves: those that
# they export, and those given on the command line of every call of the flow
def makefile_settings(paths):
    exported = set()
    calls = []
    for block in makefile_blocks(paths):
        for line in block:
            export = EXPORT.match(line)
            if export:
                exported.update(export.group(1).split())
            call = FLOW_CALL.search(line)
            if call and ASSIGNMENT.match(line):
                calls.append({GIVEN.match(word).group(1) for word in call.group(1).split() if GIVEN.match(word)})
    return exported, set.intersection(*calls) if calls else set()


# the flow's own variables, which reach its scripts from the environment
def flow_variables(settings):
    path = os.path.join(settings.get("FLOW_HOME", ""), "scripts", "variables.yaml")
    try:
        with open(path) as stream:
            return {match.group(1) for match in map(re.compile(r"([A-Za-z_]\w*):").match, stream) if match}
    except OSError as error:
        raise Failure("%s cannot be read (%s), so the flow's variables in the environment cannot be counted"
                      % (path, error.strerror))


# stamps
# each stage's stamp covers the one before it, so a change reaches every
# later stage. A variable on make's command line or in the environment
# whose value the settings or the Makefile's calls of the flow already
# hold is left out, as are make's own and, from the environment, those
# that the Makefile exports, so that a stage has the same stamp from the
# top-level make, from a sub-make and from make stage-status.
def settings_lines(settings, makefiles):
    exported, given = makefile_settings(makefiles)
    lines = ["%s=%s" % item for item in sorted(settings.items())]
    overrides = os.environ.get("MAKEFLAGS", "").partition(" -- ")[2]
    for word in sorted(re.split(r"(?<!\\) ", overrides)):
        name = GIVEN.match(word)
        if word and not (name and name.group(1) in set(settings) | given):
            lines.append("override " + word)
    left_out = set(settings) | given | exported | {"MAKEFLAGS", "MAKELEVEL", "MFLAGS"}
    for name in sorted(flow_variables(settings) - left_out):
        if name in os.environ:
            lines.append("environment %s=%s" % (name, os.environ[name]))
    for command in TOOLS:
        command = [part.format(**settings) for part in command]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            output = (result.stdout + result.stderr).strip().splitlines()
            lines.append("tool %s %s" % (command[0], output[0] if output else ""))
        except (OSError, subprocess.SubprocessError):
            lines.append("tool %s missing" % command[0])
    return lines


# a flow file that no stage names counts for synthesis, and so for every stage
def stamps(settings, makefiles):
    named = {path for stage in STAGES for path in stage["inputs"]}
    unnamed = [path for path in sorted(glob.glob("flow/*")) if os.path.isfile(path) and path not in named]
    common = settings_lines(settings, makefiles)
    chain = []
    previous = ""
    for stage in STAGES:
        digest = hashlib.sha256()
        digest.update(("stage %s\nafter %s\n" % (stage["name"], previous)).encode())
        digest.update(("\n".join(common) + "\n").encode())
        inputs = stage["inputs"] + (unnamed if stage["name"] == "synth" else [])
        for path in sorted({found for pattern in inputs for found in expand(pattern, settings)}):
            content = file_hash(path) if os.path.isfile(path) else "missing"
            digest.update(("file %s %s\n" % (path, content)).encode())
        digest.update(makefile_text(stage["name"], makefiles).encode())
        previous = digest.hexdigest()
        chain.append(previous)
    return chain


# results on disk
class Build:
    def __init__(self, arguments):
        self.root = arguments.build
        self.variant = arguments.variant
        self.ir_before = arguments.ir_before
        self.damaged = set()

    # the records of a stage whose folders every variant shares are kept in
    # one folder for all of them, so that a run of another variant leaves
    # them for the results that it replaced
    def records(self, name):
        return os.path.join(self.root, "stamps", "common" if name in SHARED else self.variant)

    def folders(self, stage):
        if stage["name"] == "ir-before":
            return {"": self.ir_before}
        variant = stage.get("variant", self.variant)
        return {kind: os.path.join(self.root, kind, "ihp-sg13g2", "roc_chip", variant)
                for kind in ("results", "logs", "reports")}

    def path(self, stage, name):
        kind, _, rest = name.partition("/")
        folders = self.folders(stage)
        return os.path.join(folders[kind], rest) if kind in folders else os.path.join(folders[""], name)

    def missing(self, stage, names):
        return [name for name in names if not os.path.isfile(self.path(stage, name))]

    def files(self, stage):
        found = []
        for folder in self.folders(stage).values():
            for base, _, names in os.walk(folder):
                for name in names:
                    if "results" not in stage or any(fnmatch.fnmatch(name, pattern) for pattern in stage["results"]):
                        found.append(os.path.join(base, name))
        if stage["name"] == "ir-before" and os.path.isfile(self.ir_before + ".log"):
            found.append(self.ir_before + ".log")
        return found

    # an empty record, one that is not text or one with a line that is not
    # a stage and a whole stamp is taken as none, so that its stage is
    # redone and the record written again
    def record(self, name):
        try:
            with open(os.path.join(self.records(name), name), encoding="ascii") as stream:
                lines = [line.split() for line in stream if line.strip()]
        except UnicodeDecodeError:
            lines = []
        except OSError:
            return {}
        if not lines or not all(len(line) == 2 and line[0] in NAMES and STAMP.fullmatch(line[1]) for line in lines):
            self.damaged.add(name)
            return {}
        return dict(lines)

    def vouched(self, name):
        return {self.record(later).get(name) for later in NAMES[NAMES.index(name):]} - {None}

    # a stage redone leaves every record with the lines of the stages
    # before it alone, which still stand for their results
    def truncate(self, first):
        for name in NAMES[first:]:
            pending = os.path.join(self.records(name), name + ".pending")
            if os.path.exists(pending):
                os.remove(pending)
        for name in NAMES:
            record = self.record(name)
            kept = [(stage, record[stage]) for stage in NAMES[:first] if stage in record]
            if len(kept) == len(record) and name not in self.damaged:
                continue
            path = os.path.join(self.records(name), name)
            if not kept:
                os.remove(path)
                continue
            with open(path, "w") as stream:
                stream.writelines("%s %s\n" % line for line in kept)


# keep or redo
def current(build, chain, index):
    stage = STAGES[index]
    return not build.missing(stage, stage["needed"]) and chain[index] in build.vouched(stage["name"])


def decide(build, chain, index):
    stage = STAGES[index]
    name = stage["name"]
    record = build.record(name)
    missing = build.missing(stage, stage["needed"] + stage.get("own", []))
    if record.get(name) == chain[index] and not missing:
        return "kept", "inputs unchanged (stamp %s)" % chain[index][:12]
    if name in build.damaged:
        return "redo", "record damaged"
    if stage.get("dated") and current(build, chain, index):
        return "current", "results current, so only its own steps run"
    changed = [earlier for earlier, stamp in zip(NAMES, chain[:index + 1]) if record.get(earlier) != stamp]
    if not changed:
        return "redo", "missing %s" % ", ".join(missing)
    if changed[0] in record:
        return "redo", "inputs of %s changed" % changed[0]
    if not record or changed[0] == name:
        return "redo", "no record"
    return "redo", "%s redone since" % changed[0]


def date_ahead(groups, inputs):
    # one new date for each stage and old date, a microsecond apart, in
    # stage order and then in the old order. Old dates alone would keep a
    # stage dated ahead on its own in front of the stages after it. A
    # source dated up to 2 s ahead is waited for; one dated further fails,
    # since the results could not be dated after it.
    order = sorted({(rank, os.stat(path).st_mtime_ns) for rank, group in enumerate(groups) for path in group})
    span = 1000 * len(order)
    newest, source = max([(os.stat(path).st_mtime_ns, path) for path in inputs if os.path.isfile(path)] + [(0, "")])
    deadline = time.time() + 2
    while time.time_ns() - span <= newest:
        if time.time() >= deadline:
            raise Failure("%s is dated in the future (%s), so the results kept cannot be dated ahead of it"
                          % (source, time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(newest / 1e9))))
        time.sleep(0.01)
    start = time.time_ns() - span
    new = {key: start + 1000 * position for position, key in enumerate(order)}
    for rank, group in enumerate(groups):
        for path in group:
            date = new[(rank, os.stat(path).st_mtime_ns)]
            os.utime(path, ns=(date, date))


def all_inputs(settings):
    paths = set(glob.glob("flow/*"))
    for stage in STAGES:
        for pattern in stage["inputs"]:
            paths.update(expand(pattern, settings))
    return paths


# kept or not, which the Makefile takes from the exit status; any other
# status, as from an error, stops make
KEPT = 0
REDO = 3


def check(build, chain, index, settings, dry_run):
    stage = STAGES[index]
    verdict, reason = decide(build, chain, index)
    print("stage %s %s: %s" % (stage["name"], {"kept": "kept", "current": "run", "redo": "redone"}[verdict], reason))
    if dry_run:
        return KEPT if verdict == "kept" else REDO

    reach = index + 1
    if verdict == "redo":
        reach = 0
        while reach < index and current(build, chain, reach):
            reach += 1
        build.truncate(reach)
    date_ahead([build.files(earlier) for earlier in STAGES[:reach]], all_inputs(settings))

    # the first stage has no stage before it to date ahead, so its old
    # results are removed to make the flow run it again
    if reach == 0:
        results = build.folders(STAGES[0])["results"] + os.sep
        for path in build.files(STAGES[0]):
            if path.startswith(results):
                os.remove(path)

    if verdict == "kept":
        return KEPT
    os.makedirs(build.records(stage["name"]), exist_ok=True)
    with open(os.path.join(build.records(stage["name"]), stage["name"] + ".pending"), "w") as stream:
        stream.writelines("%s %s\n" % line for line in zip(NAMES[:index + 1], chain))
    return REDO


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "record", "status", "forget"])
    parser.add_argument("stage", nargs="?", choices=NAMES)
    parser.add_argument("--build", required=True)
    parser.add_argument("--variant", default="base")
    parser.add_argument("--ir-before", required=True)
    parser.add_argument("--makefile", action="append", default=[])
    parser.add_argument("--set", action="append", default=[])
    parser.add_argument("--dry-run", action="store_true")
    arguments = parser.parse_args()
    if arguments.command in ("check", "record") and not arguments.stage:
        parser.error("%s needs a stage" % arguments.command)
    build = Build(arguments)
    settings = dict(item.split("=", 1) for item in arguments.set)

    if arguments.command == "forget":
        build.truncate(NAMES.index(arguments.stage) if arguments.stage else 0)
        return 0

    records = build.records(arguments.stage) if arguments.stage else ""
    if arguments.command == "record":
        pending = os.path.join(records, arguments.stage + ".pending")
        if not arguments.dry_run and os.path.exists(pending):
            os.replace(pending, os.path.join(records, arguments.stage))
        return 0

    # a pending stamp left by a failed run is removed first, so that a check
    # that stops on an error leaves none for the record after the stage
    if arguments.command == "check" and not arguments.dry_run:
        pending = os.path.join(records, arguments.stage + ".pending")
        if os.path.exists(pending):
            os.remove(pending)

    chain = stamps(settings, arguments.makefile)
    if arguments.command == "status":
        for index, name in enumerate(NAMES):
            verdict, reason = decide(build, chain, index)
            print("%-10s %-7s %s" % (name, verdict, reason))
        return 0
    return check(build, chain, NAMES.index(arguments.stage), settings, arguments.dry_run)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("stage_stamp: FAIL %s" % error, file=sys.stderr)
        sys.exit(1)
