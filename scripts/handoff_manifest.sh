#!/bin/sh
# Hand-off manifest
set -e
dir=$1
manifest=$dir/MANIFEST

# Record the commit and any file that differs from it or is new
echo "handoff: writing $manifest"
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
