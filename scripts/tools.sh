#!/bin/sh
# Build and test tools

set -u
mode=${1:-check}

# Debian packages that every target needs
PACKAGES="make g++ gcc python3 git coreutils time gawk rumur"

# commands on PATH, each with the package or toolchain it comes from
COMMANDS="make:make g++:g++ gcc:gcc python3:python3 git:git timeout:coreutils sha256sum:coreutils
awk:gawk rumur:rumur yosys:fpga yosys-config:fpga nextpnr-ecp5:fpga ecppack:fpga ecppll:fpga
verilator:fpga verilator_coverage:fpga iverilog:fpga vvp:fpga"

IODB=/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

# install the distribution's packages
if [ "$mode" = install ]; then
  echo "tools: installing $PACKAGES"
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -qq || { echo "tools: apt-get update failed"; exit 1; }
  # shellcheck disable=SC2086
  apt-get install -y -qq $PACKAGES >/dev/null || { echo "tools: apt-get install failed"; exit 1; }
elif [ "$mode" != check ]; then
  echo "usage: $0 [check|install]"
  exit 2
fi

# check every command, then the parts that a command alone does not show
missing=""
for entry in $COMMANDS; do
  command=${entry%%:*}
  command -v "$command" >/dev/null 2>&1 || missing="$missing $command (${entry#*:})"
done
[ -x /usr/bin/time ] || missing="$missing /usr/bin/time (time)"
if command -v yosys >/dev/null 2>&1; then
  yosys -q -p "help read_slang" >/dev/null 2>&1 || missing="$missing yosys-read_slang (fpga)"
fi
[ -f "$IODB" ] || missing="$missing $IODB (fpga)"

if [ -n "$missing" ]; then
  echo "tools: missing:$missing"
  echo "tools: FAIL, see the README's tool list"
  exit 1
fi
echo "tools: every tool found"
