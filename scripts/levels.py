# Layouts and sign-off runs of each level

import glob
import hashlib
import json
import os
import re
import subprocess
import tomllib

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PARTITIONS = ["u_carrier0", "u_carrier1", "u_carrier2", "u_carrier3"]

# Configuration of each level in the release, as make passes it in SIGNOFF_CONFIGS
# Release 3.1 keeps the partition of release 3.0 and signs off the ECO of its top, so each level names its own
# configuration. The level's instances, constraints and clocks keep their names in every release.
CONFIGS = {"carrier": "carrier_taps8", "demod": "demod_eco31"}
for setting in os.environ.get("SIGNOFF_CONFIGS", "").split():
    level, _, name = setting.partition("=")
    if level not in CONFIGS or not re.fullmatch(r"[A-Za-z0-9_]+", name):
        raise SystemExit(f"SIGNOFF_CONFIGS entry {setting!r} is no level=configuration, such as demod=demod_eco31")
    CONFIGS[level] = name


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def config_name(level):
    return CONFIGS[level]


def config_file(level):
    return f"signoff/{config_name(level)}.toml"


def routed_def(level):
    with open(config_file(level), "rb") as file:
        return tomllib.load(file)["files"]["def"]


# List the configuration's sign-off output folders, newest first
def signoff_folders(level):
    name = config_name(level)
    folders = []
    for folder in glob.glob(f"build/signoff/{name}*/"):
        base = os.path.basename(folder.rstrip("/"))
        if base == name or base.startswith(name + "-"):
            folders.append(folder)
    return sorted(folders, key=os.path.getmtime, reverse=True)


# Netlist and parasitics of one level, and where they came from
class Layout:

    def __init__(self, level, netlist, parasitics, source, exact):
        self.level = level
        self.netlist = netlist
        self.parasitics = parasitics
        self.source = source
        self.exact = exact

    def describe(self):
        lines = [f"{self.level}: {self.source}", f"{self.level}: netlist {self.netlist}"]
        for corner, spef in self.parasitics.items():
            lines.append(f"{self.level}: {corner} corner parasitics {spef}")
        return lines


def signoff_layout(level, folder, current):
    netlist = os.path.join(folder, "layout/final.v")
    parasitics = {corner: os.path.join(folder, f"parasitics/{name}.spef") for corner, name in CORNERS.items()}
    missing = [path for path in [netlist, *parasitics.values()] if not os.path.isfile(path)]
    if missing:
        return None, f"{level}: {folder} lacks {', '.join(missing)}"
    copied = os.path.join(folder, "layout/final.def")
    if os.path.isfile(copied) and digest(copied) == current:
        return Layout(level, netlist, parasitics, f"sign-off extraction in {folder}", True), ""
    source = f"sign-off extraction in {folder}, of an older DEF than {routed_def(level)}"
    return Layout(level, netlist, parasitics, source, False), ""


# Find the routed level as sign-off extracted it, else the layout flow's own extraction
def find_layout(level, folder=None):
    if not os.path.isfile(config_file(level)):
        return None, f"{level}: no sign-off configuration {config_file(level)}"
    def_file = routed_def(level)
    if not os.path.isfile(def_file):
        return None, f"{level}: no routed layout, {def_file} is missing"
    current = digest(def_file)

    # Read the folder that was named, whatever it holds
    if folder:
        return signoff_layout(level, folder, current)

    # Prefer a sign-off run on this very DEF, which extracts each corner with its own RC
    for candidate in signoff_folders(level):
        layout, reason = signoff_layout(level, candidate, current)
        if layout and layout.exact:
            return layout, ""

    # Fall back on the layout flow's extraction, one nominal RC for both corners
    netlist = def_file.replace(".def", ".v")
    spef = def_file.replace(".def", ".spef")
    if os.path.isfile(netlist) and os.path.isfile(spef):
        source = f"layout flow's nominal extraction beside {def_file}, as no sign-off run has extracted this DEF"
        return Layout(level, netlist, {corner: spef for corner in CORNERS}, source, False), ""
    return None, f"{level}: no sign-off run has extracted {def_file}, and the flow wrote no {spef}"


# Find the report of the newest whole sign-off run on the level's current DEF
def find_whole_run(level):
    if not os.path.isfile(config_file(level)):
        return None, f"{level}: no sign-off configuration {config_file(level)}"
    def_file = routed_def(level)
    if not os.path.isfile(def_file):
        return None, f"{level}: no routed layout, {def_file} is missing"
    current = digest(def_file)
    passed_over = []
    for folder in signoff_folders(level):
        path = os.path.join(folder, "report.json")
        if not os.path.isfile(path):
            continue
        with open(path) as file:
            report = json.load(file)
        if report.get("name") != config_name(level):
            continue
        if report.get("not_run"):
            passed_over.append(f"{path} left out {len(report['not_run'])} checks")
            continue
        if report.get("inputs", {}).get(def_file) != current:
            passed_over.append(f"{path} judged an older {def_file}")
            continue
        return path, ""
    reason = f"{level}: no whole sign-off run on the current {def_file}"
    if passed_over:
        reason += " (" + "; ".join(passed_over) + ")"
    return None, reason


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


# Write the inputs of one timing session as Tcl
def write_settings(path, level, mode, corner, layouts, out_dir):
    netlists = [layout.netlist for name, layout in layouts.items() if name != level] + [layouts[level].netlist]
    parasitics = ["", layouts[level].parasitics[corner]]
    if level == "demod":
        for instance in PARTITIONS:
            parasitics += [instance, layouts["carrier"].parasitics[corner]]
    with open(path, "w") as file:
        file.write(f"set level {level}\nset mode {mode}\nset corner {corner}\n")
        file.write(f"set netlists [list {tcl_list(netlists)}]\n")
        file.write(f"set parasitics [list {tcl_list(parasitics)}]\n")
        file.write(f"set constraints [list {{constraints/{level}_{mode}.sdc}}]\n")
        file.write(f"set out_dir {{{out_dir}}}\n")


# Run one Tcl script in the router command that make passes in TIMING_RUN, and return its fault if any
def run_router(script, settings, log, limit):
    command = os.environ.get("TIMING_RUN", "").split()
    if not command:
        return "no router command, TIMING_RUN is empty"
    environment = dict(os.environ, FLAT_SETTINGS=settings)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command + [script], env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=limit)
    except FileNotFoundError:
        return f"the router command {command[0]} is not installed"
    except subprocess.TimeoutExpired:
        return f"timed out after {limit} s, log in {log}"
    if result.returncode != 0:
        return f"exit code {result.returncode}, log in {log}"
    return ""
