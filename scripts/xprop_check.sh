#!/usr/bin/env bash
set -uo pipefail

work=""
patch_file=""
limit=300
sources=()
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work="$2"; shift 2 ;;
        --patch) patch_file="$2"; shift 2 ;;
        --timeout) limit="$2"; shift 2 ;;
        --) shift; break ;;
        *) sources+=("$1"); shift ;;
    esac
done

cannot_run() {
    echo "XPROP FAIL: cannot run ($1)"
    exit 2
}

[ -n "$work" ] || cannot_run "no work folder given"
[ $# -gt 0 ] || cannot_run "no simulator command given"
[ ${#sources[@]} -gt 0 ] || cannot_run "no sources given"

rm -rf "$work"
mkdir -p "$work"

# SOURCES
# A patch is applied to copies of the sources under the work folder, never
# to the checkout itself.
listed=()
for source in "${sources[@]}"; do
    path="${source#-v }"
    [ -f "$path" ] || cannot_run "missing source $path"
    if [ -n "$patch_file" ] && [[ "$path" != /* ]]; then
        mkdir -p "$work/src/$(dirname "$path")"
        cp "$path" "$work/src/$path"
        source="${source/$path/$work/src/$path}"
    fi
    listed+=("$source")
done

if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || cannot_run "missing patch $patch_file"
    patch --batch --silent -p1 -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1 \
        || cannot_run "patch $patch_file does not apply, see $work/patch.log"
fi

# The simulator command after -- must read this list.
printf '%s\n' "${listed[@]}" > "$work/files.f"

# SIMULATION
timeout "$limit" "$@" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "no verdict within $limit s, see $work/sim.log"

verdict=$(grep -E '^XPROP (PASS|FAIL)' "$work/sim.log" | tail -n 1)
[ -n "$verdict" ] || cannot_run "simulation ended with status $status and no verdict, see $work/sim.log"
echo "$verdict"

case "$verdict" in
    "XPROP PASS"*) [ $status -eq 0 ] || cannot_run "verdict PASS but status $status, see $work/sim.log" ;;
    *) exit 1 ;;
esac
