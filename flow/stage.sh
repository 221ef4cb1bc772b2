#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs is unchanged since its last good run.
# Usage: flow/stage.sh NAME OUTPUT INPUT... -- COMMAND...
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: no command for $name" >&2
  exit 2
fi
shift

stamps=$BUILD_DIR/stamps
logs=$BUILD_DIR/logs
mkdir -p "$stamps" "$logs" "$BUILD_DIR/reports"

# Inputs are hashed by content. The variables that the scripts read and the command line count
# too, so a changed kit path or design name reruns the stage.
digest=$(
  {
    for file in "${inputs[@]}"; do
      if [[ -f $file ]]; then
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
      else
        printf '%s missing\n' "$file"
      fi
    done
    for variable in $STAGE_VARIABLES; do
      printf '%s=%s\n' "$variable" "${!variable-}"
    done
    printf '%s\n' "$*"
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $stamps/$name && -e $output && $(cat "$stamps/$name") == "$digest" ]]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamps/$name"
echo "$name: running, log in $logs/$name.log"
start=$(date +%s)
if ! "$@" > "$logs/$name.log" 2>&1; then
  tail -n 30 "$logs/$name.log"
  echo "$name: failed after $(( $(date +%s) - start )) s"
  exit 1
fi
if [[ ! -e $output ]]; then
  echo "$name: finished without writing $output"
  exit 1
fi
echo "$digest" > "$stamps/$name"
echo "$name: done in $(( $(date +%s) - start )) s"
