#!/usr/bin/env python3
# Unit proofs

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PROOFS = ROOT / "tests" / "formal"

# Releases whose sources need a define in the proofs' harnesses
# The reset-order fix adds the input stage's fabric_rst_n_s, which a harness must drive.
RELEASE_DEFINES = {
    "1.4.1": ["RESET_ORDER_FIX"],
    "1.5.1": ["RESET_ORDER_FIX"],
}

# Releases whose broken copies are made against other sources than those of 1.3
# A patch in a proof's broken/<sources> folder replaces the one of the same name in broken/.
BROKEN_SOURCES = {
    "1.5": "1.5",
    "1.5.1": "1.5",
}


def sby_tasks(sby_file):
    tasks = []
    section = None
    for line in sby_file.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("[") and stripped.endswith("]"):
            section = stripped[1:-1]
            continue
        if section == "tasks" and stripped and not stripped.startswith("#"):
            tasks.append(stripped.split()[0].rstrip(":"))
    return tasks


def releases(proof):
    # A proof whose folder has no releases file fits the sources of every release
    marker = PROOFS / proof / "releases"
    return marker.read_text().split() if marker.exists() else None


def prepare(work, rtl, proof, patch, defines):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copytree(rtl, work / "rtl")
    shutil.copytree(PROOFS / "common", work / "common")
    for item in (PROOFS / proof).iterdir():
        if item.name == "broken":
            continue
        if item.is_dir():
            shutil.copytree(item, work / item.name)
        else:
            shutil.copy(item, work / item.name)

    # Read the harnesses with the release's defines
    if defines:
        sby_file = work / f"{proof}.sby"
        flags = "".join(f" -D {name}" for name in defines)
        sby_file.write_text(re.sub(r"\bread_slang\b", "read_slang" + flags, sby_file.read_text()))

    # Break the copy
    if patch is not None:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            return f"patch {patch.name} does not apply: {result.stdout}{result.stderr}"
    return None


def folded_free_wires(model):
    # A wire marked anyseq or anyconst that a front end drives with x is no free input: the
    # optimizer folds it to a constant and the proof no longer covers those inputs.
    if not model.exists():
        return []
    marked = []
    folded = []
    attributes = []
    for line in model.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("attribute "):
            attributes.append(stripped)
            continue
        if stripped.startswith("wire ") and any(re.match(r"attribute \\(anyseq|anyconst) ", item)
                                                 for item in attributes):
            marked.append(stripped.split()[-1])
        attributes = []
        found = re.match(r"connect (\S+) \d+'x+$", stripped)
        if found and found.group(1) in marked:
            folded.append(found.group(1).lstrip("\\"))
    return folded


def open_inputs(log):
    # An input port that a harness leaves open is driven by nothing, and the proof may then
    # cover one value of it only.
    if not log.exists():
        return []
    return sorted(set(re.findall(r"input port '(\w+)' has no connection", log.read_text())))


def task_result(work, proof, task):
    folder = work / (f"{proof}_{task}" if task else proof)
    status_file = folder / "status"
    if not status_file.exists():
        return "ERROR", "no status file", ""
    folded = folded_free_wires(folder / "model" / "design.il")
    if folded:
        return "ERROR", f"free inputs driven with x: {', '.join(folded)}", ""
    unconnected = open_inputs(folder / "model" / "design.log")
    if unconnected:
        return "ERROR", f"input ports left open: {', '.join(unconnected)}", ""
    status = status_file.read_text().split()
    verdict = status[0] if status else "ERROR"
    log = folder / "logfile.txt"
    engines = []
    reached = ""
    if log.exists():
        for line in log.read_text().splitlines():
            found = re.search(r"summary: (engine_\d+ \([^)]*\) .*)$", line)
            if found:
                engines.append(found.group(1))
            found = re.search(r"(Checking assertions in step \d+|Induction step \d+|Reached .*)", line)
            if found:
                reached = found.group(1)
    return verdict, "; ".join(engines), reached


def run_task(work, name, proof, task, timeout):
    # Give sby one process at a time, so that --jobs bounds the solvers of the whole run
    # Naming the task's folder keeps its status database apart from the other tasks running beside it.
    folder = f"{proof}_{task}" if task else proof
    command = ["sby", "-j", "1", "-f", "-d", folder, f"{proof}.sby"] + ([task] if task else [])
    started = time.monotonic()
    with open(work / f"sby_{task or proof}.log", "w") as log:
        run = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
        try:
            run.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop sby with a signal that it passes on, because a killed sby leaves its solvers running
            run.terminate()
            run.wait()
            return (name, task or "-", "TIMEOUT", f"stopped after {timeout} s", "", f"{timeout} s")
    seconds = time.monotonic() - started
    verdict, engines, reached = task_result(work, proof, task)
    return (name, task or "-", verdict, engines, reached, f"{seconds:.0f} s")


def show(row):
    print(f"formal: {row[0]} {row[1]}: {row[2]} in {row[5]} ({row[3]}) {row[4]}".rstrip(), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--release", required=True, help="release of the sources under --rtl, for example 1.3")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--broken", action="store_true", help="run the broken copies, which must fail")
    parser.add_argument("proofs", nargs="*")
    args = parser.parse_args()

    # Find the proofs that fit the release
    proofs = args.proofs or sorted(item.name for item in PROOFS.iterdir()
                                   if item.is_dir() and item.name != "common")
    missing = [proof for proof in proofs if not (PROOFS / proof / f"{proof}.sby").exists()]
    if missing:
        print(f"formal: FAIL, no proof file for {', '.join(missing)}")
        return 1
    unfit = [proof for proof in proofs if releases(proof) is not None and args.release not in releases(proof)]
    if unfit and args.proofs:
        for proof in unfit:
            print(f"formal: FAIL, {proof} fits the sources of release {' '.join(releases(proof))}, "
                  f"not {args.release}")
        return 1
    for proof in unfit:
        print(f"formal: {proof} left out, it fits the sources of release {' '.join(releases(proof))} only")
    proofs = [proof for proof in proofs if proof not in unfit]
    if not proofs:
        print(f"formal: FAIL, no proof fits the sources of release {args.release}")
        return 1
    if not (args.rtl / "msd_lstore.sv").exists():
        print(f"formal: FAIL, no RTL in {args.rtl}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    # List the runs, with the tasks of each
    runs = []
    for proof in proofs:
        tasks = sby_tasks(PROOFS / proof / f"{proof}.sby") or [None]
        if args.broken:
            patches = sorted((PROOFS / proof / "broken").glob("*.patch"))
            if not patches:
                print(f"formal: FAIL, {proof} has no broken copy")
                return 1
            sources = BROKEN_SOURCES.get(args.release)
            for patch in patches:
                if sources and (patch.parent / sources / patch.name).exists():
                    patch = patch.parent / sources / patch.name
                task = patch.stem.split("__")[0]
                runs.append((proof, patch, tasks if task == "all" else [task]))
        else:
            runs.append((proof, None, tasks))

    # Copy the sources of each run
    defines = RELEASE_DEFINES.get(args.release, [])
    if defines:
        print(f"formal: harnesses read with {' '.join(defines)} for release {args.release}")
    rows = []
    jobs = []
    for proof, patch, tasks in runs:
        name = proof if patch is None else f"{proof}__broken__{patch.stem}"
        work = args.out.resolve() / name
        problem = prepare(work, args.rtl.resolve(), proof, patch, defines)
        if problem:
            rows.append((name, "-", "ERROR", problem, "", "0 s"))
            show(rows[-1])
            continue
        jobs.extend((work, name, proof, task) for task in tasks)

    # Run the tasks side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_task, work, name, proof, task, args.timeout) for work, name, proof, task in jobs]
        for future in concurrent.futures.as_completed(futures):
            rows.append(future.result())
            show(rows[-1])

    # Judge them
    expected = "FAIL" if args.broken else "PASS"
    misses = [row for row in rows if row[2] != expected]
    rows.sort()
    with open(args.out / ("broken.txt" if args.broken else "summary.txt"), "w") as summary:
        for row in rows:
            summary.write("\t".join(row) + "\n")
    if misses:
        for row in misses:
            print(f"formal: FAIL, {row[0]} {row[1]} gave {row[2]} where {expected} was expected")
        return 1
    kind = "broken copies failed as they must" if args.broken else "properties proved"
    print(f"formal: PASS, {len(rows)} {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
