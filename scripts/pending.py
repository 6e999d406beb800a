#!/usr/bin/env python3
# ------------------------------------------------------------------
# pending.py : hold an own check's misses to signoff/pending
# ------------------------------------------------------------------

import sys

if len(sys.argv) != 4:
    sys.exit("usage: pending.py CHECK LOG PENDING")

check, log_path, pending_path = sys.argv[1:]

# Items of the check
results = {}
for line in open(log_path):
    words = line.split()
    if len(words) >= 2 and words[0] in ("PASS", "FAIL"):
        results[words[1]] = words[0]

if not results:
    print(f"{check}: no PASS or FAIL line in {log_path}")
    sys.exit(1)

# Rows of the pending list that belong to this check
listed = {}
for line in open(pending_path):
    words = line.split(None, 1)
    if words and words[0].startswith(check + "."):
        listed[words[0][len(check) + 1:]] = words[1].strip() if len(words) > 1 else ""

# A miss passes only while it is listed, and a listed row must still miss,
# so that a row is removed as soon as its item passes.
errors = 0
for item, state in sorted(results.items()):
    if state == "FAIL" and item in listed:
        print(f"{check}.{item}: fails, listed as pending: {listed[item]}")
    elif state == "FAIL":
        print(f"{check}.{item}: fails and is not listed in {pending_path}")
        errors += 1
for item in sorted(listed):
    if results.get(item) != "FAIL":
        print(f"{check}.{item}: listed in {pending_path} but does not fail")
        errors += 1

passed = sum(1 for state in results.values() if state == "PASS")
print(f"{check}: {passed} passed, {len(results) - passed} failed, {errors} not accounted for")
sys.exit(1 if errors else 0)
