#!/usr/bin/env bash
# Patched copy of the tree for one release
set -euo pipefail
cd "$(dirname "$0")/.."

release=${1:?usage: release_copy.sh RELEASE [EXTRA_PATCH...], for example 1_2}
shift
destination=build/eco_$release/src
staging=build/eco_$release/staging

fail() {
  echo "release_copy: FAIL $*"
  exit 1
}

# List the releases up to this one, in order
[[ -f eco/$release/series ]] || fail "no eco/$release/series"
releases=()
for folder in $(ls -d eco/1_* | sort -t_ -k2 -n); do
  releases+=("$(basename "$folder")")
  [[ $(basename "$folder") == "$release" ]] && break
done

# Copy the tree without its build folder and history
rm -rf "$staging"
mkdir -p "$staging"
tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$staging"

# Apply every release's patches in order, then any extra ones
for name in "${releases[@]}"; do
  while read -r patch_file; do
    [[ -z $patch_file || $patch_file == \#* ]] && continue
    [[ -f eco/$name/$patch_file ]] || fail "eco/$name/series names $patch_file, which is missing"
    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$staging" < "eco/$name/$patch_file" > "$staging.log" 2>&1; then
      cat "$staging.log"
      fail "eco/$name/$patch_file does not apply to the tree with the earlier patches"
    fi
    echo "release_copy: applied eco/$name/$patch_file"
  done < "eco/$name/series"
done
for patch_file in "$@"; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$staging" < "$patch_file" > "$staging.log" 2>&1; then
    cat "$staging.log"
    fail "$patch_file does not apply to the copy"
  fi
  echo "release_copy: applied $patch_file"
done
rm -f "$staging.log"

# Update the copy in place, so that files with the same content keep their dates
mkdir -p "$destination"
rsync -a --checksum --delete --exclude=/build "$staging/" "$destination/"
rm -rf "$staging"

# Write the sign-off design file that points into the copy
python3 scripts/release_design.py "$destination/design.json" "$destination" "build/eco_$release/design.json"
echo "release_copy: $destination holds the tree with the patches of ${releases[*]}"
