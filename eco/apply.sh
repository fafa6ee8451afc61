#!/usr/bin/env bash
# Patched copy of the sources for an ECO revision: eco/apply.sh b|c DEST
#
# The copy is made once for a given content of its inputs (the base files,
# the patches and this script), in DEST-KEY beside DEST, written under a
# temporary name and moved in whole. DEST is a link to it, replaced in one
# rename, so that a run reading DEST sees either the earlier copy or the new
# one, never a copy being written.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 2 ]; then
  echo "usage: eco/apply.sh b|c DEST" >&2
  exit 2
fi
dest=$2

# revision C is made on top of revision B
case "$1" in
  b|B) revisions=(revision_b) ;;
  c|C) revisions=(revision_b revision_c) ;;
  *)
    echo "eco/apply.sh: unknown revision '$1', expected b or c" >&2
    exit 2
    ;;
esac

items=(Makefile rtl tb model tests doc designs constraints signoff flow)
key=$(cd "$root" && find "${items[@]}" eco/apply.sh "${revisions[@]/#/eco/}" -type f -not -path '*/__pycache__/*' -print0 |
  sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16)
store="$dest-$key"
mkdir -p "$(dirname "$dest")"

point_dest() {
  local link="$dest.link.$$"
  ln -sfn "$(basename "$store")" "$link"
  if [ -d "$dest" ] && [ ! -L "$dest" ]; then
    rm -rf "$dest"
  fi
  mv -T "$link" "$dest"
  echo "$dest -> $(basename "$store")"
}

if [ -f "$store/.complete" ]; then
  echo "eco/apply.sh: the copy for this content is already made"
  point_dest
  exit 0
fi
final=$store
dest="$store.new.$$"
trap 'rm -rf "$dest"' EXIT
rm -rf "$dest"
mkdir -p "$dest"
for item in "${items[@]}"; do
  cp -a "$root/$item" "$dest/"
done
find "$dest" -name __pycache__ -type d -prune -exec rm -rf {} +

# Patches must apply with their context unchanged (no fuzz), so that a change
# of the base files stops here instead of producing a different design.
for revision in "${revisions[@]}"; do
  patches=("$root/eco/$revision"/*.patch)
  if [ ! -e "${patches[0]}" ]; then
    echo "eco/apply.sh: no patch in eco/$revision" >&2
    exit 1
  fi
  for file in "${patches[@]}"; do
    if ! patch -d "$dest" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet < "$file"; then
      echo "eco/apply.sh: eco/$revision/$(basename "$file") does not apply to the base sources" >&2
      exit 1
    fi
  done
  echo "applied eco/$revision"
done
if [ -n "$(find "$dest" -name '*.rej' -print -quit)" ]; then
  echo "eco/apply.sh: rejected hunks left in $dest" >&2
  exit 1
fi

# The cases are not stored in the patches: the patched generator writes them all.
(cd "$dest" && python3 model/gen_cases.py > gen_cases.log) || {
  echo "eco/apply.sh: model/gen_cases.py failed, see $dest/gen_cases.log" >&2
  exit 1
}
echo "cases written by the patched generator"

# Move the finished copy in. Another run may have made the same copy meanwhile.
touch "$dest/.complete"
if ! mv -T "$dest" "$final" 2>/dev/null; then
  if [ ! -f "$final/.complete" ]; then
    echo "eco/apply.sh: cannot move the copy to $final" >&2
    exit 1
  fi
fi
trap - EXIT
rm -rf "$dest"
dest=${final%-"$key"}
store=$final
point_dest
