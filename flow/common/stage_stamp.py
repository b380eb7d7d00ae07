#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "finish"]

# STAGE RESULTS
# Names in the results folder, or in the log folder after logs/.
OUTPUTS = {
    "synth": ["clock_period.txt", "1_*", "mem*.json"],
    "floorplan": ["2_*"],
    "place": ["3_*", "scan_chains.txt"],
    "cts": ["4_*"],
    "grt": ["5_1_*", "route.guide"],
    "route": ["5_[!1]*"],
    "finish": ["6_*", "logs/6_report.log"],
}

REQUIRED = {
    "synth": ["1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_place.odb", "3_place.sdc"],
    "cts": ["4_cts.odb", "4_cts.sdc"],
    "grt": ["5_1_grt.odb", "5_1_grt.sdc"],
    "route": ["5_route.odb", "5_route.sdc"],
    "finish": ["6_final.odb", "6_final.sdc", "6_final.v", "6_final.gds", "logs/6_report.log"],
}

# HOOK STAGES
# ORFS sources PRE_<STEP>_TCL and POST_<STEP>_TCL in the step's script. A file
# named by any other variable counts from synthesis on, so it reruns every
# stage.
STEP_STAGE = {
    "SYNTH": "synth",
    "FLOORPLAN": "floorplan",
    "MACRO_PLACE": "floorplan",
    "TAPCELL": "floorplan",
    "PDN": "floorplan",
    "GLOBAL_PLACE_SKIP_IO": "place",
    "IO_PLACEMENT": "place",
    "GLOBAL_PLACE": "place",
    "RESIZE": "place",
    "DETAIL_PLACE": "place",
    "REPAIR_TIMING_POST_PLACE": "place",
    "CTS": "cts",
    "GLOBAL_ROUTE": "grt",
    "DETAIL_ROUTE": "route",
    "FILLCELL": "route",
    "DENSITY_FILL": "finish",
    "FINAL_REPORT": "finish",
}

VARIABLE_STAGE = {
    "IO_CONSTRAINTS": "floorplan",
    "FOOTPRINT": "floorplan",
    "FOOTPRINT_TCL": "floorplan",
    "SIG_MAP_FILE": "floorplan",
    "MACRO_PLACEMENT": "floorplan",
    "MACRO_PLACEMENT_TCL": "floorplan",
    "TAPCELL_TCL": "floorplan",
    "PDN_TCL": "floorplan",
    "FASTROUTE_TCL": "floorplan",
    "FILL_CONFIG": "finish",
    "ADDITIONAL_GDS": "finish",
    "SEAL_GDS": "finish",
}

# Folders searched for files that a hook names (source, include)
MENTION_FOLDERS = ["flow/common", "constraints", "scripts", "rtl"]

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::|::|\?|\+|!)?=", re.M)


def say(args, text):
    print("stage_stamp: %s %s: %s" % (args.level, args.stage, text), flush=True)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def variable_stage(name):
    match = re.fullmatch(r"(?:PRE|POST)_(\w+)_TCL", name)
    if match and match.group(1) in STEP_STAGE:
        return STEP_STAGE[match.group(1)]
    return VARIABLE_STAGE.get(name, "synth")


class Paths:
    def __init__(self, args):
        self.root = os.path.realpath(args.root)
        self.work = os.path.realpath(args.work)
        self.flow_home = os.path.realpath(args.flow_home)
        # The final drop's sources are patched copies under build/eco, and
        # build may be a link out of the checkout.
        self.eco = os.path.realpath(os.path.join(self.root, "build", "eco"))

    def normalize(self, text):
        return text.replace(self.root, "<repo>").replace(self.work, "<work>")

    def in_repo(self, path):
        real = os.path.realpath(path)
        return real.startswith(self.root + os.sep) or real.startswith(self.eco + os.sep)

    def relative(self, path):
        real = os.path.realpath(path)
        if real.startswith(self.eco + os.sep):
            return os.path.join("build", "eco", os.path.relpath(real, self.eco))
        return os.path.relpath(real, self.root)


# ORFS VALUES
# ORFS is asked for the values it would use, so that defaults, command-line
# values and the environment are all resolved as in the run.
def orfs_values(command, names):
    result = subprocess.run(command + ["print-" + name for name in sorted(names)],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        raise SystemExit("stage_stamp: ORFS could not print its variables")
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    return values


def variable_names(args, paths):
    names = set()
    for config in args.config:
        with open(config) as handle:
            names.update(ASSIGNMENT.findall(handle.read()))
    with open(os.path.join(paths.flow_home, "scripts", "variables.yaml")) as handle:
        names.update(re.findall(r"^([A-Z][A-Z0-9_]*):\s*$", handle.read(), re.M))
    names.update(item.split("=", 1)[0] for item in args.command)
    return names


def stage_files(args, paths, values):
    files = {}
    for name, value in values.items():
        for token in value.split():
            path = os.path.normpath(os.path.join(paths.flow_home, token))
            if paths.in_repo(path) and not os.path.isdir(path):
                stage = variable_stage(name)
                known = files.get(path)
                if known is None or STAGES.index(stage) < STAGES.index(known):
                    files[path] = stage

    # Files named inside a hook (source, include) belong to the hook's stage.
    candidates = {}
    folders = MENTION_FOLDERS + ["flow/" + args.level]
    for folder in folders:
        for top, _, names in os.walk(os.path.join(paths.root, folder)):
            for name in names:
                candidates.setdefault(name, set()).add(os.path.join(top, name))
    for stage in STAGES:
        queue = [path for path, owner in files.items() if owner == stage]
        while queue:
            path = queue.pop()
            if not os.path.isfile(path):
                continue
            with open(path, "rb") as handle:
                text = handle.read()
            for name, found in candidates.items():
                if name.encode() not in text:
                    continue
                for other in found:
                    known = files.get(other)
                    if known is None or STAGES.index(stage) < STAGES.index(known):
                        files[other] = stage
                        queue.append(other)
    return sorted(path for path, owner in files.items() if owner == args.stage)


def stamp_path(args, stage):
    return os.path.join(args.stamps, stage + ".sha256")


# The last line holds the SHA-256 of the lines above it, so that a stamp cut
# short or damaged reads as no stamp.
def read_stamp(path):
    inputs, outputs = [], []
    with open(path, encoding="ascii") as handle:
        text = handle.read()
    body, _, last = text.rstrip("\n").rpartition("\n")
    if last != "stamp " + hashlib.sha256((body + "\n").encode()).hexdigest():
        raise ValueError("checksum does not match")
    for line in body.splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "output":
            name, _, digest = rest.rpartition(" ")
            if not name or not re.fullmatch(r"[0-9a-f]{64}", digest):
                raise ValueError("bad result line: " + line)
            outputs.append((name, digest))
        elif kind and rest:
            inputs.append(line)
        else:
            raise ValueError("bad line: " + line)
    if not outputs:
        raise ValueError("no results")
    return inputs, outputs


# STAGE INPUTS
def input_lines(args, paths):
    lines, hashed = [], list(args.config)
    position = STAGES.index(args.stage)
    if position > 0:
        previous = STAGES[position - 1]
        try:
            with open(stamp_path(args, previous), "rb") as handle:
                lines.append("previous %s %s" % (previous, hashlib.sha256(handle.read()).hexdigest()))
        except OSError:
            lines.append("previous %s missing" % previous)

    for config in args.config:
        lines.append("config %s %s" % (paths.relative(config), file_hash(config)))
    for word in args.orfs[1:]:
        lines.append("orfs " + paths.normalize(word))
    for item in sorted(args.command):
        lines.append("command " + paths.normalize(item))
    for item in sorted(args.value):
        lines.append("value " + paths.normalize(item))

    names = variable_names(args, paths)
    for name in sorted(names):
        if name in os.environ and not any(item.startswith(name + "=") for item in args.command):
            lines.append("environment %s=%s" % (name, paths.normalize(os.environ[name])))

    values = orfs_values(args.orfs, names)
    for path in stage_files(args, paths, values):
        if os.path.isfile(path):
            lines.append("file %s %s" % (paths.relative(path), file_hash(path)))
            hashed.append(path)
        else:
            lines.append("file %s missing" % paths.relative(path))

    # A partition's GDS is read only by the top's merge, and KLayout writes a
    # date into every GDS, so it goes to the finishing stage alone.
    for folder in args.views:
        for top, _, names in sorted(os.walk(folder)):
            for name in sorted(names):
                path = os.path.join(top, name)
                stage = "finish" if name.endswith(".gds") else "synth"
                if stage == args.stage:
                    lines.append("view %s %s" % (os.path.relpath(path, paths.work), file_hash(path)))
                    hashed.append(path)
    return lines, hashed


# STAGE RESULTS ON DISK
def result_path(args, name):
    if name.startswith("logs/"):
        return os.path.join(args.logs, name[len("logs/"):])
    return os.path.join(args.results, name)


def stage_results(args):
    found = []
    for pattern in OUTPUTS[args.stage]:
        folder, _, mask = pattern.rpartition("/")
        base = args.logs if folder == "logs" else args.results
        if not os.path.isdir(base):
            continue
        for name in os.listdir(base):
            path = os.path.join(base, name)
            if fnmatch.fnmatchcase(name, mask) and os.path.isfile(path):
                found.append((os.stat(path).st_mtime_ns, (folder + "/" if folder else "") + name))
    return [name for _, name in sorted(set(found))]


def stale(args, reason):
    say(args, "rerun, " + reason)
    path = stamp_path(args, args.stage)
    if os.path.isdir(path) and not os.path.islink(path):
        shutil.rmtree(path)
    elif os.path.lexists(path):
        os.remove(path)
    # ORFS tracks dates, and not every hook or setting, so the stage's results
    # are dated 1970 to make it rerun each of its steps.
    for name in stage_results(args):
        os.utime(result_path(args, name), ns=(10 ** 9, 10 ** 9))


# EARLIER STAGES
# ORFS rebuilds a result that is older than any of its inputs, down the whole
# chain, so a hook that was edited or checked out again while a level was in
# detailed route sent its finishing step back to global route. Each check
# therefore dates again, in order, the results of every earlier stage that
# still match their stamp.
def redate_earlier(args, clock):
    for stage in STAGES[:STAGES.index(args.stage)]:
        try:
            _, outputs = read_stamp(stamp_path(args, stage))
        except (OSError, ValueError):
            continue
        for name, digest in outputs:
            path = result_path(args, name)
            if os.path.isfile(path) and file_hash(path) == digest:
                clock += 1000
                os.utime(path, ns=(clock, clock))
    return clock


def check(args, paths):
    os.makedirs(args.stamps, exist_ok=True)
    pending = os.path.join(args.stamps, args.stage + ".pending")
    if os.path.exists(pending):
        os.remove(pending)

    lines, hashed = input_lines(args, paths)
    clock = redate_earlier(args, max([time.time_ns()] + [os.stat(path).st_mtime_ns for path in hashed]))
    touched = []
    try:
        recorded, outputs = read_stamp(stamp_path(args, args.stage))
    except FileNotFoundError:
        stale(args, "no stamp")
    except (OSError, ValueError) as error:
        stale(args, "stamp unreadable (%s)" % error)
    else:
        names = [name for name, _ in outputs]
        if recorded != lines:
            removed = [line for line in recorded if line not in lines]
            added = [line for line in lines if line not in recorded]
            shown = ["was " + line for line in removed[:4]] + ["now " + line for line in added[:4]]
            stale(args, "inputs changed: " + "; ".join(shown))
        else:
            missing = [name for name in REQUIRED[args.stage] if name not in names]
            changed = [name for name, digest in outputs
                       if not os.path.isfile(result_path(args, name))
                       or file_hash(result_path(args, name)) != digest]
            if missing or changed:
                stale(args, "results changed or missing: " + " ".join(missing + changed))
            else:
                # Each result is dated after every input and after the one
                # before, in the order in which ORFS wrote them.
                newest = clock
                for step, name in enumerate(names, 1):
                    stamp = newest + step * 1000
                    os.utime(result_path(args, name), ns=(stamp, stamp))
                    touched.append("touched %d %s" % (stamp, name))
                say(args, "up to date, %d results dated" % len(names))

    with open(pending, "w") as handle:
        handle.write("\n".join(lines + touched) + "\n")


def write(args):
    pending = os.path.join(args.stamps, args.stage + ".pending")
    lines, touched = [], {}
    if not os.path.isfile(pending):
        raise SystemExit("stage_stamp: %s %s was not checked before ORFS ran" % (args.level, args.stage))
    with open(pending) as handle:
        for line in handle.read().splitlines():
            if line.startswith("touched "):
                _, stamp, name = line.split(" ", 2)
                touched[name] = int(stamp)
            else:
                lines.append(line)

    names = stage_results(args)
    missing = [name for name in REQUIRED[args.stage] if name not in names]
    if missing:
        raise SystemExit("stage_stamp: %s %s left no %s" % (args.level, args.stage, " ".join(missing)))

    # Results that ORFS left alone keep the stamp that was checked.
    unchanged = touched and set(names) == set(touched) and all(
        os.stat(result_path(args, name)).st_mtime_ns == touched[name] for name in names)
    if not unchanged:
        outputs = ["output %s %s" % (name, file_hash(result_path(args, name))) for name in names]
        body = "\n".join(lines + outputs) + "\n"
        temporary = stamp_path(args, args.stage) + ".new"
        with open(temporary, "w") as handle:
            handle.write(body + "stamp " + hashlib.sha256(body.encode()).hexdigest() + "\n")
        os.replace(temporary, stamp_path(args, args.stage))
        say(args, "stamp written")
    os.remove(pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--config", action="append", default=[])
    parser.add_argument("--command", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--views", action="append", default=[])
    # The ORFS command follows --.
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        parser.error("the ORFS command follows --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    args.orfs = words[split + 1:]

    if args.action == "check":
        check(args, Paths(args))
    else:
        write(args)


if __name__ == "__main__":
    main()
