#!/usr/bin/env bash
# Copy of the tree for a speed grade, built again from synthesis
# The copy takes the tree, applies the grade's series of patches in order,
# lays the grade's whole flow files over it, and is compared with the copy of
# release 1.2: its testbench, model, cases and bench runs must be those of
# release 1.2 but for the core period.
set -euo pipefail
cd "$(dirname "$0")/.."

grade=${1:?usage: grade_copy.sh GRADE [EXTRA_PATCH...], for example 2_0}
shift
folder=grade/$grade
destination=build/grade_$grade/src
staging=build/grade_$grade/staging
reference=build/grade_$grade/reference_1_2

fail() {
  echo "grade_copy: FAIL $*"
  exit 1
}

[[ -f $folder/series ]] || fail "no $folder/series"
[[ -d $folder/files ]] || fail "no $folder/files"

# Copy the tree without its build folder and history
rm -rf "$staging"
mkdir -p "$staging"
tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$staging"

# Apply the series in order, then any extra patches
apply() {
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$staging" < "$1" > "$staging.log" 2>&1; then
    cat "$staging.log"
    fail "$1 does not apply to the tree with the earlier patches"
  fi
  echo "grade_copy: applied $1"
}
while read -r patch_file; do
  [[ -z $patch_file || $patch_file == \#* ]] && continue
  [[ -f $patch_file ]] || fail "$folder/series names $patch_file, which is missing"
  apply "$patch_file"
done < "$folder/series"
for patch_file in "$@"; do
  apply "$patch_file"
done
rm -f "$staging.log"

# Lay the grade's whole files over the copy
(cd "$folder/files" && find . -type f | sort) | while read -r file; do
  [[ -f $staging/$file ]] || fail "$folder/files/${file#./} replaces no file of the tree"
  cp "$folder/files/$file" "$staging/$file"
  echo "grade_copy: replaced ${file#./}"
done

# Compare with the copy of release 1.2, made here with its own series
rm -rf "$reference"
mkdir -p "$reference"
tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$reference"
for name in $(ls -d eco/1_* | xargs -n1 basename | sort -t_ -k2 -n); do
  while read -r patch_file; do
    [[ -z $patch_file || $patch_file == \#* ]] && continue
    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$reference" < "eco/$name/$patch_file" > /dev/null \
      || fail "eco/$name/$patch_file does not apply to the tree"
  done < "eco/$name/series"
  [[ $name == 1_2 ]] && break
done
python3 scripts/grade_compare.py "$reference" "$staging" || fail "the copy's bench differs from release 1.2's by more than the core period"
rm -rf "$reference"

# Update the copy in place, so that files with the same content keep their dates
mkdir -p "$destination"
rsync -a --checksum --delete --exclude=/build "$staging/" "$destination/"
rm -rf "$staging"

# Write the sign-off design file that points into the copy
python3 scripts/release_design.py "$destination/design.json" "$destination" "build/grade_$grade/design.json"
echo "grade_copy: $destination holds the tree with the series of $folder"
