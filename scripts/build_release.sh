#!/usr/bin/env bash
# Build an earlier release from its own commit
#
# Usage: scripts/build_release.sh COMMIT FOLDER TARGET...
# The commit's files go to FOLDER/source, once, and its own Makefile
# builds the targets there, in FOLDER/source/build. Nothing of this
# checkout's make settings reaches it.

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 COMMIT FOLDER TARGET..." >&2
  exit 2
fi
commit=$1
folder=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
full=$(git -C "$root" rev-parse --verify "$commit^{commit}")

# Unpack the commit unless the folder holds it already
mkdir -p "$folder"
if [ "$(cat "$folder/commit" 2>/dev/null)" != "$full" ]; then
  echo "release: unpacking $commit into $folder/source"
  rm -rf "$folder/source" "$folder/commit"
  mkdir -p "$folder/source"
  git -C "$root" archive "$full" | tar -x -C "$folder/source"
  echo "$full" > "$folder/commit"
fi

# Build with the commit's own Makefile
echo "release: make $* at $commit"
env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u BUILD_DIR -u FLOW_DIR -u SDC_FILE \
  -u RTL_FILES -u GRADE -u LAYOUT_STAGE -u REPORT_STAGE -u SPARE_MAP -u SYNTH_NETLIST -u REPORT_RUN -u REPORT_COMMIT \
  make -C "$folder/source" --no-print-directory "$@"
