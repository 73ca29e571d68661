#!/usr/bin/env python3
# =============================================================================
# invariant_proof.py
# Lane invariant proved from reset by induction
# =============================================================================
"""Every register starts from a free power-up value and the reset
synchronizer starts asserted, as in the lane miter. The induction step
needs no time limit to be decided, and one that is reached fails the proof.
"""

import os
import re
import subprocess
import sys
import time

BASE_FRAMES  = int(os.environ.get("LANE_INVARIANT_FRAMES", "20"))
STEP_SECONDS = int(os.environ.get("LANE_INVARIANT_SECONDS", "1200"))
MONITOR      = "u_lane_invariant"
LEMMAS       = ["broken_shape", "broken_order", "broken_handshake", "broken_send", "broken_items",
                "broken_stages", "broken_sums"]


def run(command, log):
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment, check=False)
    return done.returncode, open(log).read()


def main():
    source, module, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    aiger = os.path.join(folder, "invariant.aig")
    names = os.path.join(folder, "invariant.map")
    start = time.time()

    # Monitor outputs only, power-up values free, synchronizer asserted
    code, _ = run(["yosys", "-q", "-p",
                   f"read_json {source}; hierarchy -top {module}; memory_map; opt_clean;"
                   f" delete -port o:* w:{MONITOR}.broken_* %d;"
                   f" setattr -set init 2'b00 w:u_reset_sync.sync_stage;"
                   f" setundef -anyseq; opt_clean; techmap; opt -fast -nodffe -nosdff; dffunmap; aigmap;"
                   f" opt_clean; write_aiger -zinit -map {names} {aiger}"],
                  os.path.join(folder, "aiger.log"))
    if code != 0 or not os.path.exists(aiger):
        sys.exit(f"invariant_proof: {module}: no AIGER written")
    outputs = {}
    for line in open(names):
        words = line.split()
        if words[0] == "output":
            outputs[int(words[1])] = words[3]
        if words[0] == "init" and words[3].startswith("u_reset_sync."):
            sys.exit(f"invariant_proof: {module}: reset synchronizer starts free")
    if sorted(outputs.values()) != sorted(f"{MONITOR}.{lemma}" for lemma in LEMMAS):
        sys.exit(f"invariant_proof: {module}: monitor outputs {sorted(outputs.values())}")

    # Base case
    _, text = run(["yosys-abc", "-c", f"&r {aiger}; &put; bmc3 -F {BASE_FRAMES}"],
                  os.path.join(folder, "base.log"))
    found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if found:
        name = outputs[int(found.group(1))]
        print(f"invariant_proof: {module}: FAIL, {name} rises in frame {found.group(2)} from reset")
        sys.exit(1)
    if f"No output asserted in {BASE_FRAMES} frames" not in text:
        print(f"invariant_proof: {module}: FAIL, base case undecided")
        sys.exit(1)

    # Induction step over all lemmas at once
    _, text = run(["yosys-abc", "-c", f"&r {aiger}; &put; orpos; ind -F 2 -T {STEP_SECONDS}"],
                  os.path.join(folder, "step.log"))
    seconds = time.time() - start
    if "Networks are equivalent" not in text:
        print(f"invariant_proof: {module}: FAIL, no counterexample in {BASE_FRAMES} frames but the lemmas "
              f"are not inductive ({seconds:.0f} s)")
        sys.exit(1)
    print(f"invariant_proof: {module}: PASS, {len(LEMMAS)} lemmas hold in {BASE_FRAMES} frames from reset "
          f"and are inductive ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
