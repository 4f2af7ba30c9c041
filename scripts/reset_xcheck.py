#!/usr/bin/env python3
# ==============================================================================
# reset_xcheck.py : four-state reset simulation of the RTL with Icarus
# ==============================================================================
# Usage: reset_xcheck.py [--case PATCH] [--out DIR]
# The RTL files of design.json are copied to DIR, CASE (a unified diff, a
# test input) is applied to the copies, and the copies are simulated four-state
# with the macro models, the project's ICGx1 model and tb/reset_xcheck_tb.sv.
# The check passes when the bench reports every control output known.
#
# Icarus Verilog 13 rejects two constructs of the RTL, which are rewritten in
# the copies without changing what they do: a named assignment pattern of a
# packed struct becomes the concatenation of its fields in declaration order,
# and a loop with constant bounds whose body selects within an element that
# its variable indexes, such as a[c][K], is unrolled.

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT            = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH           = ["tb/cells/icgx1_asap7.sv", "tb/reset_xcheck_tb.sv"]
OUTPUTS         = 9
COMPILE_TIMEOUT = 300
RUN_TIMEOUT     = 600


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    started = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    with open(log) as output:
        text = output.read()
    if result.returncode != 0:
        print(text[-3000:], end="")
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return text, time.time() - started


# ---- rewrites for Icarus
def packed_structs(texts):
    structs = []
    for text in texts:
        for body in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*\w+\s*;", text, re.S):
            structs.append(re.findall(r"(\w+)\s*;", body))
    return structs


def rewrite_patterns(text, structs, path):
    def concatenation(match):
        fields = [field.split(":", 1) for field in match.group(1).split(",")]
        names = [name.strip() for name, _ in fields]
        if names not in structs:
            fail(f"{path}: pattern with fields {names} matches no packed struct in order")
        return "{" + ", ".join(value.strip() for _, value in fields) + "}"

    return re.sub(r"'\{(\s*\w+\s*:[^{}]*)\}", concatenation, text)


def loop_end(text, start):
    depth = 1
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return start + word.start(), start + word.end()
    return None, None


def unroll_loops(text, path):
    header = re.compile(r"for \(int (\w+) = ([^;]+); \1 < ([^;]+); \1\+\+\) begin\b")
    position = 0
    while True:
        match = header.search(text, position)
        if not match:
            return text
        variable, first, last = match.group(1), match.group(2).strip(), match.group(3).strip()
        body_end, loop_stop = loop_end(text, match.end())
        if body_end is None:
            fail(f"{path}: loop over {variable} without its end")
        body = text[match.end():body_end]
        if not re.search(rf"\w+\[{variable}\]\[", body):
            position = match.end()
            continue
        if not (first.isdigit() and last.isdigit()):
            fail(f"{path}: loop over {variable} from {first} to {last} cannot be unrolled")
        copies = [re.sub(rf"\b{variable}\b", str(value), body)
                  for value in range(int(first), int(last))]
        text = text[:match.start()] + "begin" + "".join(copies) + "end" + text[loop_stop:]
        position = match.start()


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL")
    parser.add_argument("--case")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/owncheck/xcheck"))
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    started = time.time()

    # ---- copies of the RTL
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = os.path.join(out, "src")
    shutil.rmtree(sources, ignore_errors=True)
    for path in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(sources, path)), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, path), os.path.join(sources, path))

    # ---- case
    if arguments.case:
        case = os.path.abspath(arguments.case)
        log = os.path.join(out, "case.log")
        try:
            with open(case) as patch, open(log, "w") as output:
                result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", sources],
                                        stdin=patch, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"case {case} not applied: {error}")
        if result.returncode != 0:
            fail(f"case {case} does not apply, see {log}")
        print(f"     case {os.path.relpath(case, ROOT)} applied")

    # ---- rewrites
    texts = {path: open(os.path.join(sources, path)).read() for path in design["files"]}
    structs = packed_structs(texts.values())
    rewritten = []
    for path, text in texts.items():
        changed = unroll_loops(rewrite_patterns(text, structs, path), path)
        if changed != text:
            rewritten.append(path)
            with open(os.path.join(sources, path), "w") as handle:
                handle.write(changed)
    print(f"     rewritten for Icarus: {', '.join(rewritten) or 'none'}")

    # ---- simulation
    models = sorted(glob.glob(os.path.join(ROOT, "models/*.sv")))
    binary = os.path.join(out, "xcheck.vvp")
    _, compile_time = run(["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", binary,
                           *[os.path.join(sources, path) for path in design["files"]],
                           *models, *[os.path.join(ROOT, path) for path in BENCH]],
                          os.path.join(out, "compile.log"), COMPILE_TIMEOUT)
    text, run_time = run(["vvp", "-n", binary], os.path.join(out, "xcheck.log"), RUN_TIMEOUT)

    # ---- verdict
    lines = [line for line in text.splitlines() if re.match(r"(PASS|FAIL) \w", line)]
    for line in lines:
        print(line)
    verdict = [line for line in text.splitlines() if line.startswith("RESET XCHECK ")]
    if len(lines) != OUTPUTS or len(verdict) != 1:
        fail(f"bench reported {len(lines)} of {OUTPUTS} outputs and {len(verdict)} verdicts")
    print(verdict[0])
    print(f"     compile {compile_time:.1f} s, simulation {run_time:.1f} s, "
          f"all {time.time() - started:.1f} s")
    if not verdict[0].startswith("RESET XCHECK PASS") or any(line.startswith("FAIL") for line in lines):
        print("FAIL reset X check")
        sys.exit(1)
    print("PASS reset X check")


if __name__ == "__main__":
    main()
