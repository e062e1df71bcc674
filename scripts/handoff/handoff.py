#!/usr/bin/env python3
# ======================================================================
# handoff.py                    Provenance, headers and manifest of views
# ======================================================================
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

SRAM = {
    "mib_bank": "fakeram7_64x256",
    "mib_engine": "fakeregfile_64x64, and through fakeram7_64x256 inside each bank,",
}
CORNERS = {"ss": "SS 0.63 V 100 C", "tt": "TT 0.70 V 25 C", "ff": "FF 0.77 V 0 C"}
DESIGN_FOLDERS = ["rtl", "constraints", "flow", "designs"]
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
              "set_multicycle_path", "set_disable_timing", "set_clock_groups")


def fail(message):
    sys.exit(f"HANDOFF FAIL: {message}")


def git(folder, *arguments):
    result = subprocess.run(["git", "-C", folder, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} in {folder}: {result.stderr.strip()}")
    return result.stdout.strip()


# ----------------------------------------------------------------------
# View table
# ----------------------------------------------------------------------
def views(level):
    """(file, content, made from, estimate, notes) for every view of a level."""
    bank = level == "mib_bank"
    sram = SRAM[level]
    own_sram = "fakeram7_64x256" if bank else "fakeregfile_64x64"
    table = [
        (f"{level}.gds", "layout, GDSII",
         f"build/{level}/final.gds", None, []),
        (f"{level}.lef", "abstract, LEF, every routing layer blocked outside the pins",
         "build/mib_bank/views/mib_bank.lef (flow/abstract.tcl), which the top is built with" if bank
         else "write_abstract_lef -bloat_occupied_layers on final.odb", None, []),
    ]
    for tag, corner in CORNERS.items():
        table.append((
            f"{level}_{tag}.lib", f"timing model, Liberty, functional mode, {corner}",
            f"build/mib_bank/views/mib_bank_{tag}.lib (flow/abstract.tcl), which the top's flow and sign-off read" if bank
            else "write_timing_model on final.odb with the functional constraints and no input driver",
            f"arcs through {sram} rest on typical-only SRAM models.", []))
    table += [
        (f"{level}.v", "netlist without physical-only cells",
         f"build/{level}/final.v", None, []),
        (f"{level}_physical.v", "netlist with taps, fillers and decaps",
         "write_verilog on final.odb", None, []),
        (f"{level}.spef", "parasitics for SS, TT and FF",
         "extract_parasitics with the kit's one rules file (rcx_patterns.rules) on final.odb", None,
         ["The kit has one extraction rules file, so this file serves every corner."]),
    ]
    for mode, name in (("func", "functional"), ("shift", "scan shift")):
        table.append((
            f"{level}.{mode}.sdc", f"constraints, {name} mode, self-contained",
            f"constraints/{level}.{mode}.sdc and constraints/{level}.sdc, read on final.odb and written by write_sdc",
            None,
            ["Units are ps and fF. Port delays count from the named register clock pin",
             "(-reference_pin), the register nearest the mean clock arrival at SS, TT",
             f"and FF. Pin names are those of {level}.v.",
             f"The 10% derate on {own_sram} covers its typical-only model."]))
    table += [
        (f"{level}.pins.tsv", "pin order along each edge", "final.odb", None, []),
        (f"{level}.pin_summary.tsv", "pins by edge and interface", "final.odb", None, []),
    ]
    return table


def view(level, name):
    for entry in views(level):
        if entry[0] == name:
            return entry
    fail(f"{name} is not a view of {level}")


# ----------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------
def latest_routed_run(runs_table, level):
    """The last row of the run table in which the level was routed."""
    run = None
    with open(runs_table) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[1] == level and fields[2].startswith("routed"):
                run = fields[0]
    if run is None:
        fail(f"no routed run of {level} in {runs_table}")
    return run


def provenance(arguments):
    database = os.path.realpath(os.path.join(arguments.build, arguments.level, "final.odb"))
    if not os.path.isfile(database):
        fail(f"missing {database}")
    root = git(os.path.dirname(os.path.abspath(__file__)), "rev-parse", "--show-toplevel")
    record = {
        "level": arguments.level,
        "run": arguments.run or latest_routed_run(arguments.runs, arguments.level),
        "run_source": "given to make" if arguments.run else "latest routed run in runs/README.rst",
        "views_commit": git(root, "rev-parse", "--short", "HEAD"),
        "views_changed": bool(git(root, "status", "--porcelain", "--", "scripts/handoff", "flow/handoff.mk")),
    }
    if arguments.commit:
        record.update(design_commit=arguments.commit, design_changed=False, commit_source="given to make")
    else:
        checkout = git(os.path.dirname(database), "rev-parse", "--show-toplevel")
        record.update(
            design_commit=git(checkout, "log", "-1", "--format=%h", "--", *DESIGN_FOLDERS),
            design_changed=bool(git(checkout, "status", "--porcelain", "--", *DESIGN_FOLDERS)),
            commit_source=f"the last change to {', '.join(DESIGN_FOLDERS)} in {checkout}, "
                          f"which holds the databases and is at {git(checkout, 'rev-parse', '--short', 'HEAD')}")
    text = json.dumps(record, indent=2) + "\n"
    if os.path.exists(arguments.out) and open(arguments.out).read() == text:
        return
    with open(arguments.out, "w") as handle:
        handle.write(text)


def load(path):
    with open(path) as handle:
        return json.load(handle)


def origin(record):
    design = record["design_commit"] + (" with local changes" if record["design_changed"] else "")
    return f"run {record['run']}, design commit {design}"


# ----------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------
COMMENT = {".lib": ("/*", " * ", " */"), ".v": (None, "// ", None), ".spef": (None, "// ", None),
           ".sdc": (None, "# ", None), ".lef": (None, "# ", None)}


def header_lines(record, name):
    _, content, made_from, estimate, notes = view(record["level"], name)
    lines = [f"{name}  {record['level']} {content}",
             f"Hand-off view of {origin(record)}.",
             f"Made by make handoff from {made_from}."]
    lines += notes
    if estimate:
        lines.append(f"Estimate: {estimate}")
    return lines


def comment_block(path, lines):
    opening, prefix, closing = COMMENT[os.path.splitext(path)[1]]
    block = [opening] if opening else []
    block += [(prefix + line).rstrip() for line in lines]
    if closing:
        block.append(closing)
    return "\n".join(block) + "\n"


def stamp(arguments):
    record = load(arguments.provenance)
    name = os.path.basename(arguments.target)
    if not os.path.isfile(arguments.source) or os.path.getsize(arguments.source) == 0:
        fail(f"missing or empty {arguments.source}")
    with open(arguments.target + ".part", "w") as out, open(arguments.source) as source:
        out.write(comment_block(name, header_lines(record, name)))
        for line in source:
            out.write(line)
    os.replace(arguments.target + ".part", arguments.target)


# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
def commands(lines):
    """Logical commands, each with its physical lines, joined at a backslash."""
    chunk = []
    for line in lines:
        chunk.append(line.rstrip("\n"))
        if not line.rstrip("\n").endswith("\\"):
            yield chunk
            chunk = []
    if chunk:
        yield chunk


def words(text):
    """Top-level Tcl words, with brackets and braces kept whole."""
    found, current, depth = [], "", 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += character
    if current:
        found.append(current)
    return found


def exception_key(text):
    """Command, flags and named objects of a timing exception. A source
    that names its objects by a variable, whose value the mode sets, has
    the variable in place of the names."""
    tokens = words(text)
    flags, objects, pending = set(), [], ""
    for token in tokens[1:]:
        if token in ("-setup", "-hold", "-rise", "-fall"):
            flags.add(token)
        elif token in ("-from", "-to", "-through"):
            pending = token
        elif token.startswith("["):
            names = []
            for braced, bare in re.findall(r"get_\w+\s+(?:\{([^}]*)\}|([^\s\]]+))", token):
                names += (braced or bare).split()
            objects.append((pending, tuple(sorted(names))))
            pending = ""
        elif token.startswith("$") and (pending or tokens[0] != "set_case_analysis" or token != tokens[1]):
            objects.append((pending, ("$",)))
            pending = ""
    return (tokens[0], tuple(sorted(flags)), tuple(sorted(objects)))


def same_exception(source, written):
    """Whether a written exception is the source's: the same command,
    flags and objects, where a variable of the source stands for any
    names in the same place."""
    if source[:2] != written[:2] or len(source[2]) != len(written[2]):
        return False
    return all(mine == theirs or (mine[1] == ("$",) and mine[0] == theirs[0])
               for mine, theirs in zip(source[2], written[2]))


def source_exceptions(paths):
    """Exceptions of the source files in order, each with the comment above it."""
    found = []
    for path in paths:
        comment = []
        with open(path) as handle:
            for chunk in commands(handle):
                text = " ".join(line.strip().rstrip("\\") for line in chunk)
                if text.startswith("#"):
                    body = text.lstrip("#").strip()
                    comment = [] if not body or set(body) <= set("-=") else comment + [body]
                    continue
                if text.split(" ", 1)[0] in EXCEPTIONS:
                    if not comment:
                        fail(f"{path}: {text} has no reason above it")
                    found.append((exception_key(text), comment, path))
                comment = []
    return found


def ruled(title):
    return ["", "# " + "-" * 70, "# " + title, "# " + "-" * 70]


def constraints(arguments):
    name = os.path.basename(arguments.target)
    with open(arguments.raw) as handle:
        chunks = list(commands(handle))

    # The writer's banner and the repeats of each derate, one for each
    # loaded corner, are dropped. Every exception moves under the reason
    # that its source gives it.
    kept, raw_exceptions, seen = [], [], set()
    for chunk in chunks:
        text = " ".join(line.strip().rstrip("\\") for line in chunk)
        if text.startswith("#"):
            if "write_sdc" not in text and set(text) > {"#"}:
                kept.append(ruled(text.lstrip("#").strip()))
            continue
        if text.startswith("set_timing_derate"):
            if text in seen:
                continue
            seen.add(text)
        if text.split(" ", 1)[0] in EXCEPTIONS:
            raw_exceptions.append((exception_key(text), chunk))
            continue
        kept.append(chunk)

    reasons = source_exceptions(arguments.sources)
    placed = set()
    section = []
    for key, comment, path in reasons:
        matches = [index for index, (raw_key, _) in enumerate(raw_exceptions) if same_exception(key, raw_key)]
        if not matches:
            fail(f"{name}: the exception '{' '.join(map(str, key))}' of {path} was not written")
        section += ["# " + line for line in comment]
        for index in matches:
            if index not in placed:
                section += raw_exceptions[index][1]
                placed.add(index)
        section.append("")
    for index, (key, chunk) in enumerate(raw_exceptions):
        if index not in placed:
            fail(f"{name}: written exception without a reason in the sources: {' '.join(chunk)}")

    with open(arguments.target + ".part", "w") as out:
        out.write("set_units -time ps -capacitance fF\n")
        for chunk in kept:
            out.write("\n".join(chunk) + "\n")
        out.write("\n".join(ruled("Exceptions") + section))
    os.replace(arguments.target + ".part", arguments.target)


# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(arguments):
    record = load(arguments.provenance)
    level = record["level"]
    folder = arguments.folder
    rows, sums = [], []
    for name, content, made_from, estimate, _ in views(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
        rows.append((name, f"{os.path.getsize(path):,}", content + (" (estimate)" if estimate else ""), made_from))
        sums.append(f"{sha256(path)}  {name}")

    widths = [max(len(row[column]) for row in rows + [("File", "Bytes", "Content", "")]) for column in range(3)]
    design = record["design_commit"] + (", with local changes" if record["design_changed"] else "")
    views_commit = record["views_commit"] + (", with local changes" if record["views_changed"] else "")
    lines = [
        f"MANIFEST                      Hand-off views of {level}",
        "",
        f"Run             {record['run']} ({record['run_source']})",
        f"Design commit   {design} ({record['commit_source']})",
        f"Views commit    {views_commit}, of scripts/handoff and flow/handoff.mk",
        "",
        "  ".join(["File".ljust(widths[0]), "Bytes".rjust(widths[1]), "Content".ljust(widths[2]), "Made from"]),
    ]
    for name, size, content, made_from in rows:
        lines.append("  ".join([name.ljust(widths[0]), size.rjust(widths[1]), content.ljust(widths[2]), made_from]))
    lines += ["", "Notes", ""]
    lines += [f"- {note}" for note in NOTES[level]]
    lines += ["", "SHA-256", ""] + sums
    with open(os.path.join(folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


NOTES = {
    "mib_bank": [
        "Estimates: every Liberty arc through fakeram7_64x256 rests on the kit's typical-only "
        "SRAM model, derated by 10% at SS and FF. No view carries power, and the macro power "
        "that the static drop assumes (3 mW per 64x256 SRAM) is an estimate as well.",
        "The SRAM cells of the GDS are empty, because the kit's SRAM models have no layout.",
        "The LEF and Liberty files are those that the top's flow and sign-off read, with a header comment added.",
        "The Liberty views cover the functional mode. The shift mode is in mib_bank.shift.sdc.",
        "The SPEF serves SS, TT and FF, because the kit has one extraction rules file.",
        "The pin order gives pin centres in um from the south-west corner of the partition, "
        "in its own R0 frame. The top places its copies as R0, MY, MX and R180, so that the pin "
        "edge faces the spine in each.",
    ],
    "mib_engine": [
        "Estimates: every Liberty arc through fakeregfile_64x64, or through a bank and its "
        "fakeram7_64x256, rests on the kit's typical-only SRAM models, derated by 10% at SS and FF. "
        "No view carries power, and the macro power that the static drop assumes (1 mW per 64x64 "
        "SRAM, 3 mW per 64x256 SRAM in the banks) is an estimate as well.",
        "The SRAM cells of the GDS are empty, because the kit's SRAM models have no layout. "
        "Each bank instance holds the bank's own routed GDS.",
        "The netlists, SPEF and Liberty views treat mib_bank as a macro. Its own views are in ../mib_bank.",
        "The Liberty views cover the functional mode. The shift mode is in mib_engine.shift.sdc.",
        "The SPEF serves SS, TT and FF, because the kit has one extraction rules file.",
        "The pin order gives pin centres in um from the south-west corner of the die.",
    ],
}


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one level")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("provenance")
    step.add_argument("level")
    step.add_argument("--build", required=True)
    step.add_argument("--runs", required=True)
    step.add_argument("--run", default="")
    step.add_argument("--commit", default="")
    step.add_argument("--out", required=True)
    step.set_defaults(action=provenance)

    step = steps.add_parser("stamp")
    step.add_argument("provenance")
    step.add_argument("source")
    step.add_argument("target")
    step.set_defaults(action=stamp)

    step = steps.add_parser("sdc")
    step.add_argument("raw")
    step.add_argument("target")
    step.add_argument("sources", nargs="+")
    step.set_defaults(action=constraints)

    step = steps.add_parser("manifest")
    step.add_argument("provenance")
    step.add_argument("folder")
    step.set_defaults(action=manifest)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
