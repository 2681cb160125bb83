#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/lockstep/ipred_lockstep.sv"
CELL_MODELS = [ROOT / "tb/models/ICGx1_ASAP7_75t_R.v", ROOT / "tb/models/fakeram_256x64.v"]
RELEASE = "5c463a6"
PERIOD = "+period_ns=0.833"
THREADS = 4

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.M)
PORT = re.compile(r"\b(input|output|inout)\s+(\w+)\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*$")


def fail(message):
    print(f"lockstep: FAIL {message}")
    sys.exit(1)


def design_files(design):
    return [pathlib.Path(name) for name in design["files"]]


def release_sources(commit):
    if shutil.which("git") is None:
        fail("git is not installed")
    found = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        fail(f"commit {commit} is not in the repository")

    def show(path):
        shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{path}"], capture_output=True, text=True)
        if shown.returncode != 0:
            fail(f"git show {commit}:{path}: {shown.stderr.strip()}")
        return shown.stdout

    design = json.loads(show("design.json"))
    return {path.name: show(path.as_posix()) for path in design_files(design)}


def tree_sources(rtl):
    design = json.loads((ROOT / "design.json").read_text())
    sources = {}
    for path in design_files(design):
        source = rtl / path.name
        if not source.is_file():
            fail(f"{source} is missing")
        sources[path.name] = source.read_text()
    return sources


def renamed(sources, prefix):
    names = sorted({name for text in sources.values() for name in DECLARATION.findall(text)}, key=len, reverse=True)
    if not names:
        fail("no module or package found to rename")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    return {prefix + file_name: pattern.sub(lambda match: prefix + match.group(1), text)
            for file_name, text in sources.items()}


def write_copy(files, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    paths = []
    for file_name, text in files.items():
        path = folder / file_name
        path.write_text(text)
        paths.append(path)
    return paths


def ports(text, module):
    match = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no ANSI header of module {module}")
    header = re.sub(r"/\*.*?\*/", "", match.group(1), flags=re.S)
    header = re.sub(r"//[^\n]*", "", header)
    found = []
    for item in header.split(","):
        item = " ".join(item.split())
        port = PORT.search(item)
        if not port:
            fail(f"unparsed port '{item}' of module {module}")
        width = "".join(port.group(3).split())
        found.append((port.group(1), port.group(2), width, port.group(4)))
    return found


def check_harness(rtl):
    top = ports((rtl / "ipred.sv").read_text(), "ipred")
    harness = ports(HARNESS.read_text(), "ipred")
    if top != harness:
        fail(f"ports of {HARNESS.relative_to(ROOT)} differ from {rtl}/ipred.sv: {sorted(set(top) ^ set(harness))}")


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def run(simulate, sources, work, plusargs, timeout):
    name = run_name(plusargs)
    log = work / "runs" / f"{name}.log"
    command = simulate + [str(path) for path in sources] + plusargs.split() + [PERIOD]
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        stdout, stderr, status = result.stdout, result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        stdout = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        stderr = expired.stderr.decode() if isinstance(expired.stderr, bytes) else (expired.stderr or "")
        status = None
    seconds = time.monotonic() - started
    log.write_text(f"# {' '.join(command)}\n{stdout}\n# stderr\n{stderr}")

    # simulator notes start with a dash
    lines = [line.strip() for line in stdout.splitlines() if line.strip() and not line.startswith("- ")]
    everything = stdout + stderr
    mismatch = re.search(r"BENCH FAIL lockstep: .*", everything)
    counted = re.search(r"lockstep: (\d+) clk edges and (\d+) ed_clk edges compared, no mismatch", stderr)
    problems = []
    if status is None:
        problems.append(f"timed out after {timeout} s")
    elif status != 0:
        problems.append(f"exit {status}")
    if mismatch:
        problems.append(mismatch.group(0))
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"last line '{lines[-1] if lines else ''}'")
    if "BENCH FAIL" in everything and not mismatch:
        problems.append("bench failed")
    if not counted or int(counted.group(1)) == 0 or int(counted.group(2)) == 0:
        problems.append("no comparison count")
    edges = f"{counted.group(1)} clk and {counted.group(2)} ed_clk edges" if counted else "no edges"
    return name, seconds, problems, mismatch.group(0) if mismatch else None, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the 5.0 sources")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--runs", nargs="*", help="plusargs entries to run, all of the bench's by default")
    parser.add_argument("--expect-mismatch", action="store_true")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--simulate", required=True, help="simulator command that compiles and runs a bench, ending in its top option")
    args = parser.parse_args()
    rtl = args.rtl.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # renamed copies of both revisions
    reference = write_copy(renamed(release_sources(RELEASE), "r41_"), work / "r41")
    revision = write_copy(renamed(tree_sources(rtl), "r50_"), work / "r50")
    check_harness(rtl)
    for model in CELL_MODELS:
        if not model.is_file():
            fail(f"{model} is missing")

    # the bench imports the unrenamed packages
    packages = [rtl / pathlib.Path(name).name for name in json.loads((ROOT / "design.json").read_text())["files"]
                if re.search(r"^\s*package\s", (rtl / pathlib.Path(name).name).read_text(), re.M)]
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    simulate = shlex.split(args.simulate) + [bench["top"]]
    sources = CELL_MODELS + packages + reference + revision + [HARNESS] + [ROOT / name for name in bench["files"]]

    plusargs = bench["plusargs"]
    selected = args.runs if args.runs else plusargs
    unknown = [entry for entry in selected if entry not in plusargs]
    if unknown:
        fail(f"not among the bench's runs: {unknown}")
    (work / "runs").mkdir(exist_ok=True)
    for old in (work / "runs").glob("*.log"):
        old.unlink()

    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda entry: run(simulate, sources, work, entry, args.timeout), selected))

    passed = 0
    for name, seconds, problems, mismatch, edges in results:
        if args.expect_mismatch:
            good = mismatch is not None
            verdict = "FAIL as expected" if good else "PASS, not expected"
            detail = mismatch or "; ".join(problems) or "no mismatch seen"
        else:
            good = not problems
            verdict = "PASS" if good else "FAIL"
            detail = edges if good else "; ".join(problems)
        passed += good
        print(f"lockstep {name}: {verdict} in {seconds:.1f} s, {detail}")
    print(f"lockstep: {passed} passed, {len(selected) - passed} failed")
    sys.exit(0 if passed == len(selected) else 1)


if __name__ == "__main__":
    main()
