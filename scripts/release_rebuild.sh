#!/usr/bin/env bash
# Rebuild a release from its release commit in a worktree under build/, with that commit's own make signoff, and
# compare its databases by SHA-1 with the lists under releases/ (this release's and the earlier ones it rebuilds).
# usage: scripts/release_rebuild.sh VERSION COMMIT LIST...
set -euo pipefail
version=$1 commit=$2
shift 2
tree=build/release-$version
mkdir -p build
if [ ! -e "$tree/.git" ]; then
  git worktree prune
  git worktree add --detach "$tree" "$commit"
fi
test "$(git -C "$tree" rev-parse HEAD)" = "$(git rev-parse "$commit^{commit}")" || {
  echo "$tree is not at $commit"; exit 1; }
test -z "$(git -C "$tree" status --porcelain --untracked-files=no)" || { echo "$tree has changes"; exit 1; }
echo "release $version: make signoff in $tree (commit $commit), $(date -u +%FT%TZ)"
make -C "$tree" signoff
echo "release $version: make signoff ended $(date -u +%FT%TZ)"
python3 scripts/release_sha1.py --root "$tree" --full "build/release_$version.sha1" "$@"
# a changed list must fail
if python3 scripts/release_sha1.py --root "$tree" tests/cases/release_changed.sha1 > "build/release_${version}_selftest.log" 2>&1; then
  echo "FAIL tests/cases/release_changed.sha1: the comparison passed"; exit 1; fi
grep -q ": FAILED" "build/release_${version}_selftest.log" || {
  echo "FAIL tests/cases/release_changed.sha1: no FAILED line"; cat "build/release_${version}_selftest.log"; exit 1; }
echo "ok tests/cases/release_changed.sha1: FAILED"
