#!/bin/sh
# Header of the handoff reports: the layout read and the commit of the scripts and constraints
# Usage: report_header.sh BUILD DATABASE

set -e

# The layout is named from the build folder, so that a record reads the same on every machine.
build=$(realpath "$1")
database=$(realpath -e "$2")
case "$database" in
    "$build"/*) name=${database#"$build"/} ;;
    *) echo "report_header.sh: $2 is not in the build folder $1" >&2; exit 1 ;;
esac
sum=$(sha256sum "$database")
sum=${sum%% *}
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain | awk '{print $2}' | tr '\n' ' ')
echo "Layout: $name (sha256 $sum)"
if [ -n "$changed" ]; then
    echo "Commit: $commit, working tree dirty (changed: ${changed% })"
else
    echo "Commit: $commit, working tree clean"
fi
echo "Written: $(date -u '+%Y-%m-%d %H:%M UTC')"
