#!/bin/sh
# Fails unless every tool that the flow and the checks call is on the path.
for tool in gatesyn laypnr poppy eqcheck signoff verilator klayout openroad rumur; do
  if ! command -v "$tool" > /dev/null; then
    case "$tool" in
      rumur) apt-get install -y -qq rumur > /dev/null 2>&1 || { apt-get update -qq && apt-get install -y -qq rumur; } ;;
      *) echo "missing tool: $tool"; exit 1 ;;
    esac
  fi
done
