#!/usr/bin/env bash
# Release database rebuilt from its commit
set -euo pipefail

commit=${1:?usage: release_start.sh COMMIT FOLDER THREADS}
folder=${2:?usage: release_start.sh COMMIT FOLDER THREADS}
threads=${3:?usage: release_start.sh COMMIT FOLDER THREADS}

# Require the commit in this clone
if ! tree=$(git rev-parse --verify --quiet "$commit^{tree}"); then
  echo "release_start: FAIL, commit $commit is not in this clone (a shallow clone lacks it)"
  exit 1
fi

# Unpack the commit's files, unless this tree is already unpacked
mkdir -p "$folder"
if [[ ! -f $folder/tree.txt || $(cat "$folder/tree.txt") != "$tree" ]]; then
  echo "release_start: unpacking $commit (tree $tree) into $folder/src"
  rm -rf "$folder/src" "$folder/tree.txt"
  mkdir -p "$folder/src"
  git archive "$commit" | tar -x -C "$folder/src"
  echo "$tree" > "$folder/tree.txt"
fi

# Run the release's own flow to its final database
# Its stamps hash content, so a finished build is only checked, not redone.
echo "release_start: release flow in $folder/src on $threads threads"
make -C "$folder/src" finish FLOW_THREADS="$threads"
