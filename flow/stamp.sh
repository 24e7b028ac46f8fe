#!/bin/sh
# Content stamp for a flow stage
# Rewrite the stamp only when the named files' contents change, so that make
# rebuilds on content and never on dates.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
# Files under the flow folder are named relative to it, so that a stamp
# carries over to a copy of the folder.
sha256sum "$@" | sed -e "s|  $(pwd)/|  |" -e "s|  ${FLOW_DIR:-build/flow}/|  FLOW_DIR/|" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $(basename "$stamp" .sha) inputs changed"
fi
