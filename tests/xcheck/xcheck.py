#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state power-up simulations of the tile and engine
# ============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT  = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "xcheck")

TOPS = {
    "rast_tile":   "rast_tile_xcheck",
    "rast_engine": "rast_engine_xcheck",
}

# Runs: level, name, plusargs
RUNS = [
    ("rast_tile",   "tile1_reset1",          ["+tile=1", "+reset_cycles=1"]),
    ("rast_tile",   "tile6_reset4",          ["+tile=6", "+reset_cycles=4"]),
    ("rast_engine", "engine_reset1",         ["+reset_cycles=1", "+east_prompt=1"]),
    ("rast_engine", "engine_reset8",         ["+reset_cycles=8"]),
    ("rast_engine", "row_reset1_neighbours", ["+reset_cycles=1", "+row_only=1", "+neighbours=1", "+east_prompt=1"]),
]

# Self-test: copies of one RTL file with a valid register's reset removed,
# and a signal that the check must then report
BREAKS = [
    ("rast_tile", "rast_tile.sv",
     "    if (!rst_n)\n"
     "      active <= '0;\n"
     "    else\n"
     "      active <= {active",
     "      active <= {active",
     "active"),
    ("rast_engine", "rast_fp_input.sv",
     "      hold_valid <= 1'b0;\n"
     "      input_held <= 1'b0;\n",
     "      input_held <= 1'b0;\n",
     "u_fp_input.hold_valid"),
]

RUN_SECONDS     = 600
COMPILE_SECONDS = 300
REPORT          = re.compile(r"^XCHECK cycle \d+: (.*)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def expand(pattern, rtl):
    """A design file pattern, with rtl/ taken from the chosen RTL folder."""
    if pattern.startswith("rtl/"):
        pattern = os.path.join(rtl, pattern[len("rtl/"):])
    else:
        pattern = os.path.join(ROOT, pattern)
    found = sorted(glob.glob(pattern))
    if not found:
        raise CheckError(f"no file matches {pattern}")
    return found


def sources(level, rtl):
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as file:
        design = json.load(file)
    with open(os.path.join(ROOT, "signoff", f"{level}.toml"), "rb") as file:
        config = tomllib.load(file)

    files = [os.path.join(BENCH, "rast_xcheck_pkg.sv")]
    for pattern in design["files"]:
        files += [path for path in expand(pattern, rtl) if path not in files]
    for macro in config.get("macro", []):
        for pattern in macro.get("model", []):
            files += expand(pattern, rtl)
    files += [os.path.join(BENCH, "rast_xcheck_icg.sv"), os.path.join(BENCH, f"{TOPS[level]}.sv")]
    return files


# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not installed")
    return path


def compile_level(level, rtl, out):
    """One simulation image for a level; its log holds the command and the tool's lines."""
    image = os.path.join(out, f"{level}.vvp")
    log   = os.path.join(out, f"{level}.compile.log")

    # Icarus does not read concurrent assertions, which the RTL keeps under
    # `ifndef SYNTHESIS
    command = [tool("iverilog"), "-g2012", "-DSYNTHESIS", "-s", TOPS[level], "-o", image] + sources(level, rtl)
    version = subprocess.run([tool("iverilog"), "-V"], capture_output=True, text=True).stdout.splitlines()[:1]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{level}: compile timed out after {COMPILE_SECONDS} s")
    with open(log, "w") as file:
        file.write("\n".join(version + [" ".join(command), result.stdout, result.stderr]))
    if result.returncode != 0 or not os.path.exists(image):
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if ("error" in line or "sorry" in line) and "constant selects" not in line]
        raise CheckError(f"{level}: compile failed ({log})\n    " + "\n    ".join(errors[:8]))
    return image


def run(image, name, plusargs, out):
    """Returns (passed, text): the verdict and its reason."""
    log = os.path.join(out, f"{name}.log")
    command = [tool("vvp"), "-n", image] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS, cwd=out)
    except subprocess.TimeoutExpired:
        return False, f"timed out after {RUN_SECONDS} s"
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n" + result.stdout + result.stderr)

    verdicts = [line for line in result.stdout.splitlines() if line in ("XCHECK PASS", "XCHECK FAIL")]
    reports  = [line for line in result.stdout.splitlines() if line.startswith("XCHECK ") and line not in verdicts]
    if result.returncode != 0 or verdicts != ["XCHECK PASS"] or reports:
        reason = reports[0] if reports else f"exit {result.returncode}, verdicts {verdicts}"
        return False, f"{reason} ({log})"
    return True, log


def check(rtl, out, levels, jobs):
    """Every run of the given levels; returns the (name, passed, text) of each."""
    os.makedirs(out, exist_ok=True)
    images = {level: compile_level(level, rtl, out) for level in levels}
    chosen = [entry for entry in RUNS if entry[0] in levels]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [(name, pool.submit(run, images[level], name, plusargs, out)) for level, name, plusargs in chosen]
        return [(name,) + future.result() for name, future in futures]


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest(rtl, out, jobs):
    """Each broken copy must make the check report the broken register."""
    results = []
    for level, file_name, old, new, signal in BREAKS:
        name   = f"{level}_{os.path.splitext(file_name)[0]}"
        folder = os.path.join(out, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(rtl, os.path.join(folder, "rtl"))
        path = os.path.join(folder, "rtl", file_name)
        with open(path) as file:
            text = file.read()
        if text.count(old) != 1:
            results.append((name, False, f"the reset to remove is not found once in {file_name}"))
            continue
        with open(path, "w") as file:
            file.write(text.replace(old, new))

        check(os.path.join(folder, "rtl"), folder, [level], jobs)
        named = []
        for log in sorted(glob.glob(os.path.join(folder, "*.log"))):
            with open(log) as file:
                named += [line for line in file.read().splitlines()
                          if REPORT.match(line) and re.search(rf": {re.escape(signal)} is ", line)]
        if named:
            results.append((name, True, f"{file_name} without the reset of {signal}: {named[0]}"))
        else:
            results.append((name, False, f"{file_name} without the reset of {signal} is not reported"))
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state power-up simulation of each level with Icarus.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder in place of rtl/")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "xcheck"), help="output folder")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--selftest", action="store_true", help="run the check on broken copies of the RTL")
    arguments = parser.parse_args()
    rtl = os.path.abspath(arguments.rtl)
    out = os.path.abspath(arguments.out)

    try:
        if arguments.selftest:
            results = selftest(rtl, out, arguments.jobs)
            label   = "xcheck self-test"
        else:
            results = check(rtl, out, list(TOPS), arguments.jobs)
            label   = "xcheck"
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"failed  {error}")
        print(f"{'xcheck self-test' if arguments.selftest else 'xcheck'}: 0 passed, 1 failed")
        return 1

    for name, passed, text in results:
        print(f"{'passed' if passed else 'failed'}  {name}: {text}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{label}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
