#!/bin/sh
# Writes release14/rtl.patch: the difference between release 1.2's patched
# copy (make lp-source) and the corrected copy in build/release14/work.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rm -rf build/release14/diff
mkdir -p build/release14/diff
rsync -r --exclude __pycache__ --exclude .pytest_cache build/lowpower/src/ build/release14/diff/a/
rsync -r --exclude __pycache__ --exclude .pytest_cache build/release14/work/ build/release14/diff/b/
cd build/release14/diff
diff -ruN a b | sed -E 's/^(\+\+\+|---) ([^\t]*)\t.*/\1 \2/' > "$root/release14/rtl.patch"
