#!/bin/sh
# Hand-off manifest
set -e
dir=${1%/}
shift
manifest=$dir/MANIFEST

# Stop on a missing file, or on a stray one such as a file of an older set
# The cell lists are copied as a folder, so any file under cells/ belongs.
echo "handoff: writing $manifest"
for file in "$@"; do
  [ -f "$file" ] || { echo "handoff: $file is missing"; exit 1; }
done
stray=$(cd "$dir" && find . -type f ! -name MANIFEST ! -name '*.new' ! -path './cells/*' | sed 's|^\./||' | sort | while read -r name; do
  listed=0
  for file in "$@"; do
    [ "$file" = "$dir/$name" ] && listed=1
  done
  [ $listed -eq 1 ] || echo "$name"
done)
if [ -n "$stray" ]; then
  echo "handoff: files in $dir outside the set, remove them:" $stray
  exit 1
fi

# Record the commit and any file that differs from it or is new
commit=$(git rev-parse HEAD)
changed=$(git --no-optional-locks status --porcelain)
{
  echo "design mds"
  echo "commit $commit"
  if [ -n "$changed" ]; then
    echo "tree dirty, $(echo "$changed" | wc -l) files differ from the commit or are new:"
    echo "$changed" | sed 's/^/  /'
  else
    echo "tree clean"
  fi
  echo
  echo "sha256 of each file:"
  (cd "$dir" && find . -type f ! -name MANIFEST ! -name '*.new' | sort | xargs sha256sum)
} > "$manifest.new"
mv "$manifest.new" "$manifest"
echo "handoff: $(grep -c '  \./' "$manifest") files, commit $commit, tree $( [ -n "$changed" ] && echo dirty || echo clean)"
