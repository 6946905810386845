#!/bin/bash
# Applies every patch of an ECO folder to a copy of the project's sources and brings the copy up to
# date where its content differs, so that files whose content is unchanged keep their dates.
#   apply_patches.sh PATCH_DIR OUT_DIR
# The copy holds rtl/, macros/, model/, tb/ and doc/ as committed, with the patches applied by
# patch -p1 in name order. Any patch that does not apply cleanly fails the step.
set -euo pipefail
patch_dir=$1
out=$2
stage=$(mktemp -d "${TMPDIR:-/tmp}/apply_patches.XXXXXX")
trap 'rm -rf "$stage"' EXIT
patches=("$patch_dir"/*.patch)
if [ ! -e "${patches[0]}" ]; then
  echo "apply_patches: no patch in $patch_dir" >&2
  exit 1
fi
cp -r rtl macros model tb doc "$stage"/
for patch in "${patches[@]}"; do
  if ! patch -d "$stage" -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - --quiet < "$patch"; then
    echo "apply_patches: $patch does not apply" >&2
    exit 1
  fi
done
if find "$stage" -name '*.orig' -o -name '*.rej' | grep -q .; then
  echo "apply_patches: fuzz or rejects left by the patches" >&2
  exit 1
fi
mkdir -p "$out"
rsync -rc --delete "$stage"/ "$out"/
echo "apply_patches: ${#patches[@]} patches applied to $out"
