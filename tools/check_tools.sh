#!/bin/sh
# the installed tools that the flow, the checks and sign-off call; each must answer on this machine
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
