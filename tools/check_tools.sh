#!/bin/bash
# Team tools on this machine

# Check the machine's own tools, which no package registry serves
for tool in verilator gatesyn laypnr poppy eqcheck openroad signoff klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "tools: $tool is missing on this machine"
    exit 1
  fi
  echo "tools: $tool found"
done
