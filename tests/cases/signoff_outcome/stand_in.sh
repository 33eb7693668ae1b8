#!/usr/bin/env bash
# Stand-in step command for tests/signoff_outcome: prints each LINE and exits with STATUS
#   stand_in.sh STATUS [LINE...]
status=$1
shift
for line in "$@"; do
  echo "$line"
done
exit "$status"
