#!/usr/bin/env python3
# Equivalence job for a layout netlist

import argparse
import filecmp
import glob
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

TOP = "voqm"
CLOCKS = ["tm_clk", "fab_clk"]
SCAN_OUTPUT = "scan_out"
# Reference findings that leave values open in the RTL
OPEN_VALUE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")
SYNTHESIS = shlex.split(os.environ.get("SYNTH_EXE", "gatesyn"))
# Synthesis settings that make passes on, so that the stages run repeats the flow's synthesis
SYNTH_SETTINGS = ("SYNTH_SETUP_MARGIN", "SYNTH_SETUP_UNCERTAINTY")
EQUIVALENCE = shlex.split(os.environ.get("EQUIVALENCE", "eqcheck --config"))
VERDICTS = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "NO ANSWER", 3: "CANDIDATE REFUSED",
            4: "JOB, LIBRARY OR GOLDEN REFUSED", 5: "TOOL COULD NOT RUN"}


def say(text):
    print(f"equiv: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def run(command, log, environment=None, cwd=None):
    """Run a tool with its output in a log; return the exit code."""
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=cwd).returncode
        except OSError as error:
            fail(f"{command[0]} could not start: {error}")
    say(f"{os.path.basename(command[0])} {os.path.basename(command[1])} ended with exit {status} "
        f"after {time.time() - started:.0f} s")
    return status


def libraries(kit):
    found = []
    for flavour in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            matches = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_*.lib*"))
            if not matches:
                fail(f"no {group} {flavour} library in {kit}/lib/NLDM")
            found.append(os.path.realpath(matches[0]))
    for macro in ("fakeram_256x64", "fakeregfile_128x64"):
        path = f"{kit}/lib/NLDM/{macro}.lib"
        if not os.path.exists(path):
            fail(f"no library {path}")
        found.append(os.path.realpath(path))
    return found


def stamp_of(paths):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(path.encode())
        digest.update(open(path, "rb").read())
    return digest.hexdigest()


def write_stages(arguments, sources, library_files, inputs):
    """Synthesize again with stages, unless the stages of the same inputs are there."""
    stages = os.path.join(inputs, "st")
    stamp_file = os.path.join(inputs, "stages.stamp")
    missing = [name for name in SYNTH_SETTINGS if name not in os.environ]
    if missing:
        fail(f"synthesis settings {', '.join(missing)} are not set (make equiv passes them)")
    settings = {name: os.environ[name] for name in SYNTH_SETTINGS}
    # The mode file sources the shared constraint files beside it
    constraints = sorted(glob.glob(os.path.join(os.path.dirname(arguments.sdc), "*.sdc")))
    stamp = stamp_of(sources + constraints + ["tools/synth.tcl", "tools/equiv_stages.tcl"] + library_files
                     + ([arguments.like] if arguments.like else []))
    stamp += " " + json.dumps(settings, sort_keys=True)
    if os.path.isdir(stages) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp:
        say(f"stages in {stages} are up to date")
        return
    shutil.rmtree(stages, ignore_errors=True)
    synthesis = os.path.join(inputs, "synthesis")
    os.makedirs(synthesis, exist_ok=True)
    environment = dict(os.environ, EQUIV_STAGES=stages, SYNTH_TOP=TOP, KIT_PLATFORM=arguments.kit,
                       SYNTH_SOURCES=" ".join(sources), SYNTH_SDC=arguments.sdc,
                       SYNTH_NETLIST=os.path.join(synthesis, "synth.v"), SYNTH_REPORTS=synthesis,
                       SYNTH_THREADS=str(arguments.threads), SYNTH_LIKE=arguments.like)
    say(f"synthesizing with stages into {stages}")
    if run(SYNTHESIS + ["tools/equiv_stages.tcl"], os.path.join(synthesis, "synth.log"), environment) != 0:
        fail(f"synthesis with stages failed (see {synthesis}/synth.log)")
    if not os.path.exists(os.path.join(stages, "hints.lec")):
        fail(f"synthesis wrote no hints.lec in {stages}")

    # The hints only guide the search, but they should come from the flow's own netlist
    if os.path.exists(arguments.synth_netlist) and filecmp.cmp(arguments.synth_netlist,
                                                               os.path.join(synthesis, "synth.v"), shallow=False):
        say(f"the stages run gave the same netlist as {arguments.synth_netlist}")
    else:
        say(f"note: the stages run gave another netlist than {arguments.synth_netlist}, so the hints may guide less")
    open(stamp_file, "w").write(stamp)


def write_reference(arguments, sources, library_files, inputs):
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "findings.txt")
    command = SYNTHESIS + ["ref", "--top", TOP]
    for library in library_files:
        command += ["--lib", library]
    command += ["-o", reference, "--findings", findings, "--remove-port", SCAN_OUTPUT,
                "--threads", str(arguments.threads)] + sources
    if run(command, os.path.join(inputs, "ref.log")) != 0 or not os.path.exists(reference):
        fail(f"the reference was not written (see {inputs}/ref.log)")
    kinds = {}
    for line in open(findings):
        words = line.split()
        if words:
            kinds[words[0]] = kinds.get(words[0], 0) + 1
    if "stop" in kinds:
        fail(f"the reference stopped (see {findings})")
    return {kind: count for kind, count in kinds.items() if kind in OPEN_VALUE_FINDINGS}


def copy_netlist(source, target):
    """Copy the netlist with the scan outputs turned into a wire, as the reference lacks them."""
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot read {source}: {error}")
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {TOP} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        fail(f"no port {SCAN_OUTPUT} in {source}")
    ports.remove(SCAN_OUTPUT)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s*\[\d+:\d+\]\s*{SCAN_OUTPUT}\s*;)", r"\1wire\2", text, count=1,
                          flags=re.M)
    if count != 1:
        fail(f"no output declaration of {SCAN_OUTPUT} in {source}")
    open(target, "w").write(text)


def spare_names(path):
    """Read the spare flops that took a register's function, from the ECO's spare table."""
    names = {}
    try:
        lines = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = lines[0].strip().split(",") if lines else []
    if "instance" not in header or "kind" not in header or "function" not in header:
        fail(f"{path} has no instance, kind and function columns")
    for line in lines[1:]:
        row = dict(zip(header, line.strip().split(",")))
        if row.get("kind") == "flop":
            names[row["instance"]] = row["function"]
    return names


def rename_spares(path, names):
    """Give each spare flop that took a function the RTL register's name, so that pairing by name finds it."""
    text = open(path).read()
    for instance, register in sorted(names.items()):
        if re.search(rf"\\{re.escape(register)} \(", text):
            fail(f"{register} already stands in the netlist, so {instance} cannot take its name")
        text, count = re.subn(rf"(\s){re.escape(instance)} \(", lambda match: f"{match.group(1)}\\{register} (", text)
        if count != 1:
            fail(f"spare flop {instance} stands {count} times in the netlist, not once")
        say(f"spare flop {instance} named {register}")
    open(path, "w").write(text)


def quoted(text):
    return "'" + text + "'"


def write_job(path, library_files, arguments):
    lines = [
        "input_paths:",
        f"  - [{quoted('in/ref.v')}, {quoted('in/ref.v.boxes')}]",
        f"  - [{quoted('in/net.v')}, {quoted('in/ref.v.boxes')}]",
        f"verilog_design1_top: {quoted(TOP)}",
        f"verilog_design2_top: {quoted(TOP)}",
        "liberty_files: [" + ", ".join(quoted(library) for library in library_files) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(quoted(clock) for clock in CLOCKS) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: [{quoted('in/st')}]",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        f"report_json: {quoted('report.json')}",
        f"log_file: {quoted('eqcheck.log')}",
    ]
    with open(path, "w") as handle:
        handle.write("# eqcheck job, written by tools/equiv.py\n")
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Equivalence of a layout netlist with the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/equiv")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--sdc", default="constraints/voqm_func.sdc")
    parser.add_argument("--synth-netlist", default="build/voqm/synth.v")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL")
    parser.add_argument("--like", default="", help="operator choices that the netlist's synthesis followed")
    parser.add_argument("--spares", default="", help="spare table of an ECO, whose flops took registers' functions")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget of the proof in seconds")
    arguments = parser.parse_args()
    started = time.time()
    if arguments.like:
        arguments.like = os.path.abspath(arguments.like)
    for name in ("netlist", "work", "kit", "sdc", "synth_netlist", "design"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    # Inputs lie one folder below the real working folder
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    for stale in ("report.json", "eqcheck.log", "eqcheck.out"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    arguments.kit = os.path.realpath(arguments.kit)
    sources = [os.path.realpath(path) for path in json.load(open(arguments.design))["files"]]
    library_files = libraries(arguments.kit)
    say(f"netlist {arguments.netlist} against {len(sources)} RTL files, in {work}")

    write_stages(arguments, sources, library_files, inputs)
    open_values = write_reference(arguments, sources, library_files, inputs)
    if open_values:
        # Keep golden_x free all the same: the netlist must then agree whatever such an x holds
        say("reference findings " + ", ".join(f"{kind} {count}" for kind, count in sorted(open_values.items()))
            + f" (see {inputs}/findings.txt)")
    copy_netlist(arguments.netlist, os.path.join(inputs, "net.v"))
    if arguments.spares:
        rename_spares(os.path.join(inputs, "net.v"), spare_names(arguments.spares))
    write_job(os.path.join(work, "job.yaml"), library_files, arguments)

    say(f"proving, budget {arguments.budget} s on {arguments.threads} threads")
    status = run(EQUIVALENCE + ["job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work)
    for line in open(os.path.join(work, "eqcheck.out")):
        if re.search(r"Verdict:|Found difference|assum|let off|diagnosis: (points|suspect)", line):
            say("  " + re.sub(r"^\[[^]]*\] \[\w+\] \[eqcheck\] ", "", line.rstrip())[:600])
    try:
        report = json.load(open(os.path.join(work, "report.json")))
    except (OSError, ValueError):
        report = {}
    for assumption in report.get("assumes", []):
        say(f"  assumed: {assumption}")
    say(f"took {time.time() - started:.0f} s")
    if status != 0:
        fail(f"{VERDICTS.get(status, 'unknown exit')} (exit {status}, see {work}/eqcheck.out)")
    if report.get("verdict") != "EQUIVALENT":
        fail(f"exit 0, but the report gives the verdict {report.get('verdict', 'none')} (see {work}/report.json)")
    say(f"PASS: {arguments.netlist} is equivalent to the RTL with scan_en held at 0")


if __name__ == "__main__":
    main()
