#!/bin/sh
# =============================================================================
# stamp.sh
# Content stamp that changes only with its inputs
# =============================================================================

# Usage: stamp.sh STAMP FILE...
# The stamp is rewritten only when the digest of the inputs changes, so make
# redoes a stage after a content change and not after a fresh checkout.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  test -f "$file" || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
echo "$digest" > "$stamp"
