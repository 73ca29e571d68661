#!/usr/bin/env python3
# =============================================================================
# lane_proof.py
# Miter outputs proved with ABC
# =============================================================================
"""Runs signal correspondence on the whole miter, one induction step over the
exact checks it leaves open, and property directed reachability on every
output still open, then gives the verdict.

An "equal" or "equal where used" check passes only when it is proved. A
"differs" check of an expected name must not be proved: a counterexample
shows the difference, and one not found in its time is reported as not shown.
"""

import concurrent.futures
import os
import re
import subprocess
import sys
import time

PROOF_SECONDS  = int(os.environ.get("LANE_PROOF_SECONDS", "600"))
JOINT_SECONDS  = int(os.environ.get("LANE_JOINT_SECONDS", "1200"))
BASE_FRAMES    = 3
SEARCH_SECONDS = int(os.environ.get("LANE_SEARCH_SECONDS", "60"))
WORKERS        = int(os.environ.get("LANE_PROOF_WORKERS", "2"))


def abc(script, log):
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as out:
        subprocess.run(["yosys-abc", "-c", script], stdout=out, stderr=subprocess.STDOUT, env=environment,
                       check=False)
    return open(log).read()


def open_outputs(aiger):
    with open(aiger, "rb") as source:
        header = source.readline().split()
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            source.readline()
        literals = [int(source.readline().split()[0]) for _ in range(outputs)]
    return {index for index, literal in enumerate(literals) if literal != 0}


def decide(folder, reduced, index, seconds):
    log = os.path.join(folder, f"check_{index}.log")
    text = abc(f"&r {reduced}; &put; cone -O {index}; strash; scleanup; pdr -T {seconds}", log)
    # pdr reports a proof even where its time ran out while it checked the
    # invariant it found, so only a checked invariant counts.
    if "Property proved" in text and re.search(r"Verification of invariant with \d+ clauses was successful", text):
        return "proved"
    if re.search(r"was asserted in frame \d+", text):
        return "differs"
    return "undecided"


def joint(folder, reduced, batch, total):
    # The base case needs only the first frame, the rest is margin
    others = "".join(f"zeropo -N {index}; " for index in range(total) if index not in batch)
    network = f"&r {reduced}; &put; {others}orpos; scleanup"
    text = abc(f"{network}; bmc3 -F {BASE_FRAMES}", os.path.join(folder, "joint_base.log"))
    if f"No output asserted in {BASE_FRAMES} frames" not in text:
        return False
    text = abc(f"{network}; ind -F 2 -T {JOINT_SECONDS}", os.path.join(folder, "joint_step.log"))
    return "Networks are equivalent" in text


def main():
    miter, table, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    checks = []
    for line in open(table):
        name, kind, names = line.rstrip("\n").split("\t")
        checks.append((int(name.split("_")[1]), kind, names.split()))

    start = time.time()
    reduced = os.path.join(folder, "reduced.aig")
    abc(f"&r {miter}; &scorr; &w {reduced}", os.path.join(folder, "scorr.log"))
    if not os.path.exists(reduced):
        sys.exit("lane_proof: signal correspondence did not finish")
    still_open = open_outputs(reduced)
    print(f"lane_proof: {len(checks)} outputs, {len(still_open)} left open by signal correspondence "
          f"({time.time() - start:.0f} s)")

    result = {index: "proved" for index, _, _ in checks if index not in still_open}

    def run(batch, seconds):
        with concurrent.futures.ThreadPoolExecutor(WORKERS) as pool:
            jobs = {pool.submit(decide, folder, reduced, index, seconds): index for index in batch}
            for job in concurrent.futures.as_completed(jobs):
                result[jobs[job]] = job.result()

    # A forced check that signal correspondence leaves open is taken in its exact form
    exact_of = {tuple(names): i for i, kind, names in checks if kind == "equal where used exact"}
    proofs = []
    for i, kind, names in checks:
        if i not in still_open:
            continue
        if kind == "equal" or (kind == "equal where used" and tuple(names) not in exact_of):
            proofs.append(i)
        elif kind == "equal where used":
            result[i] = "open"
        elif kind == "equal where used exact" and result.get(i - 1) == "open":
            proofs.append(i)
    # The exact checks of a listed register's slices rest on each other, so
    # they are first proved together. Any left open go to pdr one by one.
    kind_of = {i: kind for i, kind, _ in checks}
    exact = [i for i in proofs if kind_of[i] == "equal where used exact"]
    if len(exact) > 1:
        started = time.time()
        if joint(folder, reduced, set(exact), len(checks)):
            result.update({i: "proved" for i in exact})
            proofs = [i for i in proofs if i not in exact]
            print(f"lane_proof: {len(exact)} exact checks proved together by induction "
                  f"({time.time() - started:.0f} s)")
        else:
            print(f"lane_proof: {len(exact)} exact checks not proved together "
                  f"({time.time() - started:.0f} s)")
    run(proofs, PROOF_SECONDS)
    run([i for i, kind, _ in checks if i in still_open and kind == "differs"], SEARCH_SECONDS)
    for i, kind, names in checks:
        result.setdefault(i, "skipped")

    # Verdict
    failed = False
    lines = []
    for i, kind, names in checks:
        status = result[i]
        label = next((name for name in names if "." in name), names[0])
        if len(names) > 1:
            label += f" ({len(names) - 1} more names)"
        if kind == "equal":
            mark = "proved" if status == "proved" else "FAIL"
        elif kind == "equal where used":
            exact = next((result[j] for j, k, n in checks if k == "equal where used exact" and n == names), None)
            mark = "proved" if "proved" in (status, exact) else "FAIL"
            status = status if exact in (None, "skipped") else f"{status}, exact {exact}"
        elif kind == "differs":
            mark = {"differs": "expected", "undecided": "expected", "proved": "FAIL"}[status]
            status = {"differs": "counterexample", "undecided": "not shown",
                      "proved": "equal, expected to differ"}[status]
        else:
            continue
        failed |= mark == "FAIL"
        if mark != "proved" or kind != "equal":
            lines.append(f"  {mark:8s} {label}: {kind}, {status}")
    proved = sum(1 for i, kind, _ in checks if kind == "equal" and result[i] == "proved")
    plain = sum(1 for _, kind, _ in checks if kind == "equal")
    print(f"lane_proof: {proved} of {plain} pairs proved equal ({time.time() - start:.0f} s)")
    print("\n".join(lines))
    print("lane_proof: FAIL" if failed else "lane_proof: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
