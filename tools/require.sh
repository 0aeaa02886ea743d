#!/usr/bin/env bash
# The flow tools and open tools that the build calls; a missing one fails the build
set -euo pipefail
for tool in signoff gatesyn laypnr eqcheck poppy verilator yosys openroad sta make python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# Distribution packages that the ECO's patched copy needs
for package in patch rsync; do
  if ! command -v "$package" >/dev/null; then
    apt-get update -q && apt-get install -y -q "$package"
  fi
done
