#!/usr/bin/env python3
"""Hand-off views of every level from its final database, with a manifest."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("dfa_walker", "dfa_front", "dfa_top")
PARTITIONS = ("dfa_walker", "dfa_front")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")
VIEW_ORDER = ("gds", "lef", "liberty", "netlist", "spef", "sdc")
MANIFEST_FIELDS = ("level", "view", "corner", "file", "bytes", "sha256", "source", "source_time", "origin",
                   "commit", "tree")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


def newer_or_same(path, reference):
    return os.stat(path).st_mtime >= os.stat(reference).st_mtime


class Plan:
    """What one level's views are made from, and what is missing for them."""

    def __init__(self, build, level):
        self.build = build
        self.level = level
        self.folder = os.path.join(build, level)
        self.database = os.path.join(self.folder, "final.odb")
        self.copies = []
        self.problems = []
        self.notes = []
        self.write_netlist = False
        self.extract = False
        if not os.path.exists(self.database):
            self.problems.append(f"no final database {self.database} (make final-{level})")
            return
        self.database_sha = sha256(self.database)
        self.plan_layout()
        self.plan_abstract()
        self.plan_netlist()
        self.plan_parasitics()
        self.plan_constraints()

    def need(self, path, remedy):
        """True if path exists and is not older than the final database."""
        if not os.path.exists(path):
            self.problems.append(f"no {path} ({remedy})")
            return False
        if not newer_or_same(path, self.database):
            self.problems.append(f"{path} ({stamp(path)}) is older than {self.database} ({stamp(self.database)}), "
                                 f"so it is not of this database ({remedy})")
            return False
        return True

    def plan_layout(self):
        gds = os.path.join(self.folder, "final.gds")
        if self.need(gds, f"make final-{self.level}"):
            self.copies.append(("gds", "", gds, f"{self.level}.gds", "final stage, streamed from final.def"))

    def plan_abstract(self):
        remedy = f"make abstract-{self.level}"
        folder = os.path.join(self.folder, "abstract")
        lef = os.path.join(folder, f"{self.level}.lef")
        if self.need(lef, remedy):
            self.copies.append(("lef", "", lef, f"{self.level}.lef", "abstract stage, slow corner session"))
        for tag, corner in CORNERS:
            liberty = os.path.join(folder, f"{self.level}_{tag}.lib")
            if not self.need(liberty, remedy):
                continue

            # The abstract stage can also run on the placed database, whose
            # views are no hand-off views
            log = os.path.join(self.folder, f"abstract_{corner}.log")
            found = None
            if os.path.exists(log):
                found = re.search(rf"^Views of {self.level} from (\S+) at {corner}:", open(log).read(), re.M)
            if not found:
                self.problems.append(f"{log} does not say which stage {liberty} came from ({remedy})")
            elif found.group(1) != "final":
                self.problems.append(f"{liberty} was written from {found.group(1)}, not from final ({remedy})")
            else:
                self.copies.append(("liberty", tag, liberty, f"{self.level}_{tag}.lib",
                                    f"abstract stage from final, {corner} corner"))

    def plan_netlist(self):
        netlist = os.path.join(self.folder, "final.v")
        if os.path.exists(netlist) and newer_or_same(netlist, self.database):
            self.copies.append(("netlist", "", netlist, f"{self.level}.v", "final stage, write_verilog"))
        else:
            self.write_netlist = True
            self.notes.append(f"no final.v of this database in {self.folder}, written from final.odb")

    def plan_parasitics(self):
        """Sign-off's SPEF where its run read this database, else an extraction of our own."""
        run = os.path.join(self.build, "signoff", f"{self.level}.full")
        report = os.path.join(run, "report.json")
        if not os.path.exists(report):
            self.extract = True
            self.notes.append(f"no sign-off run {run}, parasitics extracted from final.odb")
            return
        inputs = json.load(open(report)).get("inputs", {})
        read = inputs.get(f"build/{self.level}/final.odb")
        spefs = [os.path.join(run, "parasitics", f"{tag}.spef") for tag, _ in CORNERS]
        if read != self.database_sha:
            self.extract = True
            self.notes.append(f"sign-off run {run} read another final.odb (sha256 {str(read)[:12]}), "
                              f"parasitics extracted from this one ({self.database_sha[:12]})")
        elif not all(os.path.exists(spef) for spef in spefs):
            self.extract = True
            self.notes.append(f"sign-off run {run} has no SPEF of every corner, parasitics extracted from final.odb")
        else:
            for (tag, _), spef in zip(CORNERS, spefs):
                self.copies.append(("spef", tag, spef, f"{self.level}_{tag}.spef",
                                    f"sign-off run {self.level}.full on this final.odb"))

    def plan_constraints(self):
        """Each mode's SDC, and the files that it sources from constraints/."""
        sourced = {}
        for mode in MODES:
            path = f"constraints/{self.level}_{mode}.sdc"
            if not os.path.exists(path):
                self.problems.append(f"no {path} in this checkout")
                continue
            self.copies.append(("sdc", mode, path, path, "this checkout"))
            for name in re.findall(r"^\s*source\s+(constraints/\S+)", open(path).read(), re.M):
                sourced.setdefault(name, mode)
        for path, mode in sourced.items():
            if os.path.exists(path):
                self.copies.append(("sdc", mode, path, path, f"this checkout, sourced by the {mode} SDC"))
            else:
                self.problems.append(f"no {path}, which the {mode} SDC sources (make budgets)")


def run_openroad(plan, out, threads):
    """Netlist and SPEF that the level's build does not provide, from its final database."""
    level_out = os.path.join(out, plan.level)
    netlist = os.path.abspath(os.path.join(level_out, f"{plan.level}.v")) if plan.write_netlist else ""
    spef = os.path.abspath(os.path.join(level_out, f"{plan.level}_SS.spef")) if plan.extract else ""
    log = os.path.join(out, "logs", f"{plan.level}.log")
    environment = dict(os.environ, THREADS=str(threads), VIEWS_DATABASE=plan.database,
                       VIEWS_NETLIST=netlist, VIEWS_SPEF=spef)
    print(f"views: {plan.level}: openroad on {plan.database}, log {log}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-log", log, "flow/views.tcl"],
                            env=environment, stdout=subprocess.DEVNULL)
    if result.returncode != 0 or any(path and not os.path.exists(path) for path in (netlist, spef)):
        sys.exit(f"views: {plan.level}: openroad failed on {plan.database}, see {log}")

    made = []
    if netlist:
        made.append(("netlist", "", plan.database, f"{plan.level}.v", "written from final.odb by make views"))
    if spef:
        for tag, _ in CORNERS:
            target = os.path.join(level_out, f"{plan.level}_{tag}.spef")
            if target != spef:
                shutil.copyfile(spef, target)
            made.append(("spef", tag, plan.database, f"{plan.level}_{tag}.spef",
                         "extracted from final.odb by make views (flow/lib/extract.tcl), one extraction for every corner"))
    return made


def copy_checked(source, target):
    """Copy a file that other runs may be rewriting, and fail if it changed meanwhile."""
    before = os.stat(source)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    after = os.stat(source)
    if (before.st_mtime_ns, before.st_size) != (after.st_mtime_ns, after.st_size):
        sys.exit(f"views: {source} changed while it was copied; run make views again")


def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return commit, "modified" if changes else "clean"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--build", default="build", help="build folder that holds the levels' databases")
    parser.add_argument("--out", default="build/views")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    unknown = [level for level in args.levels if level not in LEVELS]
    if unknown:
        sys.exit(f"views: no level {' '.join(unknown)}; the levels are {' '.join(LEVELS)}")

    # Every input of every level is checked before anything is written
    plans = [Plan(args.build, level) for level in args.levels]
    for plan in plans:
        for note in plan.notes:
            print(f"views: {plan.level}: {note}")
    problems = [f"{plan.level}: {problem}" for plan in plans for problem in plan.problems]
    if problems:
        for problem in problems:
            print(f"views: missing input, {problem}", file=sys.stderr)
        complete = [plan.level for plan in plans if not plan.problems]
        sys.exit(f"views: FAIL, inputs missing or stale: {len(problems)}; complete levels: {' '.join(complete) or 'none'}")

    # Views of an earlier run go first, so that the folder holds what the
    # manifest lists and nothing else
    commit, tree = git_state()
    for name in (*LEVELS, "logs", "manifest.csv"):
        path = os.path.join(args.out, name)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)
    os.makedirs(os.path.join(args.out, "logs"))
    rows = []
    for plan in plans:
        level_out = os.path.join(args.out, plan.level)
        os.makedirs(level_out)
        rows.append({"level": plan.level, "view": "database", "corner": "", "file": "",
                     "bytes": os.path.getsize(plan.database), "sha256": plan.database_sha,
                     "source": plan.database, "source_time": stamp(plan.database),
                     "origin": "final stage; not handed over, the netlist, SPEF and abstract are of it"})
        made = run_openroad(plan, args.out, args.threads) if plan.write_netlist or plan.extract else []
        for view, corner, source, name, origin in plan.copies:
            target = os.path.join(level_out, name)
            copy_checked(source, target)
            made.append((view, corner, source, name, origin))
        made.sort(key=lambda item: VIEW_ORDER.index(item[0]))
        for view, corner, source, name, origin in made:
            target = os.path.join(level_out, name)
            rows.append({"level": plan.level, "view": view, "corner": corner,
                         "file": os.path.relpath(target, args.out), "bytes": os.path.getsize(target),
                         "sha256": sha256(target), "source": source,
                         "source_time": stamp(source), "origin": origin})
        print(f"views: {plan.level}: {len(made)} files in {level_out}")

    # The top is built on the partitions' abstracts, so a partition view
    # newer than the top's database means the top was not built on it
    if "dfa_top" in args.levels:
        top = os.path.join(args.build, "dfa_top", "final.odb")
        for row in rows:
            if row["level"] in PARTITIONS and row["view"] in ("database", "lef", "liberty") and row["source"]:
                if not newer_or_same(top, row["source"]):
                    print(f"views: note: {top} ({stamp(top)}) predates {row['source']} ({row['source_time']})")

    manifest = os.path.join(args.out, "manifest.csv")
    with open(manifest, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=MANIFEST_FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow(dict(row, commit=commit, tree=tree))
    print(f"views: PASS, {sum(row['view'] != 'database' for row in rows)} files of {len(plans)} levels, "
          f"manifest {manifest} (commit {commit[:12]}, tree {tree})")


if __name__ == "__main__":
    main()
