#!/usr/bin/env bash
# Lists a mutant of the same module that changes its outputs within a few cycles (the write count
# steps by two, so the second sample of a period goes to the wrong address), and expects the
# equivalence proof to refute it.
set -euo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$work/list.json" <<'PYTHON'
import json
import sys

entries = json.load(open("checks/equivalent_mutants.json"))
wrong = dict(entries[0])
wrong["original"] = "          write_count <= write_count + 8'd1;\n"
wrong["mutated"] = "          write_count <= write_count + 8'd2;\n"
wrong["mutant"] = "write count stepping by two"
json.dump([wrong], open(sys.argv[1], "w"))
PYTHON

status=0
python3 checks/mutant_equivalence.py --list "$work/list.json" --work "$work/proof" --timeout 600 > "$work/out.txt" || status=$?
cat "$work/out.txt"
if [ "$status" -eq 0 ] || ! grep -q 'REFUTED' "$work/out.txt"; then
  echo "mutant_equivalence_fails: the proof did not refute a mutant that changes the write addresses"
  exit 1
fi
echo "mutant_equivalence_fails: the proof refuted the mutant of the write count, as it should"
