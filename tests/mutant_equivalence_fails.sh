#!/usr/bin/env bash
# Inverts bit 0 instead of bit 1 of the read-slot count's next value, which ends each period after
# 64 slots, and expects the equivalence proof to refute that mutant.
set -euo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$work/list.json" <<'PYTHON'
import json
import sys

entries = json.load(open("checks/equivalent_mutants.json"))
wrong = dict(entries[0])
wrong["mutated"] = wrong["mutated"].replace("8'd2", "8'd1")
assert wrong["mutated"] != entries[0]["mutated"]
json.dump([wrong], open(sys.argv[1], "w"))
PYTHON

status=0
python3 checks/mutant_equivalence.py --list "$work/list.json" --work "$work/proof" --timeout 600 > "$work/out.txt" || status=$?
cat "$work/out.txt"
if [ "$status" -eq 0 ] || ! grep -q 'REFUTED' "$work/out.txt"; then
  echo "mutant_equivalence_fails: the proof did not refute a mutant that shortens every period"
  exit 1
fi
echo "mutant_equivalence_fails: the proof refuted the mutant that inverts bit 0, as it should"
