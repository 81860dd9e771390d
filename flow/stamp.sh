#!/bin/sh
# stamp.sh STAMP INPUT...: rewrites STAMP only when the inputs' names or content change,
# so that make redoes a stage for a change of content and not for a new checkout's dates
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$({ printf '%s\n' "$@"; cat "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
