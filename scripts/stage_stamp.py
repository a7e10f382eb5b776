#!/usr/bin/env python3
"""Content stamps of the flow stages in the sign-off build.

Usage: stage_stamp.py [options] build STAGE [--dry-run] -- ORFS_MAKE...
       stage_stamp.py [options] status
       stage_stamp.py [options] adopt FOLDER
       stage_stamp.py [options] resume -- ORFS_MAKE...
"""

import argparse
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Stage, ORFS steps, outputs, and every results file the stage writes
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
     ["1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
     ["1_*", "clock_period.txt", "mem*.json"]),
    ("floorplan", ["do-floorplan"], ["2_floorplan.odb", "2_floorplan.sdc"], ["2_*"]),
    ("place", ["do-place"], ["3_place.odb", "3_place.sdc"], ["3_*"]),
    ("cts", ["do-cts"], ["4_cts.odb", "4_cts.sdc"], ["4_*"]),
    ("grt", ["do-5_1_grt"], ["5_1_grt.odb", "5_1_grt.sdc"], ["5_1_*", "route.guide"]),
    ("route", ["do-5_2_route"], ["5_2_route.odb"], ["5_2_*", "maze.log"]),
    ("finish", ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc", "do-finish"],
     ["5_route.odb", "5_route.sdc", "6_final.odb", "6_final.sdc", "6_final.v",
      "6_final.def", "6_final.spef"],
     ["5_3_*", "5_route.*", "6_1_fill.*", "6_final.odb", "6_final.sdc", "6_final.v",
      "6_final.def", "6_final.spef"]),
    ("gds", ["do-gds"], ["6_final.gds"], ["6_1_merged.*", "6_final.gds"]),
]
STAGE_NAMES = [stage[0] for stage in STAGES]
OUTPUTS = {stage[0]: stage[2] for stage in STAGES}

# ORFS hook variables by stage
# A flow script that no hook reaches is counted in synth, so that a script
# wired in some other way can never be missed.
HOOK_STEPS = {
    "SYNTH": "synth",
    "FLOORPLAN": "floorplan", "MACRO_PLACE": "floorplan", "TAPCELL": "floorplan", "PDN": "floorplan",
    "GLOBAL_PLACE_SKIP_IO": "place", "IO_PLACEMENT": "place", "GLOBAL_PLACE": "place",
    "RESIZE": "place", "DETAIL_PLACE": "place", "REPAIR_TIMING_POST_PLACE": "place",
    "CTS": "cts",
    "GLOBAL_ROUTE": "grt",
    "DETAIL_ROUTE": "route",
    "FILLCELL": "finish", "DENSITY_FILL": "finish", "FINAL_REPORT": "finish",
}
HOOK_VARIABLES = {
    "SYNTH_CANONICALIZE_TCL": "synth",
    "MAKE_TRACKS": "floorplan", "FASTROUTE_TCL": "floorplan", "MACRO_PLACEMENT_TCL": "floorplan",
    "TAPCELL_TCL": "floorplan", "PDN_TCL": "floorplan", "FOOTPRINT_TCL": "floorplan",
    "IO_CONSTRAINTS": "floorplan", "LAYER_PARASITICS_FILE": "floorplan",
}

# ORFS and the kit
# There is no version file or commit in $FLOW_HOME, so its scripts and the
# platform are hashed instead.
ORFS_TREES = ["Makefile", "scripts", "util", "platforms/ihp-sg13g2"]
SRAM_VIEWS = "ihp-sg13g2/libs.ref/sg13g2_sram"
TOOLS = {"synth": [["openroad", "-version"], ["yosys", "-V"]], "gds": [["klayout", "-v"]]}


def fail(message):
    print(f"stage_stamp: {message}", file=sys.stderr)
    sys.exit(1)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_digest(root, parts):
    digest = hashlib.sha256()
    for part in parts:
        top = Path(root, part)
        if not top.exists():
            fail(f"cannot find {top}")
        files = [top] if top.is_file() else sorted(p for p in top.rglob("*") if p.is_file())
        for path in files:
            if "__pycache__" in path.parts:
                continue
            digest.update(f"{path.relative_to(root)} {file_digest(path)}\n".encode())
    return digest.hexdigest()


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


class Build:
    def __init__(self, args):
        self.root = Path(args.root).resolve()
        self.work = Path(args.work)
        self.results = Path(args.results)
        self.stamps = self.results / "stamps"
        self.config = Path(args.config)
        self.design = Path(args.design)
        self.sdc_tcl = Path(args.sdc_tcl) if args.sdc_tcl else None
        self.report_scripts = set(args.report_scripts.split())
        self.threads = {}
        for item in args.threads.split(","):
            stage, _, count = item.partition("=")
            if stage not in STAGE_NAMES or not count.isdigit() or int(count) < 1:
                fail(f"bad thread count '{item}'")
            self.threads[stage] = int(count)
        missing = [s for s in STAGE_NAMES if s not in self.threads]
        if missing:
            fail(f"no thread count for {', '.join(missing)}")
        self._scripts = None
        self.unreached = []

    def name(self, path):
        path = Path(path).resolve()
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            base = os.environ.get(variable)
            if base and path.is_relative_to(Path(base).resolve()):
                return f"${variable}/{path.relative_to(Path(base).resolve())}"
        if path.is_relative_to(self.root):
            return str(path.relative_to(self.root))
        return str(path)

    # Flow scripts by stage
    def flow_scripts(self):
        if self._scripts is not None:
            return self._scripts
        folder = self.root / "flow" / "scripts"
        every = sorted(p for p in folder.iterdir() if p.is_file())
        by_name = {p.name: p for p in every}
        named = {}
        pattern = re.compile(r"(?:\$\(FLOW_SCRIPTS\)|flow/scripts)/([\w.\-]+)")
        for line in self.config.read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)", line)
            if not match or line.lstrip().startswith("#"):
                continue
            variable, value = match.groups()
            files = [by_name[f] for f in pattern.findall(value) if f in by_name]
            if not files:
                continue
            step = re.fullmatch(r"(?:PRE|POST)_(\w+)_TCL", variable)
            stage = HOOK_STEPS.get(step.group(1)) if step else HOOK_VARIABLES.get(variable)
            named[variable] = (stage or "synth", files)

        # Scripts that a hook sources, by name or through another hook's variable
        reference = re.compile(r"\$(?:::)?env\((\w+)\)(?:/([\w.\-]+))?")
        scripts = {stage: set() for stage in STAGE_NAMES}
        reached = set()
        for stage, files in named.values():
            pending = list(files)
            while pending:
                path = pending.pop()
                if path in scripts[stage]:
                    continue
                scripts[stage].add(path)
                reached.add(path)
                for variable, tail in reference.findall(path.read_text(errors="replace")):
                    if variable == "FLOW_SCRIPTS" and tail in by_name:
                        pending.append(by_name[tail])
                    elif variable in named:
                        pending.extend(named[variable][1])
        self.unreached = [p for p in every if p not in reached and p.name not in self.report_scripts]
        scripts["synth"].update(self.unreached)
        self._scripts = {stage: sorted(paths) for stage, paths in scripts.items()}
        return self._scripts

    def project_inputs(self):
        paths = [self.design, self.config]
        design = json.loads(self.design.read_text())
        sources = [self.root / f for f in design.get("files", [])]
        if not sources:
            fail(f"{self.design} lists no RTL")
        folders = {p.parent for p in sources} | {self.root / d for d in design.get("inc", [])}
        for folder in sorted(folders):
            paths += sorted(p for p in folder.rglob("*") if p.is_file())
        missing = [str(p) for p in sources if not p.is_file()]
        if missing:
            fail(f"cannot find {', '.join(missing)}")
        paths += sorted(p for p in (self.root / "flow" / "constraints").iterdir() if p.is_file())
        if self.sdc_tcl is None or not self.sdc_tcl.is_file():
            fail("cannot find the sign-off SDC procedures (SIGNOFF_SDC_TCL), which the SDC sources")
        paths.append(self.sdc_tcl)
        items = [(self.name(p), file_digest(p)) for p in paths]

        flow_home = os.environ.get("FLOW_HOME")
        pdk_root = os.environ.get("PDK_ROOT")
        if not flow_home or not pdk_root:
            fail("FLOW_HOME and PDK_ROOT must be set")
        items.append(("$FLOW_HOME " + " ".join(ORFS_TREES), tree_digest(flow_home, ORFS_TREES)))
        views = []
        for macro in design.get("macros", []):
            views += [f"{SRAM_VIEWS}/lef/{macro}.lef", f"{SRAM_VIEWS}/gds/{macro}.gds"]
            views += [str(p.relative_to(pdk_root))
                      for p in sorted(Path(pdk_root, SRAM_VIEWS, "lib").glob(f"{macro}_*.lib"))]
        items.append(("$PDK_ROOT SRAM views of " + " ".join(design.get("macros", [])),
                      tree_digest(pdk_root, views)))
        return items

    def tool_inputs(self, stage):
        items = []
        for command in TOOLS.get(stage, []):
            try:
                run = subprocess.run(command, capture_output=True, text=True, timeout=60)
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"cannot run {' '.join(command)}: {error}")
            version = (run.stdout + run.stderr).strip().splitlines()
            if run.returncode != 0 or not version:
                fail(f"{' '.join(command)} gave no version")
            items.append((" ".join(command), text_digest(version[-1])))
        return items

    # Inputs of a stage, with the previous stage's stamp as given
    def inputs(self, stage, previous):
        items = []
        if previous is None:
            items += self.project_inputs()
        else:
            items.append((f"stamp of {previous[0]}", text_digest(previous[1])))
        items += [(self.name(p), file_digest(p)) for p in self.flow_scripts()[stage]]
        items += self.tool_inputs(stage)
        items.append(("threads", str(self.threads[stage])))
        return items

    def stamp_path(self, stage):
        return self.stamps / f"{stage}.sha256"

    # Inputs of a stage that was started and has not ended
    def started_path(self, stage):
        return self.stamps / f"{stage}.started"

    def read_stamp(self, stage):
        path = self.stamp_path(stage)
        if not path.is_file():
            return None, {}, {}
        text = path.read_text()
        inputs, outputs = {}, {}
        for line in text.splitlines():
            kind, _, rest = line.partition(" ")
            digest, _, name = rest.partition(" ")
            if kind == "input":
                inputs[name] = digest
            elif kind == "output":
                outputs[name] = digest
        return text, inputs, outputs

    def stamp_text(self, stage, inputs, outputs):
        lines = [f"# {stage}, written by scripts/stage_stamp.py"]
        lines += [f"input {digest} {name}" for name, digest in inputs]
        lines += [f"output {digest} {name}" for name, digest in outputs]
        return "\n".join(lines) + "\n"

    def write_stamp(self, stage, inputs, notes=()):
        outputs = []
        for name in OUTPUTS[stage]:
            path = self.results / name
            if not path.is_file():
                fail(f"{stage}: ORFS finished but {path} is missing, so no stamp is written")
            outputs.append((name, file_digest(path)))
        text = self.stamp_text(stage, inputs, outputs)
        text += "".join(f"# {note}\n" for note in notes)
        self.stamps.mkdir(parents=True, exist_ok=True)
        temporary = self.stamp_path(stage).with_suffix(".tmp")
        temporary.write_text(text)
        temporary.replace(self.stamp_path(stage))
        self.started_path(stage).unlink(missing_ok=True)
        return text

    # Why a stage must run, or None when its stamp holds
    def reason(self, stage, outputs, inputs):
        text, old_inputs, old_outputs = self.read_stamp(stage)
        if text is None:
            return "no stamp", None
        new = dict(inputs)
        changed = [n for n in new if old_inputs.get(n) != new[n]]
        changed += [n for n in old_inputs if n not in new]
        if changed:
            return "inputs changed: " + ", ".join(changed), None
        for name in outputs:
            path = self.results / name
            if not path.is_file():
                return f"{name} is missing", None
            if old_outputs.get(name) != file_digest(path):
                return f"{name} differs from its stamp", None
        return None, text

    def foreign_outputs(self):
        if self.stamps.is_dir():
            return []
        return [name for stage in STAGE_NAMES for name in OUTPUTS[stage] if (self.results / name).exists()]

    # A stage that is run again takes every later stage's stamp and results with it
    def clear_from(self, index):
        for stage, _, _, written in STAGES[index:]:
            self.stamp_path(stage).unlink(missing_ok=True)
            self.started_path(stage).unlink(missing_ok=True)
            for pattern in written:
                for path in self.results.glob(pattern):
                    path.unlink()


def lock(work):
    work.mkdir(parents=True, exist_ok=True)
    handle = open(work / ".stage_stamp.lock", "w")
    try:
        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        fail(f"another build holds {work}")
    return handle


def orfs_environment():
    # The ORFS make must not take flags or variables from the make that called us.
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKEOVERRIDES", "GNUMAKEFLAGS"):
        environment.pop(name, None)
    return environment


def build(context, until, dry_run, orfs):
    last = STAGE_NAMES.index(until)
    if not dry_run:
        if not orfs:
            fail("no ORFS make command after --")
        if os.environ.get("CLK_PERIOD_NS"):
            fail("CLK_PERIOD_NS is set, which would time the base revision at another period")
        handle = lock(context.work)
    foreign = context.foreign_outputs()
    if foreign:
        fail(f"{context.results} holds results without stamps ({', '.join(foreign[:4])}...): "
             "adopt them (make adopt-base) if they were made from the committed inputs, "
             "or remove the folder")

    previous = None
    redo = False
    for index, (stage, steps, outputs, _) in enumerate(STAGES[:last + 1]):
        inputs = context.inputs(stage, previous)
        why, text = ("an earlier stage is run", None) if redo else context.reason(stage, outputs, inputs)
        if why is None:
            print(f"stage {stage}: up to date ({text_digest(text)[:12]})", flush=True)
            previous = (stage, text)
            continue
        redo = True
        print(f"stage {stage}: to run on {context.threads[stage]} threads, {why}", flush=True)
        if dry_run:
            previous = (stage, "")
            continue
        context.stamps.mkdir(parents=True, exist_ok=True)
        context.clear_from(index)
        context.started_path(stage).write_text(context.stamp_text(stage, inputs, []))
        command = orfs + [f"NUM_CORES={context.threads[stage]}"] + steps
        print("stage " + stage + ": " + " ".join(command), flush=True)
        status = subprocess.run(command, cwd=context.root, env=orfs_environment()).returncode
        if status != 0:
            fail(f"{stage} failed (status {status}); no stamp is written")
        previous = (stage, context.write_stamp(stage, inputs))
        print(f"stage {stage}: done, stamp {text_digest(previous[1])[:12]}", flush=True)
    if context.unreached:
        names = ", ".join(p.name for p in context.unreached)
        print(f"stage_stamp: flow scripts that no hook reaches, counted in synth: {names}")
    if not dry_run:
        handle.close()


# The route stage resumed from the router's checkpoint
# A stopped route stage keeps 5_2_route_drt.odb, the router's clean database
# written before the antenna loop. Every stage up to global route must hold
# its stamp, and the route stage's inputs must be those it was started with
# (its .started file), so that the stamp written here is the one a full run
# would write; the stamp says that the stage was resumed.
RESUME_SCRIPT = "scripts/route_resume.tcl"
CHECKPOINT = "5_2_route_drt.odb"


def resume(context, orfs):
    if not orfs:
        fail("no ORFS make command after --")
    if os.environ.get("CLK_PERIOD_NS"):
        fail("CLK_PERIOD_NS is set, which would time the base revision at another period")
    handle = lock(context.work)
    foreign = context.foreign_outputs()
    if foreign:
        fail(f"{context.results} holds results without stamps")
    last = STAGE_NAMES.index("route")
    previous = None
    for stage, _, outputs, _ in STAGES[:last]:
        inputs = context.inputs(stage, previous)
        why, text = context.reason(stage, outputs, inputs)
        if why is not None:
            fail(f"refused, stage {stage} is not up to date ({why}); run make base-route")
        previous = (stage, text)
    inputs = context.inputs("route", previous)
    why, text = context.reason("route", OUTPUTS["route"], inputs)
    if why is None:
        print(f"stage route: up to date ({text_digest(text)[:12]}), nothing to resume", flush=True)
        handle.close()
        return
    checkpoint = context.results / CHECKPOINT
    if not checkpoint.is_file():
        fail(f"refused, there is no checkpoint {checkpoint}; run make base-route")
    started = context.started_path("route")
    expected = context.stamp_text("route", inputs, [])
    notes = []
    if started.is_file():
        if started.read_text() != expected:
            fail("refused, the route stage was started with other inputs than it has now; run make base-route")
        notes.append("route inputs checked against the started stage's inputs")
    else:
        banner = "#" * 78
        print(banner)
        print(f"No {started.name} record: this route stage was started before such records were")
        print("written, so its inputs cannot be checked. The stamp written here asserts that the")
        print("checkpoint was made from this checkout's route inputs.")
        print(banner, flush=True)
        notes.append("route inputs not checked (the stage was started before .started records)")
    for name in OUTPUTS["route"]:
        (context.results / name).unlink(missing_ok=True)
    script = context.root / RESUME_SCRIPT
    notes.insert(0, f"resumed from {CHECKPOINT} {file_digest(checkpoint)} by {RESUME_SCRIPT} {file_digest(script)}")
    command = orfs + [f"NUM_CORES={context.threads['route']}", "run", f"RUN_SCRIPT={script}",
                      "RUN_LOG_NAME_STEM=5_2_route_resume"]
    print("stage route: resumed, " + " ".join(command), flush=True)
    status = subprocess.run(command, cwd=context.root, env=orfs_environment()).returncode
    if status != 0:
        fail(f"resumed route failed (status {status}); no stamp is written")
    text = context.write_stamp("route", inputs, notes)
    print(f"stage route: done (resumed), stamp {text_digest(text)[:12]}", flush=True)
    handle.close()


def status(context):
    build(context, STAGE_NAMES[-1], True, [])


def adopt(context, folder):
    source = Path(folder)
    results = source / context.results.relative_to(context.work)
    if not results.is_dir():
        fail(f"cannot find {results}")
    held = [i for i, stage in enumerate(STAGE_NAMES) if any((results / n).exists() for n in OUTPUTS[stage])]
    if not held:
        fail(f"{results} holds no stage output")
    missing = [f"{stage}: {name}" for stage in STAGE_NAMES[:held[-1] + 1]
               for name in OUTPUTS[stage] if not (results / name).is_file()]
    if missing:
        fail("refused, outputs are missing: " + "; ".join(missing))
    if context.work.exists() and any(context.work.iterdir()):
        fail(f"refused, {context.work} is not empty")
    if os.environ.get("CLK_PERIOD_NS"):
        fail("CLK_PERIOD_NS is set, which would time the base revision at another period")

    handle = lock(context.work)
    for entry in source.iterdir():
        target = context.work / entry.name
        if entry.is_dir():
            shutil.copytree(entry, target, symlinks=True)
        else:
            shutil.copy2(entry, target)
    previous = None
    adopted = []
    for stage in STAGE_NAMES[:held[-1] + 1]:
        inputs = context.inputs(stage, previous)
        previous = (stage, context.write_stamp(stage, inputs))
        adopted.append(f"{stage} ({context.threads[stage]} threads)")
    handle.close()
    banner = "#" * 78
    print(banner)
    print(f"ADOPTED {source} as {context.work}")
    print("Stamps were written for " + ", ".join(adopted) + ".")
    print("They assert that these results were made from the committed inputs of this")
    print("checkout at those thread counts. Nothing but the presence of the outputs was checked.")
    print(banner)


def main():
    parser = argparse.ArgumentParser(description="content stamps of the flow stages")
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc-tcl")
    parser.add_argument("--threads", required=True, metavar="STAGE=COUNT,...")
    parser.add_argument("--report-scripts", default="",
                        help="flow scripts that only report, and so are no stage's input")
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build")
    build_parser.add_argument("stage", choices=STAGE_NAMES)
    build_parser.add_argument("--dry-run", action="store_true")
    commands.add_parser("status")
    adopt_parser = commands.add_parser("adopt")
    adopt_parser.add_argument("folder")
    commands.add_parser("resume")
    # The ORFS make command follows "--" and is never parsed here.
    argv = sys.argv[1:]
    orfs = []
    if "--" in argv:
        orfs = argv[argv.index("--") + 1:]
        argv = argv[:argv.index("--")]
    args = parser.parse_args(argv)

    context = Build(args)
    if args.command == "build":
        build(context, args.stage, args.dry_run, orfs)
    elif args.command == "status":
        status(context)
    elif args.command == "resume":
        resume(context, orfs)
    else:
        adopt(context, args.folder)


if __name__ == "__main__":
    main()
