#!/usr/bin/env python3
"""Hand-off folders of link_port and link_slice: inputs, copies and the manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = ("link_port", "link_slice")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"
SIGNOFF_SDC_COPY = "constraints/signoff_sdc.tcl"

# The make signoff step that last wrote each kind of layout file
LAYOUT_STEPS = {
    ("link_port", "base"): "link_port_finish",
    ("link_slice", "base"): "link_slice_finish",
    ("link_slice", "eco"): "link_slice_eco_final",
    ("link_slice", "fix"): "link_slice_eco_fix",
}
CHAIN_STEPS = {"link_port": "link_port_place", "link_slice": "link_slice_place"}
VIEW_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def fail(message):
    sys.exit(f"handoff_files: {message}")


def layout_inputs(level, build_from, checkout):
    """The sign-off layout that signoff/<level>.toml names, and the files beside it."""
    with open(os.path.join(checkout, f"signoff/{level}.toml"), "rb") as toml_file:
        files = tomllib.load(toml_file).get("files", {})
    for key in ("odb", "gds"):
        if key not in files:
            fail(f"signoff/{level}.toml names no [files] {key}")

    # The toml's paths are under the checkout's build/, which a build
    # elsewhere replaces
    def located(path):
        if build_from and path.startswith("build/"):
            return os.path.join(build_from, path[len("build/"):])
        return os.path.abspath(path)

    odb = located(files["odb"])
    match = re.search(r"^(.*)/results/[^/]+/[^/]+/([^/]+)/[^/]+\.odb$", odb)
    if not match:
        fail(f"{odb} is not in a flow's results folder")
    work, variant = match.groups()
    stem = odb[: -len(".odb")]
    return {
        "odb": odb,
        "gds": located(files["gds"]),
        "netlist": stem + ".v",
        "spef": stem + ".spef",
        "chains": os.path.join(work, "scan_chains.txt"),
        "work": work,
        "variant": variant,
    }


def sourced(root, sdc, seen=None):
    """The SDC and every file that it sources, in order, relative to the checkout or absolute."""
    seen = [] if seen is None else seen
    if sdc in seen:
        return seen
    if not os.path.isfile(os.path.join(root, sdc)):
        fail(f"{os.path.join(root, sdc)} is missing")
    seen.append(sdc)
    with open(os.path.join(root, sdc)) as sdc_file:
        for line in sdc_file:
            match = re.match(r"\s*source\s+(\S+)", line)
            if match:
                sourced(root, match.group(1), seen)
    return seen


def sdc_copy_name(path):
    return SIGNOFF_SDC_COPY if path == SIGNOFF_SDC else path


def plan(level, build_from, checkout):
    """Every file of a level's folder: {name: (kind, source or None when made here)}."""
    inputs = layout_inputs(level, build_from, checkout)
    files = {
        f"{level}.gds": ("gds", inputs["gds"]),
        f"{level}.lef": ("lef", None),
        f"{level}.v": ("netlist", inputs["netlist"]),
        "scan_chains.txt": ("scan_list", inputs["chains"]),
        "scan_chains.tsv": ("scan_chains", None),
    }
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = (f"lib_{corner}", None)
        # One extraction rule set on ASAP7: each corner gets the same SPEF
        files[f"{level}_{corner}.spef"] = (f"spef_{corner}", inputs["spef"])
    for mode in MODES:
        top = f"constraints/{level}.{mode}.sdc"
        for path in sourced(checkout, top):
            kind = f"sdc_{mode}" if path == top else "sdc_source"
            files.setdefault(sdc_copy_name(path), (kind, os.path.abspath(os.path.join(checkout, path))))
    return inputs, files


def git(root, *args):
    result = subprocess.run(["git", "--no-optional-locks", "-C", root, *args], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def checkout_commit(root, paths):
    """HEAD of a checkout, marked when any of the paths differs from it or is not committed."""
    head = git(root, "rev-parse", "--short", "HEAD")
    changed = git(root, "status", "--porcelain", "--", *paths)
    return head + ("+changes" if changed else "")


def stamp_commit(stamps, step, made):
    """The commit of a make signoff step, if its stamp was written after the file."""
    stamp = os.path.join(stamps, step)
    if not os.path.isfile(stamp) or os.path.getmtime(stamp) < os.path.getmtime(made):
        return "unrecorded"
    with open(stamp) as stamp_file:
        lines = stamp_file.read().split("\n")
    return lines[1].strip() if len(lines) > 1 and lines[1].strip() else "unrecorded"


def canonical_liberty(path):
    """A Liberty view without its library name, with each pin's timing groups sorted."""
    with open(path) as liberty:
        text = liberty.read().split("\n", 1)[1]
    pins = []
    for pin in re.split(r"\n    pin\(", text):
        groups = re.split(r"\n      timing\(\) \{", pin)
        pins.append((groups[0], tuple(sorted(groups[1:]))))
    return sorted(pins)


def signed_off_views(build_from, checkout):
    """The partition views that signoff/link_slice.toml gives its link_port macro."""
    with open(os.path.join(checkout, "signoff/link_slice.toml"), "rb") as toml_file:
        macros = tomllib.load(toml_file).get("macro", [])
    for macro in macros:
        if macro.get("name") == "link_port":
            views = {"lef": macro["lef"], **{f"lib_{corner}": macro["lib"][name] for corner, name in VIEW_CORNERS.items()}}
            if build_from:
                views = {kind: os.path.join(build_from, path[len("build/"):]) if path.startswith("build/") else path
                         for kind, path in views.items()}
            return views
    return {}


def signoff_match(kind, path, source, inputs, views, build_from, checkout):
    """How a file compares with what the level's sign-off run read."""
    if kind in views:
        if not os.path.isfile(views[kind]):
            return "-"
        if kind == "lef":
            return "same" if sha256(path) == sha256(views[kind]) else "differs"
        return "same arcs" if canonical_liberty(path) == canonical_liberty(views[kind]) else "differs"
    if source is None:
        return "-"
    root = os.path.abspath(build_from or "build")
    if os.path.abspath(source).startswith(root + os.sep):
        key = "build/" + os.path.relpath(source, root)
    else:
        key = os.path.relpath(source, checkout)
    if key not in inputs:
        return "-"
    return "same" if sha256(path) == inputs[key] else "differs"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def locate(args):
    inputs = layout_inputs(args.level, args.build_from, args.checkout)
    print(inputs[args.key])


def collect(args):
    inputs, files = plan(args.level, args.build_from, args.checkout)
    folder = os.path.join(args.out, args.level)
    for name, (kind, source) in files.items():
        if source is None:
            continue
        if not os.path.isfile(source):
            fail(f"{args.level} {kind}: {source} is missing")
        target = os.path.join(folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        print(f"{args.level} {kind}: {name} from {source}")


def manifest(args):
    signoff_version = subprocess.run(["signoff", "--version"], capture_output=True, text=True).stdout.strip()
    recipe = ["make/handoff.mk", "scripts/handoff_views.tcl", "scripts/handoff_scan.tcl",
              "scripts/handoff_link_slice.views.sdc", "scripts/wire_rc.tcl"]
    scan_made_here = checkout_commit(".", ["make/handoff.mk", "scripts/handoff_scan.tcl"])
    if os.path.abspath(args.checkout) == os.path.abspath("."):
        made_here = checkout_commit(".", recipe + ["constraints"])
    else:
        made_here = f"{checkout_commit('.', recipe)} (constraints {checkout_commit(args.checkout, ['constraints'])})"
    rows = []
    for level in LEVELS:
        inputs, files = plan(level, args.build_from, args.checkout)
        folder = os.path.join(args.out, level)
        present = set()
        for root, _, names in os.walk(folder):
            for name in names:
                present.add(os.path.relpath(os.path.join(root, name), folder))
        missing = sorted(set(files) - present)
        extra = sorted(present - set(files))
        if missing or extra:
            fail(f"{level}: missing {missing or 'none'}, not planned {extra or 'none'}")

        layout_step = LAYOUT_STEPS.get((level, inputs["variant"]), "")
        report = os.path.join(args.signoff, level, "report.json")
        signoff_inputs = {}
        if os.path.isfile(report):
            with open(report) as report_file:
                signoff_inputs = json.load(report_file).get("inputs", {})
        views = signed_off_views(args.build_from, args.checkout) if level == "link_port" else {}
        for name, (kind, source) in sorted(files.items(), key=lambda item: item[1][0]):
            path = os.path.join(folder, name)
            match = signoff_match(kind, path, source, signoff_inputs, views, args.build_from, args.checkout)
            if kind in ("gds", "netlist") or kind.startswith("spef_"):
                commit = stamp_commit(args.stamps, layout_step, source) if layout_step else "unrecorded"
                made_by = "flow"
            elif kind == "scan_list":
                commit = stamp_commit(args.stamps, CHAIN_STEPS[level], source)
                made_by = "flow (scripts/scan_stitch.tcl)"
            elif source == SIGNOFF_SDC:
                commit = signoff_version or "unknown"
                made_by = "signoff"
            elif source is not None:
                commit = checkout_commit(args.checkout, [os.path.relpath(source, args.checkout)])
                made_by = "checkout"
            elif kind == "scan_chains":
                commit = scan_made_here
                made_by = "make handoff (scripts/handoff_scan.tcl)"
                source = inputs["odb"]
            else:
                commit = made_here
                made_by = "make handoff (scripts/handoff_views.tcl)"
                source = inputs["odb"]
            rows.append([level, kind, f"{level}/{name}", str(os.path.getsize(path)), sha256(path),
                         commit, inputs["variant"], made_by, match, source])

    with open(os.path.join(args.out, "manifest.tsv"), "w") as out:
        out.write("# Hand-off manifest, written by scripts/handoff_files.py (make handoff)\n")
        out.write("\t".join(["level", "kind", "file", "bytes", "sha256", "commit", "variant", "made_by", "signoff", "source"]) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"handoff_files: {len(rows)} files in {os.path.join(args.out, 'manifest.tsv')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="build_from", default="", help="build folder in place of the checkout's build/")
    parser.add_argument("--checkout", default=".", help="checkout that made and signed off the layouts: its tomls and constraints")
    commands = parser.add_subparsers(dest="command", required=True)
    locate_parser = commands.add_parser("locate")
    locate_parser.add_argument("level", choices=LEVELS)
    locate_parser.add_argument("key", choices=("odb", "gds", "netlist", "spef", "chains", "work", "variant"))
    collect_parser = commands.add_parser("collect")
    collect_parser.add_argument("level", choices=LEVELS)
    collect_parser.add_argument("--out", required=True)
    manifest_parser = commands.add_parser("manifest")
    manifest_parser.add_argument("--out", required=True)
    manifest_parser.add_argument("--stamps", required=True)
    manifest_parser.add_argument("--signoff", required=True, help="folder of the sign-off runs' reports")
    args = parser.parse_args()
    {"locate": locate, "collect": collect, "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    main()
