#!/usr/bin/env python3
"""Keep the build's stages by the content of their inputs, not by their dates.

A checkout is laid anew for each session, so every source file gets a new date and make would
rebuild each level from synthesis, although the build folder still holds stages that were made
from the same content. 'sync' keeps a key for each stage in build/stamps: a SHA-256 over the
names and contents of the stage's input files and the keys of the stages it builds on. Where a
stage's key differs from the one kept (or none is kept), the stage's outputs are deleted, so that
make builds them again. Then every input file's date is set to one fixed date in the past, so
that make and the flow judge the kept outputs by their own dates alone and go on where they
stopped. A stage is coarse: a change to any input file rebuilds the whole stage and every stage
after it.

    python3 scripts/stages.py sync [--root DIR] [--dry-run]
    python3 scripts/stages.py keys [--root DIR]
"""

import argparse
import glob
import hashlib
import os
import shutil
import sys

# Each stage: its input paths (files or folders, from the project's root), any files of those
# folders that belong to a later stage instead, the stages it builds on, and its outputs (files,
# folders or patterns under build/). The sign-off runs are not kept: every sign-off target runs
# the tool again.
# The top's routed repair is a stage of its own, since its scripts change most often and the top
# takes over an hour to its first detailed route. Its outputs are the rounds' files and the final
# views; 5_route.odb stays, since the flow would otherwise route the top again, and the rounds
# write it anew from 5_3_fillcell.odb.
# B0 is two stages: the B0 slice builds on the routed slice alone, so a change of the top or its
# repair rebuilds the B0 top and keeps the B0 slice.
TOP_REPAIR_SCRIPTS = ["flow/oce_top/route_repair.tcl", "flow/oce_top/route_repair_extract.tcl",
                      "flow/oce_top/route_repair_route.tcl", "flow/oce_top/hold_trim.tcl",
                      "flow/oce_top/clock_trim.tcl", "flow/oce_top/flat_boundary.tcl",
                      "scripts/flat_timing.tcl", "flow/eco/eco_steps.tcl"]
# The Vt swaps after the last round are a stage of their own, so that a change of them keeps the
# rounds (about an hour each): make then goes on from the last round's database, whose date is
# newer than its start's, and times, swaps and finishes again.
TOP_SWAP_SCRIPTS = ["flow/oce_top/flat_swap.tcl", "flow/oce_top/boundary_repeat.tcl", "flow/oce_top/top_vt_swap.tcl",
                    "flow/oce_top/top_vt_shift.tcl", "flow/oce_top/vt_twin.tcl"]
TOP_BASE = "build/oce_top/%s/asap7/oce_top/base"

STAGES = [
    {
        "name": "slice",
        "inputs": ["rtl/common", "rtl/slice", "rtl/macros", "constraints/oce_slice_func.sdc",
                   "constraints/oce_slice_shift.sdc", "flow/oce_slice", "flow/scripts"],
        "after": [],
        "outputs": ["build/oce_slice"],
    },
    {
        "name": "top",
        "inputs": ["rtl/common", "rtl/top", "rtl/macros", "constraints/oce_top_func.sdc",
                   "constraints/oce_top_shift.sdc", "flow/oce_top", "flow/scripts"],
        "exclude": [path for path in TOP_REPAIR_SCRIPTS + TOP_SWAP_SCRIPTS if path.startswith("flow/oce_top/")],
        "after": ["slice"],
        "outputs": ["build/oce_top"],
    },
    {
        "name": "top_repair",
        "inputs": TOP_REPAIR_SCRIPTS,
        "after": ["slice", "top"],
        "outputs": [TOP_BASE % folder + "/" + pattern
                    for folder in ["results", "logs", "reports"] for pattern in ["5_4_*", "6_*"]],
    },
    {
        "name": "top_swap",
        "inputs": TOP_SWAP_SCRIPTS,
        "after": ["slice", "top", "top_repair"],
        "outputs": [TOP_BASE % folder + "/" + pattern
                    for folder in ["results", "logs", "reports"]
                    for pattern in ["5_4_repaired.txt", "5_4_flat_swap.log", "5_4_vt_swap.log", "5_4_vt_shift.log",
                                    "5_4_boundary*", "5_route_vt_swaps.txt", "6_*"]],
    },
    {
        "name": "b0_slice",
        "inputs": ["eco", "flow/eco", "flow/eco.mk", "tb"],
        "after": ["slice"],
        "outputs": ["build/b0", "build/oce_slice/results/asap7/oce_slice/b0",
                    "build/oce_slice/results/asap7/oce_slice/b0_views",
                    "build/oce_slice/logs/asap7/oce_slice/b0", "build/oce_slice/objects/asap7/oce_slice/b0",
                    "build/oce_slice/reports/asap7/oce_slice/b0"],
    },
    {
        "name": "b0_top",
        "inputs": ["eco", "flow/eco", "flow/eco.mk", "tb"],
        "after": ["slice", "top", "top_repair", "top_swap", "b0_slice"],
        "outputs": ["build/oce_top/results/asap7/oce_top/b0", "build/oce_top/logs/asap7/oce_top/b0",
                    "build/oce_top/objects/asap7/oce_top/b0", "build/oce_top/reports/asap7/oce_top/b0"],
    },
]

# 2000-01-01 00:00:00 UTC
FIXED_DATE = 946684800


def input_files(root, paths, exclude=()):
    """Every file under the input paths but the excluded ones, sorted by its path from the root."""
    files = []
    for path in paths:
        full = os.path.join(root, path)
        if os.path.isfile(full):
            files.append(path)
        elif os.path.isdir(full):
            for folder, dirs, names in os.walk(full):
                dirs.sort()
                for name in names:
                    files.append(os.path.relpath(os.path.join(folder, name), root))
        else:
            raise SystemExit(f"stages: cannot run: no input {path}")
    for path in exclude:
        if path not in files:
            raise SystemExit(f"stages: cannot run: excluded input {path} is not among the stage's files")
    return sorted(set(files) - set(exclude))


def keys(root):
    """The key of each stage, in the order of STAGES."""
    found = {}
    for stage in STAGES:
        digest = hashlib.sha256()
        digest.update(stage["name"].encode())
        for before in stage["after"]:
            if before not in found:
                raise SystemExit(f"stages: cannot run: {stage['name']} builds on {before}, which comes later")
            digest.update(f"after {before} {found[before]}\n".encode())
        for path in input_files(root, stage["inputs"], stage.get("exclude", ())):
            with open(os.path.join(root, path), "rb") as stream:
                content = stream.read()
            digest.update(f"file {path} {len(content)}\n".encode())
            digest.update(content)
        found[stage["name"]] = digest.hexdigest()
    return found


def remove(root, pattern, dry_run):
    for full in sorted(glob.glob(os.path.join(root, pattern))):
        path = os.path.relpath(full, root)
        if os.path.islink(full) or os.path.isfile(full):
            print(f"stages: remove {path}")
            if not dry_run:
                os.remove(full)
        elif os.path.isdir(full):
            print(f"stages: remove {path}/")
            if not dry_run:
                shutil.rmtree(full)


def sync(root, dry_run):
    stamps = os.path.join(root, "build", "stamps")
    current = keys(root)
    for stage in STAGES:
        name = stage["name"]
        stamp = os.path.join(stamps, name)
        kept = None
        if os.path.isfile(stamp):
            with open(stamp) as stream:
                kept = stream.read().strip()
        if kept == current[name]:
            print(f"stages: {name}: inputs unchanged ({current[name][:12]}), outputs kept")
            continue
        print(f"stages: {name}: {'no key kept' if kept is None else 'inputs changed'}, outputs removed")
        for path in stage["outputs"]:
            remove(root, path, dry_run)
    if not dry_run:
        os.makedirs(stamps, exist_ok=True)
        for name, key in current.items():
            with open(os.path.join(stamps, name), "w") as stream:
                stream.write(key + "\n")
    # Date every input file alike, so that only the outputs' own dates order the build
    dated = 0
    for stage in STAGES:
        for path in input_files(root, stage["inputs"]):
            if not dry_run:
                os.utime(os.path.join(root, path), (FIXED_DATE, FIXED_DATE), follow_symlinks=False)
            dated += 1
    print(f"stages: {len(STAGES)} stages, {dated} input files dated 2000-01-01{' (dry run)' if dry_run else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["sync", "keys"])
    parser.add_argument("--root", default=".")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()
    if args.command == "keys":
        for name, key in keys(args.root).items():
            print(name, key)
    else:
        sync(args.root, args.dry_run)
    return 0


if __name__ == "__main__":
    sys.exit(main())
