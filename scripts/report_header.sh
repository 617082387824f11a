#!/bin/sh
# Header of the handoff reports: the layout read and the commit of the scripts and constraints
# Usage: report_header.sh DATABASE

database=$(realpath "$1")
sum=$(sha256sum "$database" | cut -d' ' -f1)
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain | awk '{print $2}' | tr '\n' ' ')
echo "Layout: $database (sha256 $sum)"
if [ -n "$changed" ]; then
    echo "Commit: $commit, working tree dirty (changed: ${changed% })"
else
    echo "Commit: $commit, working tree clean"
fi
echo "Written: $(date -u '+%Y-%m-%d %H:%M UTC')"
