# Level files for the project's own checks

import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import time
import tomllib

LEVELS = ("ldpc_slice", "ldpc_window")
CORNERS = {"slow": "SS", "fast": "FF"}

# Final layout, sign-off run, constraints and limits of each level, by speed grade
# Each level's final layout is its last ECO's, so a grade's ECO changes only its own entries.
# The base grade has the empty name, as GRADE is empty in make.
BASE = ""
GRADES = {
    BASE: {
        "layout": {"ldpc_slice": "ldpc_slice/eco_clock_balance", "ldpc_window": "ldpc_window/eco_root_hold"},
        "run": {"ldpc_slice": "ldpc_slice.eco_clock_balance", "ldpc_window": "ldpc_window.eco_root_spread-root_hold"},
        "constraints": {"ldpc_slice": {"func": "ldpc_slice.func.sdc", "shift": "ldpc_slice.shift.sdc"},
                        "ldpc_window": {"func": "ldpc_window.func.sdc", "shift": "ldpc_window.shift.sdc"}},
        "limits": {"ldpc_slice": "ldpc_slice.limits.toml", "ldpc_window": "ldpc_window.limits.toml"},
    },
    "1200": {
        "layout": {"ldpc_slice": "ldpc_slice_1200", "ldpc_window": "ldpc_window_1200/eco_spot_straps"},
        "run": {"ldpc_slice": "ldpc_slice_1200", "ldpc_window": "ldpc_window_1200.eco_spot_straps"},
        "constraints": {"ldpc_slice": {"func": "ldpc_slice_1200.func.sdc", "shift": "ldpc_slice_1200.shift.sdc"},
                        "ldpc_window": {"func": "ldpc_window_1200.func.sdc", "shift": "ldpc_window.shift.sdc"}},
        "limits": {"ldpc_slice": "ldpc_slice_1200.limits.toml", "ldpc_window": "ldpc_window_1200.limits.toml"},
    },
}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def add_grade_option(parser):
    parser.add_argument("--grade", default=BASE, choices=list(GRADES),
                        help="speed grade whose final layouts, runs, constraints and period are read; empty for the base")


def grade_text(grade):
    return f"the {int(grade) / 1000:g} GHz grade" if grade else "the base grade"


def grade_suffix(grade):
    """What a grade adds to the names of its own outputs: nothing for the base."""
    return f"_{grade}" if grade else ""


def final_layout(level, grade=BASE):
    return GRADES[grade]["layout"][level]


def final_file(build, level, name, grade=BASE):
    """A file of a level's final layout in the build."""
    return os.path.join(build, final_layout(level, grade), name)


def constraints(level, mode, grade=BASE):
    return need(os.path.join("constraints", GRADES[grade]["constraints"][level][mode]), "constraints")


def limits_file(level, grade=BASE):
    return need(os.path.join(ROOT, "signoff", GRADES[grade]["limits"][level]), "limits")


def clock_period(level, clock, mode, grade=BASE):
    """A clock's period in ns from a level's locked limits, for one mode."""
    path = limits_file(level, grade)
    with open(path, "rb") as stream:
        try:
            limits = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise Missing(f"{path} cannot be read: {error}")
    periods = [entry.get("period_ns") for entry in limits.get("timing", {}).get("clock", [])
               if entry.get("name") == clock and entry.get("modes") == [mode]]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise Missing(f"{path} does not give exactly one period_ns of {clock} in the mode {mode}: {periods}")
    return float(periods[0])


class Missing(Exception):
    pass


def say(tool, text):
    print(f"{tool}: {text}", flush=True)


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"{what} {path} is missing or empty")
    return path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def signoff_run(build, level, folder=None, grade=BASE):
    """Describe a level's sign-off run folder, finished or not."""
    folder = folder or os.path.join(build, "signoff", GRADES[grade]["run"][level])
    run = {"folder": folder, "finished": False, "verdict": None, "whole": False, "current": None, "date": None}
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        return run
    with open(report) as stream:
        data = json.load(stream)
    run["finished"] = True
    run["stamp"] = os.path.getmtime(report)
    run["verdict"] = data.get("verdict")
    run["whole"] = not data.get("not_run") and run["verdict"] != "PARTIAL"
    run["date"] = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(report)))

    # Compare the layout that the run read with the level's layout now
    layout = final_file(build, level, "final.def", grade)
    for name, sha in data.get("inputs", {}).items():
        if name.endswith(f"{final_layout(level, grade)}/final.def") and os.path.isfile(layout):
            run["current"] = digest(layout) == sha
    return run


def unchanged(run):
    """Whether a finished run's report is still the one first read; a new run empties the folder."""
    report = os.path.join(run["folder"], "report.json")
    return os.path.isfile(report) and os.path.getmtime(report) == run["stamp"]


def describe(run):
    if not run["finished"]:
        return f"{run['folder']} has no report.json"
    text = f"{run['folder']}, SIGNOFF {run['verdict']} at {run['date']} UTC, {'whole' if run['whole'] else 'partial'} run"
    if run["current"] is False:
        text += ", on an older final.def than the one in the build"
    return text


def level_netlist(build, level, tool, grade=BASE):
    """A level's final netlist and the run that it came from: sign-off's where its run has finished, else the flow's."""
    run = signoff_run(build, level, grade=grade)
    netlist = os.path.join(run["folder"], "layout", "final.v")
    if run["finished"] and os.path.isfile(netlist):
        say(tool, f"{level}: netlist {netlist} of {describe(run)}")
        return netlist, run
    say(tool, f"{level}: no finished sign-off run with a netlist ({describe(run)}), so the flow's is read")
    return need(final_file(build, level, "final.v", grade), "netlist"), None


def level_inputs(build, level, corners, work, layout, platform, tool, netlist=None, spef=None, grade=BASE):
    """Pick one level's netlist and parasitics: as given, sign-off's where its run has them, else the flow's."""
    if netlist or spef:
        if not (netlist and spef):
            raise Missing(f"{level}: a netlist and parasitics must be given together")
        say(tool, f"{level}: netlist {need(netlist, 'netlist')} and parasitics {need(spef, 'parasitics')}, as given")
        return {"netlist": netlist, "spef": {corner: spef for corner in corners}, "source": "command line"}

    run = signoff_run(build, level, grade=grade)
    netlist = os.path.join(run["folder"], "layout", "final.v")
    spefs = {corner: os.path.join(run["folder"], "parasitics", f"{tag}.spef") for corner, tag in CORNERS.items()}
    if run["finished"] and os.path.isfile(netlist) and all(os.path.isfile(spefs[corner]) for corner in corners):
        say(tool, f"{level}: sign-off files of {describe(run)}")

        # Copy the run's files, since a new run of the level empties its folder
        folder = os.path.join(work, f"signoff_{level}{grade_suffix(grade)}")
        os.makedirs(folder, exist_ok=True)
        copies = {"netlist": os.path.join(folder, "final.v"), "spef": {}, "source": "sign-off"}
        try:
            shutil.copyfile(netlist, copies["netlist"])
            for corner in corners:
                copies["spef"][corner] = os.path.join(folder, os.path.basename(spefs[corner]))
                shutil.copyfile(spefs[corner], copies["spef"][corner])
        except OSError as error:
            raise Missing(f"{level}: the sign-off files could not be copied: {error}")
        if not unchanged(run):
            raise Missing(f"{level}: a new sign-off run started in {run['folder']} while its files were copied")
        return copies

    say(tool, f"{level}: no finished sign-off run with netlist and parasitics ({describe(run)}), so the flow's files are read")
    netlist = need(final_file(build, level, "final.v", grade), "netlist")

    # Extract the database that the netlist was written from
    # The views' parasitics can lag behind a rebuilt final.odb, so they are not read.
    extracted = extract(build, level, work, layout, platform, tool, grade)
    spef = {corner: extracted for corner in corners}
    say(tool, f"{level}: netlist {netlist}, parasitics {extracted} for {' and '.join(corners)}")
    return {"netlist": netlist, "spef": spef, "source": "flow"}


def extract(build, level, work, layout, platform, tool, grade=BASE):
    """Extract a level's final database, once for every corner, since the kit has one set of rules."""
    database = need(final_file(build, level, "final.odb", grade), "database")
    folder = os.path.join(work, f"extract_{level}{grade_suffix(grade)}")
    spef = os.path.join(folder, f"{level}.spef")
    say(tool, f"{level}: extracting {database}")
    if os.path.exists(spef):
        os.remove(spef)
    status, _ = run_layout(layout, "flat_extract", {"database": database, "spef": spef, "platform": platform},
                        folder, os.path.join(folder, "extract.log"), tool, 1800)
    if status != 0:
        raise Missing(f"extraction of {database} ended with exit code {status}")
    return need(spef, "extracted parasitics")


def run_layout(layout, script, settings, folder, log, tool, timeout):
    """Run one session of the layout tool on a script of this folder, with its settings in a Tcl file."""
    os.makedirs(folder, exist_ok=True)
    settings_file = os.path.join(folder, "settings.tcl")
    with open(settings_file, "w") as stream:
        for name, value in settings.items():
            if isinstance(value, (list, tuple)):
                value = " ".join(value)
            stream.write(f"set {name} {{{value}}}\n")
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{script}.tcl")
    command = shlex.split(layout) + ["-log", log, path]
    environment = dict(os.environ, OWN_CHECK_SETTINGS=settings_file)
    start = time.time()
    try:
        process = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        say(tool, f"{script} session passed its {timeout} s limit")
        return 124, []
    lines = process.stdout.splitlines()
    for line in lines:
        if line.startswith(("own:", "Error", "[ERROR")):
            say(tool, line.removeprefix("own: "))
    say(tool, f"{script} session ended with exit code {process.returncode} after {time.time() - start:.0f} s")
    return process.returncode, lines


def parasitic_mismatches(lines):
    """Warnings on reading a SPEF that name a net, pin or instance that the netlist lacks."""
    return [line for line in lines
            if line.startswith("[WARNING STA-") and ".spef:" in line and re.search(r"there is no|has no pin|no such", line)]


def annotation_failures(rows, label):
    """A session's count of driven nets without parasitics, as misses."""
    annotation = [row for row in rows if row[0] == "annotation"]
    if not annotation:
        return [f"{label}: the session wrote no parasitic annotation count"]
    if int(annotation[0][3]):
        return [f"{label}: {annotation[0][3]} driven nets have no parasitics, as {annotation[0][4]}"]
    return []


def read_results(path):
    """Read the tab-separated lines that a session wrote; none at all is an error."""
    need(path, "session results")
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise Missing(f"{path} ends before its last line")
    return rows[:-1]
