#!/usr/bin/env python3
"""Read-back check of the hand-off folders against their manifest."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("link_port", "link_slice")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
REQUIRED = ("gds", "lef", "lib_SS", "lib_TT", "lib_FF", "netlist", "spef_SS", "spef_TT", "spef_FF",
            "sdc_func", "sdc_shift", "scan_list", "scan_chains")
COLUMNS = ["level", "kind", "file", "bytes", "sha256", "commit", "variant", "made_by", "signoff", "source"]
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"
SIGNOFF_SDC_COPY = "constraints/signoff_sdc.tcl"
# Operating point of each corner in the kit's libraries: voltage, temperature
OPERATING_POINTS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
SCRIPTS = os.path.dirname(os.path.abspath(__file__))

failures = []


def fail(message):
    failures.append(message)
    print(f"fail: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    rows = []
    header = None
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != COLUMNS:
                    fail(f"manifest: columns {header}, expected {COLUMNS}")
                    return []
                continue
            if len(fields) != len(COLUMNS):
                fail(f"manifest line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
                continue
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def sourced_files(folder, name, seen):
    """Files that an SDC copy sources, as the names they have in the hand-off folder."""
    if name in seen:
        return
    seen.append(name)
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        return
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"\s*source\s+(\S+)", line)
            if match:
                target = SIGNOFF_SDC_COPY if match.group(1) == SIGNOFF_SDC else match.group(1)
                sourced_files(folder, target, seen)


def check_files(handoff, rows, level):
    """Every required view listed once, each listed file as the manifest says, nothing else."""
    folder = os.path.join(handoff, level)
    mine = [row for row in rows if row["level"] == level]
    kinds = {}
    for row in mine:
        kinds.setdefault(row["kind"], []).append(row)
    for kind in REQUIRED:
        if kind not in kinds:
            fail(f"{level} {kind}: not in the manifest")
        elif len(kinds[kind]) > 1:
            fail(f"{level} {kind}: listed {len(kinds[kind])} times")

    listed = {}
    for row in mine:
        if not row["file"].startswith(level + "/"):
            fail(f"{level} {row['kind']}: {row['file']} is outside {level}/")
            continue
        name = row["file"][len(level) + 1:]
        listed[name] = row
        path = os.path.join(handoff, row["file"])
        if not os.path.isfile(path):
            fail(f"{level} {row['kind']}: {row['file']} is missing")
            continue
        if str(os.path.getsize(path)) != row["bytes"]:
            fail(f"{level} {row['kind']}: {row['file']} has {os.path.getsize(path)} bytes, the manifest {row['bytes']}")
        elif sha256(path) != row["sha256"]:
            fail(f"{level} {row['kind']}: {row['file']} does not match its SHA-256")
        if row["signoff"] == "differs":
            fail(f"{level} {row['kind']}: {row['file']} differs from what the sign-off run read")

    for mode in MODES:
        top = kinds.get(f"sdc_{mode}")
        if not top:
            continue
        seen = []
        sourced_files(folder, top[0]["file"][len(level) + 1:], seen)
        for name in seen[1:]:
            if name not in listed:
                fail(f"{level} sdc_{mode}: sources {name}, which the manifest does not list")

    present = set()
    if os.path.isdir(folder):
        for root, _, names in os.walk(folder):
            for name in names:
                present.add(os.path.relpath(os.path.join(root, name), folder))
    for name in sorted(present - set(listed)):
        fail(f"{level} {name}: in the folder but not in the manifest")
    return {kind: os.path.join(handoff, found[0]["file"]) for kind, found in kinds.items() if len(found) == 1}


def session(command, log, env, timeout, done):
    """Runs one tool session; its log, or None when it failed to finish."""
    full_env = dict(os.environ, **env)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=full_env, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    except OSError as error:
        return None, str(error)
    with open(log) as out:
        text = out.read()
    if result.returncode or done not in text:
        last = [line for line in text.splitlines() if line.strip()][-3:]
        return text, f"exit {result.returncode}, ends: {' | '.join(last)}"
    return text, None


def last_step(text, prefix):
    steps = re.findall(rf"^{re.escape(prefix)}: (.*)$", text, re.M)
    return steps[-1] if steps else ""


def messages(text, allowed=()):
    found = []
    for line in text.splitlines():
        if re.match(r"^(\[(WARNING|ERROR)|Warning|Error)", line) and not any(re.search(pattern, line) for pattern in allowed):
            found.append(line)
    return found


def read_pins(path):
    pins = {}
    if not os.path.isfile(path):
        return pins
    with open(path) as pin_file:
        for line in pin_file:
            name, direction = line.rstrip("\n").split("\t")
            pins[name] = direction
    return pins


def operating_point(path):
    with open(path) as liberty:
        head = liberty.read(4096)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        return None
    return float(voltage.group(1)), float(temperature.group(1))


def kit_libraries(kit, corner):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family in (f"AO_{vt}_{corner}_nldm_211120.lib.gz", f"INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                       f"OA_{vt}_{corner}_nldm_211120.lib.gz", f"SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                       f"SEQ_{vt}_{corner}_nldm_220123.lib"):
            libraries.append(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{family}"))
    return libraries


def check_level(args, level, files, handoff):
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    folder = os.path.join(handoff, level)

    # LEF and Liberty in OpenROAD
    size = None
    tech_lef = os.path.join(args.kit, "lef", "asap7_tech_1x_201209.lef")
    libs = [files.get(f"lib_{corner}", "") for corner in CORNERS]
    views_text, problem = session(
        ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
         os.path.join(SCRIPTS, "handoff_read_views.tcl")], os.path.join(work, "views.log"),
        {"HANDOFF_LEVEL": level, "HANDOFF_WORK": work, "HANDOFF_TECH_LEF": tech_lef,
         "HANDOFF_LEF": files.get("lef", ""), "HANDOFF_LIBS": " ".join(libs)},
        args.timeout, "handoff read views: done")
    if problem:
        step = last_step(views_text or "", "handoff read views")
        kind = "lef" if step in ("", "lef") else "lib_" + step.split()[-1]
        fail(f"{level} {kind}: does not read back in OpenROAD ({problem})")
    else:
        for line in messages(views_text):
            fail(f"{level} views: {line}")
        size = re.search(r"^lef: \S+ class (\S+) size (\S+) (\S+)$", views_text, re.M)
        if not size or size.group(1) != "BLOCK":
            fail(f"{level} lef: the macro is not of class BLOCK")
        if not re.search(r"^lef supply: \S+ POWER", views_text, re.M) or \
                not re.search(r"^lef supply: \S+ GROUND", views_text, re.M):
            fail(f"{level} lef: no power or no ground pin")
        for corner in CORNERS:
            point = operating_point(files[f"lib_{corner}"])
            if point is None or abs(point[0] - OPERATING_POINTS[corner][0]) > 1e-6 or \
                    abs(point[1] - OPERATING_POINTS[corner][1]) > 1e-6:
                fail(f"{level} lib_{corner}: operating point {point}, expected {OPERATING_POINTS[corner]}")

    # GDS in KLayout
    python = os.environ.get("PYTHON_EXE", "")
    gds_text = ""
    if not python:
        fail(f"{level} gds: PYTHON_EXE does not name a Python with the klayout module")
    else:
        gds_text, problem = session([python, os.path.join(SCRIPTS, "handoff_read_gds.py"), files.get("gds", ""), level],
                                    os.path.join(work, "gds.log"), {}, args.timeout, "handoff read gds: done")
        if problem:
            fail(f"{level} gds: does not open in KLayout with the top cell {level} ({problem})")
        else:
            extent = re.search(r"^gds: \S+ extent (\S+) (\S+) (\S+) (\S+)$", gds_text, re.M)
            if size and extent:
                width = float(extent.group(3)) - float(extent.group(1))
                height = float(extent.group(4)) - float(extent.group(2))
                if abs(width - float(size.group(2))) > 0.001 or abs(height - float(size.group(3))) > 0.001:
                    fail(f"{level} gds: extent {width:.3f} x {height:.3f} um, the LEF {size.group(2)} x {size.group(3)} um")
            if level == "link_slice" and not re.search(r"^gds: cell link_port with", gds_text, re.M):
                fail(f"{level} gds: holds no layout of link_port")

    # Netlist, parasitics and each mode's SDC in OpenSTA, on the views
    libraries = kit_libraries(args.kit, "SS")
    if level == "link_slice":
        libraries.append(os.path.join(args.kit, "lib", "NLDM", "fakeregfile_128x64.lib"))
        libraries.append(os.path.join(handoff, "link_port", "link_port_SS.lib"))
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"{level} netlist: library {library} is missing")
    ports = {}
    for mode in MODES:
        spefs = [files.get(f"spef_{corner}", "") for corner in (CORNERS if mode == "func" else ("SS",))]
        sdc = files.get(f"sdc_{mode}", "")
        text, problem = session(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 os.path.join(SCRIPTS, "handoff_read_netlist.tcl")],
                                os.path.join(work, f"netlist_{mode}.log"),
                                {"HANDOFF_LEVEL": level, "HANDOFF_WORK": work, "HANDOFF_LIBS": " ".join(libraries),
                                 "HANDOFF_NETLIST": files.get("netlist", ""), "HANDOFF_SPEFS": " ".join(spefs),
                                 "HANDOFF_SDC_DIR": folder, "HANDOFF_SDC": os.path.relpath(sdc, folder) if sdc else "",
                                 "HANDOFF_SIGNOFF_SDC": os.path.join(folder, SIGNOFF_SDC_COPY)},
                                args.timeout, "handoff read netlist: done")
        step = last_step(text or "", "handoff read netlist")
        if step.startswith("parasitics "):
            where = [kind for kind in files if files[kind] == step.split(" ", 1)[1] and kind.startswith("spef_")]
            kind = where[0] if where else "spef"
        elif step.startswith("sdc"):
            kind = f"sdc_{mode}"
        else:
            kind = "netlist"
        if problem:
            fail(f"{level} {kind}: does not read back in OpenSTA ({problem})")
            continue
        # OpenSTA notes that the asynchronous clocks have no common period
        for line in messages(text, allowed=(r"Warning 1010:", r"STA-1010")):
            fail(f"{level} {mode} session: {line}")
        for count, spef in re.findall(r"^parasitics: (\d+) drivers with loads and no parasitics in (\S+)$", text, re.M):
            if int(count):
                fail(f"{level} spef: {count} driven nets without parasitics in {os.path.basename(spef)}")
        clocks = re.search(r"^sdc: (\d+) clocks$", text, re.M)
        if not clocks or not int(clocks.group(1)):
            fail(f"{level} sdc_{mode}: defines no clock")
        ports = read_pins(os.path.join(work, f"{level}_netlist_ports.txt"))

    # One set of signal pins in the netlist, the LEF and every Liberty view
    lef_pins = read_pins(os.path.join(work, f"{level}_lef_pins.txt"))
    if ports and lef_pins and ports != lef_pins:
        differ = sorted(set(lef_pins.items()) ^ set(ports.items()))
        fail(f"{level} lef: {len(differ)} pins differ from the netlist's ports (first: {differ[:3]})")
    # A Liberty view lists each bus and its bits, and the supply pins as
    # inputs (write_timing_model writes the block's supply ports so)
    supplies = {name: "input" for name in re.findall(r"^lef supply: (\S+) (?:POWER|GROUND)", views_text or "", re.M)}
    for corner in CORNERS:
        lib_pins = read_pins(os.path.join(work, f"{level}_lib_{corner}_pins.txt"))
        buses = {name for name in lib_pins if "[" not in name and any(other.startswith(name + "[") for other in lib_pins)}
        lib_pins = {name: direction for name, direction in lib_pins.items() if name not in buses}
        expected = dict(ports, **supplies)
        if ports and lib_pins and lib_pins != expected:
            differ = sorted(set(lib_pins.items()) ^ set(expected.items()))
            fail(f"{level} lib_{corner}: {len(differ)} pins differ from the netlist's ports and the LEF's supply pins "
                 f"(first: {differ[:3]})")

    # Scan chains: the summary's ports exist, and its own chains add up to the flow's list
    if "scan_chains" in files and "scan_list" in files and ports:
        headers = []
        with open(files["scan_list"]) as chain_list:
            for line in chain_list:
                match = re.match(r"^chain (\d+) (\S+) (\S+) (\d+) (\d+)$", line)
                if match:
                    headers.append(match.groups())
        summary = []
        with open(files["scan_chains"]) as chains:
            for line in chains:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or fields[0] == "scan_in":
                    continue
                if len(fields) != 9:
                    fail(f"{level} scan_chains: unread line {line.strip()}")
                    continue
                summary.append(fields)
        for fields in summary:
            for port, direction in ((fields[0], "input"), (fields[1], "output")):
                if ports.get(port) != direction:
                    fail(f"{level} scan_chains: {port} is not an {direction} of the netlist")
            if fields[8] not in ("yes", "no"):
                fail(f"{level} scan_chains: inverted is {fields[8]} for {fields[0]}")
        own = [(fields[3], fields[0], fields[1], fields[4], fields[5]) for fields in summary if fields[2] == level]
        if sorted(own) != sorted(headers):
            fail(f"{level} scan_chains: the level's own chains differ from the flow's list")
        print(f"{level}: {len(summary)} scan chains, {sum(int(fields[4]) for fields in summary)} flops")
    print(f"{level}: {len(ports)} ports, {len(lef_pins)} LEF signal pins")


def break_copy(args):
    """A copy of the hand-off with links to its files, broken as the case says."""
    source, target = args.break_copy
    if os.path.exists(target):
        shutil.rmtree(target)
    for root, _, names in os.walk(source):
        for name in names:
            path = os.path.join(root, name)
            copy = os.path.join(target, os.path.relpath(path, source))
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            if name == "manifest.tsv":
                shutil.copyfile(path, copy)
            else:
                os.symlink(os.path.abspath(path), copy)
    manifest = os.path.join(target, "manifest.tsv")
    with open(manifest) as manifest_file:
        lines = manifest_file.read().splitlines()
    if args.replace:
        name, replacement = args.replace
        os.remove(os.path.join(target, name))
        shutil.copyfile(replacement, os.path.join(target, name))
        for number, line in enumerate(lines):
            fields = line.split("\t")
            if len(fields) == len(COLUMNS) and fields[2] == name:
                fields[3] = str(os.path.getsize(replacement))
                fields[4] = sha256(replacement)
                lines[number] = "\t".join(fields)
    if args.drop_rows:
        with open(args.drop_rows) as drops:
            dropped = {tuple(line.split()[:2]) for line in drops if line.strip() and not line.startswith("#")}
        lines = [line for line in lines if tuple(line.split("\t")[:2]) not in dropped]
    with open(manifest, "w") as manifest_file:
        manifest_file.write("\n".join(lines) + "\n")
    print(f"handoff check: broken copy in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff")
    parser.add_argument("--work")
    parser.add_argument("--kit")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--break-copy", nargs=2, metavar=("HANDOFF", "COPY"))
    parser.add_argument("--replace", nargs=2, metavar=("FILE", "WITH"))
    parser.add_argument("--drop-rows", metavar="CASE")
    args = parser.parse_args()
    if args.break_copy:
        break_copy(args)
        return
    if not (args.handoff and args.work and args.kit):
        parser.error("--handoff, --work and --kit are needed")

    manifest = os.path.join(args.handoff, "manifest.tsv")
    if not os.path.isfile(manifest):
        fail(f"manifest: {manifest} is missing")
        rows = []
    else:
        rows = read_manifest(manifest)
    files = {level: check_files(args.handoff, rows, level) for level in LEVELS}
    if failures:
        print("handoff check: fail (the manifest or its files are not complete; nothing was read back)")
        sys.exit(1)

    for level in args.levels:
        check_level(args, level, files[level], args.handoff)
    left_out = sorted(set(LEVELS) - set(args.levels))
    if failures:
        print(f"handoff check: fail ({len(failures)} problems)")
        sys.exit(1)
    print("handoff check: pass" + (f" (read back: {' '.join(args.levels)} only)" if left_out else ""))


if __name__ == "__main__":
    main()
