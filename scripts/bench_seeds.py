#!/usr/bin/env python3
# ============================================================================
# bench_seeds.py : reset runs of the testbench over seeds and periods
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

TESTS = ("reset_core", "reset_both")

# The counting build prints each predicted release. The line goes before the
# return of the prediction, which must stand in the testbench exactly once.
PREDICTION_RETURN = "    return r0;\n  endfunction\n\n  task automatic core_reset_release_after"
COUNT_LINE = '    $display("RELEASE_PREDICTED e0 %0d r0 %0d", e0, r0);\n'


def fail(text):
    sys.exit(f"bench_seeds: {text}")


def build_counting(copy, run, work):
    """Builds the testbench with the prediction printed, with the sign-off's command line."""
    command_file = run / "bench" / "build.log.cmd"
    if not command_file.is_file():
        fail(f"{command_file} is missing")
    command = command_file.read_text().strip()
    match = re.match(r"cd (\S+) && (verilator .*)$", command, re.S)
    if not match:
        fail(f"{command_file} is not a 'cd DIR && verilator ...' line")
    old_root, verilator = match.groups()
    old_obj = next((str(folder / "bench" / "obj") for folder in (run.absolute(), run.resolve())
                    if str(folder / "bench" / "obj") in verilator), None)
    if old_obj is None:
        fail(f"{command_file} does not build into {run}/bench/obj")

    counting = work / "counting"
    if counting.exists():
        shutil.rmtree(counting)
    shutil.copytree(copy, counting, symlinks=True)
    bench = counting / "tb" / "capers_cdr_tb.sv"
    text = bench.read_text()
    if text.count(PREDICTION_RETURN) != 1:
        fail("the testbench has no single core_reset_min_r0 return to print at")
    bench.write_text(text.replace(PREDICTION_RETURN, COUNT_LINE + PREDICTION_RETURN))

    obj = work / "counting_obj"
    if obj.exists():
        shutil.rmtree(obj)
    verilator = verilator.replace(old_obj, str(obj.resolve())).replace(old_root, str(counting.resolve()))
    # The sign-off verilates and then compiles, each with a command line of
    # its own. The compile line is taken as it stands, with the folder moved.
    compile_file = run / "bench" / "compile.log.cmd"
    if not compile_file.is_file():
        fail(f"{compile_file} is missing")
    compile_line = compile_file.read_text().strip()
    match = re.match(r"cd \S+ && (make -s -C obj .*)$", compile_line)
    if not match:
        fail(f"{compile_file} is not a 'cd DIR && make -s -C obj ...' line")
    compile_line = match.group(1).replace("-C obj", f"-C {obj.resolve()}", 1)
    log = work / "counting_build.log"
    with log.open("w") as out:
        status = subprocess.run(verilator, shell=True, cwd=counting, stdout=out, stderr=subprocess.STDOUT).returncode
        if status == 0:
            status = subprocess.run(compile_line, shell=True, cwd=work, stdout=out,
                                    stderr=subprocess.STDOUT).returncode
    binary = obj / "bench"
    if status != 0 or not binary.is_file():
        fail(f"the counting build failed, see {log}")
    return counting, binary


def run_one(root, binary, test, seed, period, log):
    command = [str(binary.resolve()), "+verilator+seed+1", f"+test={test}", f"+seed={seed}",
               f"+period_ns={period}"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    passed = result.returncode == 0 and "BENCH PASS" in result.stdout
    failure = next((line for line in result.stdout.splitlines() if "BENCH FAIL" in line), "")
    releases = [int(r0) - int(e0) for e0, r0 in re.findall(r"RELEASE_PREDICTED e0 (\d+) r0 (\d+)", result.stdout)]
    return passed, failure, releases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="checkout copy with the patched testbench")
    parser.add_argument("--run", required=True, help="sign-off output folder whose bench was built")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    copy = pathlib.Path(args.copy)
    run = pathlib.Path(args.run)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    plain = run / "bench" / "obj" / "bench"
    if not plain.is_file():
        fail(f"{plain} is missing")
    counting_root, counting = build_counting(copy, run, work)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for period in args.periods:
            for test in TESTS:
                for seed in args.seeds:
                    key = (period, test, seed)
                    stem = f"{test}.seed{seed}.{period}"
                    jobs[key] = (
                        pool.submit(run_one, copy, plain, test, seed, period, work / f"{stem}.log"),
                        pool.submit(run_one, counting_root, counting, test, seed, period,
                                    work / f"{stem}.counting.log"))

    failed = 0
    print(f"{'period':>9} {'test':<11} {'passed':>7} {'failed':>7} {'resets':>7} {'at E0+12':>9} {'at E0+13':>9} {'other':>6}")
    for period in args.periods:
        for test in TESTS:
            passed = fails = 0
            counts = {}
            for seed in args.seeds:
                ok, failure, _ = jobs[(period, test, seed)][0].result()
                ok_count, failure_count, releases = jobs[(period, test, seed)][1].result()
                if ok != ok_count:
                    fail(f"{test} seed {seed} at {period}: the counting build disagrees with the plain one")
                if not releases:
                    fail(f"{test} seed {seed} at {period}: no predicted release was printed")
                for length in releases:
                    counts[length] = counts.get(length, 0) + 1
                if ok:
                    passed += 1
                else:
                    fails += 1
                    print(f"  {test} seed {seed} at {period}: {failure or 'no BENCH PASS'}")
            other = sum(n for length, n in counts.items() if length not in (12, 13))
            print(f"{period:>9} {test:<11} {passed:>7} {fails:>7} {sum(counts.values()):>7} "
                  f"{counts.get(12, 0):>9} {counts.get(13, 0):>9} {other:>6}")
            failed += fails
    if failed:
        fail(f"{failed} runs failed")
    print("bench_seeds: every run passed")


if __name__ == "__main__":
    main()
