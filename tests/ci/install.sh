#!/usr/bin/env bash
# Install what CI uses and report the tool versions
set -eu

# Debian packages for tools that the image may lack
declare -A package=(
  [iverilog]=iverilog
  [verilator]=verilator
  [yosys]=yosys
  [klayout]=klayout
  [tclsh]=tcl
  [python3]=python3
)

missing=()
for tool in "${!package[@]}"; do
  if ! command -v "$tool" >/dev/null; then
    missing+=("${package[$tool]}")
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "installing ${missing[*]}"
  apt-get update
  apt-get install -y "${missing[@]}"
fi

# Tools that no registry serves must be on the machine
for tool in signoff openroad yosys verilator iverilog; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool" >&2
    exit 1
  fi
done
if [ ! -d "${FLOW_HOME:-/nonexistent}/platforms/asap7" ]; then
  echo "missing OpenROAD-flow-scripts: FLOW_HOME is '${FLOW_HOME:-}'" >&2
  exit 1
fi

verilator --version
iverilog -V 2>&1 | head -n 1
yosys -V
openroad -version
