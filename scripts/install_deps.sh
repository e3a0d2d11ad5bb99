#!/usr/bin/env bash
# Tool check and package install
set -euo pipefail

# Check the EDA tools that the machine image provides
missing=0
for tool in signoff yosys openroad sta verilator iverilog klayout python3 make sby yices-smt2 timeout; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "install: found $tool"
  else
    echo "install: MISSING $tool"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "install: required tools are missing from this machine"
  exit 1
fi

# Install the C++ compiler that Verilator and the power activity counter use
if command -v g++ >/dev/null 2>&1; then
  echo "install: found g++"
else
  echo "install: installing g++"
  apt-get update -qq
  apt-get install -y -qq g++
fi

# Install Python packages that the model and scripts import
if python3 -c "import numpy" 2>/dev/null; then
  echo "install: numpy present"
else
  echo "install: installing numpy"
  python3 -m pip install --quiet numpy
fi
