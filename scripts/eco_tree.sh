#!/bin/sh
# ECO tree: the released files with the ECO's patches applied
# Usage: scripts/eco_tree.sh TREE PATCH...
set -eu

tree=$1
shift
[ -e .git ] || { echo "eco_tree: run from the repository's root (git ls-files lists the released files)"; exit 1; }
command -v patch >/dev/null 2>&1 || { echo "eco_tree: patch is not installed"; exit 1; }
command -v rsync >/dev/null 2>&1 || { echo "eco_tree: rsync is not installed"; exit 1; }

# Copy the tracked files of the released design, without records, views and the ECO itself
staging=$tree.new
rm -rf "$staging"
mkdir -p "$staging"
git ls-files -z -- . ':!:runs' ':!:views' ':!:eco' ':!:README.md' | xargs -0 cp --parents -t "$staging"
echo "eco_tree: $(git ls-files -- . ':!:runs' ':!:views' ':!:eco' ':!:README.md' | wc -l) released files copied"

# Apply the patches in order
for file in "$@"; do
    if ! patch -d "$staging" -p1 --forward --batch --no-backup-if-mismatch --quiet < "$file"; then
        echo "eco_tree: $file does not apply"
        exit 1
    fi
    echo "eco_tree: applied $file"
done
if find "$staging" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "eco_tree: a patch left rejects"
    exit 1
fi

# Update the tree where content changed, so that its build folder and unchanged files stay
mkdir -p "$tree"
rsync -a -c --delete --exclude /build "$staging"/ "$tree"/
rm -rf "$staging"
mkdir -p "$tree/build"
echo "eco_tree: $tree is up to date with $# patches"
