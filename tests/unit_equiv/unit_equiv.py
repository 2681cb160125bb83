#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
JOBS = ROOT / "tests/unit_equiv"
sys.path.insert(0, str(ROOT / "tests"))
sys.dont_write_bytecode = True

import lockstep  # noqa: E402

THREADS = 4


def fail(message):
    print(f"unit-equiv: FAIL {message}")
    sys.exit(1)


def depth_of(job):
    text = job.read_text()
    found = re.search(r"^depth\s+(\d+)", text, re.M)
    if not found:
        fail(f"{job} has no depth")
    steps = int(found.group(1))
    if re.search(r"^multiclock\s+on", text, re.M):
        return f"{steps} steps ({steps // 2} cycles of clk)"
    return f"{steps} cycles of clk"


def prove(job, work, revision, reference, timeout):
    name = job.stem
    folder = work / name
    environment = dict(os.environ, UNIT_REVISION=str(revision), UNIT_REFERENCE=str(reference))
    command = ["sby", "-f", "-d", str(folder), str(job)]
    started = time.monotonic()
    # sby runs the solvers as its children, so a job that runs out of time is ended as a whole group
    process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        status = None
    seconds = time.monotonic() - started
    (work / f"{name}.log").write_text(output)

    done = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
    verdict = done.group(1) if done else "TIMEOUT" if status is None else "ERROR"
    if status is not None and done and int(done.group(2)) != status:
        verdict = "ERROR"
    failed = re.findall(r"failed assertion (\S+) at \S+ step (\d+)", output)
    return name, verdict, seconds, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the 5.0 sources")
    parser.add_argument("--folder", type=pathlib.Path, default=JOBS, help="folder of the .sby jobs")
    parser.add_argument("--jobs", nargs="*", help="job names, every .sby of the folder by default")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = args.work.resolve()
    revision = args.rtl.resolve()
    if shutil.which("sby") is None:
        fail("sby is not installed")

    folder = args.folder.resolve()
    jobs = sorted(folder.glob("*.sby"))
    if args.jobs:
        jobs = [folder / f"{name}.sby" for name in args.jobs]
    missing = [job.name for job in jobs if not job.is_file()]
    if missing or not jobs:
        fail(f"no job file {missing}")

    # 4.1 renamed, 5.0 as it is
    work.mkdir(parents=True, exist_ok=True)
    reference = work / "r41"
    lockstep.write_copy(lockstep.renamed(lockstep.release_sources(lockstep.RELEASE), "r41_"), reference)

    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda job: prove(job, work, revision, reference, args.timeout), jobs))

    passed = 0
    for job, (name, verdict, seconds, failed) in zip(jobs, results):
        depth = depth_of(job)
        if args.expect_fail:
            good = verdict == "FAIL" and bool(failed)
            shown = f"FAIL as expected, {failed[0][0]} at step {failed[0][1]}" if good else f"{verdict}, not expected"
        else:
            good = verdict == "PASS"
            shown = verdict if good else f"{verdict}, see {work / name}.log"
        passed += good
        print(f"unit-equiv {name}: {shown}, depth {depth}, {seconds:.0f} s")
    print(f"unit-equiv: {passed} passed, {len(jobs) - passed} failed")
    sys.exit(0 if passed == len(jobs) else 1)


if __name__ == "__main__":
    main()
