#!/bin/sh
# Content stamps for make stages

# Usage: stamp.sh fresh|save STAMP FILE...
# fresh exits 0 when the files hash to the value saved in STAMP, save writes it.
mode=$1
stamp=$2
shift 2
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 2
  fi
done
hash=$(for file in "$@"; do printf '%s\n' "$file"; sha256sum < "$file"; done | sha256sum | cut -c1-64)
case $mode in
  fresh) [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] ;;
  save) mkdir -p "$(dirname "$stamp")" && echo "$hash" > "$stamp" ;;
  *) echo "stamp: unknown mode $mode" >&2; exit 2 ;;
esac
