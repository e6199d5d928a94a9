#!/usr/bin/env python3
# Usage: scripts/design_bench.py DESIGN_JSON OUT_DIR [--only TEXT] [--jobs N] [--define NAME]...
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# The kit's functional models of the design's memories, with the core models that they instantiate
def macro_models(design):
    macros = design.get("macros") or []
    if not macros:
        return []
    if not os.environ.get("PDK_ROOT"):
        raise SystemExit("PDK_ROOT is not set, so the memories have no models")
    folders = sorted(Path(os.environ["PDK_ROOT"], design["platform"], "libs.ref").glob("*/verilog"))
    cores = {}
    for folder in folders:
        for path in sorted(folder.glob("*_core_*.v")):
            for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M):
                cores.setdefault(name, path)
    models = []
    for macro in macros:
        found = [folder / f"{macro}.v" for folder in folders if (folder / f"{macro}.v").exists()]
        if not found:
            raise SystemExit(f"no model of macro {macro} in the {design['platform']} kit")
        text = found[0].read_text(errors="replace")
        models += [found[0]] + [path for name, path in cores.items() if re.search(rf"\b{name}\b", text)]
    return list(dict.fromkeys(models))


def build(design, out, jobs, defines, replacements):
    bench = design["bench"]
    sources = [replacements.get(source, source) for source in bench["files"] + design["files"]]
    models = macro_models(design)
    includes = bench.get("inc", []) + design.get("inc", [])
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(out / "obj"), "-j", str(jobs)]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    for name in design.get("defines", []) + bench.get("defines", []) + defines:
        command.append("+define+" + name)
    for folder in includes:
        command.append("+incdir+" + str(ROOT / folder))
    command += [str(path) for path in models] + [str(ROOT / source) for source in sources]
    for source in sources:
        if not (ROOT / source).exists():
            print(f"missing source {source}")
            return None
    log = out / "build.log"
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    binary = out / "obj" / ("V" + bench["top"])
    if status != 0 or not binary.exists():
        print(f"build failed (status {status}), see {log}")
        return None
    return binary


def run_case(binary, plusargs, period, limit, out):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = out / (name.replace("=", "_") + ".log")
    began = time.monotonic()
    try:
        result = subprocess.run([str(binary)] + plusargs.split() + [f"+period_ns={period}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=limit)
        stdout, output, status = result.stdout, result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        stdout = expired.stdout or ""
        if isinstance(stdout, bytes):
            stdout = stdout.decode(errors="replace")
        output, status = stdout + f"\ntime-out after {limit} s\n", None
    seconds = time.monotonic() - began
    log.write_text(output)

    # Verilator's own closing lines begin with a dash and are not the bench's.
    printed = [line.strip() for line in stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = status == 0 and "BENCH FAIL" not in output and printed and printed[-1] == "BENCH PASS"
    reason = ""
    if not passed:
        failures = [line.strip() for line in output.splitlines() if "BENCH FAIL" in line]
        lines = [line.strip() for line in output.splitlines() if line.strip()]
        reason = failures[0] if failures else lines[-1] if lines else "no output"
        if status is None:
            reason = f"time-out after {limit} s"
    return name, passed, seconds, reason, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--only", default="")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("BENCH_JOBS", "3")))
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="build with COPY in place of the design's SOURCE, for planted faults")
    parser.add_argument("--limit", type=float, default=120.0, help="seconds allowed to each case")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        print("the design has no bench cases")
        return 1
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    clocks = design.get("clocks") or []
    period = clocks[0]["period_ns"] if clocks else 10

    began = time.monotonic()
    replacements = dict(item.split("=", 1) for item in options.replace)
    binary = build(design, out, options.jobs, options.define, replacements)
    if binary is None:
        return 1
    built = time.monotonic() - began

    cases = [plusargs for plusargs in bench["plusargs"] if options.only in plusargs]
    if not cases:
        print(f"no case matches {options.only}")
        return 1
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_case(binary, plusargs, period, options.limit, out), cases))

    print(f"built in {built:.1f} s")
    failed = 0
    for name, passed, seconds, reason, log in results:
        print(f"{'pass' if passed else 'FAIL'}  {seconds:6.1f} s  {name}" + ("" if passed else f"  {reason}  ({log})"))
        failed += not passed
    total = sum(seconds for _, _, seconds, _, _ in results)
    print(f"{len(results) - failed} of {len(results)} cases passed, {total:.1f} s of simulation, "
          f"{time.monotonic() - began:.1f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
