#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_tools.sh : the team's four tools are installed
# ------------------------------------------------------------------
set -u

missing=0
for command in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" >/dev/null; then
    echo "missing tool: $command"
    missing=1
    continue
  fi
  echo "$command: $("$command" --version 2>&1 | head -n 1)"
done
exit "$missing"
