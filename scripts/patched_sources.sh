#!/usr/bin/env bash
# Patched source copy
# Copies rtl, tb, model and tests to DEST and applies the patches in
# order. DEST is replaced only where the new copy differs, so nothing
# downstream runs again for a new date.
set -euo pipefail
dest=${1:?usage: patched_sources.sh DEST PATCH...}
shift
rm -rf "$dest.new"
mkdir -p "$dest.new"
cp -r rtl tb model tests "$dest.new/"
find "$dest.new" -name __pycache__ -prune -exec rm -rf {} +

# Apply each patch, or stop
for patch in "$@"; do
  echo "patched-sources: applying $patch"
  patch -s -p1 -d "$dest.new" --no-backup-if-mismatch -r - < "$patch"
done

# Keep the old copy if nothing changed
if [ -d "$dest" ] && diff -r -q "$dest.new" "$dest" > /dev/null; then
  rm -rf "$dest.new"
  echo "patched-sources: $dest unchanged"
else
  rm -rf "$dest"
  mv "$dest.new" "$dest"
  echo "patched-sources: wrote $dest"
fi
