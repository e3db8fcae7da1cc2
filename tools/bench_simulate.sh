#!/usr/bin/env bash
# Testbench run with assertions

# Take the bench top, a file of sources, a file of cell libraries, then the run's plusargs
set -eu
top=$1
sources=$2
libraries=$3
shift 3

arguments=()
while read -r library; do
  [ -n "$library" ] && arguments+=(-v "$library")
done < "$libraries"
while read -r source; do
  [ -n "$source" ] && arguments+=("$source")
done < "$sources"

# Keep assertions on, the default, and let an error or a failed assertion set the exit status
exec poppy sim --top "$top" --timescale 1ns/1ps +nospecify --threads 1 --build-threads 1 --error-exit 1 "${arguments[@]}" "$@"
