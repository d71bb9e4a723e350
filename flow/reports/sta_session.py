# ===========================================================================
# sta_session.py  Runs a report script in the timer and reads its results
# ===========================================================================

import os
import shlex
import subprocess
from pathlib import Path

from layout_files import InputError

SCRIPTS = Path(__file__).resolve().parent


def add_arguments(parser, parasitics=True):
    parser.add_argument("--sta", default=os.environ.get("STA_COMMAND"),
                        help="timer command that takes a Tcl script last (default: $STA_COMMAND)")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    if parasitics:
        parser.add_argument("--top-spef", required=True)
        parser.add_argument("--partition-spef", required=True, help="read once for each partition copy")
    parser.add_argument("--work", required=True, help="folder for the logs")


def flat_environment(args, libs, sdc):
    """Variables of flat_load.tcl; a missing input stops here."""
    files = {"REPORT_TOP_NETLIST": args.top_netlist, "REPORT_PARTITION_NETLIST": args.partition_netlist,
             "REPORT_SDC": sdc}
    if getattr(args, "top_spef", None) is not None:
        files["REPORT_TOP_SPEF"] = args.top_spef
        files["REPORT_PARTITION_SPEF"] = args.partition_spef
    else:
        files["REPORT_PARASITICS"] = "none"
    for name, path in files.items():
        if name != "REPORT_PARASITICS" and not Path(path).is_file():
            raise InputError(f"no file {path}")
    if not libs:
        raise InputError("no Liberty file")
    for path in libs:
        if not Path(path).is_file():
            raise InputError(f"no file {path}")
    files["REPORT_LIBS"] = " ".join(libs)
    return files


def run(args, script, variables, name):
    """Runs SCRIPT with VARIABLES and returns {key: [values]} of its REPORT lines."""
    if not args.sta:
        raise InputError("no timer command: give --sta or set STA_COMMAND")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    log = Path(args.work) / f"{name}.log"
    command = shlex.split(args.sta) + [str(SCRIPTS / script)]
    try:
        result = subprocess.run(command, env={**os.environ, **variables}, capture_output=True, text=True)
    except OSError as error:
        raise InputError(f"can't start {command[0]}: {error.strerror}")
    log.write_text(result.stdout + result.stderr)

    results = {}
    for line in result.stdout.splitlines():
        words = line.split(maxsplit=2)
        if len(words) >= 2 and words[0] == "REPORT":
            results.setdefault(words[1], []).append(words[2] if len(words) > 2 else "")
    if "ERROR" in results:
        raise InputError(f"{name}: {results['ERROR'][0]} (log {log})")
    if result.returncode != 0:
        raise InputError(f"{name}: the timer exited with {result.returncode} (log {log})")
    return results


def number(results, key, name):
    """The one value of KEY as a finite float."""
    try:
        value = float(results[key][0].split()[0])
    except (KeyError, IndexError, ValueError):
        raise InputError(f"{name}: no readable {key} in the report")
    if value != value or abs(value) == float("inf"):
        raise InputError(f"{name}: {key} is {value}, so nothing was timed")
    return value


def corner_libraries(items):
    """--corner NAME LIB... as {name: [libs]}."""
    corners = {}
    for item in items or []:
        if len(item) < 2:
            raise InputError(f"corner {item[0] if item else '?'} names no Liberty file")
        corners[item[0]] = item[1:]
    if not corners:
        raise InputError("no corner given")
    return corners
