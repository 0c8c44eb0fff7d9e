#!/usr/bin/env python3
import argparse
import io
import json
import re
import shutil
import subprocess
import sys
import tarfile
from pathlib import Path


class Failure(Exception):
    pass


# RTL OF ONE COMMIT
# The RTL is taken from the commit, not from the working tree, so that files being
# edited do not enter the run.
def export_rtl(commit, out):
    try:
        name = subprocess.run(["git", "rev-parse", "--short", commit], check=True,
                              capture_output=True, text=True).stdout.strip()
        archive = subprocess.run(["git", "archive", commit, "rtl", "design.json"], check=True,
                                 capture_output=True).stdout
    except subprocess.CalledProcessError as error:
        raise Failure(f"cannot read commit {commit}: {error.stderr.strip()}")
    source = out / "src"
    shutil.rmtree(source, ignore_errors=True)
    source.mkdir(parents=True)
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(source)
    (out / "commit.txt").write_text(name + "\n")
    return name, source


def prepare(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    for path in args.models + [args.bench]:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")

    if args.netlist:
        if not args.netlist.is_file():
            raise Failure(f"missing netlist {args.netlist}")
        # The cell models come in one flavour only, and the others share its function.
        netlist = out / "netlist.v"
        netlist.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", args.netlist.read_text()))
        sources = [netlist.resolve()] + [Path(model).resolve() for model in args.macro_models]
        label = f"netlist {args.netlist}"
    else:
        commit, source = export_rtl(args.commit, out)
        for replacement in args.replace:
            target = source / "rtl" / replacement.name
            if not replacement.is_file() or not target.is_file():
                raise Failure(f"replacement {replacement} matches no file of the RTL")
            shutil.copy(replacement, target)
            print(f"replaced rtl/{replacement.name} by {replacement}")
        files = json.loads((source / "design.json").read_text())["files"]
        models = sorted((source / "rtl" / "macro_models").glob("*.sv"))
        if not files or not models:
            raise Failure(f"no RTL or macro models in commit {commit}")
        sources = [(source / name).resolve() for name in files] + [model.resolve() for model in models]
        label = f"RTL of commit {commit}"

    with open(out / "files.f", "w") as listing:
        for path in [Path(model).resolve() for model in args.models] + sources + [args.bench.resolve()]:
            listing.write(f"{path}\n")
    print(f"reset check of the {label}")


def check(args):
    if not args.log.is_file():
        raise Failure(f"missing simulation log {args.log}")
    log = args.log.read_text(errors="replace")
    status = re.findall(r"^SIMULATOR EXIT (\d+)$", log, re.M)
    if not status:
        raise Failure(f"{args.log}: no exit status, the simulation did not finish")
    passed = re.findall(r"^RESETX PASS core samples (\d+) ring samples (\d+) ring_out_data unknown (\d+)$",
                        log, re.M)
    problem = re.search(r"^.*(RESETX (?!PASS)|error).*$", log, re.M | re.I)
    if problem or len(passed) != 1 or status[-1] != "0":
        reason = problem.group(0).strip() if problem else "no verdict in the log"
        raise Failure(f"simulator exit {status[-1]}: {reason[:160]}")
    core, ring, unknown = passed[0]
    note = f", ring_out_data unknown at {unknown} samples (not required)" if unknown != "0" else ""
    print(f"reset X PASS: {core} core and {ring} ring samples known after reset{note}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--out", type=Path, required=True)
    first.add_argument("--bench", type=Path, required=True)
    first.add_argument("--commit", default="HEAD")
    first.add_argument("--replace", type=Path, nargs="*", default=[])
    first.add_argument("--netlist", type=Path)
    first.add_argument("--macro-models", nargs="*", default=[])
    first.add_argument("--models", nargs="*", default=[])
    second = commands.add_parser("check")
    second.add_argument("--log", type=Path, required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        else:
            check(args)
    except Failure as failure:
        print(f"reset X FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
