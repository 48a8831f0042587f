"""Layout views of both levels for the project's own sign-off checks."""

import os
import shlex
import subprocess
import sys
import tomllib
import traceback
from pathlib import Path

BLOCKS = ("plane_slice", "voqd")
PARTITION = "plane_slice"
TOP = "voqd"
INSTANCES = ("u_plane0", "u_plane1", "u_plane2", "u_plane3")
CORNERS = ("SS", "FF")
SIGNOFF = "signoff"

# Speed grades
# Each grade is laid out as blocks of its own, whose build, sign-off,
# settings and constraint names carry the suffix. The modules inside keep
# their names, so the partition's LEF is plane_slice.lef in every grade.
DEFAULT_GRADE = "800"
GRADES = {
    "800": {"suffix": "", "design": "design.json"},
    "900": {"suffix": "_900", "design": "build/grade/voqd/design.json"},
}
TARGETS = Path(__file__).with_name("grade_targets.toml")


class CheckError(Exception):
    """A check that cannot run, which counts as a failure."""


def platform_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 platform cannot be found")
    return Path(home) / "platforms" / "asap7"


def require(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} is missing: {path}")
    return path


def grade_entry(grade):
    if grade not in GRADES:
        raise CheckError(f"no grade {grade}, the grades are {', '.join(GRADES)}")
    return GRADES[grade]


def folder_name(block, grade=DEFAULT_GRADE):
    """Name of a level's build, sign-off, settings and constraint files in a grade."""
    return block + grade_entry(grade)["suffix"]


def grade_design(grade=DEFAULT_GRADE):
    return grade_entry(grade)["design"]


def grade_label(grade):
    return "" if grade == DEFAULT_GRADE else f" of the {grade} MHz grade"


def partition_name(args):
    """Folder name of the partition's build, sign-off run and settings.

    A top can carry another build of the partition with the same pins, such
    as plane_slice_900_lp, which --partition-folder names.
    """
    return getattr(args, "partition_folder", None) or folder_name(PARTITION, args.grade)


class Targets:
    """One grade's figures from the targets file."""

    def __init__(self, grade, path=TARGETS):
        grade_entry(grade)
        self.grade = grade
        self.path = require(path, "targets file")
        try:
            table = tomllib.loads(self.path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{self.path} cannot be read: {error}") from error
        if grade not in table:
            raise CheckError(f"no grade {grade} in {self.path}")
        self.table = table[grade]

    def figure(self, *keys):
        name = ".".join(keys)
        value = self.table
        for key in keys:
            if not isinstance(value, dict) or key not in value:
                raise CheckError(f"no figure {name} for grade {self.grade} in {self.path}")
            value = value[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise CheckError(f"figure {name} for grade {self.grade} in {self.path} "
                             f"is not a number: {value!r}")
        return float(value)


def add_grade_options(parser, targets=False):
    parser.add_argument("--grade", default=DEFAULT_GRADE,
                        help=f"speed grade, one of {', '.join(GRADES)}")
    if targets:
        parser.add_argument("--targets", default=str(TARGETS), help="each grade's targets")


def macro_lefs(block, build, grade=DEFAULT_GRADE):
    lef = platform_dir() / "lef"
    lefs = [lef / "fakeregfile_128x64.lef"]
    if block == TOP:
        lefs += [lef / "fakeregfile_64x64.lef",
                 Path(build) / folder_name(PARTITION, grade) / f"{PARTITION}.lef"]
    return lefs


def stage_views(block, stage, build, pnr, grade=DEFAULT_GRADE, name=None):
    """Write the netlist and estimated parasitics of a layout stage, once."""
    name = name or folder_name(block, grade)
    definition = require(Path(build) / name / f"{stage}.def", f"DEF of {name} at {stage}")
    folder = Path(build) / "checks" / "views" / name / stage
    netlist = folder / "netlist.v"
    spef = folder / "estimate.spef"
    fresh = (netlist.is_file() and spef.is_file()
             and netlist.stat().st_mtime >= definition.stat().st_mtime
             and spef.stat().st_mtime >= definition.stat().st_mtime)
    if not fresh:
        folder.mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ,
                           VIEW_DEF=str(definition),
                           VIEW_SPEF=str(spef),
                           VIEW_NETLIST=str(netlist),
                           VIEW_MACRO_LEFS=" ".join(str(p) for p in macro_lefs(block, build, grade)))
        script = Path(__file__).with_name("views.tcl")
        run_logged(shlex.split(pnr) + [str(script)], folder / "views.log", environment, 900)
    return require(netlist, f"netlist of {block} at {stage}"), require(spef, f"parasitics of {block} at {stage}")


def signoff_folder(block, source, build, grade=DEFAULT_GRADE, name=None):
    """Output folder of a sign-off run, or None for a layout stage.

    The source 'signoff' names the whole run's folder, build/signoff/BLOCK,
    with the grade's suffix, or build/signoff/NAME for a named build. A
    folder path names the output of another run, such as one with --only
    and --out, for a trial.
    """
    if source == SIGNOFF:
        return Path(build) / "signoff" / (name or folder_name(block, grade))
    if "/" in source:
        folder = Path(source)
        if not folder.is_dir():
            raise CheckError(f"no sign-off output in {folder}")
        return folder
    return None


def views(block, source, build, pnr=None, grade=DEFAULT_GRADE, name=None):
    """Netlist and parasitics by corner of one level.

    The source is either a sign-off run, which leaves the final netlist and
    extracted parasitics, or a layout stage such as 4_place, whose
    parasitics are estimated from the placement.
    """
    folder = signoff_folder(block, source, build, grade, name)
    if folder:
        netlist = require(folder / "layout" / "final.v", f"final netlist of {block} from sign-off")
        spefs = {corner: require(folder / "parasitics" / f"{corner}.spef",
                                 f"{corner} parasitics of {block} from sign-off")
                 for corner in CORNERS}
        return netlist, spefs
    if not pnr:
        raise CheckError("a layout stage needs the layout tool's command (--pnr)")
    netlist, spef = stage_views(block, source, build, pnr, grade, name)
    return netlist, {corner: spef for corner in CORNERS}


def hierarchy_views(args):
    """Netlists and parasitics of both levels, from the options of a check.

    Explicit files win over the source, for the test cases. The partition
    may come from another source than the top while the top's layout lags.
    """
    if args.top_netlist:
        top = require(args.top_netlist, "top netlist")
        partition = require(args.partition_netlist, "partition netlist")
        top_spefs = {corner: require(args.top_spef, "top parasitics") for corner in CORNERS}
        partition_spefs = {corner: require(args.partition_spef, "partition parasitics")
                           for corner in CORNERS}
        return top, top_spefs, partition, partition_spefs, "the given netlists"
    partition_source = args.partition_source or args.source
    top, top_spefs = views(TOP, args.source, args.build, args.pnr, args.grade)
    partition, partition_spefs = views(PARTITION, partition_source, args.build, args.pnr, args.grade,
                                       partition_name(args))
    return top, top_spefs, partition, partition_spefs, hierarchy_label(args)


def hierarchy_label(args, parasitics=True):
    partition_source = args.partition_source or args.source
    label = source_label(args.source, parasitics)
    folder = getattr(args, "partition_folder", None)
    if partition_source != args.source or folder:
        label = (f"{label} at the top, and {source_label(partition_source, parasitics)}"
                 + (f" of {folder}" if folder else "") + " in the partition")
    return label + grade_label(args.grade)


def add_source_options(parser):
    parser.add_argument("--source", default=SIGNOFF,
                        help="'signoff' for the final views, or a layout stage such as 4_place")
    parser.add_argument("--partition-source", help="the partition's own source, if it differs")
    parser.add_argument("--build", default="build")


def add_partition_folder_option(parser):
    parser.add_argument("--partition-folder",
                        help="name of the partition's build and sign-off folders, such as "
                        "plane_slice_900_lp, by default the grade's")


def add_file_options(parser):
    parser.add_argument("--top-netlist", help="top netlist, in place of the source")
    parser.add_argument("--partition-netlist", help="partition netlist, in place of the source")
    parser.add_argument("--top-spef", help="top parasitics, with --top-netlist")
    parser.add_argument("--partition-spef", help="partition parasitics, with --partition-netlist")


def layout_def(block, source, build, grade=DEFAULT_GRADE, name=None):
    """Final DEF of a level as sign-off read it, or a stage's DEF."""
    folder = signoff_folder(block, source, build, grade, name)
    if folder:
        return require(folder / "layout" / "final.def", f"final DEF of {block} from sign-off")
    name = name or folder_name(block, grade)
    return require(Path(build) / name / f"{source}.def", f"DEF of {name} at {source}")


def source_label(source, parasitics=True):
    if source == SIGNOFF or "/" in source:
        run = "the sign-off run" if source == SIGNOFF else f"the sign-off run in {source}"
        return "the final netlist" + (" and extracted parasitics" if parasitics else "") + f" of {run}"
    return f"layout stage {source}" + (" with parasitics estimated from the placement" if parasitics else "")


def run_logged(command, log, environment=None, timeout=1800):
    """Run a command into a log; a failure, a crash or a time-out raises."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout, check=False)
        except subprocess.TimeoutExpired as error:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}") from error
        except OSError as error:
            raise CheckError(f"{command[0]} could not start: {error}") from error
    if result.returncode != 0:
        tail = "".join(log.read_text(errors="replace").splitlines(True)[-10:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    return log.read_text(errors="replace")


def verdict(name, passed, summary):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {summary}")
    return 0 if passed else 1


def main_guard(name, body):
    """Run a check's body; an error that stops it is a failure."""
    try:
        return body()
    except CheckError as error:
        print(f"error: {error}", file=sys.stderr)
        return verdict(name, False, f"could not run ({str(error).splitlines()[0]})")
    except Exception as error:  # pylint: disable=broad-except
        traceback.print_exc()
        return verdict(name, False, f"stopped with {type(error).__name__}: {error}")
