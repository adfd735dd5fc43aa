#!/bin/bash
# ============================================================================
# stamp.sh  Content stamps and run times of the layout stages
# ============================================================================
set -uo pipefail

# Sorted by name, so that the order of the inputs in the Makefile is free
hashes() {
    [[ $# -gt 0 ]] || return 1
    sha256sum -- $(printf '%s\n' "$@" | LC_ALL=C sort -u)
}

mode=$1
stamp=$2
shift 2

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Anything but "fresh" counts as stale in the Makefile, so a check that
# cannot run makes the stage run.
if [[ $mode == check ]]; then
    if current=$(hashes "$@" 2>/dev/null) && [[ -f $stamp && $current == "$(cat "$stamp")" ]]; then
        echo fresh
    else
        echo stale
    fi
    exit 0
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

times=$1
name=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -lt 2 ]]; then
    echo "stamp.sh: no command after -- for $name" >&2
    exit 2
fi
shift

# One line a run: stage, start, end, seconds and result
record() {
    local end
    end=$(date +%s)
    printf '%-17s %s  %s  %7d  %s\n' "$name" "$(date -d "@$start" +%FT%T)" "$(date -d "@$end" +%FT%T)" \
        $((end - start)) "$1" >> "$times"
}

# The hashes are taken before the stage starts, so that an input edited
# during a long run leaves the stage stale. A failed or interrupted run
# removes the stamp, because its outputs may be half written.
mkdir -p "$(dirname "$stamp")" "$(dirname "$times")"
hashes "${inputs[@]}" > "$stamp.new" || exit 1
start=$(date +%s)
trap 'rm -f "$stamp" "$stamp.new"; record interrupted; exit 130' INT TERM

"$@"
status=$?

if [[ $status -eq 0 ]]; then
    if cmp -s "$stamp.new" "$stamp"; then
        rm -f "$stamp.new"
    else
        mv -f "$stamp.new" "$stamp"
    fi
    record ok
else
    rm -f "$stamp" "$stamp.new"
    record failed
fi
exit $status
