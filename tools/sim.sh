#!/bin/sh
# ============================================================================
# sim.sh    Testbench run in the simulator
# ============================================================================

set -eu

usage="usage: tools/sim.sh [-g] [-l LIBRARY]... TOP FILE... [+ARG]..."

options=""
while [ $# -gt 0 ]; do
  case $1 in
    # Gate-level netlist: zero delay, no timing checks
    -g) options="$options -nospecify --timescale 1ns/1ps"; shift ;;
    # Cell or macro models, never a top
    -l) options="$options -v $2"; shift 2 ;;
    *)  break ;;
  esac
done

if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
top=$1
shift

# Four states by default; the run exits nonzero on $error, $fatal or a failed assertion
# shellcheck disable=SC2086
exec poppy sim --threads "${SIM_THREADS:-2}" --top "$top" $options "$@"
