#!/bin/sh
# stamp.sh STAMP INPUT...: rewrites STAMP only when the hash of the inputs changes. An INPUT that
# starts with '=' is taken as text (a setting), any other as a file that must exist.
set -e
stamp=$1
shift
sums=$(for item in "$@"; do
    case $item in
    =*) printf '%s\n' "$item" ;;
    *) printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -d ' ' -f 1)" ;;
    esac
done)
new=$(printf '%s\n' "$sums" | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$new" > "$stamp"
