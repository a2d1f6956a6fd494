#!/bin/sh
# ============================================================================
# content_stamp.sh : stage stamp that changes only with input content
# ============================================================================
# Arguments: stamp file, settings string, input files. The stamp holds the
# sha256 of the settings and of every input's name and content. It is
# rewritten only when that sum differs, so its date moves only when the
# content does, and a fresh checkout leaves it as it was. Prints the stamp.

stamp=$1
settings=$2
shift 2

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "content_stamp: missing input $file" >&2
        exit 1
    fi
done

sum=$({ printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
fi
echo "$stamp"
