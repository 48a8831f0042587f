#!/usr/bin/env bash
# Simulation for the project's own checks: tools/simulate.sh key=value ..
#   files=F      file list of the design and its testbench
#   top=T        top module
#   seed=N       seed, default 1
#   timescale=U/P optional time unit and precision of files without one
#   cells=F      optional file list of cell and macro models, which are never
#                tops and run without their specify blocks
#   options=".."  optional options of the simulator, from tools.mk
#   plusargs=".." optional plusargs of the run
set -euo pipefail

# Plusargs may hold wildcards (+regfile_flip=*array*:..)
set -f

declare -A option=([seed]=1 [timescale]="" [cells]="" [options]="" [plusargs]="")
for word in "$@"; do
  option[${word%%=*}]="${word#*=}"
done
for key in files top; do
  if [[ -z "${option[$key]:-}" ]]; then
    echo "simulate.sh: $key=... is missing" >&2
    exit 4
  fi
done

words=()
if [[ -n "${option[cells]}" ]]; then
  while read -r model; do
    [[ -n "$model" ]] && words+=(-v "$model")
  done < "${option[cells]}"
  words+=(-nospecify)
fi
if [[ -n "${option[timescale]}" ]]; then
  words+=(--timescale "${option[timescale]}")
fi

# shellcheck disable=SC2086
exec ${SIM_RUN:-poppy sim} "${words[@]}" -f "${option[files]}" --top "${option[top]}" \
  --seed "${option[seed]}" ${option[options]} ${option[plusargs]}
