#!/usr/bin/env bash
# =============================================================================
# install_tools.sh  Install or confirm the tools the build uses
# =============================================================================
set -euo pipefail

# Debian packages
packages=(make python3)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if ((${#missing[@]})); then
  apt-get update -qq
  apt-get install -y -qq "${missing[@]}"
fi

# EDA tools, installed with the machine
status=0
for tool in signoff yosys verilator openroad; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool" >&2
    status=1
  fi
done
if [[ -z "${FLOW_HOME:-}" || ! -d "$FLOW_HOME/platforms/asap7" ]]; then
  echo "missing OpenROAD-flow-scripts: FLOW_HOME does not hold the asap7 platform" >&2
  status=1
fi
exit $status
