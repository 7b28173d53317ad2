#!/bin/sh
# usage: stage.sh BUILD NAME "INPUT FILES" "SETTINGS" -- COMMAND...
# The stage runs again only when the content of its inputs, its settings or its command changed.
set -eu
build=$1
name=$2
inputs=$3
settings=$4
shift 5

stamp="$build/$name.stamp"
log="$build/$name.log"
for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "$name: missing input $file" >&2
        exit 1
    fi
done
# The core period of the speed grade reaches the tools through the environment.
digest=$( { cat $inputs; echo "$settings"; echo "$*"; echo "core period ${CORE_PERIOD:-}"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamp"
echo "$name: running (log $log)"
start=$(date +%s)
if ! STAGE_NAME=$name "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "$name: failed after $(( $(date +%s) - start )) s, see $log" >&2
    exit 1
fi
echo "$name: done in $(( $(date +%s) - start )) s"
echo "$digest" > "$stamp"
