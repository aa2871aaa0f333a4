#!/usr/bin/env bash
# Release database compared with its recorded hash
set -euo pipefail

database=${1:?usage: release_hash.sh DATABASE HASH_FILE}
hash_file=${2:?usage: release_hash.sh DATABASE HASH_FILE}

if [[ ! -f $database ]]; then
  echo "release_hash: FAIL, $database is missing"
  exit 1
fi
expected=$(awk 'NF && $1 !~ /^#/ { print $1; exit }' "$hash_file")
if [[ ! $expected =~ ^[0-9a-f]{64}$ ]]; then
  echo "release_hash: FAIL, no SHA-256 in $hash_file"
  exit 1
fi
actual=$(sha256sum "$database" | cut -d' ' -f1)
if [[ $actual != "$expected" ]]; then
  echo "release_hash: FAIL, $database has SHA-256 $actual, the release has $expected"
  exit 1
fi
echo "release_hash: PASS, $database is the release database ($actual)"
