#!/usr/bin/env bash
# Rebuild one release's final database and hand-off views from its commit, in a folder of its own.
#
#   bash scripts/rebuild_release.sh COMMIT FOLDER [THREADS]
#
# FOLDER gets a clone of this repository checked out at COMMIT (FOLDER/src) and an empty build
# folder (FOLDER/build, linked as FOLDER/src/build). The release's own Makefile then runs
# `make handoff`, which builds every stage from synthesis to the filled GDS and writes the views.
# The run repeats a release exactly only at the thread count it was built with (8 for releases
# 1.0 and 1.1), which is the default, and on a machine like the one that built it: on another one
# with the same tools, release 4.1 came back with its LEF but another GDS and netlist. The final database is FOLDER/build/pdl_chip/5_fill.odb
# (the router's) with 6_final.def and 6_final.odb beside it; the flow's own timing is in
# FOLDER/build/pdl_chip/reports/6_final.rpt, and make's output in FOLDER/make.log. From release
# 1.2 only, make handoff also runs the metal-only ECO on that database and writes its views in
# FOLDER/build/eco/views.
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 COMMIT FOLDER [THREADS]" >&2
  exit 2
fi
commit=$1
folder=$2
threads=${3:-8}
repo=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)

if [ -e "$folder/src" ] || [ -e "$folder/build" ]; then
  echo "$folder already holds a rebuild; give an empty or new folder" >&2
  exit 2
fi
full=$(git -C "$repo" rev-parse --verify "$commit^{commit}") || {
  echo "no commit $commit in $repo" >&2
  exit 2
}

mkdir -p "$folder/build"
folder=$(cd "$folder" && pwd)
git clone --quiet --no-checkout "$repo" "$folder/src"
git -C "$folder/src" checkout --quiet --detach "$full"
ln -s "$folder/build" "$folder/src/build"

echo "rebuilding $full in $folder/src with $threads threads; output in $folder/make.log"
start=$SECONDS
status=0
make -C "$folder/src" THREADS="$threads" handoff > "$folder/make.log" 2>&1 || status=$?
echo "make handoff ended with status $status after $(( (SECONDS - start) / 60 )) minutes"
if [ "$status" -ne 0 ]; then
  tail -n 20 "$folder/make.log"
  exit "$status"
fi
echo "final report: $folder/build/pdl_chip/reports/6_final.rpt"
cat "$folder/build/pdl_chip/reports/6_final.rpt"
for views in "$folder/build/pdl_chip/views" "$folder/build/eco/views"; do
  if [ -f "$views/MANIFEST" ]; then
    echo "$views/MANIFEST:"
    cat "$views/MANIFEST"
  fi
done
