#!/usr/bin/env bash
# ============================================================================
# install_deps.sh : installs or confirms the tools the project uses
# ============================================================================

set -eu

# Debian packages
packages=(make rsync python3 python3-docutils)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" > /dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq --no-install-recommends "${missing[@]}"
fi

# Tools of the machine image
for tool in signoff openroad yosys verilator iverilog sta; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "missing ORFS asap7 platform"; exit 1; }
echo "tools present"
