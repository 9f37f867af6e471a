#!/bin/bash
# Every command the flow and the checks call must be on PATH.
status=0
for command in gatesyn laypnr poppy eqcheck openroad verilator signoff make python3; do
  if ! command -v "$command" > /dev/null; then
    echo "missing command: $command"
    status=1
  fi
done
exit $status
