#!/usr/bin/env bash
# Tool check and install

set -u

# Install the Debian packages the checks use
packages=(make python3 git)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "deps: installing ${missing[*]}"
    apt-get update -qq && apt-get install -y -qq "${missing[@]}" || exit 1
fi

# Check the machine's EDA tools, which no registry serves
status=0
for tool in signoff yosys openroad verilator iverilog; do
    if command -v "$tool" >/dev/null; then
        echo "deps: found $tool"
    else
        echo "deps: missing $tool"
        status=1
    fi
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "deps: FLOW_HOME has no asap7 platform"; status=1; }
exit $status
