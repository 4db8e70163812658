#!/usr/bin/env bash
# A crash or a missing file is no catch: the command must fail and print the pattern's line.
set -uo pipefail
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output" | grep -v "^Warning" | tail -n 12
if [ $status -eq 0 ]; then
  echo "BAD CASE MISSED: the check passed"
  exit 1
fi
if ! echo "$output" | grep -Eq "$pattern"; then
  echo "BAD CASE MISSED: the check failed without a line matching '$pattern'"
  exit 1
fi
echo "BAD CASE CAUGHT: $(echo "$output" | grep -E "$pattern" | head -n 1)"
