#!/usr/bin/env python3
"""Hand-off SDC with the sign-off helper's calls resolved, and its check."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

HELPER = "/opt/signoff/sdc.tcl"
KNOWN_HELPERS = ("at_mean_arrival", "mean_clock_arrival")
CORNERS = ("SS", "TT", "FF")
SESSION_TIMEOUT = 900
SCRIPT = Path(__file__).with_name("resolve_sdc.tcl")
SEPARATORS = " \t\r\n;"
INCLUDE_PATTERN = re.compile(
    r"^\[file join \[file dirname \[info script\]\]((?:\s+[\w.+-]+)+)\]$")


class ResolveError(Exception):
    """An input that cannot be resolved or a session that cannot run."""


# Tcl scanning

@dataclass
class Word:
    start: int
    end: int
    kind: str


@dataclass
class Command:
    start: int
    end: int
    words: list
    statement: bool
    inner: list = field(default_factory=list)


@dataclass
class Substitution:
    start: int
    end: int
    commands: list


class Scanner:
    """Commands of a Tcl text as the interpreter splits them.

    Script bodies of the control commands are scanned as well, so that a
    call inside an if block is found with the statement around it.
    """

    def __init__(self, text, origin):
        self.text = text
        self.origin = origin
        self.commands = []
        self.substitutions = []

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message, position):
        raise ResolveError(f"{self.origin}:{self.line(position)}: {message}")

    def word_text(self, word):
        return self.text[word.start:word.end]

    def scan(self):
        self.script(0, len(self.text), False)
        return self

    def script(self, position, limit, bracketed):
        text = self.text
        opened = position - 1
        commands = []
        while True:
            position = self.skip(position, limit, SEPARATORS)
            if position >= limit:
                if bracketed:
                    self.fail("missing close-bracket", opened)
                return commands, position
            if bracketed and text[position] == "]":
                return commands, position + 1
            if text[position] == "#":
                while position < limit and text[position] != "\n":
                    position += 2 if text[position] == "\\" else 1
                continue
            command, position = self.command(position, limit, bracketed)
            commands.append(command)

    def skip(self, position, limit, characters):
        text = self.text
        while position < limit:
            if text[position] in characters:
                position += 1
            elif text.startswith("\\\n", position):
                position += 2
            else:
                break
        return position

    def ends_word(self, position, limit, bracketed):
        return (position >= limit or self.text[position] in SEPARATORS
                or (bracketed and self.text[position] == "]")
                or self.text.startswith("\\\n", position))

    def command(self, start, limit, bracketed):
        words = []
        position = start
        while True:
            word, position = self.word(position, limit, bracketed)
            words.append(word)
            position = self.skip(position, limit, " \t\r")
            if (position >= limit or self.text[position] in "\n;"
                    or (bracketed and self.text[position] == "]")):
                break
        command = Command(start, position, words, not bracketed)
        self.commands.append(command)
        bodies, expressions = self.bodies(command)
        for body in bodies:
            if body.kind == "braced":
                command.inner += self.script(body.start + 1, body.end - 1, False)[0]
        for expression in expressions:
            if expression.kind == "braced":
                self.expression(expression.start + 1, expression.end - 1)
        return command, position

    def expression(self, position, limit):
        """Command substitutions of a braced expression; braces inside are strings."""
        text = self.text
        while position < limit:
            if text[position] == "{":
                depth = 0
                while position < limit:
                    if text[position] == "\\":
                        position += 2
                        continue
                    depth += {"{": 1, "}": -1}.get(text[position], 0)
                    position += 1
                    if depth == 0:
                        break
            else:
                position = self.step(position, limit)

    def word(self, start, limit, bracketed):
        text = self.text
        position = start
        if (text.startswith("{*}", position) and position + 3 < limit
                and not self.ends_word(position + 3, limit, bracketed)):
            position += 3
        if text[position] == "{":
            depth = 0
            opened = position
            while position < limit:
                character = text[position]
                if character == "\\":
                    position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(character, 0)
                position += 1
                if depth == 0:
                    break
            if depth:
                self.fail("missing close-brace", opened)
            if not self.ends_word(position, limit, bracketed):
                self.fail("extra characters after close-brace", position)
            return Word(start, position, "braced"), position
        if text[position] == '"':
            opened = position
            position += 1
            while position < limit and text[position] != '"':
                position = self.step(position, limit)
            if position >= limit:
                self.fail("missing close-quote", opened)
            position += 1
            if not self.ends_word(position, limit, bracketed):
                self.fail("extra characters after close-quote", position)
            return Word(start, position, "quoted"), position
        while not self.ends_word(position, limit, bracketed):
            position = self.step(position, limit)
        return Word(start, position, "bare"), position

    def step(self, position, limit):
        character = self.text[position]
        if character == "\\":
            return position + 2
        if character == "[":
            commands, end = self.script(position + 1, limit, True)
            self.substitutions.append(Substitution(position, end, commands))
            return end
        return position + 1

    def bodies(self, command):
        """Words of a command that are scripts, and those that are expressions."""
        words = [self.word_text(word) for word in command.words]
        name = words[0].lstrip(":")
        if name == "expr":
            return [], command.words[1:]
        if name == "if":
            found = []
            conditions = []
            index = 1
            while index < len(words):
                conditions.append(command.words[index])
                index += 1
                if index < len(words) and words[index] == "then":
                    index += 1
                if index < len(words):
                    found.append(command.words[index])
                index += 1
                if index < len(words) and words[index] == "else":
                    if index + 1 < len(words):
                        found.append(command.words[index + 1])
                    break
                if index < len(words) and words[index] == "elseif":
                    index += 1
                    continue
                if index < len(words):
                    found.append(command.words[index])
                break
            return found, conditions
        if name == "while" and len(words) == 3:
            return [command.words[2]], [command.words[1]]
        if name in ("foreach", "proc") and len(words) > 2:
            return [command.words[-1]], []
        if name == "for" and len(words) == 5:
            return [command.words[1], command.words[3], command.words[4]], [command.words[2]]
        if name == "catch" and len(words) > 1:
            return [command.words[1]], []
        if name == "namespace" and len(words) > 3 and words[1] == "eval":
            return [command.words[-1]], []
        return [], []


# Source files and inlining

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def display(path, root=None):
    path = Path(path)
    try:
        return str(path.resolve().relative_to(Path(root or Path.cwd()).resolve()))
    except ValueError:
        return str(path)


@dataclass
class Source:
    text: str
    files: list
    origins: list


def read_source(path, helper, seen=()):
    """The file with every source of a project file inlined.

    Origins map each stretch of the text back to its file and offset, so a
    call keeps one name in every mode that inlines the same main file.
    """
    path = Path(path)
    if not path.is_file():
        raise ResolveError(f"{display(path)}: no such constraint file")
    if path.resolve() in seen:
        raise ResolveError(f"{display(path)} sources itself")
    text = path.read_text()
    scanner = Scanner(text, display(path)).scan()
    pieces = []
    files = [path]
    origins = []
    done = 0
    length = 0
    for command in sorted(scanner.commands, key=lambda command: command.start):
        words = [scanner.word_text(word) for word in command.words]
        if words[0].lstrip(":") != "source":
            continue
        if not command.statement:
            scanner.fail("source inside a command substitution", command.start)
        if len(words) != 2:
            scanner.fail(f"source with options cannot be inlined: {' '.join(words)}",
                         command.start)
        target = words[1]
        if target == helper:
            continue
        match = INCLUDE_PATTERN.match(target)
        if match:
            included = path.parent.joinpath(*match.group(1).split())
        elif re.fullmatch(r"[\w./+-]+", target) and not target.startswith("/"):
            included = Path(target)
        else:
            scanner.fail(f"cannot inline 'source {target}'", command.start)
        inner = read_source(included, helper, seen + (path.resolve(),))
        head = text[done:command.start]
        origins.append((length, length + len(head), path, done))
        pieces.append(head)
        length += len(head)
        label = f"# From {included.name}\n"
        pieces.append(label)
        length += len(label)
        for start, end, origin, offset in inner.origins:
            origins.append((length + start, length + end, origin, offset))
        pieces.append(inner.text)
        length += len(inner.text)
        files += inner.files
        done = command.end
    origins.append((length, length + len(text) - done, path, done))
    pieces.append(text[done:])
    return Source("".join(pieces), files, origins)


def origin_of(source, position):
    for start, end, path, offset in source.origins:
        if start <= position < end:
            file_text = Path(path).read_text()
            at = offset + position - start
            line = file_text.count("\n", 0, at) + 1
            column = at - file_text.rfind("\n", 0, at)
            return f"{display(path)}:{line}:{column}"
    raise ResolveError(f"no origin for offset {position}")


@dataclass
class Call:
    key: str
    helper: str
    start: int
    end: int
    arguments: str


@dataclass
class Parsed:
    source: Source
    scanner: Scanner
    calls: list
    helper_loads: list


def parse(path, helper):
    source = read_source(path, helper)
    scanner = Scanner(source.text, display(path)).scan()
    statements = [command for command in scanner.commands if command.statement]
    helper_loads = []
    for command in statements:
        words = [scanner.word_text(word) for word in command.words]
        if words[0].lstrip(":") == "source":
            if words[1:] != [helper]:
                scanner.fail(f"cannot inline 'source {' '.join(words[1:])}'", command.start)
            helper_loads.append(command)

    inner = {id(command) for command in scanner.commands if not command.statement}
    calls = []
    wrapped = set()
    for substitution in scanner.substitutions:
        commands = substitution.commands
        if len(commands) != 1:
            continue
        words = [scanner.word_text(word) for word in commands[0].words]
        name = words[0].lstrip(":")
        if name not in KNOWN_HELPERS:
            continue
        calls.append(Call(origin_of(source, substitution.start), name, substitution.start,
                          substitution.end, " ".join(words[1:])))
        wrapped.add(id(commands[0]))
    for command in scanner.commands:
        name = scanner.word_text(command.words[0]).lstrip(":")
        if name in KNOWN_HELPERS and id(command) not in wrapped:
            form = "a command of its own" if id(command) not in inner else "part of a longer substitution"
            scanner.fail(f"{name} as {form}, whose result cannot be written in its place",
                         command.start)
    calls.sort(key=lambda call: call.start)
    return Parsed(source, scanner, calls, helper_loads)


def helper_words(parsed):
    """Command names that the text uses, for the check against the helper's own."""
    names = set()
    for command in parsed.scanner.commands:
        names.add(parsed.scanner.word_text(command.words[0]).lstrip(":"))
    for match in re.finditer(r"clock_arrival::\w+", parsed.source.text):
        names.add(match.group(0))
    return names


def edit(text, edits):
    for start, end, replacement in sorted(edits, key=lambda item: (item[0], item[1]), reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def instrumented(parsed, helper):
    text = parsed.source.text
    edits = []
    for command in parsed.helper_loads:
        edits.append((command.start, command.end, f"::resolve::load_helper {helper}"))
    for call in parsed.calls:
        arguments = parsed.source.text[call.start + 1:call.end - 1].strip()
        arguments = arguments.split(None, 1)[1] if len(arguments.split(None, 1)) > 1 else ""
        edits.append((call.start, call.end,
                      f"[::resolve::{call.helper} {{{call.key}}} {arguments}]"))
    return edit(text, edits)


# Sessions

@dataclass
class Database:
    block: str
    platform: Path
    netlist: Path
    spefs: dict
    lefs: list
    libraries: dict

    def files(self):
        found = [self.netlist]
        found += [self.spefs[corner] for corner in CORNERS if corner in self.spefs]
        found += self.lefs
        for corner in CORNERS:
            found += self.libraries.get(corner, [])
        unique = []
        for path in found:
            if path not in unique:
                unique.append(path)
        return unique


def corner_pairs(values, what):
    """CORNER=FILE words, or one FILE for every corner."""
    found = {}
    for value in values or []:
        if "=" in value and value.split("=", 1)[0] in CORNERS:
            corner, path = value.split("=", 1)
            found.setdefault(corner, []).append(Path(path))
        else:
            for corner in CORNERS:
                found.setdefault(corner, []).append(Path(value))
    for corner, paths in found.items():
        for path in paths:
            if not path.is_file() or path.stat().st_size == 0:
                raise ResolveError(f"{what} at {corner} is missing: {display(path)}")
    return found


def database(args):
    platform = Path(args.platform)
    if not (platform / "lef").is_dir():
        raise ResolveError(f"no ASAP7 platform in {platform}")
    netlist = Path(args.netlist)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise ResolveError(f"netlist is missing: {display(netlist)}")
    spefs = corner_pairs(args.spef, "parasitics")
    for corner in CORNERS:
        if len(spefs.get(corner, [])) != 1:
            raise ResolveError(f"give one parasitics file at {corner} (--spef {corner}=FILE)")
    lefs = [Path(path) for path in args.lef or []]
    for path in lefs:
        if not path.is_file():
            raise ResolveError(f"LEF is missing: {display(path)}")
    libraries = corner_pairs(args.liberty, "Liberty")
    return Database(args.block, platform, netlist,
                    {corner: spefs[corner][0] for corner in CORNERS}, lefs, libraries)


def corner_sets():
    return [(corner,) for corner in CORNERS] + [CORNERS]


def set_name(corners):
    return " ".join(corners)


def run_session(pnr, base, corners, mode, sdc, task, log, sdc_corners="", label=None):
    environment = dict(
        os.environ,
        RESOLVE_PLATFORM=str(base.platform),
        RESOLVE_BLOCK=base.block,
        RESOLVE_CORNERS=set_name(corners),
        RESOLVE_NETLIST=str(base.netlist),
        RESOLVE_LEFS=" ".join(str(path) for path in base.lefs),
        RESOLVE_MODE=mode,
        RESOLVE_SDC=str(sdc),
        RESOLVE_SDC_CORNERS=sdc_corners,
        RESOLVE_TASK=task)
    for corner in corners:
        environment[f"RESOLVE_SPEF_{corner}"] = str(base.spefs[corner])
        environment[f"RESOLVE_LIBERTY_{corner}"] = " ".join(
            str(path) for path in base.libraries.get(corner, []))
    log.parent.mkdir(parents=True, exist_ok=True)
    command = shlex.split(pnr) + [str(SCRIPT)]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired as error:
        log.write_text(error.stdout or "")
        raise ResolveError(f"the timer did not finish in {SESSION_TIMEOUT} s, see {display(log)}")
    except OSError as error:
        raise ResolveError(f"the timer could not start ({command[0]}): {error}")
    log.write_text(result.stdout)
    records = []
    for line in result.stdout.splitlines():
        if line.startswith("RESOLVE\t"):
            records.append(line.split("\t")[1:])
    errors = [record[1] for record in records if record[0] == "ERROR"]
    if errors:
        raise ResolveError(f"{label or display(sdc)} at {set_name(corners)}: {errors[0]} "
                           f"(see {display(log)})")
    if result.returncode != 0 or not records or records[-1] != ["DONE"]:
        raise ResolveError(f"the timer ended without its record (exit {result.returncode}), "
                           f"see {display(log)}")
    # The fast RVT library lacks the A to Y group of a few XOR and XNOR cells,
    # which a session of several corners reports as the parasitics are read.
    parasitics = [record for record in records if record[:2] == ["MESSAGE", "parasitics"]
                  and "STA-1122" not in record[2]]
    if parasitics:
        raise ResolveError(f"the parasitics do not fit the netlist: {parasitics[0][2]} "
                           f"(see {display(log)})")
    return records


# Resolution

@dataclass
class Result:
    clock: str = ""
    pins: dict = field(default_factory=dict)
    means: dict = field(default_factory=dict)
    offsets: dict = field(default_factory=dict)
    values: dict = field(default_factory=dict)
    mode: str = ""


def collect(records, corners, mode, results, helpers, notes):
    key = set_name(corners)
    seen = {}
    for record in records:
        try:
            kind = record[0]
            if kind == "HELPER":
                helpers.add(record[1])
            elif kind == "MESSAGE" and record[1] == "constraints":
                notes.add(record[2])
            elif kind == "CALL":
                call, helper = record[1], record[2]
                answer = tuple(record[3:])
                if seen.setdefault(call, answer) != answer:
                    raise ResolveError(f"{call}: {helper} gave two answers in mode {mode} at {key}")
                result = results.setdefault(mode, {}).setdefault(call, Result(mode=mode))
                if helper == "at_mean_arrival":
                    clock, pin = record[3], record[4]
                    if result.clock and result.clock != clock:
                        raise ResolveError(f"{call}: at_mean_arrival names {result.clock} and {clock}")
                    result.clock = clock
                    result.pins[key] = None if pin == "-" else pin
                else:
                    result.values[key] = record[3]
            elif kind == "MEAN":
                call, corner, mean, at = record[1:5]
                result = results[mode][call]
                if len(corners) == 1:
                    result.means[corner] = float(mean)
                if at != "-":
                    offset = abs(float(at) - float(mean))
                    result.offsets[key] = max(result.offsets.get(key, 0.0), offset)
            elif kind == "UNIT":
                if abs(float(record[1]) - 1000.0) > 1e-3:
                    raise ResolveError(f"the session's time unit is not ps ({record[1]} a ns)")
            elif kind not in ("DONE", "MESSAGE"):
                raise ResolveError(f"unknown record from the timer: {' '.join(record)}")
        except (IndexError, KeyError, ValueError) as error:
            raise ResolveError(f"unparsed record from the timer: {' '.join(record)} ({error})")


def quoted(name):
    if re.search(r"[{}\\\s]", name):
        raise ResolveError(f"pin name {name!r} cannot be written in braces")
    return "{" + name + "}"


def choice(values, indent):
    """A Tcl word giving the value for the session's corners."""
    if len(set(values.values())) == 1:
        return next(iter(values.values()))
    lines = ["[dict get {"]
    for corners, value in values.items():
        label = corners if " " not in corners else "{" + corners + "}"
        lines.append(f"{indent}    {label} {value}")
    lines.append(f"{indent}  }} $sdc_corners]")
    return "\n".join(lines)


def resolution(call, result, indent, mode):
    keys = [set_name(corners) for corners in corner_sets()]
    if call.helper == "at_mean_arrival":
        missing = [key for key in keys if key not in result.pins]
        if missing:
            raise ResolveError(f"{call.key}: at_mean_arrival {call.arguments} not resolved at "
                               f"{', '.join(missing)}")
        pins = {key: result.pins[key] for key in keys}
        if all(pin is None for pin in pins.values()):
            return f"[list -clock {result.clock}]", comment(call, result, indent, mode)
        if any(pin is None for pin in pins.values()):
            raise ResolveError(f"{call.key}: at_mean_arrival {call.arguments} has a reference "
                               "pin at some corners only")
        if len(set(pins.values())) == 1:
            word = f"[get_pins {quoted(next(iter(pins.values())))}]"
        else:
            word = "[get_pins " + choice({key: quoted(pin) for key, pin in pins.items()},
                                         indent) + "]"
        return (f"[list -clock {result.clock} -reference_pin {word}]",
                comment(call, result, indent, mode))
    missing = [key for key in keys if key not in result.values]
    if missing:
        raise ResolveError(f"{call.key}: mean_clock_arrival {call.arguments} not resolved at "
                           f"{', '.join(missing)}")
    return choice({key: result.values[key] for key in keys}, indent), \
        f"{indent}# mean_clock_arrival {call.arguments} in ps\n"


def comment(call, result, indent, mode):
    means = ", ".join(f"{corner} {result.means[corner]:.2f} ps" for corner in CORNERS
                      if corner in result.means)
    text = f"{indent}# {result.clock} mean register arrival: {means}"
    if result.offsets:
        text += f", reference within {max(result.offsets.values()):.2f} ps"
    if result.mode != mode:
        text += f" ({result.mode} mode)"
    return text + "\n"


def line_start(text, position):
    return text.rfind("\n", 0, position) + 1


def comment_place(parsed, call):
    """Start of the line above which a call's comment goes.

    That is the line of the innermost statement around the call whose line
    begins with a statement, so the comment never splits a command.
    """
    text = parsed.source.text
    statements = [command for command in parsed.scanner.commands if command.statement]
    starts = {command.start for command in statements}
    around = sorted((command for command in statements
                     if command.start <= call.start < command.end),
                    key=lambda command: command.start, reverse=True)
    for command in around:
        start = line_start(text, command.start)
        first = start + len(re.match(r"[ \t]*", text[start:]).group(0))
        if first in starts:
            return start
    raise ResolveError(f"{call.key}: no line of its own above which the figures can go")


def header(path, parsed, base, selecting, root):
    lines = [
        f"# Generated by scripts/resolve_sdc.py from {display(path, root)}; do not edit.",
        "# Each at_mean_arrival and mean_clock_arrival of the source is replaced by",
        "# what it gave in the timer on the database below, with clocks propagated",
        "# and the tree built, so this file needs no helper.",
        "# Source files:",
    ]
    lines += [f"#   {display(file, root)}  sha256 {sha256(file)[:16]}"
              for file in parsed.source.files]
    lines.append("# Database:")
    lines += [f"#   {display(file, root)}  sha256 {sha256(file)[:16]}" for file in base.files()]
    lines.append("")
    if selecting:
        names = " ".join(corner for corner in CORNERS)
        lines += [
            "# The register that the helper picks depends on the corners timed together,",
            f"# so set sdc_corners before reading this file: one of {names} for a",
            f"# session of that corner alone, or {{{names}}} for all three together.",
            f"if {{![info exists sdc_corners] || $sdc_corners ni {{{names} {{{names}}}}}}} {{",
            f"  error \"{path.name}: set sdc_corners to one of {names} or {{{names}}}\"",
            "}",
            "",
        ]
    return "\n".join(lines) + "\n"


def write_resolved(path, mode, parsed, results, base, output, root):
    text = parsed.source.text
    edits = []
    selecting = False
    comments = {}
    for call in parsed.calls:
        result = results.get(mode, {}).get(call.key)
        if result is None:
            others = [results[other][call.key] for other in results if call.key in results[other]]
            if not others:
                raise ResolveError(f"{call.key}: {call.helper} {call.arguments} runs in no mode, "
                                   "so nothing can be written in its place")
            result = others[0]
        start = comment_place(parsed, call)
        indent = re.match(r"[ \t]*", text[start:]).group(0)
        word, note = resolution(call, result, indent, mode)
        selecting = selecting or "$sdc_corners" in word
        edits.append((call.start, call.end, word))
        comments.setdefault(start, []).append(note)
    for start, notes in comments.items():
        edits.append((start, start, "".join(dict.fromkeys(notes))))
    for command in parsed.helper_loads:
        start = line_start(text, command.start)
        end = text.find("\n", command.end)
        end = len(text) if end < 0 else end + 1
        if text[start:command.start].strip() or text[command.end:end].strip():
            edits.append((command.start, command.end, ""))
        else:
            edits.append((start, end, ""))
    body = edit(text, edits)
    leftover = [name for name in KNOWN_HELPERS if re.search(rf"\b{name}\b", strip_comments(body))]
    if leftover:
        raise ResolveError(f"{display(path)}: {leftover[0]} is left in a form that was not resolved")
    output.write_text(header(path, parsed, base, selecting, root) + body)


def strip_comments(text):
    return "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))


def resolve(args):
    base = database(args)
    modes = mode_files(args.sdc)
    work = Path(args.work)
    output = Path(args.out)
    output.mkdir(parents=True, exist_ok=True)
    parsed = {mode: parse(path, args.helper) for mode, path in modes.items()}

    results = {}
    helpers = set()
    notes = set()
    for mode, path in modes.items():
        folder = work / path.stem
        folder.mkdir(parents=True, exist_ok=True)
        probe = folder / f"{path.stem}.instrumented.sdc"
        probe.write_text(instrumented(parsed[mode], args.helper))
        for corners in corner_sets():
            label = "_".join(corners)
            print(f"resolve_sdc: {path.name} at {set_name(corners)}", flush=True)
            try:
                records = run_session(args.pnr, base, corners, mode, probe, "resolve",
                                      folder / f"resolve_{label}.log", label=display(path))
            except ResolveError as error:
                unknown = sorted(helper_words(parsed[mode]) & unknown_helpers(folder, label))
                if unknown:
                    raise ResolveError(f"{display(path)}: {unknown[0]} is a helper call that "
                                       "resolve_sdc does not know") from error
                raise
            collect(records, corners, mode, results, helpers, notes)
            unknown = sorted(helper_words(parsed[mode]) & (helpers - set(KNOWN_HELPERS)))
            if unknown:
                raise ResolveError(f"{display(path)}: {unknown[0]} is a helper call that "
                                   "resolve_sdc does not know")

    for note in sorted(notes):
        print(f"resolve_sdc: note: the source constraints or the timing they start warn: {note}")
    for mode, path in modes.items():
        target = output / path.name
        write_resolved(path, mode, parsed[mode], results, base, target, args.root)
        print(f"resolve_sdc: wrote {display(target)}")
    return 0


def unknown_helpers(folder, label):
    log = folder / f"resolve_{label}.log"
    if not log.is_file():
        return set()
    names = set()
    for line in log.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["RESOLVE", "HELPER"] and fields[2] not in KNOWN_HELPERS:
            names.add(fields[2])
    return names


def mode_files(values):
    modes = {}
    for value in values:
        if "=" not in value:
            raise ResolveError(f"--sdc takes MODE=FILE, not {value}")
        mode, path = value.split("=", 1)
        modes[mode] = Path(path)
    return modes


# Check

def figures(records):
    found = {}
    for record in records:
        kind = record[0]
        if kind == "CLOCK" and len(record) == 4:
            found[("clock", record[1])] = f"{record[2]} {record[3]}"
        elif kind == "WORST" and len(record) == 4:
            found[("worst", record[1], record[2])] = record[3]
        elif kind == "PORT" and len(record) == 5:
            found[("port", record[1], record[2], record[3])] = record[4]
        elif kind not in ("MESSAGE", "HELPER", "CALL", "MEAN", "UNIT", "DONE"):
            raise ResolveError(f"unparsed record from the timer: {' '.join(record)}")
    return found


def difference(source, resolved):
    if source == resolved:
        return 0.0
    try:
        return abs(float(source) - float(resolved))
    except ValueError:
        return float("inf")


def check(args):
    base = database(args)
    modes = mode_files(args.sdc)
    work = Path(args.work)
    tolerance = args.tolerance
    rows = []
    failures = []
    shared = set()
    for mode, path in modes.items():
        resolved = Path(args.resolved) / path.name
        if not resolved.is_file():
            raise ResolveError(f"no resolved file {display(resolved)}")
        folder = work / path.stem
        for corners in corner_sets():
            key = set_name(corners)
            label = "_".join(corners)
            print(f"resolve_sdc: checking {resolved.name} at {key}", flush=True)
            source_records = run_session(args.pnr, base, corners, mode, path, "slack",
                                         folder / f"source_{label}.log")
            resolved_records = run_session(args.pnr, base, corners, mode, resolved, "slack",
                                           folder / f"resolved_{label}.log", key)
            # Warnings of the first timing update come after the resolved
            # file is read, and within read_sdc for the source, whose helper
            # updates the timing. Those that the source gives as well are
            # counted, not failed.
            source_messages = {record[2] for record in source_records if record[0] == "MESSAGE"
                               and record[1] in ("constraints", "timing")}
            for record in resolved_records:
                if record[:2] == ["MESSAGE", "constraints"]:
                    failures.append(f"{resolved.name} at {key}: reading it warns: {record[2]}")
                elif record[:2] == ["MESSAGE", "timing"]:
                    if record[2] in source_messages:
                        shared.add(record[2])
                    else:
                        failures.append(f"{resolved.name} at {key}: timing warns: {record[2]}")
            source_figures = figures(source_records)
            resolved_figures = figures(resolved_records)
            if set(source_figures) != set(resolved_figures):
                extra = sorted(set(source_figures) ^ set(resolved_figures))
                failures.append(f"{resolved.name} at {key}: figures differ in kind, "
                                f"for example {extra[0]}")
                continue
            if not any(item[0] == "port" for item in source_figures):
                failures.append(f"{resolved.name} at {key}: no port figures")
            for corner in corners:
                worst = {}
                largest = 0.0
                ports = 0
                for item, value in source_figures.items():
                    if item[0] == "clock":
                        if resolved_figures[item] != value:
                            failures.append(f"{resolved.name} at {key}: clock {item[1]} is "
                                            f"{resolved_figures[item]}, and {value} in the source")
                        continue
                    if item[1] != corner:
                        continue
                    gap = difference(value, resolved_figures[item])
                    largest = max(largest, gap)
                    if item[0] == "worst":
                        worst[item[2]] = (value, resolved_figures[item])
                    elif item[3] == "max":
                        ports += 1
                    if gap > tolerance:
                        failures.append(f"{resolved.name} at {key}, {corner}: {' '.join(item[2:])} "
                                        f"{value} ps in the source, {resolved_figures[item]} ps resolved")
                rows.append((base.block, mode, key, corner, worst.get("max", ("-", "-")),
                             worst.get("min", ("-", "-")), ports, largest))

    lines = [f"{'level':12} {'mode':6} {'session':9} {'corner':6} "
             f"{'setup source':>13} {'resolved':>11} {'hold source':>12} {'resolved':>11} "
             f"{'ports':>6} {'largest gap':>12}"]
    for block, mode, key, corner, setup, hold, ports, largest in rows:
        lines.append(f"{block:12} {mode:6} {key:9} {corner:6} {setup[0]:>13} {setup[1]:>11} "
                     f"{hold[0]:>12} {hold[1]:>11} {ports:>6} {largest:>12.6f}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        Path(args.report).write_text(report)
    for message in sorted(shared):
        print(f"note: the timing warns with the source constraints as well: {message}")
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        print(f"FAIL resolved SDC of {base.block}: {len(failures)} differences or messages "
              f"(tolerance {tolerance} ps)")
        return 1
    print(f"PASS resolved SDC of {base.block}: same worst and port slack as the source in every "
          f"session (tolerance {tolerance} ps)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("task", choices=("resolve", "check"))
    parser.add_argument("--block", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE of a source mode")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", help="CORNER=FILE, or FILE for every corner")
    parser.add_argument("--lef", action="append", help="macro or partition LEF")
    parser.add_argument("--liberty", action="append",
                        help="CORNER=FILE of a macro or partition, or FILE for every corner")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--pnr", required=True, help="the timer's command line")
    parser.add_argument("--helper", default=HELPER)
    parser.add_argument("--out", help="folder of the resolved files")
    parser.add_argument("--resolved", help="folder of the resolved files to check")
    parser.add_argument("--work", required=True, help="folder of the session logs")
    parser.add_argument("--tolerance", type=float, default=0.0, help="in ps")
    parser.add_argument("--report")
    parser.add_argument("--root", help="folder that the header's file names are relative to")
    args = parser.parse_args()
    try:
        if args.task == "resolve":
            if not args.out:
                raise ResolveError("resolve needs --out")
            return resolve(args)
        if not args.resolved:
            raise ResolveError("check needs --resolved")
        return check(args)
    except ResolveError as error:
        print(f"FAIL resolve_sdc {args.task} {args.block}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
